=================================
Zizania-DPP integration notes
=================================

Zizania-DPP is delivered as one hardened block, ``dpp_top``, which you place eight times on the
chip, once for each 4 x 4 pixel group. Each copy contains four copies of the hardened tile
``dpp_tile``, four counter SRAMs and the calibration SRAM. The block is L-shaped. Its north-east
notch is left free for the front-end's bias and reference block, which abuts it. The ports and
registers are given in the Zizania-DPP interface description, and the function and budgets in the
Zizania-DPP specification. The figures here come from the routed runs tile-r5 and top-r12 and the
release sign-off runs signoff-tile-3 and signoff-top-3 of the run table. A second speed grade at
150 MHz takes the same place on the chip, and Speed grades at the end tells the two apart.


Views
=====

``make handoff`` writes the views of both levels into ``build/handoff/``, one folder for each
level. It first brings the routed layouts up to date. ``make handoff-as-built`` takes the layouts
as they stand in ``build/flow/`` and only collects and writes the views. Both end with
``build/handoff/SHA256SUMS``, which lists every view with its checksum.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - file
     - contents
     - checked by
   * - ``dpp_top.gds``
     - Layout of the block, with the tile, SRAM and standard-cell layouts merged in, and with its
       active, gate and metal fill (see Fill).
     - DRC and LVS of the release run signoff-top-4, whose LVS compares the tiles' layouts
       at transistor level with ``dpp_tile.spice``
   * - ``dpp_top.lef``
     - Abstract with the L-shaped outline, the pins and the obstructions (see Outline).
     - ``make check-abstract``
   * - ``dpp_top.v``
     - Routed netlist without filler cells. The four tiles are instances of ``dpp_tile``.
     - flat timing, the scan shift simulation and the reset check, which read it
   * - ``dpp_top.{slow,typ,fast}.spef``
     - Parasitics of the top's own nets. The slow and fast files scale the typical capacitance by
       1.12 and 0.88.
     - flat timing and ``make check-views``, which read it
   * - ``dpp_top.{func,shift}.sdc``
     - Constraints of each mode, written from the routed layout (see Constraints).
     - ``make handoff``, which fails on a line that matches nothing
   * - ``dpp_top.{slow,typ,fast}.lib``
     - Timing view of the block at each corner, with the tiles by their own views.
     - ``make check-views`` and ``make chip-side`` (see Timing views)
   * - ``dpp_tile.*``
     - The same set for the tile, which the top was routed against: GDS, LEF, netlist, SPEF,
       constraints and Liberty at each corner. ``dpp_tile.spice`` adds the routed netlist as a
       SPICE subcircuit, with each cell's nets in the order of the PDK's CDL and the cells' supplies
       on ``VDD`` and ``VSS``. It refers to the PDK's cell subcircuits and does not include them.
     - the sign-off runs signoff-tile-4 and signoff-top-4, and ``make check-views``

The corners are those of the PDK's standard-cell libraries: slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C). The SRAM views at the fast corner are those for -55 C.

You need the tile's views only for a flat timing run of the whole block. For flat timing, read
``dpp_top.v`` and ``dpp_tile.v``, link ``dpp_top``, read the top's SPEF and each tile's SPEF with
``-path u_tile0`` to ``u_tile3``, and read ``dpp_top.func.sdc``.


Timing views
------------

Each timing view was written in a session that held only its own corner, from the functional
constraints without input drivers, so a view's arcs contain no driver from another corner. A view
gives every data port its setup and hold, or its clock-to-output delays, against the edge at the
block's own clock pin. Read it as follows:

* The setup and hold arcs already hold the block's 5% on-chip variation. The clock-to-output
  delays hold none, so apply your own derate to them as to any cell.
* The capacitance of an output pin is the wire inside the block, and the delay tables count it in
  their load. A timer that adds the pin's capacitance to your net's load reads them correctly.
* The views hold the functional mode. The scan ports' arcs are the same paths at the 25 MHz shift
  clock. ``scan_en`` and ``scan_mode`` carry no arcs, because both are constant in each mode.
* The clock tree arcs are not the latency of the registers behind the ports (1.16 ns for
  ``clk_adc`` at the slow corner in run views-1, against 2.16 ns), and they were not compared
  with flat timing.

``make check-views`` compares every arc of both levels' views at each corner with flat timing of
the routed netlists and parasitics, port by port, at input slews of 0 and 0.15 ns and at the
specification's loads. It fails when a figure differs by more than 20 ps, or when an arc or a
path is missing on either side. It first checks a copy of the top's slow view with one output
0.5 ns late, which must fail. On the final layouts (run views-2), the tile's views and the top's
functional ports agree within 3 ps. The top's scan ports, whose paths run into the tiles, agree
within 14 ps.

The port budgets count from the registers behind the ports. Clock the chip's registers that face
the block this much later than the block's clock pin (run views-2):

=========  =============  ==============
corner     ``clk_adc``    ``apb_pclk``
=========  =============  ==============
slow       2.139 ns       0.426 ns
typical    1.329 ns       0.270 ns
fast       0.871 ns       0.182 ns
=========  =============  ==============

``make chip-side`` times ``dpp_top`` from its LEF and Liberty alone, inside a netlist that brings
every port out, with the specification's budgets counted from chip registers clocked at these
latencies, in both modes at the slow and fast corners. In run views-2 every port group met its
budget, with at least +1.678 ns of setup and +0.085 ns of hold (both on ``rdo_ready``). These registers have no clock variation of their own in that run, so add your tree's
variation to the latencies.


Outline
=======

The die is a rectangle of 3,046.08 x 1,152.90 um with its origin at the south-west corner. The
notch takes the north-east corner from (785.28, 997.92) to (3,046.08, 1,152.90) um, which is
2,260.80 x 154.98 um. The block itself covers the remaining L-shaped area of 3,161,446.8 um2.

The LEF gives the outline in the usual way for a block that is not rectangular. ``SIZE`` is the
bounding rectangle, and the L-shaped body is given as two rectangles on the technology's
``OVERLAP`` layer:

* ``(0, 0)`` to ``(3,046.08, 997.92)`` across the full width,
* ``(0, 997.92)`` to ``(785.28, 1,152.90)`` in the north-west.

The same two rectangles are obstructions on Metal1, Metal2, Metal3, Metal4, Metal5 and
TopMetal1, so your router stays out of the block on every layer that the block uses. The notch
carries no obstruction and no pin, and TopMetal2 carries neither over the whole block. Inside the
layout the notch is also closed to cells and wires. The block's own obstructions there begin
0.42 um above the notch edge, and nothing of the block lies in the notch.

Your placement tool must read the overlap layer to place the front-end in the notch. A tool that
reads only ``SIZE`` sees a rectangle and reports an overlap.

``make check-abstract`` reads the LEF with the PDK's technology and cell LEFs, checks the items
below and places the block in a test chip. It also checks a copy of the LEF whose north-west
rectangle runs over the notch, and requires that copy to fail.

=================================================  ===========================================
check                                              result on top-r12
=================================================  ===========================================
overlap shapes leave a notch in the north-east     (785.28, 997.92) to (3,046.08, 1,152.90)
overlap shapes tile the L-shaped outline           3,161,446.8 um2
obstructions equal the body, Metal1 to TopMetal1   6 of 6 layers
no obstruction or pin shape on TopMetal2           none
signal pins on their edge                          355 of 355
supply pins on TopMetal1                           VDD and VSS, 45 shapes each
placed copy keeps the notch free                   14 obstructions outside it
copy with the notch closed                         fails, as it must
=================================================  ===========================================

Routing into the notch from outside the block was not tried.


Pins
====

Every signal pin is 0.72 um long and ends on the outline.

.. list-table::
   :header-rows: 1
   :widths: 40 40 10 10

   * - pins
     - edge
     - layer
     - count
   * - ``adc_data[47:0]`` (tile 0)
     - north edge, west of the notch
     - Metal2
     - 48
   * - ``adc_data[191:48]`` (tiles 1 to 3)
     - lower edge of the notch, above each tile
     - Metal2
     - 144
   * - ``adc_frame``
     - lower edge of the notch, above channel 1
     - Metal2
     - 1
   * - ``rdo_data``, ``rdo_valid``, ``rdo_last``, ``rdo_ready``
     - south edge, x = 1,428 to 1,618 um
     - Metal2
     - 35
   * - ``apb_*``
     - west edge
     - Metal3
     - 81
   * - ``clk_adc``, ``rst_adc_n``, ``apb_pclk``, ``apb_presetn``, ``scan_*``
     - west edge, beside the upper half of tile 0
     - Metal3
     - 46

The ADC pins of tiles 1 to 3 and ``adc_frame`` face the front-end across the notch edge. Route
them from the notch side. The ADC input budget of 2.5 ns assumes that the front-end abuts the
block, so keep those wires short.


Supplies
========

The block has one supply, ``VDD`` (1.2 V nominal), and one ground, ``VSS``. Both are pins on
the block's TopMetal1 straps, which run north to south over the whole L-shaped body, 45 straps for
each net. Connect them from TopMetal2 with TopVia2 along each strap. TopMetal2 over the block is
free for your grid and your signal routing.

The static IR-drop limit of 3% per rail is shared out inside the block as 1.5% in the tile and
1.5% from the block's pins to the tile's pins and the top's cells. The measured drops are 0.053% in
the tile and 0.092% in the top (signoff-tile and signoff-top). Your grid must deliver the supply
to the TopMetal1 pins, and its own drop comes on top of these.

The block draws 90.124 mW at the signed-off period on the sign-off workload (typical corner, run
signoff-top-6). That figure is measured at both levels: the top's own cells from its extracted
netlist, and each of the four tile copies from the tile's own sign-off run (18.331 mW, signoff-tile-6),
which the top's sign-off now reads in place of a typed-in figure. Release 1.0 gave the same total,
with the tile copies estimated from that typed-in figure.


Clocks and resets
=================

=================  =========  ===========================================================
clock              frequency  notes
=================  =========  ===========================================================
``clk_adc``        140 MHz    ADC sample clock from the front-end, drives the tiles, SRAMs
                              and the top's registers
``apb_pclk``       50 MHz     APB clock, asynchronous to ``clk_adc``
both, scan shift   25 MHz     both clock pins carry the scan clock
=================  =========  ===========================================================

The block has its own clock trees, and every port meets a register inside the block. The port
budgets below count from the arrival of the clock at those registers, which the table in Timing
views gives for each clock and corner (2.139 ns behind ``clk_adc`` and 0.426 ns behind
``apb_pclk`` at the slow corner). Clock the chip's registers that face the block that much later
than the block's clock pin, or take the difference from the budgets.

``rst_adc_n`` and ``apb_presetn`` are active low. Each asserts asynchronously and is released
through a two-flop synchronizer in its own domain. You must hold each reset low for at least 4
``apb_pclk`` cycles (80 ns, 11 ``clk_adc`` cycles), with the clock of the other domain running.
``clk_adc`` may stand still while ``rst_adc_n`` is low, and ``apb_pclk`` while ``apb_presetn`` is
low. After ``rst_adc_n`` the banks clear their SRAMs, and ``STATUS.READY`` rises when they are
done. A marker on ``adc_frame`` with sample 241 or later after the release can start a frame, and
one with sample 240 or earlier starts nothing (the specification, Resets, defines sample 0).


Constraints
===========

The constraints in ``dpp_top.func.sdc`` and ``dpp_top.shift.sdc`` are written from the routed
layout. They hold the clocks, uncertainty (0.21 ns setup, 0.05 ns hold), the 5% derate, case
analysis of the scan pins, the drivers and loads, the port delays and the crossing bounds between
the clocks. The port delays are referenced to the clock pin of a register near the mean arrival of
the block's tree (``-reference_pin``), so they hold for the routed netlist only.

==================  ==============  ===================================
ports               external delay  driver or load
==================  ==============  ===================================
``adc_*``           2.5 ns in       ``sg13g2_buf_4``
``rdo_ready``       3.6 ns in       ``sg13g2_buf_4``
``rdo_*`` outputs   3.6 ns out      20 fF
``apb_*`` inputs    9 ns in         ``sg13g2_buf_4``
``apb_*`` outputs   9 ns out        10 fF
``scan_*``          25% of period   ``sg13g2_buf_4`` in, 10 fF out
clocks, resets                      ``sg13g2_buf_8``
==================  ==============  ===================================

Minimum input and output delays are 0 ns on every port, so data may change at the clock edge. The
paths between ``clk_adc`` and ``apb_pclk`` and from the reset pins are bounded at 7.0 ns with hold
not checked. Every such path runs into a synchronizer or from a register held still by the APB
handshake.


Scan
====

The block has full scan with mux-D flip-flops in 20 chains, each in one clock domain. The longest
holds 808 flip-flops. ``scan_en`` selects shift and also enables every clock gate.
``scan_mode`` takes each domain's reset straight from its pin.

=========================  ==========================================
ports                      chain
=========================  ==========================================
``scan_in/out[4r+3:4r]``   the four chains of tile r (r = 0 to 3)
``scan_in/out[18:16]``     the top's ``clk_adc`` flip-flops
``scan_in/out[19]``        the top's ``apb_pclk`` flip-flops
=========================  ==========================================

In functional use you must tie ``scan_en`` and ``scan_mode`` low. For shift, set both high and
run both clocks at 25 MHz. The chains shift through in ``make scan-sim-top``. No test patterns are
delivered.


Fill
====

Both levels carry their own fill, so you place the block as it is and add no fill inside its
outline below TopMetal2. The fill is drawn in the top cell of each level on the kit's filler
datatype (22) and is left floating:

* Activ and GatPoly fill lie only outside every cell, SRAM and tile outline, clear of the
  Metal1 wires of the level's top cell.
* Metal fill keeps 0.8 um from other metal on Metal1 to Metal5 and 4.9 um on TopMetal1. Its
  pieces are at most 5 um wide (10 um on TopMetal1).
* The tile fills Metal1 to Metal5. The top fills Metal1 to Metal5 around the tiles and SRAMs and
  TopMetal1 over the whole block, the tiles included.
* No fill lies in the notch or within the layer's distance of the die edge.

The top cell of each level also carries its outline on the prBoundary layer (189/0), the L-shaped
body at the top. The kit's density deck takes its area from that layer, so it judges the block
over its own 3,161,446.8 um2 and not over the bounding rectangle.

The kit's density deck gives these global densities on the filled GDS files of the final layouts
(run fill-2, ``make density``), beside those of the unfilled tile-r5 and top-r9. The minimums
are 35% for Activ and Metal1 to Metal5, 15% for GatPoly and 25% for
TopMetal1 and TopMetal2. The maximums are 55% for Activ, 60% for Metal1 to Metal5 and 70% for
TopMetal1 and TopMetal2.

=========  ==============  =============  ==============  =============
layer      dpp_tile,       dpp_tile,      dpp_top,        dpp_top,
           without fill    with fill      without fill    with fill
=========  ==============  =============  ==============  =============
Activ      35.5%           36.1%          31.2%           37.2%
GatPoly    23.2%           23.3%          19.4%           21.6%
Metal1     28.3%           41.9%          25.6%           42.4%
Metal2     7.0%            39.5%          10.1%           40.8%
Metal3     9.1%            37.8%          13.1%           39.0%
Metal4     13.0%           52.5%          14.2%           52.9%
Metal5     15.0%           54.2%          14.1%           48.5%
TopMetal1  0.0%            0.0%           6.3%            46.4%
TopMetal2  0.0%            0.0%           0.0%            0.0%
=========  ==============  =============  ==============  =============

The densities without fill are over the bounding rectangle, as the deck measured them before the
boundary was added.

The kit's local rules hold Activ to 25% to 65% and Metal1 to Metal5 to 25% to 75% in every window
of 800 x 800 um, stepped by 400 um. ``make density`` gives the lowest and highest window of each
owned layer (run density-1, on the same GDS files). The tile is smaller than one window, so its
one window is the tile itself and equals its global figure. The top's 14 windows are each cut to
the L-shaped outline.

=========  =======================  =======================
layer      dpp_tile, window         dpp_top, windows
=========  =======================  =======================
Activ      36.1%                    36.2% to 37.5%
GatPoly    23.3%                    21.4% to 22.6%
Metal1     41.9%                    41.7% to 42.8%
Metal2     39.5%                    37.8% to 41.9%
Metal3     37.8%                    36.3% to 39.6%
Metal4     52.5%                    49.4% to 52.6%
Metal5     54.2%                    44.8% to 54.5%
TopMetal1  the top's                42.7% to 48.5%
=========  =======================  =======================

The top's Metal4 is about 46% in its middle band (y 352.9 to 800 um), which every window row
covers, against about 57% at its north and south edges, so every window lies below the global
figure of 52.9%.

The block is signed off without the kit's global density rules. They hold a whole die, and
TopMetal2 over the block is yours: keep it for your grid and your fill, and let your own DRC with
the density rules judge the die once both are drawn. Below TopMetal2 the block's fill meets the
kit's minimum and maximum densities and its local windows on every layer that a level owns, as the
table above and ``make density`` show. The tile's TopMetal1 and TopMetal2 and the top's TopMetal2
stay below their global minimums inside the block, since the top's TopMetal1 fill covers the tiles
and the block has no TopMetal2. Your TopMetal2 fill over the block needs the kit's spacing only to
your own TopMetal2. That fill adds capacitance to the block's TopMetal1 wires, which the block's timing does
not include.

The block's sign-off timing reads parasitics extracted without the fill. Flat timing of the
whole block was also run with the fill in the extraction, each fill box drawn as grounded metal,
which bounds the floating fill's capacitance from above on every net (run fill-3: +10.7% of the
top's wire capacitance and +15.9% of the tile's). It meets setup and hold in both modes, with
+0.088 ns of setup and +0.603 ns on the worst pole loop at the slow corner, and +0.078 ns of hold
at the fast corner. Your TopMetal2 over the block is in neither extraction, so keep its effect on
the block's TopMetal1 wires within those margins.

What the chip provides
======================

* TopMetal2 over the block, for your supply grid and routing. The block routes on Metal1 to
  TopMetal1 only.
* TopMetal2 fill over the block, and over the tiles TopMetal1 fill where the block leaves room
  (see Fill).
* The front-end's bias and reference block in the notch, abutting the block, with its ADC outputs
  routed to the pins on the notch edge.
* Supply connections to the TopMetal1 straps, within the IR budget above.
* ``scan_en`` and ``scan_mode`` tied low outside test, and resets of the length given above.
* Your own DRC with the kit's density rules over the die, once your grid and fill are drawn.


From 1.0.1 to 1.1
=================

Revision 1.1 changes the top's logic by an ECO on the routed top of 1.0.1 and leaves the tile as it
is. Nothing changes at the block's boundary: the ports, pins, pin order, outline, obstructions and
the LEF are those of 1.0.1, and ``make handoff`` fails if the ECO's abstract differs.

* Register ``NEXT_FRAME`` at 0x014 sets the number of the next frame to start, so that your
  firmware can realign the frame numbers of the eight blocks after one of them was reset. ``ID``
  reads 0x5A445002. The register and its rules are in the Zizania-DPP interface, marked as
  revision 1.1. Until the first write, 1.1 numbers frames as 1.0.1 does.
* Replace the top's GDS, netlist, SPEF, SDC and Liberty views with those in
  ``build/handoff/dpp_top_eco1/`` (checksums in ``SHA256SUMS.eco1``). Keep the LEF and every tile
  view.
* The top's scan chain 18 holds 824 flops in place of 808; the other chains are unchanged
  (``runs/eco.rst``).


Speed grades
============

The block comes in two speed grades, which take the same place on the chip. The 140 MHz grade is
releases 1.0.1 and 1.1, and every section above describes it. The 150 MHz grade is revision 1.1
laid out anew at ``clk_adc`` = 150 MHz (6.666 ns) for the front-end's next version. Its function,
registers, ports and pins are those of revision 1.1, and ``ID`` reads 0x5A445002 as in release 1.1.
The grade's current release is 1.3, which adds spare cells for fixes in metal alone. Its views
replace those of release 1.2 in the 150 MHz place (From 1.2 to 1.3). Choose one grade for the chip
and take every view from that grade's folders.

.. list-table::
   :header-rows: 1
   :widths: 12 12 50 26

   * - grade
     - release
     - views and checksums
     - written by
   * - 140 MHz
     - 1.0.1
     - ``build/handoff/dpp_tile/`` and ``build/handoff/dpp_top/``, listed in ``SHA256SUMS``
     - ``make handoff``
   * - 140 MHz
     - 1.1
     - ``build/handoff/dpp_tile/`` and ``build/handoff/dpp_top_eco1/``, listed in ``SHA256SUMS`` and
       ``SHA256SUMS.eco1``
     - ``make handoff``
   * - 150 MHz
     - 1.3
     - ``build/handoff/dpp_tile_150/`` and ``build/handoff/dpp_top_150/``, listed in
       ``SHA256SUMS.150``
     - ``make GRADE=150 handoff``

The folders of both grades hold the same set of files under the same names (``dpp_tile.*`` and
``dpp_top.*``), so only the folder tells you the grade of a view. ``make GRADE=150 handoff`` writes
23 views and checks the top's abstract as ``make handoff`` does (see Outline).

The grade's top was routed, timed and signed off with the grade's tile inside it, and each 140 MHz
top with the 140 MHz tile. A top of one grade with the tiles of the other is not a signed-off
combination, although their abstracts match, so never mix the tile views of the two grades. For a
flat timing run of the 150 MHz block, read ``dpp_top.v``, ``dpp_tile.v`` and their SPEF files from
the grade's two folders and check them against ``SHA256SUMS.150``.

Same place
----------

At both levels the two grades have the same outline and notch, the same pin names, directions and
uses, and the same pin shapes on the same layers at the same positions. ``make lef-dropin`` holds
the grade to this. It compares the grade's tile with the tile of releases 1.0.1 and 1.1, and the
grade's top with the tops of both releases, and fails on any difference in these items. It first
checks a copy of the grade's top with ``adc_data[0]`` moved by two Metal2 tracks (0.96 um), which
must fail. It reads the abstracts as they stand, so run ``make handoff`` and ``make GRADE=150
handoff`` first. Its logs are in ``build/checks_150/dropin/``.

The obstructions and the antenna figures are reported but not judged. The obstructions follow the
outline and are equal in both grades. The antenna figures describe the wires, gates and diffusion
behind each pin, which the grade has routed and sized anew, so they differ on most pins, and many
pins now give them on another layer (the gate area of ``cal_data[0]`` moved from Metal3 to Metal2).
Run your antenna check with the LEF of the grade and release that you place. The figures below are
from ``make lef-dropin`` and the abstracts, on the hand-offs of release 1.2 (runs tile150-r1 and
top150-r5) and of releases 1.0.1 and 1.1. Those of release 1.3 are in From 1.2 to 1.3.

==========================================  ==========================  ==========================
item                                        ``dpp_tile``                ``dpp_top``
==========================================  ==========================  ==========================
obstructions                                equal, one rectangle on     equal, the L-shaped body
                                            each of Metal1 to Metal5    on each of Metal1 to
                                                                        TopMetal1 (12 rectangles)
pins whose antenna figures differ           383 of 391                  340 of 357
pins with gate area, with diffusion area    231 and 158 in both         264 and 90 in both
largest gate area, 140 and 150 MHz          1.664 and 1.451 um2         1.110 um2 in both
largest diffusion area                      2.015 um2 in both           2.015 um2 in both
largest cumulative area ratio, 140 and 150  192.7 and 195.5             1,166.4 and 1,536.2
==========================================  ==========================  ==========================

The top of release 1.1 has the same antenna figures as that of 1.0.1.

Timing, clocks and power
------------------------

The grade's Liberty views (``dpp_top.{slow,typ,fast}.lib`` and the tile's) are written from its
layouts in the same way as the 140 MHz views (see Timing views), from functional constraints with
``clk_adc`` at 6.666 ns. The external delays, drivers and loads are those of Constraints. The
crossings between the clocks and the paths from the reset pins are bounded at 6.5 ns. Each reset
must still be held low for 80 ns, which is 12 ``clk_adc`` cycles. ``apb_pclk`` and the scan clock
are unchanged.

The grade's clock tree reaches the port registers later than the 140 MHz tree does. Clock the
chip's registers that face the block this much later than the block's clock pin (``make GRADE=150
handoff`` on the layout of run top150-r5):

=========  ======================  ======================  =======================
corner     ``clk_adc``, 150 MHz    ``clk_adc``, 140 MHz    ``apb_pclk``, 150 MHz
=========  ======================  ======================  =======================
slow       2.274 ns                2.139 ns                0.421 ns
typical    1.399 ns                1.329 ns                0.267 ns
fast       0.905 ns                0.871 ns                0.180 ns
=========  ======================  ======================  =======================

The ``apb_pclk`` latencies are within 5 ps of those of the 140 MHz block.

``make GRADE=150 check-views`` and ``make GRADE=150 chip-side`` compare the grade's views with flat
timing and time the block from its abstract, as they do at 140 MHz. Every view of the grade is
within 20 ps of flat timing, and the chip-side netlist meets every port budget at 6.666 ns.

The grade's tile draws 19.81 mW at 150 MHz on the sign-off workload (typical corner, run
signoff-tile150-2), against 18.331 mW at 140 MHz, and the block 96.774 mW (signoff-top150-3, each
tile copy from the tile's run), against 90.137 mW for 1.1 at 140 MHz. ``runs/signoff.csv`` keeps
both (``dpp_tile_150`` and ``dpp_top_150``, ``power_mw``). The static IR drop is 0.051% in the
tile and 0.130% at the top, within the 1.5% of each level. The fill follows the rules of Fill, and
``make GRADE=150 density`` holds every owned layer of the grade within its bounds and windows.


From 1.2 to 1.3
---------------

Release 1.3 is the 150 MHz grade laid out again with groups of spare cells, nine in the tile and
eight in the top, so that a later fix of the grade can be made on Metal1 to TopMetal1 and their vias
alone. The Zizania-DPP specification gives the groups, their places and the blocks that each serves
(Spare cells of the 150 MHz grade). The function, registers, ports, constraints and limits are those
of release 1.2. The spares' outputs are unconnected, and nothing at the block's boundary reads them.

Replace every view of both levels of release 1.2 with those that ``make GRADE=150 handoff`` writes
for 1.3, from the layouts of runs tile150-s1 and top150-s2, into the same folders. The outline,
notch, pin names, directions and uses, layers, pin shapes and positions are those of 1.2, and ``make
lef-dropin`` passes on 1.3's abstracts against releases 1.0.1 and 1.1. The checksums of 1.3's
views are recorded in ``runs/handoff/SHA256SUMS.150-1.3``, beside 1.2's in
``runs/handoff/SHA256SUMS.150``. The figures in Timing, clocks and power are those of release 1.2.
Release 1.3's sign-off gives +0.609 ns setup and 19.99 mW for the tile and +0.902 ns setup and
97.619 mW for the block.

The obstructions of 1.3's abstracts equal 1.2's. The antenna figures differ on most pins, because the
grade was placed and routed anew, and on some pins they are given on another layer. The figures
below compare the LEF files of the two hand-offs.

==========================================  ==========================  ==========================
item                                        ``dpp_tile``, 1.2 and 1.3   ``dpp_top``, 1.2 and 1.3
==========================================  ==========================  ==========================
obstructions                                equal, one rectangle on     equal, two rectangles on
                                            each of Metal1 to Metal5    each of Metal1 to
                                                                        TopMetal1
pins whose antenna figures differ           380 of 391                  345 of 357
pins with an area now on another layer      55                          98
pins with gate area                         231 in both                 264 in both
pins with diffusion area                    158 and 159                 90 in both
largest gate area                           1.451 and 1.632 um2         1.110 um2 in both
largest diffusion area                      2.015 um2 in both           2.015 um2 in both
largest cumulative area ratio               195.5 and 232.3             1,536.2 and 1,236.8
largest cumulative side-area ratio          883.1 and 1,047.2           4,763.0 and 3,242.8
largest cumulative cut ratio                1.322 in both               1.775 and 1.505
==========================================  ==========================  ==========================

The tile's largest gate area moved from ``clk_adc`` to ``rst_adc_n``, and its largest area ratio
from ``smp_data[16]`` to ``smp_data[17]``. At the top the largest area ratio is on ``clk_adc`` in
both releases.

From 1.3 to 1.4
---------------

Release 1.4 is revision 1.2 of the 150 MHz grade, a fix of release 1.3's top in metal alone. It adds
``CTRL.SINGLE``, a request for exactly one counted frame, and ``ID`` reads 0x5A445003, so that your
software can tell it from 1.3 (0x5A445002). The interface description gives the field, and the
specification the single-frame rules. Firmware that writes all ones to ``CTRL`` now also requests a
frame, and ``CTRL`` reads bit 2 back.

Replace 1.3's top views with those that ``make GRADE=150 eco2-handoff`` writes into
``dpp_top_150_eco2``: the GDS, the netlist, the SPEF of each corner, the SDC of each mode and the
Liberty view of each corner. The tile's views stay 1.3's. The LEF is written by the same script and
must equal 1.3's byte for byte, or the hand-off stops, so the outline, notch, pins, obstructions and
antenna figures are 1.3's and your floorplan and routing at the chip need no change. The checksums of
1.4's views are recorded in ``runs/handoff/SHA256SUMS.150-1.4``. The base masks, the outline and the
pins are 1.3's, which the next section and the fix's sign-off (``[frozen]`` ``base_layers``,
``outline``, ``pins`` and ``pin_order``) check.

Masks of a metal-only fix
-------------------------

Release 1.4 is a fix of release 1.3's top in metal alone, so it changes only these masks, on every
datatype of their GDS layers (numbers from the PDK's layer map):

=========================  ====================================
masks                      GDS layers
=========================  ====================================
Metal1 to Metal5           8, 10, 30, 50, 67
TopMetal1                  126
Via1 to Via4               19, 29, 49, 66
TopVia1                    125
=========================  ====================================

Every other layer is release 1.3's: wells, Activ, GatPoly, Cont, the implants, TopVia2 and
TopMetal2, the prBoundary outline, and the Activ and GatPoly fill. The tile is not touched, and its
GDS is 1.3's file. You can therefore keep the chip's masks below Metal1 when you change from 1.3 to
1.4.

The fixed top's GDS is merged from its layout as 1.3's was. Its fill copies 1.3's Activ and GatPoly
fill unchanged and draws only the metal fill again, by the rules of Fill. The copied fill was drawn
clear of 1.3's Metal1 wires, and the fill's log counts the copied shapes that a new Metal1 wire now
passes within that distance. No rule of the PDK's DRC decks spaces Activ or GatPoly fill from
Metal1.

``make mask-check`` holds the fixed top to 1.3 on every layer that must stay. It first holds 1.3's
rebuilt views, and the top and tile GDS files that it reads, to their recorded checksums
(``runs/handoff/SHA256SUMS.150-1.3``), as ``make handoff-records`` does, and the fixed top's GDS is
filled only from a 1.3 that passed. It compares:

* the tile's view ``dpp_tile.gds`` with its recorded checksum;
* every cell below ``dpp_top``, shape for shape on each layer that must stay, with the placements
  of every cell that draws on such a layer. ``dpp_tile`` and its cells are compared on every
  layer, metal included. A via cell may be new, since it draws on metal masks alone;
* each layer that must stay, flattened over the whole top, and each layer of ``dpp_tile``, by an
  XOR that must be empty.

It prints each layer that differs with a few places in microns, and notes which metal layers
changed. It is first run on copies of 1.3's top, which must pass or fail as follows (about two
and a half minutes on four threads):

=====================================================  ===================  =========================
copy of 1.3's top                                      must                 result
=====================================================  ===================  =========================
unchanged                                              pass                 passes
unfilled GDS filled again, its base fill copied        pass on every layer  passes
a Metal2 box on the top                                pass                 passes
one cell moved by one site                             fail                 fails on its placement,
                                                                            Activ, GatPoly, Cont, pSD
one cell's pSD grown by 0.05 um                        fail                 fails on pSD
a Metal2 box inside ``dpp_tile``                       fail                 fails on the tile's Metal2
=====================================================  ===================  =========================

From 1.4 to 1.5
---------------

Release 1.5 is revision 1.3 of the 150 MHz grade, laid out anew for lower power at the same clock,
outline and pins. Its function at the ports is 1.4's. ``ID`` reads 0x5A445004, so that your software
can tell it from 1.4 (0x5A445003). In the tile the event words, and in each counter bank the event
bin, read index and clear address, load on clock gates that open only while their data moves, and
every gated flop stays on its scan chain. The specification lists the gates and their rules (Clock
gating of the 150 MHz grade).

Replace every view of both levels with those that ``make GRADE=150_lp handoff`` writes into
``dpp_tile_150_lp`` and ``dpp_top_150_lp``. Both levels were placed and routed anew, so every mask
of both levels differs from 1.3's and 1.4's, the tile's included, and none of 1.3's masks can be
kept. The outline, the notch, the pin names, directions and uses, layers, pin shapes and positions
are 1.3's: ``make lef-dropin`` passes on 1.5's abstracts against 1.3's, 1.0.1's and 1.1's. The
antenna figures of the pins differ, as they did from 1.2 to 1.3. The checksums of 1.5's views are
recorded in ``runs/handoff/SHA256SUMS.150-1.5``.

Release 1.5 draws less power at the same clock. At 6.666 ns and the typical corner, on the tile
bench's ``random`` run and the top bench's ``workload`` run (the grade's sign-off workloads), the
sign-off command gives:

==================  ===========  ===========  ======
level               release 1.3  release 1.5  goal
==================  ===========  ===========  ======
``dpp_tile``        19.990 mW    12.258 mW    15.0
``dpp_top``, block  97.619 mW    65.775 mW    78.0
top's own logic     17.660 mW    16.742 mW
==================  ===========  ===========  ======

The block's figure counts each tile copy at the tile's own figure. The saving comes from clocks
that stop while no event is present, so a workload with more events per pixel and cycle draws more.
The supply grid is 1.3's, and each level's sign-off measures its static IR drop again. The
figures come from runs signoff-lp-t3 and signoff-lp-o4 of the run table.

From 1.5 to 1.5.1
-----------------

Release 1.5.1 replaces release 1.5. Its APB slave takes the ``clk_adc`` reset status through a
two-flop synchronizer, so an ``rst_adc_n`` that meets an APB access ends it with PSLVERR at the
edges that the interface description gives (APB slave) and can no longer hang the bus. The APB side
sees ``rst_adc_n`` two or three ``apb_pclk`` edges after it falls, also with ``scan_mode`` high, so an
access that completes in that window ends normally. ``ID`` still reads 0x5A445004, and every other
function at the ports is 1.5's.

The tile and its views are 1.5's. Replace every view of the top with those that ``make GRADE=150_lp
handoff`` writes into ``dpp_top_150_lp``; the top was placed and routed anew, so its masks differ
from 1.5's. The outline, notch and pins are 1.5's, and ``make lef-dropin`` passes on the abstracts.
The checksums are recorded in ``runs/handoff/SHA256SUMS.150-1.5.1``. The block takes 66.343 mW at
the grade's sign-off workload (1.5: 65.775 mW, goal 78.0 mW), from run signoff-lp-o5.
