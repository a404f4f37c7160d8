========================================
150 MHz grade: spare groups, release 1.3
========================================

Release 1.3 is the 150 MHz grade of release 1.2 laid out again with spare groups, so that later fixes
can be made in Metal1 to TopMetal1 and their vias alone. The RTL, constraints, limits, benches and
outline are 1.2's. Each run below was made with ``make GRADE=150`` from the commit named in the run
table (``runs/index.rst``). Figures are at the slow corner with 5% OCV and 210 ps setup uncertainty,
in the functional mode.

The spare stage (``flow/scripts/spares.tcl``) runs after scan stitching and before detailed
placement. Each group gets a window of four rows by 38.4 um where global placement left the least
cell area within the search radius of its aim (60 um in the tile, 100 um at the top), on rows only
and clear of the pole loops. A pixel's loop is taken as every cell that lies both behind a ``y``
register's output and ahead of a ``y`` register's data pin, and its box is widened by 5 um. The
cells then go through the same repair and legalization as the rest.

Trial of the proofs
===================

trial-eq-1 ran the project's register-by-register proof (``make equiv-routed``) and the sign-off
command's ``equiv`` and ``rtl`` checks (``--only equiv,rtl`` with its own ``--out``) on the routed
trial tile of tile150-s1. That tile holds all nine groups, so the trial was made on nine groups and
not on one. Both accept flops that nothing reads:

* ``make equiv-routed`` proved the tile equal to the RTL (exit 0). The checker takes the outputs of
  the spare flops and clock gates as free variables that no compare point reads: the candidate has
  3,140 sequential outputs against the reference's 3,117, and every compare point matched.
* The sign-off command passed ``equiv`` (5 of 5 items) and ``rtl`` (6 of 6 items). As in 1.2, 62 of
  the 9,366 compare points rest on 20,000 random cycles (the zero-cancelling stages' ``part_high``
  registers), which ``make equiv-routed`` proves.

::

    PASS  equiv        5 of 5 items passed, 6 s
    PASS  rtl          6 of 6 items passed, 91 s
            note: not a full proof: 62 of 9366 compare points rest on 20000 random cycles

trial-eq-2 repeated both on one group, as the plan asks, but after the layouts were rebuilt rather
than before: a copy of tile150-s1's routed tile with groups 1 to 8 and their tie nets taken out, so
that only ``spare_g0_*`` remains. ``make equiv-routed`` on the copy passed (exit 0, 21 s; the
candidate had 3,116 sequential outputs against the reference's 3,117, and the checker reports
22,204 candidate instances dropped, fill and diodes among them), and the sign-off command passed
``equiv`` (5 of 5) and ``rtl`` (6 of 6, the same 62 points on random cycles). Neither check needs
an entry for flops that nothing reads.

Placed trials
=============

tile150-s1 placed the tile with its nine groups (placement seed 1, as tile150-p1). The loops moved
by less than the spread between 1.2's three seeds, and the worst placed loop is 0.002 ns below
1.2's worst of +0.515 ns:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - loop slack, pixels 0 to 3 (ns)
     - cells
     - area (um2)
   * - tile150-p1 (1.2, seed 1)
     - +0.549
     - 0.565, 0.630, 0.678, 0.549
     - 14,630
     - n/a
   * - tile150-p2 (1.2, seed 2)
     - +0.332
     - 0.614, 0.535, 0.747, 0.564
     - 14,649
     - n/a
   * - tile150-p3 (1.2, seed 3)
     - +0.450
     - 0.577, 0.628, 0.675, 0.515
     - 14,597
     - 300,521
   * - tile150-s1 (1.3, seed 1)
     - +0.513
     - 0.576, 0.642, 0.724, 0.513
     - 14,774
     - 303,364

The spare stage reported where each group went. Every window lies outside the four loop boxes (the
stage refuses any other), and the largest box, pixel 3's, holds 641 cells::

    flow: pixel 3 loop, 641 cells in 468.97 588.46 to 583.59 717.61
    flow: spare group 0 grid 0,0 at 104.80 63.78 to 144.80 79.78, aim 126.56 126.00, 54.2 um away, 0% occupied
    flow: spare group 4 grid 1,1 at 292.80 383.78 to 332.80 399.78, aim 370.08 370.44, 61.1 um away, 27% occupied
    flow: spare group 8 grid 2,2 at 536.80 571.78 to 576.80 587.78, aim 613.60 614.88, 66.8 um away, 27% occupied

The top placed with its eight groups at 7,956 cells and 214,469 um2 (48.6%), against 1.2's 7,818
cells and 212,129 um2 (48.0%), +0.596 ns.

Routed runs
===========

tile150-s1 went on through the clock tree, routing, fill, GDS and views with no overflow and no
detailed-route marker. The spare flops landed on ``clk_adc`` leaves of the tree.

top150-s1 routed with no overflow and no marker, but at 234,183 um2 (53.04%), 165 um2 over the
234,018 um2 that 53% allows. The spares explain 2,206 um2 of the 3,270 um2 it gained on 1.2. The
rest was 213 more slew buffers and 177 more fanout buffers on ``scan_en``'s tree (456 buffers
against 97). Detailed placement builds that tree from small buffers in both releases. In 1.2 the
repair behind the clock tree started from a -0.368 ns miss on ``u_tile2/rst_adc_n`` and took 398
buffers out while it mended it. In top150-s1 timing met from the start of that repair, so it took
none out.

``make measure`` passed top150-s1 all the same, because it judged the report's percentage, which is
rounded to a tenth (53.0%). It now judges the cell and free core areas (bebd540, after the release
commit 46b2596), and a summary with top150-s1's areas fails at 53.04%. Release 1.3's top passes
either way (52.52%).

top150-s2 takes ``scan_en``'s buffer tree out at the start of that repair, 450 buffers, and lets the
design repair build it again on the placed clock tree (``rebuffer_nets`` in the grade's top
settings). It routed at 231,913 um2 (52.5%) with no overflow and no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (tile150-r1, top150-r5)
     - 1.3 (tile150-s1, top150-s2)
   * - tile cells
     - 15,022
     - 15,399
   * - tile area (um2), utilization
     - 310,413, 57.9%
     - 314,584, 58.7%
   * - tile setup WNS, routed (ns)
     - +0.532
     - +0.536
   * - tile hold WNS, fast (ns)
     - +0.087
     - +0.071
   * - tile loops, routed, pixels 0 to 3 (ns)
     - 0.673, 0.599, 0.648, 0.600
     - 0.724, 0.635, 0.584, 0.634
   * - top cells
     - 9,710
     - 9,818
   * - top area (um2), utilization
     - 230,913, 52.3%
     - 231,913, 52.5%
   * - top setup WNS, routed (ns)
     - +0.610
     - +0.827
   * - top hold WNS, fast (ns)
     - +0.085
     - +0.060
   * - flat setup, slow (ns)
     - +0.532 (flat150-2)
     - +0.536 (flat150-s1)
   * - flat hold, fast (ns)
     - +0.054
     - +0.060
   * - worst flat loop, 16 pixels (ns)
     - +0.599
     - +0.584

The tile's area grew by 4,171 um2 where the groups take 2,481 um2. The rest of that growth was not
broken down by cell. Why the top's routed setup slack rose from +0.610 to +0.827 ns was not looked
into.

Spare check
===========

spares-s1 (``make GRADE=150 spares`` on the routed layouts) passed at both levels after both spoiled
copies failed: a copy with ``spare_g0_nand2_0/A`` on a live net, and a copy with that cell on a tie
cell of its own, as a tie repair would split it::

    spares: FAIL spare_g0_nand2_0/A is on _00041_, not spare_g0_lo
    spares: FAIL spare_g0_nand2_0/A is on repair_tie_split_net, not spare_g0_lo
    spares: group 4 at 295.68 381.78 to 323.52 400.68, 16 cells, 2 tie cells, 33 pins tied, outputs open
    spares: cluster, 744 registers at 427 297, group 4 at 150 um, farthest register 208 um from a group
    spares: dpp_tile passed, 9 groups
    spares: feeder 1, 99 registers at 1147 977, group 2 at 726 um, farthest register 929 um from a group, beyond 250 um
    spares: dpp_top passed, 8 groups

The specification lists every group and distance. The pictures mark the groups:
``runs/pictures/dpp_tile_150_spares.png`` and ``runs/pictures/dpp_top_150_spares.png``
(``make GRADE=150 picture-spares``).

Flat timing and checks
======================

flat150-s1 timed tile150-s1's four copies in top150-s2 with the outer windows held at 0, as in
1.2::

    flat: func mode, extracted parasitics, propagated clocks: setup 0.536 ns at slow, hold 0.152 ns at slow and 0.060 ns at fast, worst loop 0.584 ns

The floorplan-and-scan check and the scan-shift simulation of both levels passed with the spare
flops counted apart (18 in the tile, 16 at the top's own level, and 88 in the scan-shift simulation
of the top, which shifts all 20 chains through 14,817 flops), and the tile's SPICE netlist gives the 126
open outputs of the tile's spares nodes of their own.

stitch-guard-1 ran the stitch stage by hand on the tile's checkpoint after the spare stage
(``spares.odb``), where the groups already stand. It stopped as it must::

    Error: stitch.tcl, 37 stitch: spare_g0_dff_0 is a spare flop, which must stay out of the chains

checks150-s1 ran every project check of the grade (``GRADE_CHECKS`` in the Makefile, ``make
spares`` among them) on the routed layouts of tile150-s1 and top150-s2, each with its failing copy
first, and all 18 passed. The stricter antenna check of both GDS files took 625 s and the density
check 390 s.

Sign-off
========

signoff-tile150-s1 signed the routed tile of tile150-s1 off (29 passed, 4 min 48 s). A first
sign-off of the top was stopped by hand after a minute so that both levels could run with
``--record``. signoff-tile150-s2 and signoff-top150-s1 then ran with ``--record``, renewed the
grade's rows of ``runs/signoff.csv`` and passed::

    SIGNOFF PASS dpp_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dpp_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (signoff-tile150-2, signoff-top150-3)
     - 1.3 (signoff-tile150-s2, signoff-top150-s1)
   * - tile setup, hold (ns)
     - +0.594, +0.080
     - +0.609, +0.069
   * - tile power (mW), IR drop
     - 19.81, 0.051%
     - 19.99, 0.051%
   * - top setup, hold (ns)
     - +0.591, +0.079
     - +0.902, +0.087
   * - block power (mW), IR drop
     - 96.774, 0.130%
     - 97.619, 0.099%

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of the release commit 46b2596 with an
empty build folder took 96 min 31 s and gave SIGNOFF PASS at all five levels, the grade's in
signoff-tile150-s3 and signoff-top150-s2 with the figures above, and every project check passed.
Its hand-off checksums of the grade equal ``runs/handoff/SHA256SUMS.150-1.3``::

    signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; dpp_top_eco1: SIGNOFF PASS; dpp_tile_150: SIGNOFF PASS; dpp_top_150: SIGNOFF PASS; every project check passed

The tile's power rose by 0.9% and the block's by 0.9%; neither was broken down by cell. The IR drops
are read from the reports, since ``--record`` writes none.

Not checked
===========

* The trial of the proofs came after the layouts were rebuilt: first on nine groups (trial-eq-1),
  then on one (trial-eq-2).
* The stitch stage's error was seen on a hand run at the release commit. ``make spares`` runs it
  since commit ec58324.
* No fix has used a spare yet, so the metal-only path (wiring a spare on Metal1 to TopMetal1 and
  the sign-off command's ``[frozen]`` table with ``base_layers``) has not been run.
