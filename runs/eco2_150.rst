==================================================
150 MHz grade: metal-only fix, revision 1.2 (1.4)
==================================================

Release 1.4 is revision 1.2 (``CTRL.SINGLE``, ID 0x5A445003) made on release 1.3's routed top in
Metal1 to TopMetal1 and their vias alone. Every run below was made with ``make GRADE=150`` on the
layouts of release 1.3 as make rebuilds them (runs tile150-s1 and top150-s2), after ``make
handoff-records`` had held them to ``runs/handoff/SHA256SUMS.150-1.3``. Figures are at the slow
corner with 5% OCV and 210 ps setup uncertainty, in the functional mode, unless a line says
otherwise.

Mapping
=======

eco2-synth synthesized revision 1.2's RTL at the grade's settings: 5,635 cells against 1.3's
5,613, with the clock met by the synthesis estimate. Reading its difference against 1.3's routed
netlist gave the plan: frame control's decisions read ``u_regs.count_enable`` at two cells only,
the frame-begin gate ``_04227_`` and, through the inverter ``_04500_``, the counting flag's stop term
``_06792_``, while the same inverter also feeds the CTRL read-back. 1.3's netlist already holds the
two terms that the new logic needs: ``_01338_`` is "counting with seven records waiting" and
``_01339_`` the inverted slot-open term. A widened count enable in front of those two cells
therefore gives revision 1.2's start, advance, stop and slot-open terms while the merge term keeps
COUNT_EN. The read-back of ``CTRL[2]`` and ``ID[0]`` each take the free input of a read term that
already exists (CONFIG's bit 2, and CTRL's bit 0).

The control band's worst setup path on 1.3 was +0.947 ns (``make GRADE=150 eco2-paths``), so the
frame-control logic went to group 1 (13 um from frame control's register centre, about 100 um from
the cells it drives) and the register, its next state and the read-back to group 0, beside the
APB registers. Group 2 stays whole. The mapping uses 11 gates and one flop:

==========  ======================================================================  ======
group       cells used                                                              pins
==========  ======================================================================  ======
0           ``dff_0`` (SINGLE), ``nand2_0``, ``inv_0``, ``a21oi_0``, ``nor2_0``,      25
            ``mux2_0``, ``o21ai_0``
1           ``nor2_0``, ``nand2_0``, ``o21ai_0``, ``inv_0``, ``nor2_1``               15
other       ``_04227_/A``, ``_06792_/B1``, ``_04633_/C1``, ``remap5416/C1``,        5
            ``u_feeder0.raw_north[4]/SCD``
==========  ======================================================================  ======

The table is ``eco/eco2/spares.csv``, which the specification shows (Metal-only fix of the 150 MHz
grade).

Unrouted try
============

eco2-try-1 ran the connection stage (``make GRADE=150 eco2-connect``) and then the sign-off
command's ``frozen``, ``equiv``, ``rtl`` and ``goals`` checks (``--only``, own ``--out``) on the
connected DEF, whose 19 changed nets of 1.3 had lost their wiring and whose 12 new nets had none.
The stage moved 45 pins on 31 nets and refused no cell change.

::

    PASS  equiv        6 of 6 items passed, 11 s
    PASS  rtl          6 of 6 items passed, 16 s
    PASS  frozen       6 of 6 items passed, 16 s
    ERROR goals        5 of 7 items passed, 0 s
            error bench_events_per_pixel_kcycle: this run measured no figure bench_events_per_pixel_kcycle
            error die_area_um2: this run measured no figure die_area_um2

``frozen`` kept ports, pins, pin order, outline, base layers and clock tree with no change, and the
four cell figures were 0 with ``nets_rerouted`` 19. The two goal errors are the limits' figures,
which only a whole run measures.

Routed runs
===========

eco2-r1 held every other net as special wiring in a scratch DEF (``scripts/eco_wiring.py hold``)
and routed the 31 nets there. The DEF reader first refused a held patch whose width and height
were both odd (5 by 175 nm, ODB-0465). Widened by one unit, such patches went off the 5 nm grid and
the router's check reported 488 off-grid markers, all on held nets. Widened by one grid step, the
route left 6 markers, each a same-net spacing marker on a held tie net from the rectangles of the
conversion, and none on a changed net. The routed nets were spliced into the connected DEF and
read back into a new database. That layout had no marker and no antenna violation on the whole
top, but its abstract differed from 1.3's: a database read from DEF lists the supply pins first, so
the LEF's pins came in another order, and the hand-off's comparison with 1.3's LEF stopped.

eco2-r2 puts the routed wiring into the connected checkpoint instead (``flow/scripts/eco2_load.tcl``
writes each path, via and patch into the nets' wires), which keeps 1.3's database as it was. The
DEF that it writes equals the spliced one net for net, and against 1.3's DEF exactly the 19 changed
nets differ (``make GRADE=150 eco2-wiring``). The whole top has no marker and no antenna violation,
and the abstract equals 1.3's byte for byte. No hold or slew fix was needed, so no spare buffer or
inverter pair was used.

=========================================  ==================  ==================
figure                                     1.3 (top150-s2)     1.4 (eco2-r2)
=========================================  ==================  ==================
routed setup WNS, flow's report            +0.827 ns           +0.511 ns
control band's worst setup                 +0.947 ns           +0.511 ns
hold WNS, slow and fast                    +0.152, +0.060 ns   +0.152, +0.060 ns
control band's worst hold, fast            +0.136 ns           +0.137 ns
shift mode setup WNS                       +2.321 ns           +2.321 ns
cells, cell area                           9,818, 231,913 um2  9,818, 231,913 um2
nets rerouted                              n/a                 19, and 12 new
spares used                                none                11 gates, 1 flop
=========================================  ==================  ==================

The worst path is now the widened enable's: ``u_frame_ctrl.counting`` through its rebuffering
inverter, the seven-waiting term ``_04344_``, ``spare_g1_o21ai_0`` and the frame-begin gate to the
clock gate of slot 0, with 0.77 ns in the spare and about 200 um of wire each way. Paths through
the new nets (worst setup, worst hold at fast):

::

    eco2_count_enable        setup   0.511  hold   0.579
    eco2_single_next         setup   0.977  hold   0.327
    eco2_single_taken        setup   0.977  hold   0.469
    eco2_rdata2_term         setup   2.051  hold   0.496
    eco2_rdata0_term         setup   2.493  hold   0.578

.. figure:: pictures/dpp_top_150_eco2_fix.png

   The control band of the fixed top (0 to 480 um, 880 to 1,153 um) with the 12 used spares in red
   and the wiring of the 31 nets in blue (``make GRADE=150 picture-eco2``). Group 0 is at the upper
   left, group 1 at the right, beside frame control.

Checks
======

checks-eco2-s1 ran every project check that reads the top on the fixed top (``make GRADE=150
CHECK_TOP=build/flow/dpp_top_150_eco2 CHECK_LAYOUT=routed ...``), and all passed:

=========================  ==========================================================================
check                      result
=========================  ==========================================================================
check-layout-top           pass, chain 18 of 814 flops with ``spare_g0_dff_0`` as flop 797, 15
                           unused spare flops on no chain, failing copies failing
scan-sim-top               SCAN PASS, 20 chains, chain 18 one flop longer than in 1.3
xcheck-top                 pass
flat-timing                func +0.511 ns setup, hold +0.152 ns slow and +0.060 ns fast, worst loop
                           +0.584 ns (1.3's flat150-s1: +0.536, +0.060, +0.584)
flat-timing-filled         func +0.311 ns setup, hold +0.061 ns fast, worst loop +0.487 ns (1.3:
                           +0.457 and +0.487)
measure                    every target met
check-views, chip-side     pass, from the fixed top's own views
fill-check, density        pass, every owned layer within its bounds
antenna-strict             pass
spares                     pass, 12 used spares held to the table, the rest as in 1.3
eco2-wiring                pass, 9,660 nets keep 1.3's wiring
mask-check                 pass, every held layer equal to 1.3's, the tile's GDS 1.3's file
=========================  ==========================================================================

The filled flat timing bounds the fill's capacitance from above by drawing it as grounded metal, and
the new wires of the widened enable take 0.2 ns of it. The hand-off's abstract of the fixed top
equals 1.3's, so the drop-in check of 1.3's abstracts holds for it too.

Sign-off
========

signoff-eco2-s1 ran the sign-off command on ``signoff/dpp_top_150_eco2.toml`` with ``--record``,
after the tile's own run, and gave SIGNOFF PASS (``runs/signoff/dpp_top_150_eco2.r14.txt``):

::

    PASS  frozen       6 of 6 items passed, 58 s
    PASS  drc          3 of 3 items passed, 619 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=97.622 period_ns=6.666 setup_slack_ns=0.5628 hold_slack_ns=0.087029 ...
    SIGNOFF PASS dpp_top_150_eco2: 31 passed; not applicable: rebuilt, faults, record

=====================================  ==================  ==================
figure                                 1.3 (top150-s1)     1.4 (eco2-s1)
=====================================  ==================  ==================
setup slack                            +0.902 ns           +0.563 ns
hold slack, fast                       +0.087 ns           +0.087 ns
power, workload                        97.619 mW           97.622 mW
IR drop, VDD and VSS                   0.099%, 0.095%      0.099%, 0.095%
wire length                            913,366 um          917,219 um
nets rerouted                          n/a                 31 (at most 31)
cells added, removed, moved, resized   n/a                 0, 0, 0, 0
=====================================  ==================  ==================

The goal counts the 12 new nets with the 19 of 1.3 whose pins moved; the unrouted try, whose new
nets had no wiring yet, counted 19.
A first whole run (eco2-try-2, before the bench patches were merged and with the unfilled GDS) failed
bench, coverage, gatesim and mutants on the 1.1 bench and lvs and levels for want of the tile's own
run, and passed drc in 2,012 s with every other group.

Release runs
============

release14-1 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of fc32519 with an empty
build folder. The five levels of releases 1.0.1, 1.1 and 1.3 passed, the hand-offs of 1.0.1, 1.1
and 1.3 equalled their records, and the fixed top was built and its project checks began to pass,
but its sign-off failed:

::

    SIGNOFF FAIL dpp_top_150_eco2 (not signed off): 18 passed; failed: design, bench, coverage,
    mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals, record
            error run: the design's bench: there is no file build/eco2/src/tb/dpp_top_tb.sv
            error run: files.synth: there is no file build/flow/dpp_top_150_eco2/synth/netlist.v

The fix's layout reads only release 1.3's top and the mapping table, so ``eco2-top`` never built
revision 1.2's patched sources or its synthesis, which the sign-off reads as the design and the
equivalence reference. The working build folder had both from earlier steps, so no run before
showed it. 3a17ed2 makes ``eco2-top`` build them. The run was stopped during the fixed top's checks,
after ``check-layout-top``, ``scan-sim-top``, ``xcheck-top``, ``flat-timing`` and ``measure`` had
passed. In the same build folder, ``make GRADE=150 eco2-top`` then built both, and the sign-off
command's function, logic, timing, layout and project groups (``--only``, own ``--out``) all
passed on the fixed top.

release14-2 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of 3a17ed2 with an
empty build folder, in 133 min 15 s, and every level and project check passed:

::

    SIGNOFF PASS dpp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dpp_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpp_top_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS dpp_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dpp_top_150: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpp_top_150_eco2: 32 passed; not applicable: rebuilt, faults
    signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; dpp_top_eco1: SIGNOFF PASS; dpp_tile_150: SIGNOFF PASS; dpp_top_150: SIGNOFF PASS; dpp_top_150_eco2: SIGNOFF PASS; every project check passed

Its checksums of 1.4's views equal ``runs/handoff/SHA256SUMS.150-1.4`` and those of 1.3 equal
``runs/handoff/SHA256SUMS.150-1.3``. A plain ``make signoff`` without ``--release`` was not run.

Open points
===========

* The widened enable costs 0.34 ns of setup at the top (+0.902 to +0.563 ns at sign-off). A spare
  buffer of group 1 driving the frame-begin gate would shorten the 200 um return wire, but no
  target asked for it.
* The scan checks follow scan data and outputs; ``SCE`` of the used flop is held by the spare check's
  comparison with the table and shown to work by the scan-shift simulation.
* The failing copies of the chain trace are not simulated; the simulator's own failing copy is still
  the cut chain.
