=============================
Flat timing paths and routing
=============================

Flat timing times the top with the four tiles' routed netlists and parasitics in place of the
tile's timing views. It finds paths that neither level's sign-off can see: the tile's sign-off
stops at its ports with budgets, and the top's sign-off sees the tile only as its Liberty view.
This record names the worst path of each class of path in runs flat-2 (tile-r5 and top-r9) and
flat-3 (tile-r5 and top-r12), and gives the routing room that the global routes of top-r9 and
top-r12 left beside the tiles. Runs flat-5 and fill-5 explain why the row sums of tiles 0 and 3,
whose outer exchange inputs the top ties, time slower than in the other tiles, and flat-6 and
fill-6 give the figures with the whole window of each outer row held at 0.

You get the path classes from ``make CHECK_LAYOUT=routed flat-timing``, which writes
``build/checks/flat/<mode>/classes.txt``, and the routing room from ``make route-room``, which
writes ``build/checks/room/room.txt``. The tables below keep one column or one table per run, so
that a later run's figures can be set beside those of flat-2 and flat-3.

Path classes
============

The start points are searched in groups (the top's inputs, or the registers of one top-level
instance on one clock), and the worst path to every endpoint from every group is listed. Each path
is then classed by the names of its two ends, in this order:

.. list-table::
   :header-rows: 1

   * - class
     - paths
   * - ``reset``
     - recovery and removal checks at ``RESET_B`` or ``SET_B``
   * - ``port``
     - from a top input or to a top output
   * - ``apb_crossing``
     - launched and captured on different clocks
   * - ``inside_tied_tile``
     - both ends in one tile, in tile 0 or tile 3, whose outer exchange inputs the top ties off
   * - ``inside_tile``
     - both ends in one tile, in tile 1 or tile 2
   * - ``channel``
     - from a tile to its neighbour
   * - ``feeder_to_tile``
     - from ``u_feeder*`` into a tile
   * - ``tile_to_bank``
     - from a tile into ``u_bank*``
   * - ``bank_to_readout``
     - from ``u_bank*`` into ``u_readout``
   * - ``other``
     - every other path, such as calibration into a tile or a bank's write data into its SRAM

A class without a path is printed as ``none``. The listing fails when one of its lines can't be
read, when a check has no path, or when its worst path is not the timer's worst slack. The target
first runs the classifier on a copy of the listing with one slack made unreadable, which must fail.

Overall figures
===============

``make flat-timing`` ran again on the layouts of flat-2 in a build folder of its own and gave the
figures that flat-2 recorded. flat-3 is ``make CHECK_LAYOUT=routed flat-timing`` on tile-r5 and
top-r12, the top floorplanned again to 52.4% routed utilization in 299 rows on a die of
3,046.08 x 1,152.90 um. In flat-3 the classifier's copy with an unreadable line failed as it must
(``unparsed line 11``), and both modes met setup and hold with a total negative slack of 0 ns.

.. list-table::
   :header-rows: 1

   * - check
     - flat-2 (ns)
     - flat-3 (ns)
   * - func setup, slow
     - +0.167
     - +0.167
   * - func hold, slow
     - +0.225
     - +0.218
   * - func hold, fast
     - +0.071
     - +0.085
   * - shift setup, slow
     - +1.790
     - +2.101
   * - shift hold, slow
     - +0.225
     - +0.218
   * - shift hold, fast
     - +0.071
     - +0.085
   * - worst pole loop, func
     - +0.671
     - +0.671

Worst paths of flat-2
=====================

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack (ns)
     - class
     - copy
     - path
   * - func, setup at slow
     - +0.167
     - ``inside_tied_tile``
     - ``u_tile3``
     - ``below_amp[1]`` to ``u_cluster.row_sum[2][1][16]``
   * - func, hold at slow
     - +0.225
     - ``port``
     - top
     - ``u_readout.rdo_data[29]`` to the port ``rdo_data[29]``
   * - func, hold at fast
     - +0.071
     - ``port``
     - top
     - ``u_readout.rdo_data[29]`` to the port ``rdo_data[29]``
   * - shift, setup at slow
     - +1.790
     - ``reset``
     - port into ``u_tile0``
     - ``rst_adc_n`` to ``u_cluster.history[0][1][32]`` (recovery)
   * - shift, hold at slow
     - +0.225
     - ``port``
     - top
     - ``u_readout.rdo_data[29]`` to the port ``rdo_data[29]``
   * - shift, hold at fast
     - +0.071
     - ``port``
     - top
     - ``u_readout.rdo_data[29]`` to the port ``rdo_data[29]``

Worst paths of flat-3
=====================

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack (ns)
     - class
     - copy
     - path
   * - func, setup at slow
     - +0.167
     - ``inside_tied_tile``
     - ``u_tile3``
     - ``below_amp[1]`` to ``u_cluster.row_sum[2][1][16]``
   * - func, hold at slow
     - +0.218
     - ``port``
     - top
     - ``u_readout.rdo_data[31]`` to the port ``rdo_data[31]``
   * - func, hold at fast
     - +0.085
     - ``port``
     - top
     - ``u_readout.rdo_data[31]`` to the port ``rdo_data[31]``
   * - shift, setup at slow
     - +2.101
     - ``reset``
     - port into ``u_tile0``
     - ``rst_adc_n`` to ``u_cluster.history[0][1][32]`` (recovery)
   * - shift, hold at slow
     - +0.218
     - ``port``
     - top
     - ``u_readout.rdo_data[31]`` to the port ``rdo_data[31]``
   * - shift, hold at fast
     - +0.085
     - ``port``
     - top
     - ``u_readout.rdo_data[31]`` to the port ``rdo_data[31]``

The worst func setup path is the same path in tile 3 in both runs, because tile-r5 is unchanged
and the path lies inside it. For the same reason the ``inside_tile`` and ``inside_tied_tile``
classes, the pole loops (+0.671 ns in pixel 1 of every tile) and the worst hold inside a tile
(+0.365 ns at slow, +0.120 ns at fast) are equal in flat-2 and flat-3.

The hold and shift figures moved with top-r12's placement, buffers and clock tree. The worst hold
path is still an output of the readout, now ``rdo_data[31]``, and its reference register
(``u_tile1/xe_amp[2]``) is clocked at 0.981 ns at the fast corner in flat-3 against 1.021 ns in
flat-2, which leaves +0.085 ns instead of +0.071 ns. The shift mode's worst setup is the same
recovery path from ``rst_adc_n`` into tile 0, but top-r12's buffers bring the reset to the tile's
edge by 2.38 ns instead of 2.77 ns, which leaves +2.101 ns instead of +1.790 ns.

The classes with top registers or wires on their paths moved by up to 0.5 ns. The worst func setup
of ``other`` fell to +1.143 ns (``u_cal_table.cal_data[11]`` to ``u_tile3/cal_data_in[11]``) and
that of ``port`` to +1.334 ns (``rdo_ready`` to ``u_readout.bank_ready[0]``), while
``feeder_to_tile`` gained 0.393 ns.

Worst slack of each class
=========================

The worst slack of each class in the functional mode:

.. list-table::
   :header-rows: 1

   * - class
     - flat-2 setup, slow (ns)
     - flat-3 setup, slow (ns)
     - flat-2 hold, slow (ns)
     - flat-3 hold, slow (ns)
     - flat-2 hold, fast (ns)
     - flat-3 hold, fast (ns)
   * - ``inside_tied_tile``
     - +0.167
     - +0.167
     - +0.365
     - +0.365
     - +0.120
     - +0.120
   * - ``inside_tile``
     - +0.609
     - +0.609
     - +0.365
     - +0.365
     - +0.120
     - +0.120
   * - ``channel``
     - +4.346
     - +4.370
     - +0.732
     - +0.794
     - +0.278
     - +0.297
   * - ``feeder_to_tile``
     - +4.251
     - +4.644
     - +0.504
     - +0.503
     - +0.190
     - +0.190
   * - ``tile_to_bank``
     - +4.881
     - +5.041
     - +0.505
     - +0.571
     - +0.170
     - +0.204
   * - ``bank_to_readout``
     - +2.088
     - +1.982
     - +0.359
     - +0.454
     - +0.112
     - +0.151
   * - ``apb_crossing``
     - +5.991
     - +6.001
     - none
     - none
     - none
     - none
   * - ``reset``
     - +2.124
     - +2.494
     - +1.039
     - +0.781
     - +0.375
     - +0.280
   * - ``port``
     - +1.445
     - +1.334
     - +0.225
     - +0.218
     - +0.071
     - +0.085
   * - ``other``
     - +1.641
     - +1.143
     - +0.259
     - +0.263
     - +0.091
     - +0.105

The crossings between ``apb_pclk`` and ``clk_adc`` have no hold check, because the constraints drop
it. In the shift mode the resets come straight from their pins, whose hold the constraints also
drop, and the register-to-register classes on ``clk_adc`` gain the 32.9 ns of the longer period.

Why flat setup is lower than either sign-off
--------------------------------------------

The worst setup path lies inside tile 3, from the register that takes the east neighbour's amplitude
into the cluster's row sum. The same path in tiles 1 and 2 has +0.761 ns in flat-2. Tile 3's
``ne_*`` inputs, like tile 0's ``nw_*``, are tied to "no event" at the top, and with these constants
the router's timer reads the cells of the row-sum adder slower. The data path takes 5.997 ns instead
of 5.404 ns, with the same slews and loads at every pin, and ``report_dcalc`` gives the same arc
delays for both tiles. Timing the tile alone with its routed parasitics and ``ne_*`` held at 0 by
case analysis gives exactly +0.167 ns again, and with ``nw_*`` held at 0 it gives +0.265 ns, which
is tile 0's worst path in flat-2 and flat-3. The loss therefore comes from the tied inputs and not
from the top's wires or clocks. The section on the row sums behind the tied inputs gives the
cause.

The tile's own sign-off (+0.702 ns) times its exchange inputs as free ports with a 3.4 ns budget,
so it never sees the tied state. Its worst path is the pole section's shift select
(``g_pixel[3].u_cal_regs.k1_select[4]`` to ``u_pole.y[20]``). The same path is the worst of
``inside_tile`` in flat-2 and flat-3, at +0.609 ns, as in tile-r5's own routed report. The 0.093 ns
between the two figures comes from the sign-off command's own extraction: the router's timer
gives +0.701 ns on that path with the sign-off's parasitics.

The sign-off of top-r9 (+1.503 ns) sees no path inside a tile, because the tile's Liberty view only
holds the arcs at its ports. Its worst path is ``rdo_ready`` to ``u_readout.bank_ready[3]``. In
flat-2 that path has +1.445 ns, because the port budgets count from the clock arrival at the
register nearest the mean arrival of all ``clk_adc`` registers. The 12,292 tile registers sit
deeper in the tree than the top's own, so the reference arrives 0.052 ns later at the slow corner.
A session of the top with the tile's views and the flow's parasitics gives +1.497 ns on this path.

Why flat hold is lower than either sign-off
-------------------------------------------

In flat-2 the worst hold path in both modes ends at the output ``rdo_data[29]``, whose minimum
output delay is 0 ns from the same mean-arrival reference. At the fast corner the reference arrives
at 1.021 ns in flat-2 against 0.961 ns with the tile's views, so the path has +0.071 ns in flat-2
and +0.131 ns at the top alone. The sign-off of top-r9 gives +0.090 ns at fast on a path inside a
bank. The tile's sign-off gives +0.075 ns at fast at its inputs (``rst_adc_n``, then ``cal_word``
and ``ne_amp``), whose minimum input delay is 0 ns. In flat-2 real registers drive those inputs: no
reset removal check has less than +0.375 ns, the exchange inputs have +0.278 ns (``channel``) and
the sample inputs +0.190 ns (``feeder_to_tile``). The worst hold inside a tile is +0.120 ns in both
runs, on a scan input.

The shift mode's worst setup
----------------------------

In the shift mode ``scan_mode`` takes ``rst_adc_n`` straight from its pin to every register, within
the 7.0 ns bound of the constraints that ignores clock latency. In flat-2 the worst path reaches
tile 0 at 2.77 ns and takes 2.2 ns more through the tile's reset buffers to ``RESET_B``, which
leaves +1.790 ns after the recovery time. The tile's Liberty view folds the tile's clock latency
into its check at ``rst_adc_n`` (1.482 ns), which is a credit that the bound does not give, so
top-r9 with the tile's views reads +2.752 ns on the same path and +2.012 ns as its worst. The tile's
own sign-off times ``rst_adc_n`` against its 3.4 ns budget in the 40 ns period (+33.56 ns).

The same bound also ends at the input pins of the antenna diodes beside the tiles, which the timer
takes as endpoints. These paths (``port`` in shift, +4.235 ns in flat-2 and +4.611 ns in flat-3) are
not real checks.

Routing room beside the tiles
=============================

``make route-room`` reads the top's global-routed database and counts, on each vertical layer of
the top (Metal2, Metal4 and TopMetal1, as the technology LEF gives them; Metal3 and Metal5 run
horizontally), the tracks that the global route used and the tracks that it had in each row of
global-route cells (7.20 um). A cell's capacity less its blocked tracks is available, and the net
guides that cross the cell's upper edge are used. The rows are grouped into the tile row
(230.58 to 971.46 um in top-r9, 223.02 to 963.90 um in top-r12) and the feeder band (the 22.68 um
above it), 103 and 3 rows of cells in top-r12. The columns are every cell
column that touches the gap, so channel 0 (15.36 um) is counted over 21.60 um and the west strip
(the 9.60 um strip and the 10.08 um core margin) over 0 to 21.60 um. The tiles block Metal2 and
Metal4 over the extra width, but TopMetal1 over the tiles is counted. The figures of the worst row
name the row's lower edge.

Vertical room of top-r9 (tracks per row of cells):

.. list-table::
   :header-rows: 1

   * - gap, band
     - layer
     - tracks in the gap
     - available, mean
     - used, mean / most
     - use, mean
     - worst row
   * - channel 0, tile row
     - Metal2
     - 32
     - 21.9
     - 7.6 / 16
     - 35%
     - 73% at 921.6 um
   * - channel 0, tile row
     - Metal4
     - 32
     - 21.4
     - 9.0 / 14
     - 42%
     - 78% at 936.0 um
   * - channel 0, tile row
     - TopMetal1
     - 7
     - 3.0
     - 1.0 / 2
     - 35%
     - 67% at 936.0 um
   * - channel 0, feeder band
     - Metal2
     - 32
     - 45.0
     - 11.7 / 12
     - 26%
     - 27% at 972.0 um
   * - channel 0, feeder band
     - Metal4
     - 32
     - 41.0
     - 12.0 / 13
     - 29%
     - 32% at 979.2 um
   * - channel 0, feeder band
     - TopMetal1
     - 7
     - 6.0
     - 1.3 / 2
     - 22%
     - 33% at 972.0 um
   * - west strip, tile row
     - Metal2
     - 40
     - 27.1
     - 8.3 / 20
     - 31%
     - 74% at 871.2 um
   * - west strip, tile row
     - Metal4
     - 40
     - 26.6
     - 9.2 / 19
     - 35%
     - 76% at 864.0 um
   * - west strip, tile row
     - TopMetal1
     - 8
     - 2.0
     - 0.3 / 1
     - 14%
     - 50% at 756.0 um
   * - west strip, feeder band
     - Metal2
     - 40
     - 44.0
     - 8.3 / 14
     - 19%
     - 32% at 972.0 um
   * - west strip, feeder band
     - Metal4
     - 40
     - 42.0
     - 8.7 / 12
     - 21%
     - 29% at 972.0 um
   * - west strip, feeder band
     - TopMetal1
     - 8
     - 6.0
     - 1.0 / 1
     - 17%
     - 17% at 972.0 um

In top-r9 the global route offers about 22 of the 32 Metal2 and Metal4 tracks of channel 0 in each
row, and only 2 or 3 TopMetal1 tracks between the straps. The rest is blocked. Over most of the tile
row the channel uses about a third of that. The use rises to 73% on Metal2 and 78% on Metal4 in the
top 50 um of the tile row, where tile 1's clock, reset, ``scan_mode`` and scan pins and the clock
tree's trunk climb to the feeder band, together with the frame control's ``record_frame`` bus, which
runs down the channel to the bank band. The west strip carries the scan ports of all four tiles,
``clk_adc``, ``rst_adc_n`` and the ``scan_en`` buffers, and reaches 74% and 76% in the rows from 864
to 878 um. The feeder band itself is less crowded, because there the whole 21.60 um is open.
Channels 1 and 2 use 10% to 16% of their Metal2 and Metal4 tracks on average, and at most 52% in one
row.

Vertical room of top-r12 (tracks per row of cells):

.. list-table::
   :header-rows: 1

   * - gap, band
     - layer
     - tracks in the gap
     - available, mean
     - used, mean / most
     - use, mean
     - worst row
   * - channel 0, tile row
     - Metal2
     - 32
     - 21.8
     - 12.7 / 17
     - 58%
     - 77% at 907.2 um
   * - channel 0, tile row
     - Metal4
     - 32
     - 21.8
     - 14.7 / 20
     - 67%
     - 86% at 921.6 um
   * - channel 0, tile row
     - TopMetal1
     - 7
     - 3.0
     - 1.7 / 2
     - 58%
     - 67% at 223.2 um
   * - channel 0, feeder band
     - Metal2
     - 32
     - 45.0
     - 9.0 / 10
     - 20%
     - 22% at 964.8 um
   * - channel 0, feeder band
     - Metal4
     - 32
     - 45.0
     - 13.0 / 17
     - 29%
     - 38% at 964.8 um
   * - channel 0, feeder band
     - TopMetal1
     - 7
     - 6.0
     - 2.0 / 2
     - 33%
     - 33% at 964.8 um
   * - west strip, tile row
     - Metal2
     - 40
     - 27.1
     - 10.1 / 21
     - 37%
     - 78% at 878.4 um
   * - west strip, tile row
     - Metal4
     - 40
     - 26.7
     - 11.6 / 21
     - 43%
     - 84% at 907.2 um
   * - west strip, tile row
     - TopMetal1
     - 8
     - 2.0
     - 0.2 / 1
     - 12%
     - 50% at 777.6 um
   * - west strip, feeder band
     - Metal2
     - 40
     - 44.0
     - 5.3 / 11
     - 12%
     - 25% at 964.8 um
   * - west strip, feeder band
     - Metal4
     - 40
     - 43.3
     - 9.7 / 14
     - 22%
     - 33% at 964.8 um
   * - west strip, feeder band
     - TopMetal1
     - 8
     - 6.0
     - 1.0 / 1
     - 17%
     - 17% at 964.8 um

In top-r12 the tracks available in channel 0 and the west strip are those of top-r9 within one track
a row, but channel 0 carries more over the whole tile row. Its mean use rose from 7.6 to 12.7 tracks
on Metal2 (58% of what is available) and from 9.0 to 14.7 on Metal4 (67%), and on TopMetal1 from 1.0
to 1.7. The busiest rows are still in the top 60 um of the tile row, at 77% on Metal2 and 86% on
Metal4. The west strip rose less, to 37% and 43% on average and to 78% and 84% in its worst rows.
The feeder band stays at 38% or less in both gaps. Channels 1 and 2 use 8% to 21% of their Metal2
and Metal4 tracks on average in top-r12, and at most 57% in one row (channel 1, Metal4 at 957.6 um).
``make route-room`` on top-r12 first ran on the placed top, which failed as it must.

Row sums behind the tied inputs (flat-5 and fill-5)
===================================================

The top ties tile 3's ``ne_*`` and tile 0's ``nw_*`` inputs to "no event". You can see the effect
on the routed tile alone: open ``finish.odb`` with the slow Liberty, ``constraints/dpp_tile.func.sdc``
with propagated clocks and ``final.slow.spef``, and report the path from ``below_amp[1]`` to
``u_cluster.row_sum[2][1][16]`` with ``-fields {slew cap input_pins}``, once with ``ne_*`` free and
once with ``set_case_analysis 0`` on ``ne_valid*`` and ``ne_amp*``. Both reports pass the same 30
cells on the same edges, with the same loads. In the tied one 13 cells are slower by 0.02 ns or
more:

.. code-block:: text

   inputs free
      0.016    0.272    0.265    3.187 v _15553_/Y (sg13g2_a22oi_1)
      0.009    0.086    0.270    5.031 v _16229_/X (sg13g2_mux2_1)
                                 6.925   data arrival time
                                 0.761   slack (MET)
   ne_valid* and ne_amp* at 0
      0.016    0.280    0.361    3.306 v _15553_/Y (sg13g2_a22oi_1)
      0.009    0.094    0.353    5.424 v _16229_/X (sg13g2_mux2_1)
                                 7.517   data arrival time
                                 0.167   slack (MET)

.. list-table::
   :header-rows: 1

   * - cells of the path
     - arc
     - free (ns)
     - tied (ns)
   * - ``_15553_`` (a22oi)
     - A1 rise to Y fall
     - 0.265
     - 0.361
   * - ``_16229_`` (mux2)
     - A1 fall to X fall
     - 0.270
     - 0.353
   * - ``_16231_`` (a22oi)
     - A1 fall to Y rise
     - 0.177
     - 0.232
   * - five a21oi and ``_16224_`` (o21ai)
     - B1 or A2 to Y
     - 0.151 to 0.217
     - 0.190 to 0.252
   * - three xnor2 and ``_16235_`` (a22oi)
     - A or B to Y
     - 0.198 to 0.248
     - 0.221 to 0.269
   * - the other 17 cells, the launching register included
     - their arcs on the path, added
     - 3.163
     - 3.178
   * - all 30 cells and their wires
     - clock pin of ``below_amp[1]`` to ``row_sum[2][1][16]``
     - 5.800
     - 6.392

The timer picks the same Liberty arcs in both states. None of these cells has a constant input,
because the case values stop at the ``below_amp`` registers, so no ``when`` condition or unateness
changes, and the delay calculation reads the same table values (0.252 ns for ``_15553_`` A1 to Y).
The difference is an addition that the router's timer makes when it takes two inputs of a gate to
switch together (``tools/README.rst``, log excerpt ``tools/logs/dpp_tile_joint_inputs.txt``). With
``ne_*`` and ``scan_en`` at 0 the ``below_amp`` registers load a constant, the timer takes them as
carrying one signal, and every gate of the row-sum adder with inputs from two of them gets up to
0.096 ns more (0.59 ns over this path). The slews grow by up to 0.015 ns with it. With that model off, the
tied tile gives +0.761 ns again, and with ``ne_*`` at 0 but ``scan_en`` left free, so that the
registers' next state is not fixed, it gives +0.760 ns. Tile 0 behaves the same way with ``nw_*``
(+0.754 ns free, +0.265 ns tied, on ``u_cluster.history[0][1][32]`` to ``row_sum[0][2][16]``).

A path that still switches is hardly touched. Against the free tile, with the inputs tied, the
worst path into every endpoint from any register other than the outer row's window (``below_amp``
and ``u_cluster.history[2]``, or ``above_amp`` and ``u_cluster.history[0]``) changes at three
endpoints only, through the output slew of a gate whose other input comes from the window:
``history[1][0][33]`` to ``candidate[1]`` in tile 3 loses 0.001 ns (+1.351 ns), and
``candidate[2]`` and ``candidate[3]`` in tile 0 lose 0.002 ns (+1.609 and +1.784 ns). These are
real, and far from critical. The cells that take a tied input directly, the gates in front of the
``below_amp`` and ``above_amp`` data pins, carry only paths from the tied ports.

``make tied-registers`` proves on the checked tile netlist that the 64 ``below_*`` registers, with
``ne_*``, ``scan_en`` and ``scan_mode`` at 0, load 0 from any state, and read 0 while ``rst_adc_n``
is asserted, and the same for the 64 ``above_*`` registers with ``nw_*``. It reads the cells from the
slow Liberty and fails when a proof fails or can't run, or when it finds other than 128 registers.
A copy of the netlist whose ``below_amp[1]`` loads ``sample[0]`` must fail first:

.. code-block:: text

   tied: FAIL next state of below_*: below_amp[1]$_DFF_PN0_ (below_amp[1]) can be 1
   tied: next state of below_*: 64 registers at 0
   tied: reset value of below_*: 64 registers at 0
   tied: next state of above_*: 64 registers at 0
   tied: reset value of above_*: 64 registers at 0
   tied: 128 of 128 registers load 0 and reset to 0

``scripts/flat_timing.tcl`` now holds the Q pins of those 128 registers at 0 in the func mode. This
removes their paths, but it does not remove the addition. The ``u_cluster.history`` registers that
shift the outer row's amplitudes now load a constant themselves, so the timer moves the joint
inputs one stage down the window. In tile 0 this reaches cells near the start of the adder
(``_15942_``, a mux2, goes from 0.252 to 0.389 ns), and the worst func path is now
``u_tile0/u_cluster.history[0][1][32]`` to ``row_sum[0][2][16]`` at +0.029 ns, or -0.095 ns with
the fill grounded, which fails ``make flat-timing-filled``. In tile 3 the worst path moves to
``history[2][1][16]`` at +0.166 ns. Both start at registers that load 0 in every func cycle as
well, but neither the proof nor the exception covers them. The hold, shift and loop figures are
unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - flat-3 (ns)
     - flat-5 (ns)
     - fill-3 (ns)
     - fill-5 (ns)
   * - func setup, slow
     - +0.167
     - +0.029
     - +0.088
     - -0.095
   * - worst func path
     - ``u_tile3/below_amp[1]`` to ``row_sum[2][1][16]``
     - ``u_tile0/u_cluster.history[0][1][32]`` to ``row_sum[0][2][16]``
     - as flat-3
     - as flat-5
   * - func setup TNS, slow
     - 0
     - 0
     - 0
     - -0.158
   * - func hold, slow
     - +0.218
     - +0.218
     - +0.183
     - +0.183
   * - func hold, fast
     - +0.085
     - +0.085
     - +0.078
     - +0.078
   * - shift setup, slow
     - +2.101
     - +2.101
     - +1.856
     - +1.856
   * - shift hold, slow and fast
     - +0.218, +0.085
     - +0.218, +0.085
     - +0.183, +0.078
     - +0.183, +0.078

The pole loops are the same in all four runs, and the same in every tile:

.. list-table::
   :header-rows: 1

   * - pixels
     - column
     - without fill (ns)
     - fill grounded (ns)
   * - 0, 4, 8, 12
     - 0
     - +0.793
     - +0.684
   * - 1, 5, 9, 13
     - 1
     - +0.671
     - +0.609
   * - 2, 6, 10, 14
     - 2
     - +0.685
     - +0.633
   * - 3, 7, 11, 15
     - 3
     - +0.702
     - +0.603

flat-5 and fill-5 are ``make CHECK_LAYOUT=routed flat-timing`` and ``make CHECK_LAYOUT=routed
flat-timing-filled`` on tile-r5 and top-r12, rebuilt in a build folder of their own, where the same
targets without the exception gave the figures of flat-3 and fill-3 first. As a trial, which flat-6 keeps,
the exception was widened to the whole window of the outer row in both tiles (``below_amp`` and
``u_cluster.history[2]`` in tile 3, ``above_amp`` and ``u_cluster.history[0]`` in tile 0, 384
registers). Flat timing then gave +0.609 ns without fill and +0.586 ns with it, on the pole
section's shift select in tile 0 (``g_pixel[3].u_cal_regs.k1_select[4]`` to ``u_pole.y[20]``),
which is the ``inside_tile`` figure of every run. Keeping it needs the proof to cover the 256
history registers too, which load 0 only because the registers before them do.

Whole window held (flat-6 and fill-6)
-------------------------------------

flat-6 and fill-6 keep that trial. ``make tied-registers`` now proves each outer row's window, 192
registers in each tile, as an induction: with the tied inputs, ``scan_en`` and ``scan_mode`` at 0, a
window that holds 0 loads 0 in the next cycle, and it reads 0 while ``rst_adc_n`` is asserted. The
copy whose ``below_amp[1]`` loads ``sample[0]`` fails on that register, and then, without it, on the
two history registers behind it:

.. code-block:: text

   tied: FAIL next state of below_* u_cluster.history[2]*: below_amp[1]$_DFF_PN0_ (below_amp[1]) can be 1
   tied: FAIL next state of below_* u_cluster.history[2]*: u_cluster.history[2][0][1]$_DFF_PN0_ (u_cluster.history[2][0][1]) can be 1
   tied: FAIL next state of below_* u_cluster.history[2]*: u_cluster.history[2][1][1]$_DFF_PN0_ (u_cluster.history[2][1][1]) can be 1
   tied: 381 of 384 registers load 0 and reset to 0

The netlist itself passes with 384 of 384. Flat timing holds the Q pins of all 384 registers at 0
in the func mode. No path inside tile 0 or tile 3 is then slower than the same path in tile 1 by
more than 0.002 ns, and the worst func path is the pole section's shift select in tile 0
(``g_pixel[3].u_cal_regs.k1_select[4]`` to ``u_pole.y[20]``), at the ``inside_tile`` figure of
every run.

.. list-table::
   :header-rows: 1

   * - check
     - flat-5 (ns)
     - flat-6 (ns)
     - fill-5 (ns)
     - fill-6 (ns)
   * - func setup, slow
     - +0.029
     - +0.609
     - -0.095
     - +0.586
   * - func hold, slow and fast
     - +0.218, +0.085
     - +0.218, +0.085
     - +0.183, +0.078
     - +0.183, +0.078
   * - shift setup, slow
     - +2.101
     - +2.101
     - +1.856
     - +1.856
   * - shift hold, slow and fast
     - +0.218, +0.085
     - +0.218, +0.085
     - +0.183, +0.078
     - +0.183, +0.078
   * - worst pole loop, func
     - +0.671
     - +0.671
     - +0.603
     - +0.603

Tied registers by the equivalence checker (tied-eq-1 and tied-eq-2)
--------------------------------------------------------------------

``make tied-registers`` now runs on the equivalence checker. For each window it compares a copy of
the tile's netlist whose window registers drive output ports of their own (``window_below_amp_1``
for ``below_amp[1]``) against a reference copy in which the same registers load 0. Both start from
one clock of ``rst_adc_n`` at 0, with the window's exchange inputs, ``scan_en`` and ``scan_mode``
held at 0, and every output is compared in every cycle after that. A pass therefore means that
the 192 registers of the window read 0 in every ``func`` cycle from the reset on. Glitches on
clocks and resets are not looked for. The copy whose ``below_amp[1]`` loads ``sample[0]`` must
be found different first.

tied-eq-1 is ``make GRADE=150 CHECK_LAYOUT=routed tied-registers`` on the release 1.2 routed tile
of the 150 MHz grade (``dpp_tile_150/dpp_tile.v`` of ``runs/handoff/SHA256SUMS.150``), and
tied-eq-2 is ``make CHECK_LAYOUT=routed tied-registers`` on tile-r5 (``dpp_tile/dpp_tile.v`` of
``runs/handoff/SHA256SUMS``). Each make call took 44 s with 4 threads, and the checker's own times
are in the table:

.. list-table::
   :header-rows: 1

   * - netlist
     - tied-eq-1 (150 MHz)
     - tied-eq-2 (140 MHz)
   * - rewired copy, ``below_*`` window
     - differs at ``window_below_amp_1`` after 6 cycles (1.1 s)
     - differs at ``window_below_amp_1`` after 6 cycles (1.1 s)
   * - ``below_*`` and ``u_cluster.history[2]``, 192 registers
     - equivalent (19.0 s)
     - equivalent (19.2 s)
   * - ``above_*`` and ``u_cluster.history[0]``, 192 registers
     - equivalent (18.3 s)
     - equivalent (17.7 s)

A first trial, tied-eq-0, compared the ``below_*`` window of the 150 MHz tile register by
register against the same reference, without the ports. It failed on the 128 history registers,
because a paired comparison takes the state of ``below_amp`` as free and so cannot see that it
stays at 0. The 64 ``below_amp`` registers passed it. The comparison from reset has no such gap,
so the open prover that gave the earlier results of this section is no longer run. Unlike that
proof, the check says nothing of states that the tile can't reach from its reset.

What was not checked
====================

* Setup at the fast corner is not part of flat timing, and the shift mode's classes are recorded
  only for the worst paths given above.
* flat-3 was not repeated in a second build folder, as flat-2 was.
* The nets that make up channel 0's higher use in top-r12 were not identified.
* The timer's rule for inputs that carry one signal is taken from the experiments above and its
  own short description. The sign-off command's timer was not run on a tile with tied inputs.
* ``make tied-registers`` ran on the routed tiles of both grades (tied-eq-1, tied-eq-2), not on
  the placed ones.
* The routing room counts each guide as one track. Clock nets with a wider rule take more than one
  track, and the router's own totals differ from the guide counts by 1.5% on Metal2 and 4.7% on
  Metal4 over the whole die (equal on TopMetal1). The detailed routes were not counted.
