=====================================
Timing views against flat timing
=====================================

Run views-1 compared the Liberty views of both levels with flat timing of the routed layouts of
tile-r5 and top-r9, at the slow, typical and fast corners, and then timed a chip-side netlist from
the top's views. It ran as ``make check-views chip-side`` with two threads and took 36 s from an
empty report folder.

Method
======

For every port, flat timing gives the figure that a view's arc stands for, counted from the edge at
the level's own clock pin. The level's netlists (the top's with the four tiles' below it) are read
with the corner's cell and SRAM libraries and the corner's extracted parasitics (``final.spef`` at
typical). The mode's constraints are read without input drivers, as the views were written. The
clocks are propagated, the uncertainty is set to zero, and each port gets a delay of zero against
its own clock, without a reference pin. The 5% derate stays. Each port is then timed at two input
slews, given to every input and to the clock pins alike:

* 0 ns, the ideal edges that the views were written with,
* 0.15 ns, the sign-off's limit for a clock pin's slew, which lies between the tables' breakpoints.

An input's setup figure is the period less its worst setup slack, and its hold figure is its worst
hold slack negated. An output's late and early clock-to-output delays are the period less its worst
setup slack and its worst hold slack. ``scripts/check_views.py`` reads the same figures from the
view's tables at the same clock and data slews, interpolating between breakpoints. Output arcs are
read at the port's load plus the pin capacitance that the view gives its output pin, because the
views put the wire inside the block onto that pin and a timer adds it to the load (the chip-side run
below confirms it). The views hold the output delays without derate, so the late delay is
multiplied by 1.05 and the early one by 0.95, as the chip's timer does. Setup and hold arcs already
hold the derate and are compared as they stand.

The functional ports are compared in ``func``. The scan ports are compared in ``shift``, in which
they are timed. ``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so neither the
views nor flat timing time them. The top's reset pins are bounded by a maximum delay without clock
latency and have no figure against the clock pin, so they were not compared. The tile's
``rst_adc_n`` was compared as its recovery and removal arcs. A view arc without a flat path, a flat
path without a view arc, or a port outside every group fails the check.

Tolerance
=========

Each figure must lie within 20 ps of flat timing. That is under half the 50 ps hold uncertainty
that the chip adds on every port path. It leaves room for what the top's view loses by holding the
tiles as their own views and for the interpolation of its tables. Neither the views nor flat timing
model crosstalk.

Differences
===========

The tables give the worst difference of each port group, view less flat, in ps, for the two
figures of the group. A positive figure
means that the view is pessimistic for setup, hold and late delays, and optimistic for early delays.

.. list-table:: dpp_tile
   :header-rows: 1

   * - ports
     - figures
     - slow
     - typical
     - fast
   * - ``smp_*``, ``cal_*`` inputs
     - setup, hold
     - +1.3, -1.5
     - +1.2, -1.3
     - +1.0, -1.2
   * - ``nw_*``, ``ne_*`` inputs
     - setup, hold
     - +2.3, -1.5
     - +1.9, -1.3
     - +1.5, -1.2
   * - ``xw_*``, ``xe_*`` outputs
     - late, early
     - +2.0, -1.5
     - -1.4, -1.6
     - -1.3, -1.1
   * - ``cnt_*`` outputs
     - late, early
     - +2.0, -1.5
     - -1.4, -1.6
     - -1.0, -1.1
   * - ``rst_adc_n``
     - recovery, removal
     - -0.1, -1.2
     - -0.2, -1.1
     - -0.3, -0.9
   * - ``scan_in*`` (shift)
     - setup, hold
     - +1.2, -1.4
     - +1.1, -1.3
     - +0.9, -1.1
   * - ``scan_out*`` (shift)
     - late, early
     - +1.6, -1.5
     - -1.4, -1.3
     - -1.0, -1.1

.. list-table:: dpp_top
   :header-rows: 1

   * - ports
     - figures
     - slow
     - typical
     - fast
   * - ``adc_*`` inputs
     - setup, hold
     - +1.0, -1.1
     - +1.0, -1.1
     - +1.1, -1.2
   * - ``rdo_ready``
     - setup, hold
     - +0.9, -1.0
     - +0.9, -1.1
     - +1.0, -1.1
   * - ``rdo_*`` outputs
     - late, early
     - +2.5, -1.1
     - -1.2, -1.2
     - -1.2, -1.1
   * - APB inputs
     - setup, hold
     - -0.1, -0.1
     - +0.1, -0.1
     - +0.1, -0.1
   * - APB outputs
     - late, early
     - +1.0, -0.3
     - +0.5, -0.6
     - +0.4, -0.2
   * - ``scan_in*`` (shift)
     - setup, hold
     - -9.2, +10.2
     - -8.2, +9.1
     - -6.5, +7.1
   * - ``scan_out*`` (shift)
     - late, early
     - +16.0, +8.8
     - +9.9, +7.4
     - +7.8, +6.2

Every view passed. The tile's views and the top's functional ports agree within 3 ps. The top's scan
ports are the only group whose paths run into or out of a tile, and there the top's view stands on
the tile's view rather than on the tile's gates. They differ by up to 16 ps, the same in ``func`` as
in ``shift``. A sample from the slow corner::

    views: dpp_top slow ADC inputs, setup (func): worst +0.001 ns at adc_data[100], 0.15 ns slew (view -1.113, flat -1.114)
    views: dpp_top slow readout outputs, clock to output, late (func): worst +0.003 ns at rdo_valid, 0.0 ns slew (view 2.898, flat 2.896)
    views: dpp_top slow scan outputs, clock to output, late (shift): worst +0.016 ns at scan_out[10], 0.0 ns slew (view 5.245, flat 5.229)

Before the real views, the check ran on a copy of the top's slow view whose ``rdo_valid`` delays
were made 0.5 ns later, and failed as it must::

    views: FAIL dpp_top slow rdo_valid clock to output, late at 0.0 ns slew: view 3.423 ns, flat 2.896 ns, off by +0.528 ns

Port-register latency
=====================

The views come with the mean clock latency of the registers behind the ports, which the chip needs
to place its own registers that face the block. For the top this was one figure averaged over the
registers of both clocks, so the APB registers pulled clk_adc's figure down by 0.44 ns at the slow
corner. The hand-off now writes one mean for each clock. The tile, which has one clock, keeps its
file and its views byte for byte.

.. list-table::
   :header-rows: 1

   * - corner
     - before, both clocks
     - after, ``clk_adc``
     - after, ``apb_pclk``
   * - slow
     - 1.719 ns
     - 2.156 ns
     - 0.417 ns
   * - typical
     - 1.074 ns
     - 1.346 ns
     - 0.265 ns
   * - fast
     - 0.713 ns
     - 0.893 ns
     - 0.179 ns

Chip side
=========

``tests/chip_side/chip_side.v`` instantiates ``dpp_top`` with every port brought out. It is
read with the technology and cell LEFs, the top's LEF, the cell library and the top's view of
the corner, and no part of the block's netlist. Its constraints give the specification's clocks,
uncertainty, derates, drivers, loads and port budgets. The budgets count from virtual clocks with
the latency of the block's port registers above, which stand for the chip's registers that face the
block. The same port groups were then timed on the top with the tile's views (as the sign-off times
the top, here with the flow's extraction) and on the flat netlists, each with the block's own
constraints. Setup is at the slow corner and hold is the worse of slow and fast, in ``func`` for the
functional ports and in ``shift`` for the scan ports. Slacks are in ns.

.. list-table::
   :header-rows: 1

   * - ports
     - chip side, setup
     - chip side, hold
     - top with tile views, setup
     - top with tile views, hold
     - flat, setup
     - flat, hold
   * - ``adc_*`` inputs
     - +2.938
     - +0.166
     - +2.668
     - +0.168
     - +2.616
     - +0.184
   * - ``rdo_ready``
     - +1.768
     - +0.137
     - +1.497
     - +0.139
     - +1.445
     - +0.154
   * - ``rdo_*`` outputs
     - +2.411
     - +0.160
     - +2.544
     - +0.101
     - +2.560
     - +0.071
   * - APB inputs
     - +9.412
     - +0.089
     - +9.331
     - +0.099
     - +9.331
     - +0.099
   * - APB outputs
     - +10.076
     - +0.147
     - +10.160
     - +0.132
     - +10.160
     - +0.132
   * - ``scan_in*`` (shift)
     - +26.619
     - +0.101
     - +26.350
     - +0.111
     - +26.289
     - +0.111
   * - ``scan_out*`` (shift)
     - +26.323
     - +0.192
     - +26.426
     - +0.127
     - +26.483
     - +0.110

The block's own sign-off gave +1.503 ns of setup and +0.090 ns of hold (signoff-top), and flat timing
+0.167 ns of setup in ``func`` (flat-2). Those are the worst paths of the whole block, inside it, so
they lie below every port group here. Every port group meets its budget from the chip's side.

The views themselves agree with flat timing within 16 ps, so the differences in this table come
from where each run places the clock edge that the budgets count from. The block's constraints
count from one reference register near the mean arrival of all the clock's registers. An input
delay then starts at that register's late arrival for setup and its early arrival for hold, with the
clock pin's driver and the 5% derate in it, and pessimism on the shared part of the tree is removed
again. The chip side starts from an ideal edge at the mean latency of the port registers, with no
variation. So the chip side sees 0.27 ns more setup on ``adc_*`` and ``rdo_ready``, 0.13 ns less on
the ``rdo_*`` outputs, and up to 0.09 ns more hold on the ``rdo_*`` outputs at the fast corner. The
chip's own registers see their own tree's variation, which the chip adds to this latency. Flat
timing and the top with the tile's views pick different reference registers, because the flat run
counts the tiles' registers into the mean, and that moves their figures by up to 0.05 ns.

Run views-2 on the final layouts
================================

``make check-views chip-side`` ran again on the final layouts (tile-r5 and top-r12, views written by
``make handoff`` from them) and passed. The top's functional ports agree within 1.5 ps at every
corner and its scan ports within 13.9 ps (slow), 11.3 ps (typical) and 8.4 ps (fast). The tile's
views agree within 2.3 ps. The port registers now lie 2.139 ns behind ``clk_adc`` and 0.426 ns behind
``apb_pclk`` at slow (1.329 and 0.270 ns typical, 0.871 and 0.182 ns fast).

.. list-table::
   :header-rows: 1

   * - group (views-2)
     - chip side setup / hold (ns)
     - top with tile views setup / hold (ns)
     - flat setup / hold (ns)
   * - ``adc_*``
     - +3.124 / +0.107
     - +2.820 / +0.121
     - +2.779 / +0.132
   * - ``rdo_ready``
     - +1.678 / +0.085
     - +1.375 / +0.099
     - +1.333 / +0.110
   * - ``rdo_*`` outputs
     - +2.401 / +0.179
     - +2.600 / +0.096
     - +2.573 / +0.113
   * - APB inputs
     - +9.461 / +0.090
     - +9.378 / +0.100
     - +9.378 / +0.100
   * - APB outputs
     - +10.069 / +0.146
     - +10.106 / +0.131
     - +10.106 / +0.131
   * - ``scan_in*``
     - +26.712 / +0.114
     - +26.416 / +0.128
     - +26.367 / +0.131
   * - ``scan_out*``
     - +26.292 / +0.193
     - +26.461 / +0.162
     - +26.473 / +0.162

The views of views-2 come from the routed layouts without the fill's capacitance, as the sign-off
did (see the fill record).

Not checked
===========

* The views' minimum period, pulse width and clock tree arcs were not compared.
* Slews above 0.15 ns and loads other than the specification's were not tried.
* Crosstalk is in neither the views nor flat timing.
* The views hold only the functional mode. The scan ports' arcs are the same paths in ``shift``,
  as the comparison shows, but ``scan_en`` and ``scan_mode`` have no arcs, since both are constant
  in each mode.
* The chip side ran at the slow and fast corners only, with the port registers' latency taken from
  the hand-off and no variation on the chip's own clock.
