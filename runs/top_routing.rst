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
