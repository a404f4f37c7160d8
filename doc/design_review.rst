==========================
Zizania-DPP design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
statement of work and the plan. Each finding below is a case that failed on the plan as it stood,
with the change that the plan took and the test or run that covers it. Findings R1 to R12 come from
that review, R13 to R15 from a second reading of the plan, R16 to R21 were found while the
specification was written, and R22 and R23 by the protocol models.

Test names are the testbench runs (``test=NAME``) of the tile bench and the top bench, the model's
unit tests (``model/test_model.py``), the Murphi models run by ``make model``, and flow runs.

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
     - Each bank has a readout FIFO of at least four words with credit-counted reads, all banks
       read at once, and frames are at least 1024 cycles long.
     - top ``test=rates``, ``test=workload``
   * - R2
     - With ``rdo_ready`` registered before use, the output register learns of a transfer one edge
       late and sends a word twice or drops one.
     - serious
     - ``rdo_ready`` drives the output stage's load enable through one gate level (3.33 ns budget).
       Only the ready toward the banks is registered, behind a second skid entry.
     - top ``test=records`` (random ready, ready for one cycle, long stalls), port timing in
       sign-off
   * - R3
     - A 256-cycle copy straight into the working registers spread a load over most of a frame.
       Pixel 0 ran on new fields and pixel 15 on old ones, and thresholds were briefly out of order.
     - serious
     - Staging and shadow registers in the tile. The copy fills staging, and each field moves to
       shadow as the apply token passes the stage that uses it.
     - top ``test=calibration``, tile ``test=calibration``, model epoch test
   * - R4
     - ``apb_presetn`` alone while an access waits behind the copy reset the holding registers with
       the request still in flight, so the ``clk_adc`` side could act on address 0 and data 0, and a
       stale acknowledge could complete the next access.
     - serious
     - Holding registers without reset, taken by the ``clk_adc`` side when it first sees the
       request. No new request while the acknowledge is high.
     - ``formal/apb_handshake.m``, top ``test=reset_apb``, ``test=reset_both``
   * - R5
     - Two pixels that are not neighbours count on the last sample of a frame. The arbiter issued
       one of them after the slot switch, so it was counted in the next frame.
     - moderate
     - The slot is stored with the event when it enters its lane.
     - top ``test=frame_edges``
   * - R6
     - b = 512, x[n-1] = 1, x[n] = 0 gives u = -0.5, which rounds half up to 0, but
       ``(b*x + 512) >>> 10`` gave -1. About one sample in 200 differed.
     - moderate
     - ``u = x[n] - ((b*x[n-1] + 511) >>> 10)``.
     - model exact-halves test, tile ``test=halves``, ``test=random``
   * - R7
     - Two updates of one word come from one pixel at least 5 issue cycles apart, against a 3-cycle
       read-to-write window, so forwarding never fired and could not be covered.
     - moderate
     - A slot's readout starts as soon as its last event has issued, so a read can meet an update
       in flight, and forwarding then supplies the count.
     - top ``test=frame_edges`` (count on the first word read), ``formal/bank_pipeline.m``
   * - R8
     - The slow Liberty gave about 5.3 ns of loop logic against about 5.7 ns, and the shift selects
       fanned out to 22 multiplexers from one register bit, leaving about 0.2 ns for wires.
     - moderate
     - Budget restated (5.82 ns of logic, 5.25 ns estimated). Select bits copied per shifter level,
       three-level XOR compressor, overflow from the prefix carries.
     - tile placement run with loop paths for each pixel at the slow corner, loop-slack report
       from flat timing
   * - R9
     - The 62 um gap under a channel between counter SRAMs could not hold the readout at 52%, since
       it needs about 11,300 um2.
     - moderate
     - SRAMs 0 and 1 pushed west and 2 and 3 east, which leaves about 200 um in the middle for the
       readout.
     - floorplan check (``make check-floorplan``), top placement run
   * - R10
     - The plan gave SRAM input hold as 1.04 ns and all setup as negative. The Liberty gives hold up
       to 1.38 ns on ADDR and setup up to 0.97 ns on MEN, WEN and REN, so a 0.8 ns early clock left
       about no hold margin on DIN.
     - minor
     - Figures corrected. Early branch of 0.8 to 1.0 ns, delay cells on some ADDR and DIN bits.
     - sign-off timing of the top at slow and fast on the SRAM pins
   * - R11
     - ``rst_adc_n`` alone during a table write. The write can land while the APB side answers
       PSLVERR, and an asynchronous reset of the address registers inside the macro's hold window
       could write another word.
     - minor
     - SRAM address and data registers have no reset. After such a PSLVERR the addressed word holds
       its old or its new value (unknown on silicon) and the other words are unchanged.
     - top ``test=reset_adc`` (reset in each cycle of a table write)
   * - R12
     - The rule that each port meets a register near its pin was broken by scan ports wired to
       chain ends 2.3 mm away.
     - minor
     - Scan ports and ``rdo_ready`` are the stated exceptions.
     - floorplan check, sign-off port timing in ``shift``
   * - R13
     - Counting runs and the host loads. The copy writes pixel p, word w at about cycle 16p + w, and
       a marker at cycle 100 moves the staging registers. Pixels 0 to 5 take the new set, 7 to 15
       keep the old one and pixel 6 gets a mixture, for a whole frame. About one load in four is
       hit at 1024-cycle frames.
     - serious
     - The apply token travels with a marker only after the copy has finished, or alone when no
       frame runs. No new copy starts until 20 cycles after the token.
     - top ``test=calibration`` (marker during the copy), tile ``test=calibration``
   * - R14
     - The host writes table word A during a copy and ``apb_presetn`` drops the request. The next
       access, a write to B, may raise its request because the acknowledge is still low. When the
       copy ends, A is written and its acknowledge completes B, which is lost without PSLVERR.
     - serious
     - A request that falls before its acknowledge is finished without one, and the next request
       is a new access. Each reset lasts at least 4 ``apb_pclk`` cycles so that the fall is seen.
     - ``formal/apb_handshake.m``, top ``test=reset_apb``
   * - R15
     - ``rst_adc_n`` in mid-traffic, then counting at once and a marker at cycle 60. Slot 0 is read
       while the clear has reached only part of the bank, so the first record carries counts from
       before the reset, or random values after power-up.
     - serious
     - No frame starts and no record is sent until all four banks are clear. Markers during the
       clear are ignored.
     - top ``test=reset_adc`` (marker soon after release)
   * - R16
     - The copy ends while no frame is in progress, and the token goes out alone. A marker that
       entered the feeder a few cycles earlier is still on its way to the lane input, where
       COUNT_EN = 1 starts a frame. That frame's first samples (up to 18) ran on the old
       calibration. Sending the token alone whenever COUNT_EN is 0 also splits the last frame when
       a stop is pending.
     - moderate
     - The token goes with the first marker after the copy, and alone only when no frame is in
       progress and no marker has entered the feeder in the last 32 cycles.
     - top ``test=calibration`` (load while stopped, marker near the copy's end)
   * - R17
     - After ``rst_adc_n`` all pixels have k1 = k2 = 0, so ``y[n] = u[n] - y[n-1]`` does not decay. A
       front-end input alternating between +100 and -100 drives y to saturation in about 21,000
       samples, and
       the first load starts from that state. A one-cycle doubt about which sample is first after
       reset also changes all later values of y and breaks the bit-exact comparison.
     - minor
     - Sample 0 is fixed to one cycle at the tile and at the top, with zero history. The
       specification gives the settling time after the first load and asks you to load before
       setting COUNT_EN.
     - tile ``test=reset``, top ``test=reset_adc``
   * - R18
     - The channels (about 54,000 um2) and the readout gap (about 27,000 um2) count as free core
       but hold few cells. At 52% over the whole free core, the bank, feeder and control bands run
       at about 60%.
     - minor
     - None to the target, which is fixed. Channels are kept as narrow as the exchange buses allow,
       and the floorplan check reports the density of each band.
     - floorplan check, top placement run
   * - R19
     - Tile ports have minimum delays of 0 in the tile's configuration. Each of the tile's
       signal inputs would then need a delay of about the tile's clock insertion delay, although
       each is driven by another tile's register on the same balanced tree.
     - minor
     - The tile's minimum port delays are taken from its insertion delay and clock-to-output
       once its tree is built. The top keeps the skew between the tiles' clock pins within 0.15 ns.
     - tile sign-off hold at slow and fast, flat timing of the top
   * - R20
     - The floor shifts give no decay for ``0 <= y < 2^min(k1,k2)``. After a pulse the pole section
       settles anywhere in that band, depending on its history (with k1 = k2 = 15, a y of 20,000
       never moves). The baseline under the next pulse adds to its amplitude and lets a smaller pulse
       pass a low trigger threshold.
     - minor
     - None in the arithmetic, which the statement of work fixes as floor shifts and which the
       model follows bit for bit. The specification describes the band and asks you to set each
       trigger threshold above it.
     - model test of each shift value, tile ``test=saturation`` (k = 15)
   * - R21
     - The early SRAM clock branch is made of cells whose delay about halves at the fast corner, so
       a branch 0.8 ns early at slow is about 0.4 ns early at fast. ADDR hold there is up to
       0.64 ns, so ``0.64 - 0.4 + 0.05 = 0.29 ns`` is needed against a clock-to-output of about
       0.20 ns. The plan expected delay cells at the slow corner only.
     - minor
     - Delay cells on the ADDR bits, and on DIN bits where needed, are sized for both corners.
     - sign-off timing of the top at slow and fast on the SRAM pins
   * - R22
     - Both resets end, and the APB side's copy of the ``clk_adc`` reset status is still asserted.
       The APB side raises access A, the ``clk_adc`` side, already out of reset, performs and
       acknowledges it, and the APB side ends A with PSLVERR. It then raises B, and A's acknowledge,
       still in the synchronizer, completes B, which was never performed.
     - serious
     - The APB side raises no request while it sees the ``clk_adc`` domain in reset. Such an access
       ends with PSLVERR at once and never reaches the other side.
     - ``formal/apb_handshake.m`` (failing variant kept), top ``test=reset_adc`` (an access in each
       of the first 4 ``apb_pclk`` cycles after release, then another)
   * - R23
     - A count on the last sample of a frame, with its slot's readout starting at once, reads the
       word 3 cycles after the update did. The update's write lands at the edge of that read, so
       A_DOUT is unknown, and forwarding that looks only two writes back misses it. One write back,
       the readout returns 0 instead of 1.
     - moderate
     - Forwarding compares the captured read with the write stage and the two writes before it,
       three in all, and serves updates as well as readout reads.
     - ``formal/bank_pipeline.m`` (two failing variants kept), top ``test=frame_edges`` (reads 1, 2
       and 3 cycles behind the update)
