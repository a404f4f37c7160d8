================
Top routing runs
================

The top was routed against the routed tile's views (its LEF, and Liberty for each corner written in
a session of its own). Its clock tree puts the SRAM clock pins on early branches, 0.8 to 1.0 ns ahead
of the registers around them, as the specification's memory timing section asks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - hold slow / fast (ns)
     - overflow
     - router markers
     - cells
   * - top-r1
     - first global route, diodes at every SRAM and tile pin
     - n/a
     - n/a
     - 162 tracks, 118 edges
     - n/a
     - n/a
   * - top-r2
     - diodes at the tile pins only
     - n/a
     - n/a
     - 154, 104
     - n/a
     - n/a
   * - top-r3
     - global-route adjustments 0.35 / 0.30 / 0.15
     - +1.360
     - 0.149 / 0.004
     - 0
     - n/a
     - n/a
   * - top-r4
     - hold repair on the global routes
     - +0.987
     - 0.285 / 0.082
     - 0
     - 145
     - n/a
   * - top-r6
     - vertical layers at full capacity
     - +1.033
     - 0.265 / 0.067
     - 0
     - 145
     - n/a
   * - top-r8
     - notch obstructions one track above the notch pins
     - +1.357
     - 0.237 / 0.085
     - 0
     - 0
     - 10,888
   * - top-r9
     - outline for the routed growth, rows stopped 2.40 um short of the SRAMs
     - +1.486
     - 0.259 / 0.091
     - 0
     - 0
     - 10,804
   * - top-r11
     - SRAM tie nets kept whole, placement buffers taken out, outline in control-band rows
     - +1.051
     - 0.228 / 0.087
     - 0
     - 0
     - 9,695
   * - top-r12
     - growth allowance 20% measured on top-r11
     - +1.150
     - 0.263 / 0.100
     - 0
     - 0
     - 9,772

Congestion at global route sat in the feeder band above tile 1 (horizontal) and at the top of
channel 0 and the west strip (vertical), where tile 1's clock, reset and scan pins and the scan
ports of tiles 1 to 3 climb to the feeder band. TopMetal1 over the tiles runs vertically only, so no
wire crosses a tile horizontally. The SRAMs' LEF has antenna values, so diodes at their pins were
dropped (top-r2), and the vertical layers were left at full capacity (top-r6). The global-route stage
now refuses any overflow.

top-r4 left 145 router markers: each ADC pin of tiles 1 to 3 ended on the notch's lower edge,
where the notch obstruction on the same layer began::

    Short, net adc_data[48], obstruction, (855.74, 971.459) - (855.94, 971.461) on Metal2

The obstructions now start one Metal2 track (0.42 um) above the die's notch edge (top-r8). The GDS
carries no obstruction, so only the router's own check saw these markers.

top-r9 sizes the top's free core for the growth measured on the routed top (a growth allowance of
1.27 instead of 1.17), which gives a routed utilization of 50.6% against the specification's 52%.
A first DRC of top-r8 found cell NWell within 1.8 um of the SRAMs' own, so rows now stop 2.40 um
short of each macro. SRAM clock leads in top-r9 are 0.861, 0.912, 0.900 and 0.883 ns for the four
banks and 0.894 ns for the calibration table. The sign-off command's seven layout and timing groups
passed on top-r7, top-r8 and top-r9 (top-r9: setup +1.504 ns, hold +0.090 ns at fast).

top-r10 tried to bring the routed top from 50.6% to the specification's 52%. The growth that top-r9
measured (236,511 um2 routed against 190,226 um2 synthesized with scan, 24.3%) replaced the 27%
allowance, which gives 301 rows instead of 302: a core 3.78 um lower, a bank band of 78.49 um and a
free core of 455,873 um2. It routed with no overflow and no router marker (setup +0.507 ns at slow
with the flow's extraction, flat timing +0.167 ns, hold +0.083 ns at fast), but its cells came to
11,387 and 243,191 um2, 53.3% of the free core. Its timing repair reached its margin after sizing
alone, while top-r9's had also taken out 709 buffers; top-r10 kept 567 more ``buf_1`` cells,
mostly port and tie-net buffers that the placement had added. One row is 1.3 points of the top's
utilization, and the repair's choice moves the routed area by 2.8%, so neither row count lands
within a point of 52%: 302 rows gave 50.6% and 301 rows 53.3%. The outline went back to top-r9's,
which keeps the signed-off layouts; the utilization stays an open point with its best figure,
50.6% (top-r9). The attempts were top-r8 (17% allowance measured on the placed top), top-r9 (27%,
measured on the routed top-r8) and top-r10 (24.3%, measured on top-r9).

Flat timing of top-r9 with tile-r5 (run flat-2) gives +0.167 ns of setup in func and +1.790 ns in
shift, with hold +0.225 ns at slow and +0.071 ns at fast. Its worst pole loop is +0.671 ns, in
pixel 1 of every tile.

Routed area that follows the netlist (top-r11 and top-r12)
----------------------------------------------------------

The fourth attempt at 52% looked first at where the routed area of top-r9 and top-r10 differed. The
buffers, inverters and delay cells that the flow adds after the floorplan were counted on the
checkpoints after detailed placement and after the finish stage, with a short script outside the
project. Each one is classed by the first driver behind it that is not a buffer: a tie cell, a
clock, reset or scan-enable port, a reset synchronizer or another input port, or else by the step
that named it. Tie cells are counted beside them. top-r10 was rerun in a scratch build for the
counts, and its cells and area came out exactly as in its first run.

.. list-table::
   :header-rows: 1

   * - class (detailed placement / routed)
     - top-r9
     - top-r10
     - top-r11
     - top-r12
   * - tie cells
     - 1,467 / 1,603
     - 1,467 / 1,603
     - 488 / 624
     - 488 / 624
   * - input port buffers
     - 247 / 247
     - 247 / 247
     - 247 / 247
     - 247 / 247
   * - output port buffers
     - 88 / 88
     - 88 / 88
     - 88 / 88
     - 88 / 88
   * - reset
     - 21 / 10
     - 13 / 16
     - 15 / 10
     - 12 / 10
   * - scan enable
     - 463 / 456
     - 435 / 470
     - 436 / 466
     - 432 / 462
   * - clock
     - 0 / 578
     - 0 / 610
     - 0 / 521
     - 0 / 581
   * - slew, capacitance and fanout repair
     - 139 / 130
     - 123 / 184
     - 1,041 / 906
     - 1,047 / 861
   * - global placement and setup repair
     - 1,335 / 887
     - 1,339 / 1,261
     - 0 / 113
     - 0 / 125
   * - hold
     - 2 / 204
     - 7 / 316
     - 27 / 152
     - 19 / 204
   * - area of all these (um2)
     - 34,757 / 40,897
     - 31,306 / 47,626
     - 20,544 / 32,657
     - 20,833 / 35,375

Two causes stood out. Timing-driven global placement adds about 1,760 buffers (the scan-enable tree
and the wide nets of the calibration table and the frame control among them), and the repair behind
the clock tree takes out whichever of these it finds unneeded, but only where its buffering pass
improves the slack. In top-r9 that pass stood and removed 709 buffers. In top-r10 it was taken back,
and 1,261 placement and setup buffers stayed against 887, which with 112 more hold buffers and 32
more clock buffers made most of the 6,680 um2 between the two runs. The second cause is the tie
cells. The top's placement step shares each tie cell among at most eight neighbouring pins, but the
repair at detailed placement gave every tied SRAM and tile pin a tie cell of its own, 1,101 cells
(8,000 um2) in both runs that no limit asks for. The port buffers were the same 247 and 88 in every
run. They stay, because sign-off's electrical check asks for a buffer at every digital port, and 192
of the input buffers are sized into the delay cells that the ADC inputs need for hold.

The fix keeps each tie net into an SRAM whole (the nets into the tiles stay open for the diodes at
the tile pins), and takes the buffers of global placement out at the start of the top's own detailed
placement step. The slew, capacitance and fanout repair then puts back about 1,040 buffers, and the
setup repair on the placement follows. Both changes are in the top's own scripts, so the tile's
layout is untouched. The outline is now solved in rows of the control band on top of whole south
rows, as the specification's Top die section derives, so the free core moves in steps of 2,892 um2
(0.3 points) instead of 11,438 um2. top-r11 used a 21.5% growth allowance (301 rows, 43 of them in
the control band) and routed at 51.1%, a growth of 20.1%. top-r12 uses 20%, which gives 299 rows
with 41 in the control band::

    flow: top die 3046.08 x 1152.90 um (3511826 um2), core 3025.92 x 1130.22 um in 299 rows
    flow: 1814 buffers of global placement taken out
    flow: global route overflows on 0 gcell edges
    flow: routed func, setup WNS 1.150 ns, TNS 0.000 ns, hold WNS 0.263 ns slow, 0.100 ns fast, 0 limit violations
    check: ok   utilization 52.4% on the routed layout (placed cells without fill over the core less macros and blockages)

.. list-table::
   :header-rows: 1

   * - figure
     - top-r9
     - top-r10
     - top-r11
     - top-r12
   * - core rows (south / control)
     - 302 (58 / 42)
     - 301 (57 / 42)
     - 301 (56 / 43)
     - 299 (56 / 41)
   * - die (um), bounding box (um2)
     - 3,046.08 x 1,164.24, 3,546,368
     - 3,046.08 x 1,160.46, 3,534,854
     - 3,046.08 x 1,160.46, 3,534,854
     - 3,046.08 x 1,152.90, 3,511,826
   * - free core (um2)
     - 467,311
     - 455,873
     - 447,327
     - 441,543
   * - placed utilization
     - 48.0%
     - 48.4%
     - 47.0%
     - 47.7%
   * - routed cells, area (um2)
     - 10,804, 236,511
     - 11,387, 243,191
     - 9,695, 228,400
     - 9,772, 231,552
   * - routed utilization
     - 50.6%
     - 53.3%
     - 51.1%
     - 52.4%
   * - setup WNS, global route / routed (ns)
     - +1.500 / +1.486
     - +0.812 / +0.507
     - +1.106 / +1.051
     - +1.352 / +1.150
   * - hold WNS at fast, routed (ns)
     - +0.091
     - +0.083
     - +0.087
     - +0.100

Every run had no global-route overflow and no router marker. The floorplan check's window is now 51
to 53% at the top, and run on the routed top-r9 it fails with ``check: FAIL utilization 50.6%,
target 51 to 53% (routed)``, while top-r12 passes every item of the check. top-r12 is the layout
that the later runs build on. One whole run of the sign-off command on top-r12 passed 29 groups, DRC
and LVS among them (setup +1.150 ns, hold +0.079 ns, die 3,511,826 um2 against the goal's 3,546,400
um2), and ended in SIGNOFF FAIL on its record group alone, because the recorded figures of the last
whole sign-off are still top-r9's::

    fail cell_area_um2: 2.3155e+05, recorded as 2.3651e+05 (within 4.73e+03)
    fail setup_slack_ns: 1.1504, recorded as 1.5035 (within 0.143)

top-r12 is therefore not signed off until a whole run passes against recorded figures of its own.

Flat timing with tile-r5 (``make flat-timing``, run flat-3) gives +0.167 ns of setup in func and
+2.101 ns in shift, hold +0.218 ns at slow and +0.085 ns at fast, and a worst pole loop of +0.671 ns.
Setup in func and the loops are flat-2's, since their worst paths lie inside the tiles. Shift setup
and hold moved with the top's new clock tree and reset buffers (flat-2: +1.790, +0.225 and +0.071 ns). ``make measure`` finds the channels at 15.36 um
and tile-to-tile skew of 0.083 ns at slow.

The routed area still moves by about 1.4% from one outline to the next. Between top-r11 and
top-r12 the clock tree grew by 60 buffers (2,573 um2) and hold repair by 52 buffers, both of which
follow the placement. The tie nets into the tiles (123 tie cells) and 136 standard-cell tie nets
at the global route are still split into a tie cell a pin. The buffers of global placement are
removed after the placement has used them.

A further run, top-r13, tried to keep global placement from adding these buffers at all
(``global_placement -keep_resize_below_overflow 0`` at the top only). Placement then spread the
cells without the buffered nets in view, the detailed placement's repairs put in 1,389 buffers, and
the global route stopped with overflow that its extra iterations did not clear::

    [INFO GRT-9038] Overflow of the first routes: 4466 tracks on 1635 gcell edges, 1048 edges short of tracks.
    flow: global route overflows on 4 gcell edges

It was not routed further, and the flow keeps top-r12's removal at the start of detailed placement,
which now calls ``remove_buffers`` only with a list that holds names, since with none it would take
out every buffer.
