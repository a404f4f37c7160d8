=====================================================
150 MHz grade laid out for power, release 1.5
=====================================================

Release 1.5 is the 150 MHz grade laid out anew with revision 1.3's RTL: release 1.3's function at
the ports with ``ID`` = 0x5A445004, the event words of the tile and two register groups of each
counter bank behind clock gates, in release 1.1's outline with 1.3's pins. The levels are
``dpp_tile_150_lp`` and ``dpp_top_150_lp``, built with ``make GRADE=150_lp``. Each run below was
made from the commit named in the run table (``runs/index.rst``). Figures are at the slow corner
with 5% OCV and 210 ps setup uncertainty, in the functional mode, unless a row says otherwise.
Power is the sign-off command's, at the typical corner, on the tile bench's ``random`` run and the
top bench's ``workload`` run, with each tile copy counted at the tile's own figure.

Baseline
========

``make power-report`` read release 1.3's and 1.4's sign-off runs (signoff-tile150-s3,
signoff-top150-s2 and signoff-eco2-s1) before any change; the full excerpt is
``runs/power/baseline_150.txt``. At 6.666 ns the tile took 19.990 mW:

==========================  =========  ======  =====
class                       instances  mW      %
==========================  =========  ======  =====
clock buffers               515        4.313   21.6
clock gates                 40         0.090   0.5
flops behind gates          1,336      0.075   0.4
free-running flops          1,755      13.009  65.1
other logic                 33,957     2.501   12.5
total                       37,603     19.990  100.0
==========================  =========  ======  =====

The 984 free-running flops that hold event data took 6.628 mW (6.74 uW each) and their share of the
clock tree 2.317 mW. The cluster summer alone took 7.017 mW. The block took 97.62 mW, of which the
top's own logic 17.66 mW and its SRAMs 4.698 mW.

Changes
=======

Clock gates of revision 1.3
---------------------------

Synthesis of revision 1.3's tile gives 245,472 um2 of cells against 242,055 um2 for 1.2's
(+3,417 um2): 52 clock gates of 30.84 um2 each (1,604 um2) and their enables. The gate table
``eco/eco3/gates.csv`` lists every gate with its register group, flops and enable. At the top the 8
bank gates take 247 um2 of gate cells. Three RTL changes followed from sign-off and its layouts, all
in the patches:

* The row sums are a packed array. With one gate per pixel the unpacked array had four write
  clocks, and the sign-off's RTL reading (``rtl``) left it as a memory (``$mem_v2`` of
  ``u_cluster.row_sum``) that no cell maps. The first whole sign-off of the tile (signoff-lp-t1)
  failed there alone.
* The tile's 44 gates of words with a reset are also open while ``rst_adc_n`` is low. The top's
  gate-level runs start from random states, and a simulator that sees no falling edge of the reset
  sets a register with an asynchronous reset only at a clock edge in reset. Behind a closed gate the
  own row's window kept a random word past reset, and the dead-time assertion of the cluster summer
  fired right after reset in every run (``gatesim`` of signoff-lp-o2). The synthesized tile grew by
  484 um2 with the reset terms.
* Each bank's read gate is gone. Its registers also reset asynchronously, so it took the reset term
  too, and that term failed the gate's clock-gating check by 0.138 ns across the top's reset tree
  (run lp-top5). The four read gates saved about 0.24 mW, the least of the top's gates. Without its
  reset term the read gate had let a random ``read_index`` into record 0's header in the mutant
  check's bench (signoff-lp-o1).

Clock tree of the tile
----------------------

The tile's sink clusters are driven by ``sg13g2_buf_2`` and ``sg13g2_buf_4`` (``cts_options``),
and every clock gate is moved to the centroid of its registers before the tree is built
(``cts_gates_at_sinks``, 92 gates moved, the spare groups' gates included). No cluster holds more
than eight sinks. The 11 ``sg13g2_buf_16`` cells that the tree names as leaves drive clock gates and
other tree cells, never a register. A tree built without 16x cells (trial lp-t1) took 1,232 um2
more and arrived 0.067 ns later on average.

=============================  ============  ============
tree cell                      release 1.3   release 1.5
=============================  ============  ============
``sg13g2_buf_2``               22            319
``sg13g2_buf_4``               290           290
``sg13g2_buf_8``               189           70
``sg13g2_buf_16``              14            12
buffers                        515           691
area (um2)                     9,502         9,299
mean arrival, slow (ns)        0.978         1.078
=============================  ============  ============

Repair of the tile
------------------

The top ties tile 0's west and tile 3's east exchange inputs. With those inputs tied, the words of
the tied side's window (``above_*`` or ``below_*`` and the history behind them) load 0 in every
cycle after reset, which ``make tied-registers`` proves, and flat timing holds them at 0. Release
1.3's flow repaired setup once with the tied ports held at 0 and left these registers free; they
then load a constant, and the timer takes the row-sum gates behind them as switching together, so
their cells time slower. With the scan enable at 0 as well, as in the func mode, the placed tile
read -0.47 ns (west tied) and -0.50 ns (east tied) where the untied tile met with +0.37 ns (trial
lp-a). One state's repair then undid the other's: the routed tile of trial lp-r2 read -0.566 and
-0.741 ns tied.

The grade's tile now times each tied state as a mode of its own at the slow corner, beside the
untied one (``flow/scripts/modes.tcl``), with the tied ports, the scan enable, the scan mode and the
192 registers of the tied side's window held at 0, so every repair sees the three states at once
and none of them spends area on paths that the block never times. After repair, setup slack beyond
0.1 ns is given back as smaller cells in two passes (``recover_margin``, ``recover_passes``). The
routed tile's tied figures hold the same registers.

Repair of the top
-----------------

With revision 1.3's tile views the top's repair starts from failing ends and took out fewer buffers
than release 1.3's, which found nothing failing and removed 362: the routed top read 53.30% (235,362
um2, run lp-top3). One recovery pass that gives slack beyond 0.2 ns back removed 368 buffers and
3,186 um2 at 0.497 ns of setup slack (trial top-r4), and the routed top read 52.25% (lp-top4). That
recovery also took out the buffer on ``rst_adc_n``, and sign-off's electrical check failed on a port
that meets logic with no buffer (signoff-lp-o2), so the recovery now leaves the 351 buffers on port
nets alone. Release 1.5's top (lp-top6) reads 231,879 um2 (52.52%), setup WNS +0.188 ns.

Trials
======

Placement draws of one netlist move the routed tile by about 1,000 um2, in the tree's leaves and
the repair's buffers, so each idea was judged on routed layouts of more than one draw where the
area was close. Figures are routed unless the run names the repair stage.

==========  ==========================================================  ============  ========  ==============
run         flow                                                        area (um2)    WNS (ns)  tied WNS (ns)
==========  ==========================================================  ============  ========  ==============
lp-s1       one state at a time, tied loop, recovery 0.2 ns             318,821       +0.363    +0.265, +0.363
lp-a        recovery with the ports tied and held repair, -few_cells    315,940 rep.  n/a       -0.503
lp-ps       per-state repair after recovery, pin swaps allowed          318,113 rep.  n/a       -0.068 (west)
lp-m2       tied states as modes, recovery 0.2 ns                       316,606       +0.316    +0.260, +0.270
lp-m1       modes, recovery 0.1 ns                                      316,123       +0.212    +0.131, +0.025
lp-m1p2     modes, recovery 0.1 ns in two passes                        315,758       +0.190    +0.084, +0.072
lp-t1       as lp-m1 without 16x tree cells                             317,355       +0.283    +0.205, +0.143
lp-e1       16 outer-row history gates dropped, recovery 0.2 ns         317,380       +0.317    +0.317, +0.317
lp-e2       history ages of a row and pixel behind one gate (40 gates)  316,344       +0.192    n/a
lp-d1       row sums packed, lp-m1p2's flow, draw 1                     318,581       +0.154    +0.152, +0.154
lp-d2       the same, draw 2                                            316,640       +0.213    +0.063, +0.078
lp-d3       the same, draw 3                                            317,085       +0.182    +0.099, +0.174
lp-e1d1     outer-row history ungated, packed, draw 1                   317,310       +0.209    -0.265, +0.066
lp-e1d2     the same, draw 2                                            315,221       +0.163    +0.012, -0.185
lp-k1       draw 2 with every port buffer kept                          317,175       +0.272    +0.150, +0.152
lp-h1       tied side's window held at 0 in the modes, draw 1           316,520       +0.167    +0.167, +0.167
lp-h2       the same, draw 2                                            315,793       +0.129    +0.129, +0.129
lp-h3       the same, draw 3                                            316,584       +0.146    +0.163, +0.146
lp-g1       tile gates open in reset, draw 1                            315,519       +0.198    +0.198, +0.217
lp-g2       the same, draw 2 (release 1.5's tile)                       315,335       +0.140    +0.140, +0.140
lp-g3       the same, draw 3                                            317,291       +0.145    +0.145, +0.145
==========  ==========================================================  ============  ========  ==============

Further trials of the repair stage on one placed tile gave no gain: ``-few_cells`` (repair
unchanged), ``set_opt_config -spend_slack 1`` (316,401 um2), ``-area_per_period 0.5`` (317,756
um2), recovery margins of 0.05 ns (316,362 um2) and recovery without buffer removal (316,377 um2).
lp-e1 and lp-e2 drop or merge the gates with the least power per area; neither came in under the
window in its draw, and both were set aside once lp-h2 met it with every gate kept. The reset terms
of lp-g1 to lp-g3 moved the draws again, and draw 2 stays the tile's. The tied
figures of lp-e1d1 and lp-e1d2 hold only the ports, not the window's registers.

At the top, before its recovery, draws 2 and 3 of the top's placement on lp-h2's tile routed in
236,284 and 236,338 um2 against 235,362 um2 for draw 1, a copy of the tile that keeps every port buffer (lp-k1) gave a top of 235,749 um2, and a second
setup repair or ``set_opt_config -keep_port_buffers 0`` changed nothing.

Area
====

Release 1.5's tile (lp-g2) against release 1.3's (tile150-s1), routed, by class:

=============================  ============  ============  ========
class (um2)                    release 1.3   release 1.5   change
=============================  ============  ============  ========
flops                          195,199       195,157       -42
clock gates                    1,511         3,115         +1,604
clock tree                     9,502         9,299         -203
other logic                    82,138        84,150        +2,012
synthesis buffers              6,316         5,545         -771
repair buffers                 17,195        15,542        -1,653
hold buffers                   508           312           -196
spare groups                   2,205         2,205         0
total                          314,574       315,325       +751
utilization                    58.72%        58.86%
=============================  ============  ============  ========

The totals are the sums of the classes; the flow's reports give 314,584 and 315,335 um2. The
growth of the other logic is the gates' enables and the reset terms, and the repair and synthesis
buffers that the tied modes and the recovery passes took out pay for it. The top's own cells
(lp-top6) take 231,879 um2 (52.52%) against release 1.3's 231,913 um2 (52.52%).

Power
=====

The sign-off command measured 12.258 mW for the tile (goal 15.0 mW) and 65.775 mW for the block
(goal 78.0 mW) on the release layouts lp-g2 and lp-top6, in the sign-off runs signoff-lp-t3 and
signoff-lp-o4 (``make power-report``, excerpt ``runs/power/lp_150.txt``). The tile fell by 38.7%
and the block by 32.6% against release 1.3.

Tile by class:

======================  ===========  ===========  ========
class (mW)              release 1.3  release 1.5  change
======================  ===========  ===========  ========
clock buffers           4.313        2.672        -1.641
clock gates             0.090        0.241        +0.151
flops behind gates      0.075        0.826        +0.751
free-running flops      13.009       6.326        -6.683
other logic             2.501        2.193        -0.308
total                   19.990       12.258       -7.732
======================  ===========  ===========  ========

The 984 event flops took 6.628 mW and 2.317 mW of clock share in release 1.3, and take 0.763 mW and
0.572 mW. ``cal_data_in`` stays at 0.215 mW. By unit, the cluster summer fell from 7.017 to
1.284 mW and the tile's own registers (exchange and neighbour words) from 4.056 to 2.111 mW; the
channels (peak, pole and zero-cancelling stages, 8.05 mW against 7.95 mW) and the binner are about as
they were.

Block by class:

======================  ===========  ===========  ========
class (mW)              release 1.3  release 1.5  change
======================  ===========  ===========  ========
four tiles              79.959       49.032       -30.927
top clock buffers       5.208        4.822        -0.386
top clock gates         0.254        0.274        +0.020
top flops behind gates  2.091        2.070        -0.021
top free-running flops  5.182        4.645        -0.537
top other logic         0.226        0.233        +0.007
SRAMs                   4.698        4.698        0
total                   97.619       65.775       -31.844
======================  ===========  ===========  ========

The top's own logic fell from 17.660 to 16.742 mW, most of it in the banks (10.943 to 10.196 mW),
whose ``event_bin`` and clear gates stop 80 flops. The top's tree has 538 buffers against 536, and
the tile clock pins' share of it fell from 0.425 to 0.305 mW.

Clock trees
-----------

=====================  ==============  ==============  ==============  ==============
tree                   1.3 buffers     1.3 mW          1.5 buffers     1.5 mW
=====================  ==============  ==============  ==============  ==============
tile                   515             4.403           691             2.913
top                    536             5.463           538             5.095
=====================  ==============  ==============  ==============  ==============

The figures in mW include the clock gates. The tile's tree has more buffers, most of them 2x and 4x
leaves behind the new gates, and takes a third less power because those leaves stop with their
gates. Leaves by cell in release 1.5's tile: 304 ``sg13g2_buf_2``, 261 ``sg13g2_buf_4``, 14
``sg13g2_buf_8`` and 11 ``sg13g2_buf_16`` (at clock gates and tree cells).

Open fractions
==============

``make eco3-gating`` counts each new gate's open cycles on the workload runs: the tile's 984 gated
flops are clocked in 6.40% of the random run's 4,020 cycles, and the top's 80 in 10.80% of the
workload run's 10,451. By group, on the tile's random run, the reset and its end included:

========================  =====  ======================
group                     gates  open cycles (%)
========================  =====  ======================
``xw_amp``, ``xe_amp``    8      7.54 to 7.89
``above_amp``             4      7.59 to 8.23
``below_amp``             4      6.24 to 7.34
``own_amp_aligned``       4      7.54 to 7.89
``history``, north row    8      7.59 to 8.23
``history``, own row      8      7.54 to 7.89
``history``, south row    8      6.24 to 7.34
``row_sum``               4      3.71 to 3.88
``energy``                4      1.87 to 3.51
========================  =====  ======================

At the top the ``event_bin`` gates are open in 16.3% of the workload run and the clear gates in
2.59%.

.. image:: pictures/dpp_tile_150_lp_gates.png
   :width: 600

The picture (``make GRADE=150_lp picture-gates``) marks each of the tile's 52 new gates on the
routed layout, coloured by register group. The gates stand among their registers, so the four
pixels' groups cluster where their cluster logic was placed.

What was not met or not checked
===============================

* The tile's gates of words with a reset open in exactly their bound plus the 5 cycles of the reset
  and its end; the gating check allows exactly that, so a longer reset in the random run would fail
  it.
* The routed tile of draw 2 has 58.86% utilization, 748 um2 under the window's edge; draw 3 of the
  same netlist lands over it (lp-g3).
* The sign-off command's mutant draw of the top left three survivors, each listed in the README.
* The whole tile in one proof stayed undecided; ``make eco3-proof`` proves it in four parts.
