=================
Tile routing runs
=================

The tile went through its clock tree, timing and hold repair, global route, antenna repair,
detailed route and fill in runs tile-r1 to tile-r5. Figures are from the flow's own final report
(slow corner for setup, slow and fast for hold) and, where the row says so, from the sign-off
command's timing, placement, routing, antenna and grid groups.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - hold slow / fast (ns)
     - overflow
     - router markers
     - cells
     - cell area (um2)
   * - tile-r1
     - first route, hold margin 0.05 ns
     - +0.751
     - 0.198 / 0.055
     - 0
     - 0
     - 15,054
     - 311,077
   * - tile-r2
     - hold margin 0.10 ns (53 hold buffers)
     - +0.735
     - 0.280 / 0.092
     - 0
     - 0
     - n/a
     - n/a
   * - tile-r4
     - repaired also with the exchange inputs tied to 0
     - +0.870
     - 0.272 / 0.091
     - 0
     - 0
     - 15,001
     - 309,636
   * - tile-r5
     - outline for the routed growth, 740.16 x 740.88 um
     - +0.609
     - 0.234 / 0.070
     - 0
     - 0
     - 14,895
     - 309,087

tile-r1's worst hold path at the fast corner ran from ``smp_data`` into the sample register, whose
port has a minimum input delay of 0 ns. The sign-off command read 18 ps less hold slack there than
the flow's own extraction, so the flow's hold margin went from 0.05 to 0.10 ns in tile-r2.

Flat timing of the top with tile-r2 (run flat-0) missed setup by 0.194 ns inside ``u_tile0``
alone, on the cluster's row sum::

    u_cluster.history[2][0][3] -> u_cluster.row_sum[2][1][16]   slack -0.194 (flat, u_tile0)
    mux2 A0 -> X  0.705 ns with nw_* tied to 0, 0.25 ns with nw_* driven

Tile 0's west and tile 3's east exchange inputs are tied to "no event" at the top, and a mux whose
select is constant took a slower arc than the tile's own run, which drives those inputs from a
budget, had repaired. The tile is now also repaired with ``nw_*`` and then ``ne_*`` held at 0
(tile-r4), and flat timing passed (flat-1, +0.337 ns).

In tile-r4 the routed utilization came out at 60.0% against the specification's 58%, because the
clock tree, repair and hold buffers add about 2.8% of area after placement. tile-r5 sizes the core
for that growth, which gives 57.7% on the routed tile. The sign-off command's seven layout and timing
groups passed on tile-r1, tile-r4 and tile-r5 (tile-r5: setup +0.702 ns, hold +0.075 ns at fast),
and its DRC and LVS passed on tile-r4.
