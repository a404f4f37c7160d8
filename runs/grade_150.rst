===========================
150 MHz grade: layout runs
===========================

The grade implements revision 1.1 anew at ``clk_adc`` = 6.666 ns in release 1.1's outline. The tile
is 1.0.1's RTL and the top 1.1's, synthesized with the grade's constraints. Each run below was made
with ``make GRADE=150`` from the commit named in the run table (``runs/index.rst``). Figures are
at the slow corner with 5% OCV and 210 ps setup uncertainty, in the functional mode. Placed figures
use estimated wires and ideal clocks.

Tile at placement
=================

tile150-p1 took the tile through detailed placement with the flow's settings of 1.0.1. Synthesis at
6.666 ns gave 12,695 cells (242,020 um2) against 12,545 at 7.142 ns, and its estimate put the
latest path from ``above_amp[0]`` into the cluster's row sum. The placed tile met timing with
+0.549 ns, and the worst paths were reset recovery from ``rst_adc_n``, which the reset tree's
buffers take over once the tree is built. The pole loops came out as follows, against 1.0.1's
tile placed at 7.142 ns in the same checkout:

.. list-table::
   :header-rows: 1

   * - run
     - period (ns)
     - placement seed
     - WNS (ns)
     - loop slack, pixels 0 to 3 (ns)
     - cells
   * - 1.0.1 tile, placed again
     - 7.142
     - 1
     - +0.735
     - 0.783, 0.791, 0.794, 0.810
     - 14,487
   * - tile150-p1
     - 6.666
     - 1
     - +0.549
     - 0.565, 0.630, 0.678, 0.549
     - 14,630
   * - tile150-p2
     - 6.666
     - 2
     - +0.332
     - 0.614, 0.535, 0.747, 0.564
     - 14,649
   * - tile150-p3
     - 6.666
     - 3
     - +0.450
     - 0.577, 0.628, 0.675, 0.515
     - 14,597

The loops lost about 0.2 ns of the 0.476 ns that the period gives up, because synthesis at the
shorter period built a faster loop. The worst placed loop over the three seeds is +0.515 ns. At
140 MHz the routed flat loop (+0.671 ns in flat-3) stood 0.11 ns below the worst placed loop of its
tile, and the fill costs about 0.07 ns, so the placed trial leaves about +0.3 ns for the filled,
routed loop. No change of the pole section was needed, and the grade has no patch set of its own.

The seeds of tile150-p2 and p3 were given to the placer in build folders of their own
(``TRIAL_PLACE_SEED``). Each loop is a chain of about 33 cells from a ``y`` register through the
pole's multiplier and adder back to ``y[20]``, and the seed decides where those cells and the
buffers that timing-driven placement puts on the ``y`` registers' fan-out land. Pixel 1 moved most,
by 0.095 ns between seeds 1 and 2, and pixel 2 by 0.072 ns. That is less than the 0.18 ns seen at
140 MHz, and within the margin above.

The worst paths of seed 2 were also reset recovery (+0.332 ns into the zero-cancelling stage of
pixel 2), which the reset tree removes.

Tile routed
===========

tile150-r1 went on from tile150-p1 through the clock tree, repair in both tied states, global and
detailed routing, fill, GDS and the views, with 1.0.1's settings and 1.1's outline (194 rows):

::

    flow: with nw_valid* nw_amp* tied, setup WNS 0.622 ns
    flow: with ne_valid* ne_amp* tied, setup WNS 0.642 ns
    flow: global route overflows on 0 gcell edges
    flow: detailed route left 0 markers and 0 antenna violations
    flow: routed func, setup WNS 0.532 ns, TNS 0.000 ns, hold WNS 0.313 ns slow, 0.087 ns fast, 0 limit violations
    flow: pixel 0 loop slack 0.673 ns
    flow: pixel 1 loop slack 0.599 ns
    flow: pixel 2 loop slack 0.648 ns
    flow: pixel 3 loop slack 0.600 ns
    flow: setup WNS 0.107 ns with nw_valid* tied
    flow: setup WNS -0.201 ns with ne_valid* tied

The routed tile has 15,022 cells (310,413 um2, 57.9%). Its own sign-off reads +0.594 ns setup and
+0.080 ns hold (signoff-tile150-1). The repair in the tied states read +0.64 ns on placement
estimates, but on the extracted routes the tile with ``ne_*`` tied reads -0.201 ns from
``u_cluster.history[2][0][0]`` into ``u_cluster.row_sum[2][1][16]``. Every register on the lower row
of the cluster's window is then constant, and the flat-timing record gives the cause and the
treatment.

Top
===

top150-p1 placed 1.1's top in 1.1's outline: 7,818 cells, 212,129 um2, 48.0% of the free core of
441,543 um2, with +0.596 ns. 1.0.1's top placed in the same checkout has 7,714 cells and 210,684
um2 (47.7%) and routed at 231,552 um2 (52.4%), 9.9% more. The same growth puts the grade at about
233,100 um2, under the 234,018 um2 that 53% allows. ``make GRADE=150 CHECK_LAYOUT=placed measure`` read the
placed top at 48.0% and the tile at 56.2%, under their windows as every placed run is, and failed,
as it must before the clock trees exist, on the skew that ideal clocks can't give.

top150-r1 stopped at global routing with 4 gcell edges over capacity by one or two tracks, all in
one column of gcells from x = 403.2 to 410.4 um and y = 964.8 to 1,022.4 um::

    violation type: Horizontal congestion
        comment: capacity:24 usage:26 congestion:2
        bbox = (403.2000, 964.8000) - (410.4000, 972.0000) on Layer -
    [INFO GRT-9011] Tightest area (388.8, 993.6) (417.6, 1022.4) um: 107% of what detailed routing can fill

The column lies over tile 0's feeders and the control band's south edge, where the calibration
table's data, the feeders' samples and 1.1's frame numbers run east. 1.0.1's top had its tightest
area at the same height (107%) without overflow, and the grade's top holds 23% more cell area in
a 70 x 75 um window there (2,809 against 2,286 um2), most of it frame control. A TopMetal1 strap
pair of the grid crosses the column at x = 408.08 and 412.48 um, and its via stacks down to the
Metal1 rails take horizontal tracks in every row of the feeder and control bands, so the column's
capacity is the lowest of the band.

top150-r2 placed with routability-driven global placement and overflowed on the same 4 edges.
top150-r3 offered Metal3 0.15 in place of 0.20 of its capacity and left 3 edges. top150-r4 offered
Metal3 0.10 and Metal5 0.05 in place of 0.10, which gives back about the capacity that the strap's
vias take, and routed with no overflow and no detailed-route marker. The tightest area stayed at
106%.

The measurements of top150-r4 failed on the skew between tiles: tile 1's port registers were clocked
0.239 ns after tile 2's at the slow corner, against the specification's 0.15 ns. Each tile's clock
pin had been given the lead that the tile's views want over the top's registers facing that tile,
and the top's tree put those registers 0.15 ns later around tile 1 than around tile 2::

    flow: u_tile1 clock pin 0.850 ns ahead of the registers facing it on the routes, 0.850 ns behind sg13g2_buf_4, 0.866 ns wanted
    flow: u_tile2 clock pin 0.751 ns ahead of the registers facing it on the routes, 0.853 ns behind sg13g2_buf_16, 0.866 ns wanted

top150-r5 balances every tile's clock pin against the registers that face all four tiles
(``latency_reference shared``), so the tiles are clocked together and the spread of the top's tree
falls on the paths between the top and the tiles, which flat timing judges.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - WNS (ns)
     - hold, fast (ns)
     - tile-to-tile skew, slow (ns)
     - top cell area (um2)
   * - top150-r1
     - 1.0.1's settings
     - 4 edges
     - n/a
     - n/a
     - n/a
     - n/a
   * - top150-r2
     - routability-driven placement
     - 4 edges
     - n/a
     - n/a
     - n/a
     - n/a
   * - top150-r3
     - Metal3 adjustment 0.15
     - 3 edges
     - n/a
     - n/a
     - n/a
     - n/a
   * - top150-r4
     - Metal3 0.10, Metal5 0.05
     - 0
     - +0.673
     - +0.089
     - 0.239
     - n/a
   * - top150-r5
     - clock pins of the tiles on a shared reference
     - 0
     - +0.610
     - +0.085
     - 0.084
     - 230,913 (52.3%)

The routed top of top150-r5 has 9,710 cells. Routed, it uses 2,445 um2 less than 1.1's ECO
(233,602 um2) and 3,105 um2 (0.7 points) less than 53% allows.

Flat timing
===========

flat150-1 timed tile150-r1's four copies in top150-r5 before flat timing held any register. Its
worst path was tile 3's tied-input path of tile150-r1, -0.201 ns, so ``make flat-timing`` failed::

    flat: func mode, extracted parasitics, propagated clocks: setup -0.201 ns at slow, hold 0.217 ns at slow and 0.054 ns at fast, worst loop 0.599 ns

The cause is the one that ``runs/flat_timing.rst`` gives for 140 MHz (flat-5): with the outer
exchange inputs and ``scan_en`` at 0, the registers of the outer row's window load a constant, and
the router's timer times every row-sum gate that two of them feed as if both inputs switched
together. ``make tied-registers`` proves on the grade's routed tile that those 384 registers load 0
in every ``func`` cycle and read 0 in reset, and flat timing holds them at 0 in ``func``. flat150-2
and fill150-1 are the results, on the same layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - flat150-1 (ns)
     - flat150-2 (ns)
     - fill150-1 (ns)
   * - func setup, slow
     - -0.201
     - +0.532
     - +0.458
   * - worst pole loop (pixel 1 of each tile, unfilled; pixel 2 filled)
     - +0.599
     - +0.599
     - +0.498
   * - shift select into ``y[20]``
     - n/a
     - +0.606
     - +0.562
   * - func hold, fast
     - +0.054
     - +0.054
     - +0.062
   * - shift setup, slow
     - +1.355
     - +1.355
     - +1.165

The worst path of flat150-2 is the tile's own, ``u_cluster.history[2][0][0]`` into
``u_cluster.row_sum[2][1][16]`` in tiles 0 to 2, where the window is live, at the tile's routed WNS.
The loops of all 16 pixels are in ``build/checks_150/flat/func/loops.txt``: columns 0 to 3 give
+0.673, +0.599, +0.648 and +0.600 ns in every tile, and +0.591, +0.567, +0.498 and +0.515 ns with
the fill grounded, so the fill takes 0.03 to 0.15 ns of the grade's loops. The placed trial
tile150-p1 read +0.598 ns for the shift select into ``y[20]``. Every path across a tile's edge
meets with room: channel +3.766 ns, feeder to tile +3.562 ns, tile to bank +4.536 ns.

Sign-off runs of the grade
==========================

signoff-tile150-1, the first whole run of ``signoff/dpp_tile_150.toml`` on tile150-r1, passed every
group but ``record``, which wants a row of the level in ``runs/signoff.csv``. signoff-tile150-2 ran
again with ``--record`` and passed (+0.594 ns setup, +0.080 ns hold, 19.81 mW, IR drop 0.051%).

signoff-top150-1 and signoff-top150-2 on top150-r5 failed in the bench, coverage, mutant and gate
simulation groups: another make of the project regenerated the copy of the 1.1 sources in
``build/eco1/src`` while the runs read its cases, and two makes doing so at once left some cases
missing and some of 1.0.1. The first run was stopped; the second failed on those groups, on
``levels`` (the tile's report still said FAIL) and on ``record``, and passed every other group.
After the copy was made again on its own, signoff-top150-3 ran with ``--record`` and passed (+0.591
ns setup on ``u_cal_table.cal_data[11]`` into tile 3, +0.079 ns hold, 96.774 mW with each tile copy
from the tile's run, IR drop 0.130%). A whole sign-off runs its steps one after another, so the
copy can't change under it there.

signoff-tile150-3 and signoff-top150-4 are the grade's runs inside ``make signoff`` of release 1.2
(``signoff.rst``).
