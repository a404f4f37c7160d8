==================
Top placement runs
==================

The top was placed with the tiles as hardened macros (first from an abstract of a placed tile,
from top-pF on from the tile's own placed views), the four counter SRAMs mirrored under their
tiles and the calibration SRAM in the north-west control region. The die derivation is in the
specification's floorplan section.

top-pA missed timing by 0.801 ns (TNS -10.333 ns). The reset synchronizer of ``clk_adc`` was
placed in the north-west corner, and repair for slew alone left the reset tree as chains of small
buffers across the 3 mm die::

    recovery  u_rst_adc_sync -> u_bank3 pipeline flops     slack -0.80
    output    u_rst_adc_sync -> u_tile3/rst_adc_n          slack -0.38

The next runs held the synchronizer in the feeder band at the middle of the die (top-pC) and ran
setup repair after buffering. The flow's own constraints then stopped setup repair from
``scan_en`` and ``scan_mode``, which are constants in each sign-off mode (top-pD), and the bank
band was sized for the measured 17% placement growth (top-pE, top-pF), which brought utilization
to the specification's 52%.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func WNS / TNS (ns)
     - shift WNS / TNS (ns)
     - cells
     - utilization
   * - top-pA
     - first placement
     - -0.801 / -10.333
     - not timed
     - 11,041
     - 60.9%
   * - top-pB
     - shared tie cells, setup repair after buffering
     - -0.758 / -0.758
     - -0.869 / -0.869
     - 10,269
     - 61.2%
   * - top-pC
     - reset synchronizer in the feeder band
     - +0.395 / 0
     - -0.493 / -0.543
     - 10,251
     - 60.7%
   * - top-pD
     - no setup repair from the scan controls
     - +0.419 / 0
     - +1.065 / 0
     - 10,123
     - 59.3%
   * - top-pE
     - 21% growth allowance in the bank band
     - +0.784 / 0
     - +0.983 / 0
     - 9,453
     - 50.1%
   * - top-pF
     - the tile's placed views, 17% allowance
     - +1.069 / 0
     - +1.258 / 0
     - 9,314
     - 51.8%
   * - top-pG
     - top-pF through ``make place-top``
     - +1.070 / 0
     - +1.260 / 0
     - 9,314
     - 51.8%

In top-pG the worst path is SRAM read data into the bank's capture register (+1.07 ns with ideal
clocks) and the worst logic path the bank's saturating increment (+1.59 ns). Hold into the SRAM
data pins reads -0.55 ns at the slow corner with ideal clocks, which is the case of review finding
R10. It is left to the clock tree, which puts the SRAM clock pins on an early branch.
