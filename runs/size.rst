==========================
Pixels per row, first size
==========================

The architecture leaves ``PIXELS_PER_ROW`` at 3 or 4 and asks for the value whose placed total
(four tiles plus the top) comes nearest 75,000 cells. Run tile-s1 synthesized the tile at both
values from the same RTL (commit 6b7550b), with every register kept and plain flops that the flow
later swaps for scan flops. The top was synthesized with the tiles as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - P
     - cells at synthesis
     - registers
     - area (um2)
     - cells placed
   * - tile
     - 4
     - 12,688
     - 3,077
     - 242,441
     - 14,661 (tile-p1)
   * - tile
     - 3
     - 9,387
     - 2,324
     - 181,346
     - 10,787 (tile-p2-p3)
   * - top
     - 4
     - 5,565
     - 2,509
     - 588,211 with SRAMs
     - 9,314 (top-pG)
   * - top
     - 3
     - 5,362
     - 2,369
     - 580,527 with SRAMs
     - not placed

The top's synthesis counts include the four tile instances and the five SRAMs. Placement adds the
scan swap, tie cells, port buffers and repair buffers, which is why the top grows by about 70%
(mostly tie cells for the SRAMs' tied inputs and buffers on the reset and scan trees).

The placed total is about 4 x 14,661 + 9,314 = 68,000 cells at P = 4, against about
4 x 10,787 + 9,000 = 52,000 at P = 3, so P = 4 is kept. Both totals are below the plan's 75,000
because the top's own logic came out at about 9,300 placed cells against the planned 11,000, and
the tile at 14,700 against 16,000. Nothing was added to reach a size.
