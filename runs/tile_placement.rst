===================
Tile placement runs
===================

The tile is 740.16 um wide, as the architecture plans, and its height follows from the
synthesized area at 58% utilization (721.98 um in tile-p1, 718.20 um in tile-p2). Both runs went
through synthesis, floorplan, scan swap, pins, power grid, global placement, scan stitching and
detailed placement, and were timed with estimated wires and ideal clocks.

tile-p1 (RTL 6b7550b) met timing with +0.390 ns. The worst path was recovery from ``rst_adc_n``
into the cluster's history registers, because the reset port reaches about 3,080 flops within its
3.4 ns input budget. The worst register path was the calibration select in front of the
zero-cancelling product (+0.66 ns)::

    apply_stage[1] -> u_zero_cancel.part_high   slack +0.66
    k1_select copy -> u_pole.y[20]              slack +0.69

The RTL then moved the shadow load of b one stage ahead of the product, so the product reads the
shadow register alone, and the constant 2 of the pole's two negations went into the free carry
inputs of bit 0 of the compressor and of the prefix adder. tile-p2 (RTL c39c7d1) is the result.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - pole loop slack, pixels 0 to 3 (ns)
     - cells
     - utilization
   * - tile-p1
     - +0.390
     - 0.790, 0.705, 0.695, 0.718
     - 14,661
     - 57.8%
   * - tile-p2
     - +0.644
     - 0.843, 0.842, 0.876, 0.715
     - 14,455
     - 57.8%

The pole loop is the last register path in tile-p2 after the reset recovery. A synthesis-only
exploration of the loop (not part of the flow) showed that the loop itself takes about 4.1 ns at
the slow corner, so the placed margin is wire and repair headroom. Channel fences were tried in
tile-p2's development and dropped, because the flat netlist gives the combinational cells no
module names for a fence, and timing met without them. Hold was not analysed at this stage.
