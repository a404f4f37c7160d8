==========================
Zizania-DPP design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
statement of work and the plan. Each finding below is a case that failed on the plan as it stood,
with the change that the plan took and the test or run that covers it. Findings R1 to R12 come from
that review, R13 to R15 from a second reading of the plan, R16 to R21 were found while the
specification was written, R22 and R23 by the protocol models, and R24 to R30 by runs of the
benches, the mutant check and the flow. R31 to R36 are the review cases of the revision 1.1 ECO,
and G1 to G5 those of the 150 MHz grade. S1 to S5, in Spare cells of the 150 MHz grade below, are
those of release 1.3, and M1 to M5, in Metal-only fix of the 150 MHz grade, those of release 1.4.

A test is named by its bench and run (``test=NAME`` of the tile bench or the top bench), by its unit
test in the reference model, or by its protocol model and variant in ``make model``. A flow run is
named as in the run table (for example run tile-p2), a check of the project's own by its make
target, and a sign-off check by its group (for example the slack check of the top).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - At P = 4 and the highest event rate each bank is busy 4 cycles in 8. Reading the banks one
       after the other through a two-entry buffer, a record took 256 to 500 cycles, longer than the
       256-cycle frames then allowed, so legal traffic filled the slots and merged frames.
     - serious
     - Each bank has a readout FIFO of four words with credit-counted reads, all banks read at once,
       and frames are at least 1024 cycles long.
     - top ``test=rates`` (highest rate, 1024-cycle frames, a 3,000-cycle stall, no overrun), top
       ``test=workload``
   * - R2
     - With ``rdo_ready`` registered before use, the output register learns of a transfer one edge
       late and sends a word twice or drops one.
     - serious
     - ``rdo_ready`` drives the output stage's load enable through one gate level (3.33 ns budget).
       Only the ready toward the banks is registered, behind a second skid entry.
     - top ``test=records`` (random ready, ready for one cycle, long stalls), slack check of the top
       (``rdo_ready`` port budget)
   * - R3
     - A 256-cycle copy straight into the working registers spread a load over most of a frame.
       Pixel 0 ran on new fields and pixel 15 on old ones, and thresholds were briefly out of order.
     - serious
     - Staging and shadow registers in the tile. The copy fills staging, and each field moves to
       shadow as the apply token passes the stage that uses it.
     - tile ``test=calibration``, top ``test=calibration``, model ``test_epoch_switch_b_and_shifts``
       and ``test_epoch_switch_trigger_and_thresholds``
   * - R4
     - ``apb_presetn`` alone while an access waits behind the copy reset the holding registers with
       the request still in flight, so the ``clk_adc`` side could act on address 0 and data 0, and a
       stale acknowledge could complete the next access.
     - serious
     - Holding registers without reset, taken by the ``clk_adc`` side when it first sees the
       request. No new request while the acknowledge is high.
     - ``make model`` (``apb_handshake`` passes, ``apb_hold_reset`` fails as expected), top
       ``test=reset_apb`` (``apb_presetn`` in each cycle of a write and of a read), top
       ``test=reset_both``
   * - R5
     - Two pixels that are not neighbours count on the last sample of a frame. The arbiter issued
       one of them after the slot switch, so it was counted in the next frame.
     - moderate
     - The slot is stored with the event when it enters its lane.
     - top ``test=frame_edges`` (two counts a bank on the last and on the first sample of frames)
   * - R6
     - b = 512, x[n-1] = 1, x[n] = 0 gives u = -0.5, which rounds half up to 0, but ``(b*x + 512)
       >>> 10`` gave -1. About one sample in 200 differed.
     - moderate
     - ``u = x[n] - ((b*x[n-1] + 511) >>> 10)``.
     - model ``test_zero_cancel_exact_halves``, tile ``test=halves`` and ``test=random``
   * - R7
     - Two updates of one word come from one pixel at least 5 issue cycles apart, against a 3-cycle
       read-to-write window, so forwarding never fired and could not be covered.
     - moderate
     - A slot's readout starts as soon as its last event has issued, so a read can meet an update in
       flight, and forwarding then supplies the count.
     - top ``test=frame_edges`` (a count on the first words read), ``make model``
       (``bank_pipeline``)
   * - R8
     - The slow Liberty gave about 5.3 ns of loop logic against about 5.7 ns, and the shift selects
       fanned out to 22 multiplexers from one register bit, leaving about 0.2 ns for wires.
     - moderate
     - Budget restated (5.82 ns of logic, 5.25 ns estimated). Select bits copied per shifter level,
       three-level XOR compressor, overflow from the prefix carries.
     - runs tile-p1 and tile-p2 (loop slack of each pixel, 0.715 ns or more in tile-p2), loop-slack
       report of ``make flat-timing``
   * - R9
     - The 62 um gap under a channel between counter SRAMs could not hold the readout at 52%, since
       it needs about 11,300 um2.
     - moderate
     - SRAMs 0 and 1 pushed west and 2 and 3 east, which leaves 209.80 um in the middle for the
       readout.
     - ``make check-floorplan-top`` (readout gap), run top-pG
   * - R10
     - The plan gave SRAM input hold as 1.04 ns and all setup as negative. The Liberty gives hold up
       to 1.38 ns on ADDR and setup up to 0.97 ns on MEN, WEN and REN, so a 0.8 ns early clock left
       about no hold margin on DIN.
     - minor
     - Figures corrected. Early branch of 0.8 to 1.0 ns, delay cells on some ADDR and DIN bits.
     - slack check of the top at slow and fast (SRAM pins), hold of ``make flat-timing``
   * - R11
     - ``rst_adc_n`` alone during a table write. The write can land while the APB side answers
       PSLVERR, and an asynchronous reset of the address registers inside the macro's hold window
       could write another word.
     - minor
     - SRAM address and data registers have no reset. After such a PSLVERR the addressed word holds
       its old or its new value (unknown on silicon) and the other words are unchanged.
     - top ``test=reset_adc`` (``rst_adc_n`` in each cycle of a table write, then the whole table
       read back)
   * - R12
     - The rule that each port meets a register near its pin was broken by scan ports wired to chain
       ends 2.3 mm away.
     - minor
     - Scan ports and ``rdo_ready`` are the stated exceptions.
     - ``make check-floorplan-top``, slack check of the top in ``shift``
   * - R13
     - Counting runs and the host loads. The copy writes pixel p, word w at about cycle 16p + w, and
       a marker at cycle 100 moves the staging registers. Pixels 0 to 5 take the new set, 7 to 15
       keep the old one and pixel 6 gets a mixture, for a whole frame. About one load in four is hit
       at 1024-cycle frames.
     - serious
     - Fixed in the design. The tile moves its fields only with the apply token, which the copy
       engine sends with the first marker after the copy has finished, or alone when no frame runs.
       No new copy starts until 20 cycles after the token.
     - top ``test=calibration`` (a marker during the copy, applied at the next one), tile
       ``test=calibration``
   * - R14
     - The host writes table word A during a copy and ``apb_presetn`` drops the request. The next
       access, a write to B, may raise its request because the acknowledge is still low. When the
       copy ends, A is written and its acknowledge completes B, which is lost without PSLVERR.
     - serious
     - Fixed in the design. A request that falls before its acknowledge is finished without one, and
       the next request is a new access. Each reset lasts at least 4 ``apb_pclk`` cycles so that the
       fall is seen.
     - ``make model`` (``apb_plan_rule`` fails as expected), top ``test=reset_apb`` (``apb_presetn``
       for 200 ns while a table write waits behind the copy, then the next write and both read back)
   * - R15
     - ``rst_adc_n`` in mid-traffic, then counting at once and a marker at cycle 60. Slot 0 is read
       while the clear has reached only part of the bank, so the first record carries counts from
       before the reset, or random values after power-up.
     - serious
     - Fixed in the design. The frame control ignores every marker until all four banks are clear,
       so no frame starts and no record is sent before then.
     - top ``test=reset_adc`` (COUNT_EN set at once and a marker 60 cycles after release)
   * - R16
     - The copy ends while no frame is in progress, and the token goes out alone. A marker that
       entered the feeder a few cycles earlier is still on its way to the lane input, where COUNT_EN
       = 1 starts a frame. That frame's first samples (up to 18) ran on the old calibration. Sending
       the token alone whenever COUNT_EN is 0 also splits the last frame when a stop is pending.
     - moderate
     - The token goes with the first marker after the copy, and alone only when no frame is in
       progress and no marker has entered the feeder in the last 32 cycles.
     - top ``test=calibration`` (loads while counting is stopped whose copy ends 0 to 24 cycles
       around the marker that starts the next frame, with the frame's record accepted in either
       whole form and never a mix, and both forms seen)
   * - R17
     - After ``rst_adc_n`` all pixels have k1 = k2 = 0, so ``y[n] = u[n] - y[n-1]`` does not decay.
       A front-end input alternating between +100 and -100 drives y to saturation in about 21,000
       samples, and the first load starts from that state. A one-cycle doubt about which sample is
       first after reset also changes all later values of y and breaks the bit-exact comparison.
     - minor
     - Sample 0 is fixed to one cycle at the tile and at the top, with zero history. The
       specification gives the settling time after the first load and asks you to load before
       setting COUNT_EN.
     - tile ``test=reset``, top ``test=reset_adc`` and ``test=reset_both`` (slow decay, so any
       sample taken before sample 0 shows in later amplitudes)
   * - R18
     - The channels (about 54,000 um2) and the readout gap (about 27,000 um2) count as free core but
       hold few cells. At 52% over the whole free core, the bank, feeder and control bands run at
       about 60%.
     - minor
     - None to the target, which is fixed. The channels are 15.36 um wide, narrower than the 25 um
       allowed.
     - run top-pG (51.8% overall, bands at 47% to 60%)
   * - R19
     - Tile ports have minimum delays of 0 in the tile's configuration. Each of the tile's signal
       inputs would then need a delay of about the tile's clock insertion delay, although each is
       driven by another tile's register on the same balanced tree.
     - minor
     - None in the budgets. The tile keeps its minimum delays at 0 ns and meets hold at its inputs
       with hold buffers. Flat timing of the top checks the real arrivals, and the top keeps the
       skew between the tiles' clock pins within 0.15 ns.
     - slack check of the tile (hold at fast), hold of ``make flat-timing``, skew of ``make
       measure``
   * - R20
     - The floor shifts give no decay for ``0 <= y < 2^min(k1,k2)``. After a pulse the pole section
       settles anywhere in that band, depending on its history (with k1 = k2 = 15, a y of 20,000
       never moves). The baseline under the next pulse adds to its amplitude and lets a smaller
       pulse pass a low trigger threshold.
     - minor
     - None in the arithmetic, which the statement of work fixes as floor shifts and which the model
       follows bit for bit. The specification describes the band and asks you to set each trigger
       threshold above it.
     - model ``test_pole_every_k1``, ``test_pole_every_k2`` and
       ``test_pole_floor_shift_of_minus_one``, tile ``test=saturation`` (k = 15)
   * - R21
     - The early SRAM clock branch is made of cells whose delay about halves at the fast corner, so
       a branch 0.8 ns early at slow is about 0.4 ns early at fast. ADDR hold there is up to 0.64
       ns, so ``0.64 - 0.4 + 0.05 = 0.29 ns`` is needed against a clock-to-output of about 0.20 ns.
       The plan expected delay cells at the slow corner only.
     - minor
     - Delay cells on the ADDR bits, and on DIN bits where needed, are sized for both corners.
     - slack check of the top at fast (SRAM pins), hold of ``make flat-timing`` at fast
   * - R22
     - Both resets end, and the APB side's copy of the ``clk_adc`` reset status is still asserted.
       The APB side raises access A, the ``clk_adc`` side, already out of reset, performs and
       acknowledges it, and the APB side ends A with PSLVERR. It then raises B, and A's acknowledge,
       still in the synchronizer, completes B, which was never performed.
     - serious
     - The APB side raises no request while it sees the ``clk_adc`` domain in reset. Such an access
       ends with PSLVERR at once and never reaches the other side.
     - ``make model`` (``apb_request_in_reset`` fails as expected), top ``test=reset_adc``
       (``rst_adc_n`` in each cycle of a table write, each followed by an access in the first
       ``apb_pclk`` cycle after release, then the whole table read back, and accesses that start
       during a 1 us reset)
   * - R23
     - A count on the last sample of a frame, with its slot's readout starting at once, reads the
       word 3 cycles after the update did. The update's write lands at the edge of that read, so
       A_DOUT is unknown, and forwarding that looks only two writes back misses it. One write back,
       the readout returns 0 instead of 1.
     - moderate
     - Forwarding compares the captured read with the write stage and the two writes before it,
       three in all, and serves updates as well as readout reads.
     - ``make model`` (``bank_forward_2`` and ``bank_forward_1`` fail as expected), top
       ``test=frame_edges`` (counts in the first words read), coverage check of the top, which
       reaches all three forwarding arms
   * - R24
     - The ``clk_adc`` reset synchronizer stood in the north-west control region with the other
       synchronizers. Its output reaches about 3,080 flip-flops in each tile and the banks across
       the 3 mm die, and repair for slew left it in chains of small buffers. Run top-pA missed
       recovery by 0.80 ns at bank 3 and the output budget by 0.38 ns at ``u_tile3``'s reset pin.
     - moderate
     - The synchronizer stands in the feeder band at the mean x of the tiles' reset pins, and
       placement repairs setup after buffering.
     - runs top-pC (+0.395 ns) and top-pG (+1.070 ns)
   * - R25
     - A top run from a random start state (``test=reset_both``, seed 5) fired the PREADY assertion
       of the APB slave at the first ``apb_pclk`` edge. The output of its reset synchronizer started
       at 0, so the reset of the slave never fell, its registers kept their random values until
       that edge, and the assertion sampled them before reset had acted.
     - minor
     - Every concurrent assertion in the RTL is disabled while the reset of its module is asserted.
     - top ``test=reset_both`` (seeds 2 and 5, random start state)
   * - R26
     - Lost-reset mutants of the peak finder's event and dead-time registers survived, because with
       ``clk_adc`` running during the reset such a register is flushed within 1 and 7 edges.
       ``rst_adc_n`` is asynchronous, and a block reset with its clock stopped would keep a stale
       event or dead time past the release.
     - minor
     - The specification states that each reset clears its domain with the clock of that domain
       stopped, and the benches pulse ``rst_adc_n`` with ``clk_adc`` stopped while events are in
       flight.
     - tile ``test=reset`` (two resets with the clock stopped and peaks of every pixel in flight),
       top ``test=reset_adc`` (clock stopped while a record is held in the output stage and its
       skid entry), top ``test=reset_apb`` (``apb_presetn`` with ``apb_pclk`` stopped while an
       acknowledge is in its synchronizer, with ``scan_mode`` = 1 and 0), tile ``test=reset_words``
       (a pixel enabled in the first cycle after a stopped reset that follows a peak by seven
       samples). The lost reset of the dead-time counter still survives, and no port sequence can
       catch it. The counter holds at most 7 and counts down at every edge while the pixel is
       disabled, and the reset clears the enable. The first staging write comes with sample 0, and
       the calibration bus's rule puts its apply token a cycle later at the earliest, so sample 1 is
       the first that can be enabled. Its peak test comes 7 edges after release, when the count has
       run out. The margin is zero, and rests on that rule.
   * - R27
     - The ADC pins of tiles 1 to 3 end on the notch's lower edge, and the notch's Metal2
       obstruction started on that same edge, so every pin touched it. The router's own check
       reported 145 shorts on the routed top, although the wires were clean and the routing check of
       sign-off passed.
     - minor
     - The notch obstructions start 0.42 um (one Metal2 track) above the notch's lower edge, and the
       pins keep their outer end on it. The floorplan check accepts the obstruction's lower edge up
       to 0.5 um above that edge.
     - ``make route-top`` (the router's check finds no marker), ``make check-floorplan-top``
   * - R28
     - Flat timing of the routed top failed setup by 0.194 ns inside ``u_tile0`` only, from the
       cluster's history to its row sums. The top ties the ``nw_*`` inputs of tile 0 to 0, and with
       those constant the router's timer took a slower arc of a multiplexer on that path (0.705 ns
       against 0.25 ns), which the tile, repaired alone with free inputs, never saw.
     - minor
     - The tile's repair also runs with its ``nw_*`` inputs held at 0 and then with its ``ne_*``
       inputs held at 0, and its routed report gives the slack in both states.
     - setup of ``make flat-timing`` on the routed layouts
   * - R29
     - The mutant check of the top (``make signoff`` at commit 3363750) left the lost reset of a
       threshold staging register (``g_threshold_word[1].staging_pair`` of pixel 1 in ``u_tile2``)
       alive. No bench run can see it: the calibration table raises the apply token only after a
       copy has finished (R13), every copy writes all six staging words of every pixel, and
       ``rst_adc_n`` clears a pending token and an unfinished copy. A stale staging word is therefore
       always overwritten before any marker moves it into a shadow register.
     - minor
     - At the tile, whose calibration bus is a port, a reset can leave a staging word stale ahead of
       an apply. The tile bench's ``reset_words`` run leaves the staging words nonzero before five
       resets and then rewrites all words but one of each pixel, so a lost reset of threshold words 1
       to 5 or the trigger word changes that pixel's peaks or bins. At the top the survivor stays
       listed in the mutant check's notes, and the argument rests on the apply rule that R13 tests.
     - top ``test=calibration`` (no apply before a finished copy), tile ``test=reset_words``, the
       mutant check of both levels
   * - R30
     - The mutant check of the top left one bit of the bank arbiter's round-robin mask stuck at 0
       (lane 1 of ``upper_request`` in ``u_bank3``), which takes lane 1 out of the lanes at or above
       the pointer. The grant order changes, but a waiting event is still granted every cycle. Each
       lane gets at most one event in eight cycles, since peaks of one pixel are at least eight
       samples apart, and a bank grants one lane a cycle, so with four lanes every event is still
       counted within three cycles, in the slot stored with it (R5).
       Counts of one address add up in any order through the read-modify-write forwarding, so no
       output changes.
     - minor
     - None needed; the order of grants within those cycles is free, and the survivor stays listed
       in the mutant check's notes.
     - top ``test=workload`` and ``test=rates`` (every record exact at the highest event rate), the
       mutant check of the top
   * - R31
     - Revision 1.1 maps 0x014 and reads ID as 0x5A445002, so the 1.0.1 top bench fails on it: every
       ID read, and in ``test=registers`` the two probes of 0x014 as an unmapped address. The probe's
       write of 0xFFFFFFFF also sets ``NEXT_FRAME`` to 0xFFFF, so every later FRAME read and header of
       that run is one below the number that 1.0.1 expects. A rule that every 1.0.1 run must pass can
       never hold, and one that leaves ``test=registers`` out hides any other change in it.
     - minor
     - The 1.1 ``test=registers`` probes other unmapped addresses in place of 0x014, among them
       0x034, 0x054, 0x094, 0x114 and 0x214, which differ from it in one address bit. ``make
       eco-old-bench`` runs the 1.0.1 bench and cases on the patched RTL and passes only if each run
       passes or ends with every error printed and explained by 1.1 (the ID value, the two probes and
       the numbers one lower after the probe's write), and ``test=registers`` fails. On the frozen
       RTL it fails, because ``test=registers`` passes there.
     - ``make eco-old-bench``, 1.1 top ``test=registers``
   * - R32
     - In revision 1.1 a merging marker takes a number from ``NEXT_FRAME``, but the merged slot's
       header keeps the number of the frame that began the slot. With slot s+1 busy, a write of W
       during the merged frame must leave the header at the slot's first number, and the next merge
       must take W, so that FRAME reads W and the frame after the merge gets W + 1. A frame control
       that renumbered the slot at a merge, or took no number there, passes every run without
       merged frames, and 1.0.1's numbering hides it until the first write.
     - moderate
     - The specification gives the numbering at a merge, with a worked example (Frames and slots),
       and the reference model follows it. The numbering run holds the link until frames 0x4003 to
       0x7FF0 merge into one slot, writes ``NEXT_FRAME`` in the merged frame and reads FRAME and
       ``NEXT_FRAME`` before and after the next merge.
     - 1.1 top ``test=numbering`` (the merged record's header 0x4003 with MERGED set, FRAME 0x4004
       and then 0x7FF0, the next frame 0x7FF1)
   * - R33
     - An entry of the ECO's ``[frozen]`` exceptions that matches no change would let a later change
       under that name pass unseen, and a list written by hand drifts from the layout.
     - moderate
     - ``scripts/eco_frozen.py`` writes the exceptions from the start and final DEF (``make
       eco-frozen``): the 137 removed cells of the dead cones and the 19 cells added to the clock
       tree, each group with its reason. The frozen check fails on a name that matches no change.
     - frozen check of the ECO; a copy of its configuration with the unchanged flop
       ``u_frame_ctrl.frame_number[0]`` added to the exceptions failed it ("1 frozen.except names
       that match no change"), ``runs/eco.rst``
   * - R34
     - A new flop or clock gate hung on a gated leaf would be clocked behind another group's
       enable, and a leaf past the fanout limit of 8 breaks the electrical check and skews the leaf.
       The ECO's 16 flops share one gate, whose output alone would drive 16 sinks.
     - serious
     - The ECO stage puts the new gate only on a ``clk_adc`` leaf that traces back to the port
       through buffers alone and has fewer than 8 sinks, and stops if none has room. Two new leaf
       buffers under the gate drive 8 flops each. Reset and scan enable go on leaves with room the
       same way.
     - ECO stage log (the gate on ``clknet_leaf_7_clk_adc``, 3 sinks before and 4 after, each leaf
       buffer with 8 flops), electrical and clocks checks of the ECO, ``runs/eco.rst``
   * - R35
     - A chain that mixes ``apb_pclk`` and ``clk_adc`` flops shifts across two unrelated clocks
       without a lockup latch, and the sign-off command doesn't trace chains.
     - serious
     - The ECO stage stitches the new flops only into the chains that the stitch settings give
       ``clk_adc`` (16 to 18), traced from their scan inputs, within the limit of 1,000 flops and
       never at a chain's end.
     - ``make scan-sim-top`` on the ECO's layout (chain 18 grows from 808 to 824 flops, chain 19
       keeps its 86 ``apb_pclk`` flops). No copy with a mixed chain was run, so it is not shown that
       any check fails on one; the stage's choice of chains is what covers this case.
   * - R36
     - Goals on the cells and nets that an ECO may change, estimated from the difference between
       the two syntheses, would allow 42 cells: the cone copy renames every gate of a copied cone and
       the router moves neighbours, so the ECO changes far more.
     - moderate
     - The goals come from the dry run of the cone copy and sweep and from the global-route trial,
       with a margin for the router's neighbours taken from the first routed run.
     - goals check of the ECO (275 cells added, 137 removed, 0 moved, 620 nets rerouted, against
       bounds of 353, 137, 0 and 780), ``runs/eco.rst``
   * - G1
     - The grade must take release 1.1's place on the chip, 3,046.08 x 1,152.90 um. The draft limits
       of the grade's top bounded the die from above only, at the RTL-freeze box of 3,046.08 x
       1,164.24 um, so a taller top (1,160.46 um, as in run top-r10) would have passed.
     - serious
     - The locked die-area goals of both grade levels have a minimum and a maximum around release
       1.1's outline (tile 548,360 to 548,400 um2, top 3,511,800 to 3,511,850 um2). The grade's tile
       and top LEFs are compared with those of releases 1.0.1 and 1.1 in outline, notch and pins.
     - die-area goals of the sign-off of ``dpp_tile_150`` and ``dpp_top_150``; ``make lef-dropin``,
       which failed on a copy of the grade's top with ``adc_data[0]`` moved by two Metal2 tracks
   * - G2
     - Flat timing at 140 MHz had its worst path in tile 3, from ``below_amp[1]`` into the cluster's
       row sum, at +0.167 ns (+0.088 ns filled). At 6.666 ns that is about -0.31 ns (-0.39 ns
       filled). The tile's own sign-off never sees the top's tied inputs, and the register that
       starts the path loads 0 in every ``func`` cycle after reset.
     - serious
     - Flat timing holds at 0, by case analysis in ``func``, the registers that provably never
       switch there, which the tied outer exchange inputs feed in tiles 0 and 3. Each case carries
       its reason, and a proof on the tile netlist shows that those registers reset to 0 and load 0
       in every ``func`` cycle with the inputs tied. A path that still switches is repaired with the
       inputs tied. The proof covers the outer rows' whole windows, 384 registers a tile, since the
       history registers behind ``below_*`` and ``above_*`` load the same constant and the timer
       otherwise moves the same slow reading one stage down. The grade meets at +0.532 ns flat and
       +0.458 ns filled (flat150-2, fill150-1), and 140 MHz at +0.609 and +0.586 ns (flat-6, fill-6).
     - ``make GRADE=150 flat-timing`` and ``make GRADE=150 flat-timing-filled`` at 6.666 ns, with the
       proof ``make tied-registers``
   * - G3
     - The plan quoted about +0.2 ns on the pole loop at 6.666 ns. Taken from filled flat timing it
       is about +0.13 ns, and the tile's path from a shift select register into ``y[20]`` about
       +0.06 ns. One pixel's loop moved by 0.18 ns between two placements of the same RTL, more than
       either margin.
     - moderate
     - Margins are taken from the filled figures. The tile was placed at 6.666 ns with three seeds
       before any routed run. Every loop kept at least +0.515 ns, and no loop moved by more than
       0.095 ns between seeds, so the loop closes by layout and the grade has no pole change. Had it
       not closed, a function-equivalent pole change would have gone in as the grade's own patch set.
     - runs tile150-p1 to tile150-p3 (``runs/grade_150.rst``), and the loop-slack report of
       ``make GRADE=150 flat-timing`` and ``flat-timing-filled``
   * - G4
     - The plan took the top's margin at 6.666 ns from 1.0.1's sign-off (+1.150 ns). Revision 1.1
       signed off at +0.892 ns, on the increment of ``next_frame``, which leaves about +0.42 ns.
     - moderate
     - The grade's figures for the top are taken from revision 1.1's runs. The grade's top signed off
       at +0.591 ns, on the calibration data into tile 3, and +0.079 ns hold.
     - setup slack of the grade top's sign-off (signoff-top150-3, ``runs/signoff.rst``)
   * - G5
     - With the outline fixed, 53% of the top's free core allows 234,018 um2. Release 1.0.1 routed
       at 231,552 um2, and routed area moved by about 1.4% between runs, so the grade's routed top
       could leave the window, and the outline can no longer be derived again to take it in.
     - moderate
     - The specification states the area budget, and the top is measured after placement, before it
       is routed. Run top150-p1 placed at 212,129 um2, which 1.0.1's growth from placement to routing
       takes to about 233,100 um2.
     - ``make GRADE=150 measure`` on the placed and the routed top (top150-p1 at 48.0%, top150-r5 at
       52.3%, 230,913 um2)


Spare cells of the 150 MHz grade
================================

The plan's spare cells for release 1.3 were reviewed in the same way, by reading, against the
statement of work, the whole plan and the grade's run records, flow scripts and checks. The sign-off
of each level of release 1.3 passed on its own (signoff-tile150-s1, signoff-tile150-s2 and
signoff-top150-s1), and every project check of the grade passed on the routed layouts (checks150-s1).
``make signoff SIGNOFF_FLAGS=--release`` of release 1.3 passed at all five levels.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - S1
     - The draft put five of the top's groups in the control band and one in the west edge strip.
       The bank logic lies in the bank band, at least one tile height (741 um) from the control
       band, and the readout in the gap between SRAMs 1 and 2. A nand2 driving such a leg (about
       78 fF) takes 0.5 to 0.9 ns at slow, more than a bank's capture margin, and the 9.60 um strip
       can't hold a 16.80 um scan flop.
     - serious
     - Three groups in the control band, one in the bank band below each tile and one in the readout
       gap, none in the edge strip or the channels. The specification states that the feeders above
       tiles 1 to 3 have no group within 250 um.
     - ``make GRADE=150 spares`` (run spares-s1) on the routed top of run top150-s2: three groups in
       the control band, four in the bank band and one in the readout gap, each bank's group 14 to
       106 um from its registers, the readout's 95 um, and the feeders above tiles 1 to 3 at 726 to
       815 um
   * - S2
     - The tile's SPICE netlist refused any open instance pin, so a spare with an unconnected output
       would have stopped the tile's views, the hand-off and ``make signoff``.
     - serious
     - The SPICE netlist gives each open output of a ``spare_`` instance a node of its own, named
       after the instance and pin, and still refuses any other open pin.
     - ``make GRADE=150 tile-spice-check``, whose copy of the tile with one nand2's output left open
       must fail (checks150-s1), and sign-off LVS of ``dpp_tile_150`` (signoff-tile150-s2). The hand-off
       of run tile150-s1 wrote the tile's netlist with the 126 open outputs of its nine groups on
       nodes of their own.
   * - S3
     - Groups inserted at the end of global placement come before scan stitching, which takes every
       ``clk_adc`` flop with a scan data pin. A spare with its scan enable tied low then loads 0 in
       shift and the rest of its chain shifts zeros, while chain traces that follow only the scan
       data links still pass.
     - serious
     - The groups are inserted after stitching, at the start of detailed placement, and the stitch
       stage stops with an error on a ``spare_`` flop. The floorplan-and-scan check and the
       scan-shift simulation count spare flops apart and fail on one in a chain.
     - ``make GRADE=150 scan-sim-tile`` and ``scan-sim-top`` through every chain of both levels, and
       the floorplan-and-scan check of both levels (checks150-s1: 18 spare flops apart in the tile,
       16 at the top's own level and 88 in the top's scan simulation). ``make GRADE=150 spares``
       (spares-s1) finds the scan data of every spare flop on its group's low tie net. The stitch
       stage, run on the tile's checkpoint after the spare stage, stops on ``spare_g0_dff_0``
       (stitch-guard-1 by hand; ``make GRADE=150 spares`` runs it after release 1.3).
   * - S4
     - A ``dont_touch`` clock gate with its clock input on the tree stops the clock tree builder, as
       a ``dont_touch`` flop does.
     - moderate
     - The spare clock gate's ``CLK`` is tied low and the gate stays ``dont_touch``. A fix wires
       ``CLK`` to a leaf in metal. The spare flops are left free and go on the nearest leaf.
     - routed layouts of runs tile150-s1 and top150-s2, whose clock trees were built with every
       group in place. ``make GRADE=150 spares`` (spares-s1) finds each clock gate's ``CLK`` on its
       group's low tie net and each spare flop on a ``clk_adc`` leaf.
   * - S5
     - Repair at detailed placement split the top's tie nets into a tie cell a pin, except nets
       marked do-not-touch. A group would gain up to 30 tie cells (218 um2), the top would reach
       about 234,860 um2, over 53%, and the new tie cells would lose the group's names.
     - moderate
     - Each group's two tie nets are do-not-touch, and the spare check counts exactly two tie cells
       a group. It fails on a copy of the tile whose tie net is split onto a tie cell of its own.
     - ``make GRADE=150 spares`` (spares-s1: two tie cells and 33 tied pins in each of the 17
       groups, the split copy failing), and ``make GRADE=150 measure`` on the routed top of run
       top150-s2 (231,913 um2, 52.5%)

The review also restated the tile's 59% bound from its 535,734 um2 core (316,083 um2). Whether the
register-by-register proof of the routed tile accepts spare flops that nothing reads could not be
shown by reading. Runs trial-eq-1 (all nine groups) and trial-eq-2 (a copy with one group) tried it
on the routed tile after the layouts were rebuilt, and the proof and the sign-off command's ``equiv``
and ``rtl`` checks passed on both.


Metal-only fix of the 150 MHz grade
===================================

The plan's metal-only fix of release 1.3 (revision 1.2, release 1.4) was reviewed by reading, against
the statement of work, the whole plan and the project's RTL, specification, flow scripts, checks and
run records, and the plan was changed as the table states before any work on it. The runs named
below are described in the run record of the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - M1
     - Idle, ``CTRL`` = 0x6 and a marker during the 256-cycle copy. If ``SINGLE`` started the frame,
       the apply token, which goes alone only with ``counting`` at 0, would go with the marker that
       ends the frame, and the requested frame would be counted under the old table with no sign in
       the record.
     - serious
     - ``SINGLE`` widens the count enable only while no load is on its way (from the cycle after the
       CTRL write that sets LOAD until LOAD reads 0), so the single frame begins at the first marker
       after the load has gone out.
     - Unit tests ``test_single_waits_for_a_load`` and ``test_single_holds_while_the_block_is_not_ready``;
       ``test=calibration`` of the revision 1.2 bench (the combined write with a marker during the
       copy, swept over 18 offsets across the marker, and ``CTRL`` = 0x7 in a counted frame); the
       mutants load_request_ignored, load_busy_ignored and taken_during_load of ``make eco2-mutants``,
       each caught; ``equiv`` and ``rtl`` of the fixed top's sign-off (signoff-eco2-s1).
   * - M2
     - A single frame runs, seven records wait behind a stalled link and software requests the next.
       If ``SINGLE`` widened the enable at that marker, ``frame_merge`` would fire, ``SINGLE`` would
       clear, and both frames would land in one record with MERGED set.
     - serious
     - ``SINGLE`` widens the enable only at a marker that opens a slot. A running frame without
       COUNT_EN stops, and ``SINGLE`` stays set until a marker finds a free slot. The mapping keeps
       COUNT_EN at the merge term.
     - Unit tests ``test_single_with_seven_records_waiting``, ``test_single_with_eight_records_waiting``
       and ``test_single_with_count_en_merges_and_stays``; ``test=overrun`` of the revision 1.2
       bench (a request with six and then seven records waiting on a held link); the mutants
       merge_for_single, stop_ignores_seven_waiting and start_into_eight_waiting, each caught.
   * - M3
     - Stitching the used spare flop into a chain makes the project's scan checks fail, since the chain
       trace stops on any spare flop in a chain and the floorplan-and-scan check fails on a chain
       that reaches one.
     - serious
     - Both checks read the mapping table: a spare flop named there stands on exactly one chain, one
       flop longer than in release 1.3, and every other spare flop on none. Each fails on copies with
       the used flop taken off its chain, its chain forked and an unused spare flop put on a chain.
     - ``make GRADE=150 CHECK_TOP=build/flow/dpp_top_150_eco2 check-layout-top scan-sim-top spares``
       (checks-eco2-s1: chain 18 of 814 flops with ``spare_g0_dff_0`` as flop 797, 20 chains shifted
       through, the failing copies failing)
   * - M4
     - The router rips up neighbours and clock trunks around fixed wires. Revision 1.1's ECO rerouted
       733 nets against 466 in its trial and moved ``adc_data[80]``'s wire, which changed the LEF.
       Group 0 stands beside the west-edge APB and scan pins, and a moved trunk meets +0.060 to
       +0.087 ns of fast hold.
     - serious
     - The changed nets are routed in a scratch design from the connected DEF with every other net
       held as special wiring, and their wiring is put into the connected checkpoint. The
       ``nets_rerouted`` goal is bound by the mapping table's 31 nets.
     - ``make GRADE=150 eco2-wiring`` (9,660 nets keep release 1.3's wiring, a moved wire failing);
       the sign-off's ``nets_rerouted`` goal (31, at most 31: the 19 nets of release 1.3 whose pins moved and the 12 new ones), ``[frozen]``
       ``clock_tree`` and ``pins`` (signoff-eco2-s1); the fixed top's abstract equal to 1.3's and
       ``make lef-dropin`` on it
   * - M5
     - The ``[frozen]`` start and the mask check both read 1.3's top as make rebuilds it, and the
       hand-off record check held only the 140 MHz records, so after a tool or script change both
       would pass metal that doesn't fit the masks that were made. The fill script draws Activ and
       GatPoly fill clear of Metal1, so fill drawn again around new Metal1 changes base layers.
     - serious
     - ``make handoff-records`` also holds the rebuilt 1.3 views to their recorded checksums after a
       changed record that must fail, and the fix stage starts only from a top that passed it. 1.3's
       Activ and GatPoly fill are copied into the fixed GDS and only the metal fill is drawn again.
       The mask check compares every layer other than Metal1 to TopMetal1 and Via1 to TopVia1.
     - ``make handoff-records`` (the 1.3 record with one checksum changed failing); ``make
       mask-check`` (checks-eco2-s1) after ``mask-check-spoiled``, in which a cell moved by one site,
       a pSD shape grown and a Metal2 box in the tile fail; the fill log (4,316 Activ and 2 GatPoly
       shapes copied, none within the fill's distance of Metal1); ``drc`` of the fixed top's
       sign-off with the copied fill (signoff-eco2-s1)

Power recovery of the 150 MHz grade
===================================

The plan's power recovery of the 150 MHz grade (revision 1.3, release 1.5) was reviewed in the same
way, by reading, against the statement of work, the plan and release 1.3's sign-off power reports,
and the plan was changed as the table states before any RTL was written. The runs named below are
described in the run record ``runs/power_150.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - P1
     - Release 1.3's routed tile takes 314,584 um2, 1,499 um2 below the 316,083 um2 that 59% of its
       core allows. Gating each pixel word, which the estimate of one open cycle in ten needs, takes
       52 clock gates (1,604 um2) and an enable for each of the 28 words without a valid bit, about
       3,500 um2 in all, so the tile would leave its window.
     - serious
     - The plan counts the gates and enables and recovers area at its causes before any gate is
       dropped: leaf buffers sized to their loads, repair buffers where slack allows, and 1.3's
       growth broken down by class. Utilization is judged on placed and routed trials; the gates
       with the least power per area go first if the window still can't be met.
     - ``make measure`` and ``make check-layout-tile`` with ``GRADE=150_lp`` on the routed tile
       (58.86%, 315,335 um2, run lp-g2); the breakdown and the trials in the run record, among them
       the 16 outer-row history gates dropped (lp-e1d1, lp-e1d2); the tile's sign-off.
   * - P2
     - The draft's block estimate of 72 to 74 mW did not follow from its tile range. With the top's
       own 17.66 mW, 13.5 to 14.5 mW a tile gives 71.7 to 75.7 mW; a block goal of 76.0 mW would
       leave 0.34 mW at the upper tile estimate, and a tile at its 15.0 mW goal would give 77.66 mW.
     - moderate
     - The estimates are restated (13.9 to 14.5 mW a tile, 73.3 to 75.7 mW a block) and the block's
       goal is 78.0 mW, four fifths of 1.3's, which a tile at its goal meets with the top's own
       logic as it is.
     - The ``power_mw`` goals of both levels' sign-off.
   * - P3
     - Sign-off holds the fanout limit of eight on clock nets too on this kit, so a leaf cluster of
       more than eight sinks, which the draft allowed, fails the electrical check.
     - moderate
     - The tree keeps at most eight sinks a leaf. Its power comes from leaf buffers sized to their
       loads (``sg13g2_buf_2`` and ``sg13g2_buf_4``) and from clock gates placed among their
       registers.
     - ``electrical`` of both levels' sign-off; the tree tables of the run record.
   * - P4
     - ``cal_data_in`` can only be gated by the ``cal_valid`` port, and a gate's clock pin runs about
       0.49 ns ahead of its flops at the slow corner. ``cal_valid`` comes from the calibration table
       over the grade's tightest top path (+0.591 ns into tile 3 in release 1.2), which the tile's
       own sign-off, timed against its port budget, would not show.
     - moderate
     - ``cal_data_in`` stays clocked in every cycle (about 0.2 mW).
     - Flat timing of the block at 6.666 ns (``make GRADE=150_lp flat-timing``).
   * - P5
     - With ``energy`` gated by ``candidate``, revision 1.3 holds the event's energy in the cycle
       after a count while 1.2 loads the next window's total, so ``bin`` and ``cnt_bin`` differ
       while ``cnt_valid`` is 0, and an equivalence run that compares every output in every cycle
       fails.
     - moderate
     - The proof compares two wrappers whose data outputs are masked by their valid bits, with
       ``xw_amp`` and ``xe_amp`` unmasked. If the tile stays undecided, the cluster summer and the
       binner are proven apart. A copy with an enable that misses an event must fail.
     - ``make eco3-proof`` (in ``make test``): the channel, the tile around the cluster summer, the
       cluster summer and the binner proven apart, each failing copy refuted. The whole tile in one
       proof stayed undecided at its 20-minute limit (``make eco3-proof-tile``, outside
       ``make test``, fails).

APB reset status (release 1.5.1)
================================

This fault was found in the released RTL after release 1.5, by working a reset through the APB
slave edge by edge. It is listed in the same form, and release 1.5.1 carries the fix. The runs
named below are described in the run record ``runs/apb_status.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - A1
     - The APB side's reset status is a reset synchronizer cleared at once by the ``clk_adc``
       domain's synchronized reset, and the slave decodes it as data. ``rst_adc_n`` falls just
       before the ``apb_pclk`` edge that ends an access's setup phase: ``req`` takes the start
       while the state flops stay in IDLE, and the access ends with PSLVERR. After the reset the
       ``clk_adc`` side performs it and raises the acknowledge, which no state of the slave ever
       drops, so every later access waits for ``apb_pready`` until ``apb_presetn``.
     - high
     - The status is the ``clk_adc`` domain's synchronized reset taken through a two-flop
       synchronizer of ``apb_pclk`` without reset, so every flop and gate enable of the slave sees
       one value that changes only at its edges. The minimum reset length of 80 ns still covers
       the abort of an access that waits for its acknowledge (by the fourth edge after the fall).
     - The sign-off crossing check, whose reset entry now names the reset pins alone: it passes on
       release 1.5.1 and fails on the older top levels, which the pending list names. ``make
       model-apb``: ``apb_status_race`` finds the hang with the status unsynchronized.
   * - A2
     - The same fall while an access waits for its acknowledge: ``apb_pready`` takes the abort
       while the response gate's latch keeps its old enable, so the access ends with the previous
       access's response and PSLVERR at 0. If the finish is taken while ``rst_adc_n`` clears the
       response registers, PRDATA is a mix of old bits and zeros.
     - high
     - The fix of A1, and the response registers of the ``clk_adc`` side have no reset, so the
       reset can't change them while the APB side takes them.
     - ``make model-apb``: ``apb_status_race_response`` and ``apb_response_reset`` find the wrong
       response with the status unsynchronized and with the response reset. ``make apb-timing``
       (run apb-timing-1): with the register side of 1.0.1 to 1.5, whose response registers have
       the reset, a read that its acknowledge completes just before the APB side sees the reset
       returns PRDATA 0 without PSLVERR. The stale response needs flops that see the fall at
       different times, which a simulation without delays can't show.
