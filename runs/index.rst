====
Runs
====

Each row is one run of the flow that decided something. Figures are from the slow corner (1.08 V,
125 C) with 5% OCV and 210 ps setup uncertainty, in the functional mode, unless the row says
otherwise. "n/a" means the run did not reach the stage that gives the figure. Placement figures
use estimated wire parasitics and ideal clocks, and routed figures the flow's extracted
parasitics. The record named in the last column explains each run's cause and fix.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS, fast (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - tile-s1
     - 6b7550b
     - tile, P = 4 and 3
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,688 / 9,387
     - 242,441 / 181,346
     - ``size.rst``
   * - tile-p1
     - 6b7550b
     - tile
     - detailed placement
     - +0.390
     - 0
     - n/a
     - n/a
     - n/a
     - 14,661
     - 301,931
     - ``tile_placement.rst``
   * - tile-p2
     - c39c7d1
     - tile
     - detailed placement
     - +0.644
     - 0
     - n/a
     - n/a
     - n/a
     - 14,455
     - 299,995
     - ``tile_placement.rst``
   * - tile-p2-p3
     - c39c7d1
     - tile, P = 3
     - detailed placement
     - +0.726
     - 0
     - n/a
     - n/a
     - n/a
     - 10,787
     - 224,978
     - ``size.rst``
   * - top-pA
     - 6d20cdb
     - top
     - detailed placement
     - -0.801
     - -10.333
     - n/a
     - n/a
     - n/a
     - 11,041
     - 236,543
     - ``top_placement.rst``
   * - top-pC
     - 6d20cdb
     - top
     - detailed placement
     - +0.395
     - 0
     - n/a
     - n/a
     - n/a
     - 10,251
     - 235,852
     - ``top_placement.rst``
   * - top-pG
     - 6d20cdb
     - top
     - detailed placement
     - +1.070
     - 0
     - n/a
     - n/a
     - n/a
     - 9,314
     - 223,496
     - ``top_placement.rst``
   * - tile-r1
     - c39c7d1
     - tile
     - routed
     - +0.751
     - 0
     - +0.055
     - 0
     - 0
     - 15,054
     - 311,077
     - ``tile_routing.rst``
   * - tile-r4
     - 864c18c
     - tile
     - routed
     - +0.870
     - 0
     - +0.091
     - 0
     - 0
     - 15,001
     - 309,636
     - ``tile_routing.rst``
   * - tile-r5
     - 864c18c
     - tile
     - routed
     - +0.609
     - 0
     - +0.070
     - 0
     - 0
     - 14,895
     - 309,087
     - ``tile_routing.rst``
   * - top-r1
     - 864c18c
     - top
     - global route
     - n/a
     - n/a
     - n/a
     - 162 tracks
     - n/a
     - n/a
     - n/a
     - ``top_routing.rst``
   * - top-r4
     - 864c18c
     - top
     - routed
     - +0.987
     - 0
     - +0.082
     - 0
     - 145
     - n/a
     - n/a
     - ``top_routing.rst``
   * - top-r8
     - 864c18c
     - top
     - routed
     - +1.357
     - 0
     - +0.085
     - 0
     - 0
     - 10,888
     - 240,520
     - ``top_routing.rst``
   * - top-r9
     - 864c18c
     - top
     - routed
     - +1.486
     - 0
     - +0.091
     - 0
     - 0
     - 10,804
     - 236,511
     - ``top_routing.rst``
   * - top-r10
     - 864c18c
     - top, one row fewer (not kept)
     - routed
     - +0.507
     - 0
     - +0.083
     - 0
     - 0
     - 11,387
     - 243,191
     - ``top_routing.rst``
   * - top-r11
     - 864c18c
     - top, outline in control-band rows (not kept)
     - routed
     - +1.051
     - 0
     - +0.087
     - 0
     - 0
     - 9,695
     - 228,400
     - ``top_routing.rst``
   * - top-r12
     - 864c18c
     - top
     - routed
     - +1.150
     - 0
     - +0.100
     - 0
     - 0
     - 9,772
     - 231,552
     - ``top_routing.rst``
   * - top-r13
     - 864c18c
     - top, placement without buffers (not kept)
     - global route, overflow
     - n/a
     - n/a
     - n/a
     - 4 edges
     - n/a
     - n/a
     - n/a
     - ``top_routing.rst``
   * - flat-2
     - 864c18c
     - top with four tiles
     - flat timing of tile-r5 and top-r9
     - +0.167
     - n/a
     - +0.071
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_routing.rst``
   * - flat-3
     - 864c18c
     - top with four tiles
     - flat timing of tile-r5 and top-r12
     - +0.167
     - n/a
     - +0.085
     - n/a
     - n/a
     - n/a
     - n/a
     - ``flat_timing.rst``
   * - fill-1
     - 864c18c
     - tile and top
     - fill of tile-r5 and top-r9, flat timing under the grounded-fill bound
     - -3.394
     - -478.5
     - -0.005
     - n/a
     - 0 (main and extra rules)
     - n/a
     - n/a
     - ``fill.rst``
   * - fill-2
     - 864c18c
     - tile and top
     - fill of tile-r5 and top-r12, flat timing under the grounded-fill bound
     - -4.744
     - n/a
     - +0.052
     - n/a
     - 0 (main and extra rules)
     - n/a
     - n/a
     - ``fill.rst``
   * - fill-3
     - 864c18c
     - tile and top
     - flat timing of tile-r5 and top-r12 with the fill extracted as grounded metal
     - +0.088
     - 0
     - +0.078
     - n/a
     - n/a
     - n/a
     - n/a
     - ``fill.rst``
   * - flat-5
     - 864c18c
     - top with four tiles
     - flat timing of tile-r5 and top-r12 with tile 3's ``below_*`` and tile 0's ``above_*`` held at 0
     - +0.029
     - 0
     - +0.085
     - n/a
     - n/a
     - n/a
     - n/a
     - ``flat_timing.rst``
   * - fill-5
     - 864c18c
     - tile and top
     - flat timing of flat-5 with the fill extracted as grounded metal, which fails
     - -0.095
     - -0.158
     - +0.078
     - n/a
     - n/a
     - n/a
     - n/a
     - ``flat_timing.rst``
   * - flat-6
     - 864c18c
     - top with four tiles
     - flat timing of tile-r5 and top-r12 with the windows of tile 3's and tile 0's outer rows held at 0
     - +0.609
     - 0
     - +0.085
     - n/a
     - n/a
     - n/a
     - n/a
     - ``flat_timing.rst``
   * - fill-6
     - 864c18c
     - tile and top
     - flat timing of flat-6 with the fill extracted as grounded metal
     - +0.586
     - 0
     - +0.078
     - n/a
     - n/a
     - n/a
     - n/a
     - ``flat_timing.rst``
   * - views-1
     - 864c18c
     - tile and top
     - timing views against flat timing, chip-side timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``views.rst``
   * - signoff-tile
     - 864c18c
     - tile
     - whole sign-off, SIGNOFF PASS
     - +0.702
     - 0
     - +0.075
     - 0
     - 0
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top
     - 864c18c
     - top
     - whole sign-off, SIGNOFF PASS
     - +1.503
     - 0
     - +0.090
     - 0
     - 0
     - 10,804
     - 236,511
     - ``signoff.rst``
   * - signoff-tile-2
     - 864c18c
     - tile, with fill
     - whole sign-off, SIGNOFF OPEN (density rows)
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main and extra rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-2
     - 864c18c
     - top-r12, with fill
     - whole sign-off, SIGNOFF FAIL (lvs inside the tile; density rows)
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main and extra rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - signoff-tile-3
     - 864c18c
     - tile, release 7bf0780
     - release sign-off, SIGNOFF FAIL (density rows)
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-3
     - 864c18c
     - top, release 7bf0780
     - release sign-off, SIGNOFF FAIL (density rows, lvs inside the tile, levels)
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - signoff-tile-4
     - 864c18c
     - tile, release 4e0e95b
     - release sign-off, SIGNOFF FAIL (density rows)
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-4
     - 864c18c
     - top, release 4e0e95b, tile LVS by its SPICE netlist
     - release sign-off, SIGNOFF FAIL (density row)
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - signoff-tile-5
     - 864c18c
     - tile, 497a025
     - whole sign-off, SIGNOFF OPEN (density rows)
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main and extra rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-5
     - 864c18c
     - top, 497a025, tile LVS by its SPICE netlist
     - whole sign-off, SIGNOFF OPEN (density row)
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main and extra rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - signoff-tile-6
     - 864c18c
     - tile, release 1.0.1 (1f248f2)
     - whole sign-off, SIGNOFF PASS
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main and extra rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-6
     - 864c18c
     - top, release 1.0.1 (1f248f2), tile by its own run
     - whole sign-off, SIGNOFF PASS
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main and extra rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - signoff-tile-7
     - 864c18c
     - tile, release 1.0.1 (1f248f2)
     - release sign-off, SIGNOFF PASS
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-7
     - 864c18c
     - top, release 1.0.1 (1f248f2), tile by its own run
     - release sign-off, SIGNOFF PASS
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - eco-1
     - 864c18c and the 1.1 patches
     - top, ECO on top-r12
     - routed, repair on every net; LEF changed at adc_data[80]
     - n/a
     - 0
     - +0.100
     - 0
     - 0 markers
     - n/a
     - n/a
     - ``eco.rst``
   * - eco-2
     - 864c18c and the 1.1 patches
     - top, ECO on top-r12
     - routed, with fill; new flops named with bare brackets, 54 nets without parasitics at sign-off
     - +0.835 (flow report)
     - 0
     - +0.100
     - 0
     - 0 markers
     - 9,910
     - 233,602
     - ``eco.rst``
   * - eco-3
     - 864c18c and the 1.1 patches
     - top, ECO on top-r12
     - routed, with fill
     - +0.835 (flow report)
     - 0
     - +0.100
     - 0
     - 0 markers
     - 9,910
     - 233,602
     - ``eco.rst``
   * - density-1
     - 864c18c
     - both levels, release 1.0.1 layouts
     - make density with local windows
     - n/a
     - n/a
     - n/a
     - n/a
     - every owned window within bounds
     - n/a
     - n/a
     - ``fill.rst``
   * - signoff-eco-1
     - 864c18c and the 1.1 patches
     - top 1.1, eco-3
     - whole sign-off with --record, SIGNOFF PASS
     - +0.892
     - 0
     - +0.080
     - 0
     - 0 (main and extra rules)
     - 9,910
     - 233,602
     - ``eco.rst``
   * - signoff-tile-8
     - 864c18c
     - tile, release 1.1 (9f6c32f)
     - whole sign-off, SIGNOFF PASS
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main and extra rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-8
     - 864c18c
     - top 1.0.1, release 1.1 (9f6c32f)
     - whole sign-off, SIGNOFF PASS
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main and extra rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - signoff-eco-2
     - 864c18c and the 1.1 patches
     - top 1.1, release 1.1 (9f6c32f)
     - whole sign-off, SIGNOFF PASS
     - +0.892
     - 0
     - +0.080
     - 0
     - 0 (main and extra rules)
     - 9,910
     - 233,602
     - ``signoff.rst``
   * - signoff-tile-9
     - 864c18c
     - tile, release 1.1 (9f6c32f)
     - release sign-off, SIGNOFF PASS
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-9
     - 864c18c
     - top 1.0.1, release 1.1 (9f6c32f)
     - release sign-off, SIGNOFF PASS
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - signoff-eco-3
     - 864c18c and the 1.1 patches
     - top 1.1, release 1.1 (9f6c32f)
     - release sign-off, SIGNOFF PASS
     - +0.892
     - 0
     - +0.080
     - 0
     - 0 (main rules)
     - 9,910
     - 233,602
     - ``signoff.rst``
   * - tile150-p1
     - 864c18c
     - tile, 150 MHz
     - detailed placement
     - +0.549
     - 0
     - n/a
     - n/a
     - n/a
     - 14,630
     - 300,882
     - ``grade_150.rst``
   * - tile150-p2
     - 864c18c
     - tile, 150 MHz, placement seed 2
     - detailed placement
     - +0.332
     - 0
     - n/a
     - n/a
     - n/a
     - 14,649
     - 301,098
     - ``grade_150.rst``
   * - tile150-p3
     - 864c18c
     - tile, 150 MHz, placement seed 3
     - detailed placement
     - +0.450
     - 0
     - n/a
     - n/a
     - n/a
     - 14,597
     - 300,521
     - ``grade_150.rst``
   * - tile150-r1
     - 864c18c
     - tile, 150 MHz
     - GDS with fill and views
     - +0.532
     - 0
     - +0.087
     - 0
     - 0
     - 15,022
     - 310,413
     - ``grade_150.rst``
   * - top150-p1
     - 864c18c and the 1.1 patches
     - top, 150 MHz
     - detailed placement
     - +0.596
     - 0
     - n/a
     - n/a
     - n/a
     - 7,818
     - 212,129
     - ``grade_150.rst``
   * - top150-r1
     - 864c18c and the 1.1 patches
     - top, 150 MHz
     - global route (4 edges over)
     - n/a
     - n/a
     - n/a
     - 4 edges
     - n/a
     - n/a
     - n/a
     - ``grade_150.rst``
   * - top150-r2
     - 864c18c and the 1.1 patches
     - top, 150 MHz, routability-driven placement
     - global route (4 edges over)
     - n/a
     - n/a
     - n/a
     - 4 edges
     - n/a
     - n/a
     - n/a
     - ``grade_150.rst``
   * - top150-r3
     - 864c18c and the 1.1 patches
     - top, 150 MHz, Metal3 adjustment 0.15
     - global route (3 edges over)
     - n/a
     - n/a
     - n/a
     - 3 edges
     - n/a
     - n/a
     - n/a
     - ``grade_150.rst``
   * - top150-r4
     - 864c18c and the 1.1 patches
     - top, 150 MHz, Metal3 0.10 and Metal5 0.05
     - GDS with fill; tile-to-tile skew 0.239 ns
     - +0.673
     - 0
     - +0.089
     - 0
     - 0
     - n/a
     - n/a
     - ``grade_150.rst``
   * - top150-r5
     - 864c18c and the 1.1 patches
     - top, 150 MHz, tiles clocked on a shared reference
     - GDS with fill and views
     - +0.610
     - 0
     - +0.085
     - 0
     - 0
     - 9,710
     - 230,913
     - ``grade_150.rst``
   * - flat150-1
     - 864c18c and the 1.1 patches
     - 150 MHz top with four tiles
     - flat timing of tile150-r1 and top150-r5, nothing held
     - -0.201
     - n/a
     - +0.054
     - n/a
     - n/a
     - n/a
     - n/a
     - ``grade_150.rst``
   * - flat150-2
     - 864c18c and the 1.1 patches
     - 150 MHz top with four tiles
     - flat timing with the outer rows' windows held at 0
     - +0.532
     - 0
     - +0.054
     - n/a
     - n/a
     - n/a
     - n/a
     - ``grade_150.rst``
   * - fill150-1
     - 864c18c and the 1.1 patches
     - 150 MHz tile and top
     - flat timing of flat150-2 with the fill extracted as grounded metal
     - +0.458
     - 0
     - +0.062
     - n/a
     - n/a
     - n/a
     - n/a
     - ``grade_150.rst``
   * - signoff-tile-10
     - 864c18c
     - tile, release 1.2 (427c1ae)
     - sign-off, SIGNOFF PASS
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-10
     - 864c18c
     - top 1.0.1, release 1.2 (427c1ae)
     - sign-off, SIGNOFF PASS
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - signoff-eco-4
     - 864c18c and the 1.1 patches
     - top 1.1, release 1.2 (427c1ae)
     - sign-off, SIGNOFF PASS
     - +0.892
     - 0
     - +0.080
     - 0
     - 0 (main rules)
     - 9,910
     - 233,602
     - ``signoff.rst``
   * - signoff-tile150-1
     - 864c18c
     - tile, 150 MHz (tile150-r1)
     - sign-off, FAIL on record alone (no row yet)
     - +0.594
     - 0
     - +0.080
     - 0
     - 0
     - 15,022
     - 310,413
     - ``grade_150.rst``
   * - signoff-tile150-2
     - 864c18c
     - tile, 150 MHz (tile150-r1)
     - sign-off with --record, SIGNOFF PASS
     - +0.594
     - 0
     - +0.080
     - 0
     - 0
     - 15,022
     - 310,413
     - ``grade_150.rst``
   * - signoff-top150-1
     - 864c18c and the 1.1 patches
     - top, 150 MHz (top150-r5)
     - stopped: the 1.1 cases were regenerated during the run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``grade_150.rst``
   * - signoff-top150-2
     - 864c18c and the 1.1 patches
     - top, 150 MHz (top150-r5)
     - sign-off, FAIL on bench, coverage, mutants and gatesim (cases regenerated during the run), levels and record
     - +0.591
     - 0
     - +0.079
     - 0
     - 0
     - 9,710
     - 230,913
     - ``grade_150.rst``
   * - signoff-top150-3
     - 864c18c and the 1.1 patches
     - top, 150 MHz (top150-r5)
     - sign-off with --record, SIGNOFF PASS
     - +0.591
     - 0
     - +0.079
     - 0
     - 0
     - 9,710
     - 230,913
     - ``grade_150.rst``
   * - signoff-tile150-3
     - 864c18c
     - tile, 150 MHz, release 1.2 (427c1ae)
     - sign-off, SIGNOFF PASS
     - +0.594
     - 0
     - +0.080
     - 0
     - 0
     - 15,022
     - 310,413
     - ``signoff.rst``
   * - signoff-top150-4
     - 864c18c and the 1.1 patches
     - top, 150 MHz, release 1.2 (427c1ae)
     - sign-off, SIGNOFF PASS
     - +0.591
     - 0
     - +0.079
     - 0
     - 0
     - 9,710
     - 230,913
     - ``signoff.rst``
   * - signoff-tile-11
     - 864c18c
     - tile, release 1.2 (427c1ae)
     - release sign-off, SIGNOFF PASS
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-11
     - 864c18c
     - top 1.0.1, release 1.2 (427c1ae)
     - release sign-off, SIGNOFF PASS
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - signoff-eco-5
     - 864c18c and the 1.1 patches
     - top 1.1, release 1.2 (427c1ae)
     - release sign-off, SIGNOFF PASS
     - +0.892
     - 0
     - +0.080
     - 0
     - 0 (main rules)
     - 9,910
     - 233,602
     - ``signoff.rst``
   * - signoff-tile150-4
     - 864c18c
     - tile, 150 MHz, release 1.2 (427c1ae)
     - release sign-off, SIGNOFF PASS
     - +0.594
     - 0
     - +0.080
     - 0
     - 0
     - 15,022
     - 310,413
     - ``signoff.rst``
   * - signoff-top150-5
     - 864c18c and the 1.1 patches
     - top, 150 MHz, release 1.2 (427c1ae)
     - release sign-off, SIGNOFF PASS
     - +0.591
     - 0
     - +0.079
     - 0
     - 0
     - 9,710
     - 230,913
     - ``signoff.rst``
   * - tile150-s1
     - 864c18c
     - tile, 150 MHz, release 1.3
     - GDS with fill and views, nine spare groups
     - +0.536
     - 0
     - +0.071
     - 0
     - 0
     - 15,399
     - 314,584
     - ``spares_150.rst``
   * - top150-s1
     - 864c18c and the 1.1 patches
     - top, 150 MHz, release 1.3
     - GDS with fill, eight spare groups, 53.04% (over 53%)
     - +0.823 (repair)
     - 0
     - +0.081 (global route)
     - 0
     - 0
     - 10,045
     - 234,183
     - ``spares_150.rst``
   * - top150-s2
     - 864c18c and the 1.1 patches
     - top, 150 MHz, release 1.3
     - GDS with fill, scan_en tree rebuilt behind the clock tree
     - +0.827
     - 0
     - +0.060
     - 0
     - 0
     - 9,818
     - 231,913
     - ``spares_150.rst``
   * - trial-eq-1
     - 864c18c
     - tile, 150 MHz (tile150-s1)
     - equiv-routed and sign-off equiv, rtl with spare flops unread, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,399
     - 314,584
     - ``spares_150.rst``
   * - trial-eq-2
     - 864c18c
     - tile, 150 MHz (tile150-s1 with groups 1 to 8 taken out)
     - equiv-routed and sign-off equiv, rtl with one spare group, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``spares_150.rst``
   * - flat150-s1
     - 864c18c and the 1.1 patches
     - flat, 150 MHz (tile150-s1, top150-s2), outer windows held
     - flat timing, worst loop +0.584 ns
     - +0.536
     - 0
     - +0.060
     - n/a
     - n/a
     - n/a
     - n/a
     - ``spares_150.rst``
   * - checks150-s1
     - 864c18c and the 1.1 patches
     - tile and top, 150 MHz (tile150-s1, top150-s2)
     - all 18 project checks of the grade, make spares among them, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``spares_150.rst``
   * - signoff-tile150-s1
     - 864c18c
     - tile, 150 MHz (tile150-s1)
     - sign-off, SIGNOFF PASS
     - +0.609
     - 0
     - +0.069
     - 0
     - 0
     - 15,399
     - 314,584
     - ``spares_150.rst``
   * - signoff-tile150-s2
     - 864c18c
     - tile, 150 MHz (tile150-s1)
     - sign-off with --record, SIGNOFF PASS
     - +0.609
     - 0
     - +0.069
     - 0
     - 0
     - 15,399
     - 314,584
     - ``spares_150.rst``
   * - signoff-top150-s1
     - 864c18c and the 1.1 patches
     - top, 150 MHz (top150-s2)
     - sign-off with --record, SIGNOFF PASS
     - +0.902
     - 0
     - +0.087
     - 0
     - 0
     - 9,818
     - 231,913
     - ``spares_150.rst``
   * - signoff-tile-12
     - 864c18c
     - tile, release 1.3 (46b2596)
     - release sign-off, SIGNOFF PASS
     - +0.702
     - 0
     - +0.075
     - 0
     - 0 (main rules)
     - 14,895
     - 309,087
     - ``signoff.rst``
   * - signoff-top-12
     - 864c18c
     - top 1.0.1, release 1.3 (46b2596)
     - release sign-off, SIGNOFF PASS
     - +1.150
     - 0
     - +0.079
     - 0
     - 0 (main rules)
     - 9,772
     - 231,552
     - ``signoff.rst``
   * - signoff-eco-6
     - 864c18c and the 1.1 patches
     - top 1.1, release 1.3 (46b2596)
     - release sign-off, SIGNOFF PASS
     - +0.892
     - 0
     - +0.080
     - 0
     - 0 (main rules)
     - 9,910
     - 233,602
     - ``signoff.rst``
   * - signoff-tile150-s3
     - 864c18c
     - tile, 150 MHz, release 1.3 (46b2596)
     - release sign-off, SIGNOFF PASS
     - +0.609
     - 0
     - +0.069
     - 0
     - 0
     - 15,399
     - 314,584
     - ``spares_150.rst``
   * - signoff-top150-s2
     - 864c18c and the 1.1 patches
     - top, 150 MHz, release 1.3 (46b2596)
     - release sign-off, SIGNOFF PASS
     - +0.902
     - 0
     - +0.087
     - 0
     - 0
     - 9,818
     - 231,913
     - ``spares_150.rst``
   * - eco2-try-1
     - 864c18c and the 1.1 and 1.2 patches
     - top, 150 MHz, revision 1.2 fix
     - connections, unrouted; frozen, equiv, rtl pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,818
     - 231,913
     - ``eco2_150.rst``
   * - eco2-r1
     - 864c18c and the 1.1 and 1.2 patches
     - top, 150 MHz, revision 1.2 fix
     - routed, spliced DEF read anew; abstract differs from 1.3's
     - +0.511
     - 0
     - +0.060
     - 0
     - 0
     - 9,818
     - 231,913
     - ``eco2_150.rst``
   * - eco2-r2
     - 864c18c and the 1.1 and 1.2 patches
     - top, 150 MHz, revision 1.2 fix
     - routed, wiring put into the checkpoint
     - +0.511
     - 0
     - +0.060
     - 0
     - 0
     - 9,818
     - 231,913
     - ``eco2_150.rst``
   * - signoff-eco2-s1
     - 864c18c and the 1.1 and 1.2 patches
     - top, 150 MHz, release 1.4
     - sign-off with --record, SIGNOFF PASS
     - +0.563
     - 0
     - +0.087
     - 0
     - 0
     - 9,818
     - 231,913
     - ``eco2_150.rst``
   * - release14-2
     - 864c18c and the 1.1 and 1.2 patches
     - all six levels, release 1.4 (3a17ed2)
     - release sign-off, SIGNOFF PASS at every level
     - +0.563
     - 0
     - +0.087
     - 0
     - 0
     - 9,818
     - 231,913
     - ``eco2_150.rst``
   * - lp-s1
     - 7e31ccf and the 1.1 to 1.3 patches
     - tile, 150 MHz laid out for power
     - routed; tied states one at a time
     - +0.363
     - 0
     - +0.067
     - 0
     - 0
     - 15,930
     - 318,821
     - ``power_150.rst``
   * - lp-m2
     - 2a99ad6 with recovery 0.2 ns
     - tile, power grade
     - routed; tied states as modes
     - +0.316
     - 0
     - n/a
     - 0
     - 0
     - n/a
     - 316,606
     - ``power_150.rst``
   * - lp-m1p2
     - 2a99ad6
     - tile, power grade
     - routed; two recovery passes
     - +0.190
     - 0
     - n/a
     - 0
     - 0
     - n/a
     - 315,758
     - ``power_150.rst``
   * - signoff-lp-t1
     - 2a99ad6
     - tile, power grade
     - sign-off of lp-m1p2, SIGNOFF FAIL on rtl (row sums read as a memory)
     - +0.275
     - 0
     - +0.067
     - 0
     - 0
     - n/a
     - 315,758
     - ``power_150.rst``
   * - lp-d2
     - 4d78366
     - tile, power grade
     - routed; row sums packed, draw 2
     - +0.213
     - 0
     - n/a
     - 0
     - 0
     - 15,824
     - 316,640
     - ``power_150.rst``
   * - lp-e1d2
     - 4d78366 with the outer history ungated
     - tile, power grade
     - routed; 16 gates dropped, draw 2
     - +0.163
     - 0
     - +0.088
     - 0
     - 0
     - n/a
     - 315,221
     - ``power_150.rst``
   * - lp-h2
     - 8fe93f5
     - tile, power grade
     - routed; tied window held in the modes, draw 2
     - +0.129
     - 0
     - +0.076
     - 0
     - 0
     - 15,710
     - 315,793
     - ``power_150.rst``
   * - lp-top3
     - 4b966fb on lp-h2
     - top, power grade
     - routed, 53.30%
     - +0.520
     - 0
     - +0.095
     - 0
     - 0
     - n/a
     - 235,362
     - ``power_150.rst``
   * - lp-top4
     - 96aa15b on lp-h2
     - top, power grade
     - routed with one recovery pass, 52.25%
     - +0.507
     - 0
     - +0.087
     - 0
     - 0
     - n/a
     - 230,726
     - ``power_150.rst``
   * - signoff-lp-o1
     - 4d78366 on lp-d2
     - top, power grade
     - sign-off, SIGNOFF FAIL on mutants (random read_index after reset)
     - +0.682
     - 0
     - +0.092
     - 0
     - 0
     - n/a
     - 237,670
     - ``power_150.rst``
   * - signoff-lp-o2
     - 96aa15b
     - top, power grade
     - sign-off of lp-top4, SIGNOFF FAIL on gatesim (window words kept past reset) and electrical (rst_adc_n unbuffered)
     - +0.469
     - 0
     - +0.086
     - 0
     - 0
     - n/a
     - 230,726
     - ``power_150.rst``
   * - lp-top5
     - 4b966fb's read gates on lp-g2
     - top, power grade
     - routed; read gates with a reset term, 53.9%
     - -0.138
     - n/a
     - +0.087
     - 0
     - 0
     - n/a
     - 237,964
     - ``power_150.rst``
   * - lp-g2
     - 6c2d051
     - tile, power grade (release 1.5)
     - routed; gates open in reset, draw 2
     - +0.140
     - 0
     - +0.075
     - 0
     - 0
     - 15,574
     - 315,335
     - ``power_150.rst``
   * - lp-top6
     - e090531 on lp-g2
     - top, power grade (release 1.5)
     - routed; read gates dropped, port buffers kept, 52.52%
     - +0.188
     - 0
     - +0.089
     - 0
     - 0
     - 9,921
     - 231,879
     - ``power_150.rst``
   * - signoff-lp-t2
     - a64343b
     - tile, power grade (release 1.5)
     - sign-off of lp-g2 without --record: every check passed but record (no row yet), 12.258 mW
     - +0.213
     - 0
     - +0.074
     - 0
     - 0
     - 15,574
     - 315,335
     - ``power_150.rst``
   * - signoff-lp-o3
     - a64343b
     - top, power grade (release 1.5)
     - sign-off of lp-top6, --only gatesim, electrical, mutants, power and slack: all passed, 65.775 mW
     - +0.267
     - 0
     - +0.098
     - 0
     - 0
     - 9,921
     - 231,879
     - ``power_150.rst``
   * - signoff-lp-t3
     - a64343b
     - tile, power grade (release 1.5)
     - sign-off of lp-g2 with --record, SIGNOFF PASS, 12.258 mW
     - +0.213
     - 0
     - +0.074
     - 0
     - 0
     - 15,574
     - 315,335
     - ``power_150.rst``
   * - signoff-lp-o4
     - a64343b
     - top, power grade (release 1.5)
     - sign-off of lp-top6 with --record, SIGNOFF PASS, 65.775 mW
     - +0.267
     - 0
     - +0.098
     - 0
     - 0
     - 9,921
     - 231,879
     - ``power_150.rst``
   * - checks-lp-1
     - a64343b
     - both levels, power grade (release 1.5)
     - every project check of make signoff with GRADE=150_lp passed; flat +0.140 ns, filled +0.006 ns, loop +0.245 ns
     - +0.140
     - 0
     - +0.061
     - 0
     - 0
     - n/a
     - n/a
     - ``power_150.rst``
   * - release15-1
     - a64343b
     - all eight levels, release 1.5
     - make signoff --record from a clean checkout, SIGNOFF PASS at every level, every project check passed
     - +0.267
     - 0
     - +0.098
     - 0
     - 0
     - 9,921
     - 231,879
     - ``power_150.rst``
   * - lp-top7
     - 99c4a7c on lp-g2
     - top, power grade (release 1.5.1)
     - routed, draw 1; 53.02%, over the window: 143 more hold cells than lp-top6; filled flat -0.027 ns, views +0.020 ns on scan_out[12]
     - +0.176
     - 0
     - n/a
     - 0
     - 0
     - 10,030
     - 234,101
     - ``apb_status.rst``
   * - lp-top8
     - 99c4a7c on lp-g2
     - top, power grade (release 1.5.1)
     - routed, draw 2; 52.31%, filled flat -0.056 ns
     - +0.335
     - 0
     - +0.018
     - 0
     - 0
     - 9,802
     - 230,951
     - ``apb_status.rst``
   * - lp-top9
     - 99c4a7c on lp-g2
     - top, power grade (release 1.5.1)
     - routed, draw 3; 52.96%, filled flat +0.052 ns, views +0.020 ns on scan_out[11] and [14]
     - +0.557
     - 0
     - +0.082
     - 0
     - 0
     - 9,959
     - 233,860
     - ``apb_status.rst``
   * - lp-top10
     - 99c4a7c on lp-g2
     - top, power grade (release 1.5.1)
     - routed, draw 4; 52.77%, filled flat -0.193 ns (readout)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
     - ``apb_status.rst``
   * - lp-top11
     - 99c4a7c on lp-g2
     - top, power grade (release 1.5.1)
     - routed, draw 5; 53.00%, filled flat -0.102 ns, skew 0.151 ns, views +0.021 ns
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
     - ``apb_status.rst``
   * - lp-top12
     - 99c4a7c on lp-g2
     - top, power grade (release 1.5.1)
     - routed, draw 6; 52.34%, filled flat -0.212 ns, views +0.022 ns
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
     - ``apb_status.rst``
   * - lp-top13
     - 99c4a7c on lp-g2
     - top, power grade (release 1.5.1)
     - routed, draw 7; 52.57%, filled flat +0.042 ns, views -0.021 ns on scan_in[14]
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
     - ``apb_status.rst``
   * - lp-top14
     - 4d4e240 on lp-g2
     - top, power grade (release 1.5.1)
     - routed, draw 8; 52.90%, filled flat +0.051 ns, views within 0.020 ns; release 1.5.1's top
     - +0.500
     - 0
     - n/a
     - 0
     - 0
     - 10,018
     - 233,584
     - ``apb_status.rst``
   * - signoff-lp-t4
     - 4d4e240
     - tile, power grade (release 1.5.1)
     - sign-off of lp-g2 with --record, SIGNOFF PASS, 12.258 mW, figures equal to signoff-lp-t3
     - +0.213
     - 0
     - +0.074
     - 0
     - 0
     - 15,574
     - 315,335
     - ``apb_status.rst``
   * - signoff-lp-o5
     - 4d4e240
     - top, power grade (release 1.5.1)
     - sign-off of lp-top14 with --record, SIGNOFF PASS, 66.343 mW, crossings 5 of 5
     - +0.420
     - 0
     - +0.100
     - 0
     - 0
     - 10,018
     - 233,584
     - ``apb_status.rst``
   * - checks-lp-2
     - 4d4e240
     - both levels, power grade (release 1.5.1)
     - every project check of make signoff with GRADE=150_lp passed; flat +0.140 ns, filled +0.051 ns, loop +0.245 ns
     - +0.140
     - 0
     - +0.058
     - 0
     - 0
     - n/a
     - n/a
     - ``apb_status.rst``
   * - release151-1
     - 8fddd40
     - all eight levels, release 1.5.1
     - make signoff --record from a clean checkout: SIGNOFF PASS at both levels of 1.5.1 and at the three tiles, SIGNOFF OPEN at the four older tops on the listed crossing check, every project check passed
     - +0.420
     - 0
     - +0.100
     - 0
     - 0
     - 10,018
     - 233,584
     - ``apb_status.rst``
   * - apb-timing-1
     - 99c4a7c
     - APB slave and clk_adc register side, release 1.5.1
     - make apb-timing at both grades' clk_adc periods, 100,000 trials each: register reads 5 to 9 apb_pclk cycles, reset ends at the third or fourth edge after the fall; the register side of 1.0.1 to 1.5 fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``apb_status.rst``

In the top's rows, cells and area are the top's own standard cells, without the tiles and SRAMs.
The shift mode met timing in every placed run from top-pD on (top-pG +1.260 ns, tile-p2 +33.5 ns).
