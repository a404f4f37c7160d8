====
Runs
====

Each row is one run of the flow that decided something. Figures are from the slow corner (1.08 V,
125 C) with 5% OCV and 210 ps setup uncertainty, in the functional mode, unless the row says
otherwise. A dash means the run did not reach the stage that gives the figure. Placement figures
use estimated wire parasitics and ideal clocks. The record of each run explains its cause and fix.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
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
     - :doc:`size`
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
     - :doc:`tile_placement`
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
     - :doc:`tile_placement`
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
     - :doc:`size`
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
     - :doc:`top_placement`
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
     - :doc:`top_placement`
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
     - :doc:`top_placement`

In the top's rows, cells and area are the top's own standard cells, without the tiles and SRAMs.
The shift mode met timing in every placed run from top-pD on (top-pG +1.260 ns, tile-p2 +33.5 ns).
