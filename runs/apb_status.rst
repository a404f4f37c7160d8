==========================================
APB reset status, release 1.5.1
==========================================

Release 1.5.1 is release 1.5 with the APB slave's ``clk_adc`` reset status taken through a
synchronizer. Its function at the ports, its ``ID`` (0x5A445004), its tile and its outline and pins
are 1.5's. The top was laid out anew from the mended netlist. Each run below was made from the
commit named in the run table (``runs/index.rst``).

Cause
=====

The APB side's status was a reset synchronizer clocked by ``apb_pclk`` whose asynchronous clear was
the ``clk_adc`` domain's synchronized reset. When ``rst_adc_n`` fell, the status fell at once, at any
point of the ``apb_pclk`` period, and the slave decoded it as data into its two state flops,
``req``, ``apb_pready``, the enable latches of the holding and response gates and the response
select. A fall just before an edge lets these flops take different values. With ``req`` taking a
start that the state flops miss, the slave sits in IDLE with its request high, the ``clk_adc`` side
performs an access that ended with PSLVERR after its reset, and no later access can start until
``apb_presetn`` (design review A1). With ``apb_pready`` taking an abort that the response gate
misses, an access ends with the previous access's response (A2). The response registers were
cleared by the same reset while the APB side could take them.

The sign-off crossing check did not see it, because the top configurations' ``reset`` entry named
the synchronized reset itself, and so also covered the status's use as data. The zero-delay benches
can't see it, and the protocol model let every rule see the status as one value.

Fix
===

Revision 1.3's patches (``eco/eco3/rtl/dpp_top.sv.patch`` and ``dpp_regs.sv.patch``) replace the
status's reset synchronizer by a two-flop data synchronizer (``dpp_sync``) on ``apb_pclk`` whose input
is the ``clk_adc`` domain's synchronized reset. It has no reset, because an APB reset must not hide a
running ``clk_adc`` domain (the first try reset it with the APB domain, and 3 of the top bench's 12
runs then read PSLVERR in the first cycles after ``apb_presetn``). The response registers lose their
reset. The slave's own RTL is unchanged.

The synchronizer is used in every mode, so with ``scan_mode`` high the APB side still learns of
``rst_adc_n`` two ``apb_pclk`` edges late. The ``reset_apb`` case read ``ID`` in the first cycle after
such a reset and expected it served, and now accepts PSLVERR there, as the ``reset_adc`` case does in
``func`` (``eco/eco3/model/gen_cases.py.patch``).

Checks
======

* The ``reset`` crossing entry of every top configuration names the reset pins alone. In
  ``dpp_top_150_lp`` the synchronized reset is a ``synchroniser`` crossing into the status
  synchronizer, and the crossing check passes (5 of 5 items, signoff-lp-o5). The older top levels
  keep the slave that they were released with, and ``signoff/pending`` lists their crossing check.
* ``make model-apb`` (``formal/README.rst``): the model as committed passes (9,240 states).
  ``apb_status_race`` and ``apb_status_race_response``, with the status unsynchronized, find the
  hang and the stale response, and ``apb_response_reset`` finds the cleared response.
* The top bench passes its 12 runs on the patched RTL (``make bench-eco3-top``), and ``make
  eco3-old-bench`` still fails only at the ID reads.

Layout
======

The mended netlist differs from 1.5's by 11 cells. Placed with 1.5's settings (draw 1, run lp-top7)
the routed top read 234,101 um2 (53.02%), over the window, because the hold repair added 143 more
delay cells than in 1.5 (3,690 against 1,597 um2), 32 of them on ``adc_data`` into ``u_feeder3`` and
67 more on the banks' scan paths. Flat timing with the fill grounded failed by 0.027 ns, and the
views check failed on ``scan_out[12]`` (+0.020 ns against a 0.020 ns tolerance).

Eight draws of the same netlist (runs lp-top7 to lp-top14) gave:

======  ========  ============  ===============  ================
draw    run       utilization   flat with fill   views, worst
======  ========  ============  ===============  ================
1       lp-top7   53.02%        -0.027 ns        +0.020, fails
2       lp-top8   52.31%        -0.056 ns        not run
3       lp-top9   52.96%        +0.052 ns        +0.020, fails
4       lp-top10  52.77%        -0.193 ns        passes
5       lp-top11  53.00%        -0.102 ns        +0.021, fails
6       lp-top12  52.34%        -0.212 ns        +0.022, fails
7       lp-top13  52.57%        +0.042 ns        -0.021, fails
8       lp-top14  52.90%        +0.051 ns        passes
======  ========  ============  ===============  ================

Draw 5 also failed the tile-to-tile skew (0.151 ns). The paths that fail with the fill differ by
draw: readout (``u_readout.phase`` to ``rdo_data``), frame control to a bank's read state, and a
scan input in ``func``. The views' error lies on the tiles' scan ports in ``shift``, where a tile's
weakest output buffer drives up to 0.16 pF of the top's wire with slews near 1 ns, and the tile's
table then differs from flat timing by about 20 ps. Two trials that drove the tiles' clock pins
with 8x and 16x buffers only (draws 1 and 3) failed the skew and the views check, and were dropped.
Release 1.5.1 uses draw 8 (``flow/dpp_top/grade_150_lp.tcl``).

Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` of 8fddd40 from a clean checkout (release151-1, 2 h 45 min)
gave SIGNOFF PASS at both levels of 1.5.1 and at the three tiles, and SIGNOFF OPEN at the four older
tops, each on its crossing check alone:

::

    OPEN  crossings    4 of 5 items passed, 30 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_adc_reset_sync.released
            (clk_adc) to u_adc_status_sync.released (apb_pclk)

So the narrowed entry fails on the slave of 1.0.1 to 1.5, where the synchronized reset clears the
status flops, and passes on 1.5.1's. The check finds the clear alone. The status's use as data
behind those flops lies inside the ``apb_pclk`` domain, which the crossing check does not search;
the protocol model covers it. Every project check passed, the records equal ``runs/signoff.csv``,
and the checksums of 1.5.1's views equal ``runs/handoff/SHA256SUMS.150-1.5.1``.

Access timing
=============

Two statements of 1.5.1's first documents were wrong, and the design was right in both.

* The interface description had a waiting access end at the third ``apb_pclk`` edge after the fall
  of ``rst_adc_n`` (the fourth), whether it waited for its own acknowledge or for the previous
  access's acknowledge to fall. The slave decodes the reset only in IDLE, and it leaves RELEASE one
  edge after it sees that acknowledge low through its two-flop synchronizer. So an access whose
  setup phase starts at the edge that samples the previous access's ``apb_pready`` ends at the
  fourth edge (the fifth) when the acknowledge was still high at the last edge before the fall.
  Rule 2 of the specification's APB handshake and the row of Resets and transfers said the same
  and are corrected with it. The minimum reset length is unaffected, because such an access has
  raised no request.
* The interface gave 8 to 9 cycles for a register access. That holds only for an access that starts
  back to back; one that starts after an idle cycle takes fewer. The text now gives 5 to 9.

``make apb-timing`` (``tests/apb_timing/``, run apb-timing-1 from bc47c67, 2 min 30 s with the
copy of revision 1.3's sources) simulates the top's APB slave, its two reset synchronizers, the
status synchronizer and the ``clk_adc`` register side of revision 1.3, wired as in ``dpp_top``, with
a master that changes its outputs 1 ns after a rising edge. Before each trial it shifts ``clk_adc``
by a random part of its period. It counts rising edges of ``apb_pclk``: for a read, from the edge
that starts its setup phase to the edge that samples ``apb_pready`` = 1; for a read that
``rst_adc_n`` meets, the edge at which ``apb_pready`` rises, counting the first edge after the fall
as 1. 100,000 trials at each grade's ``clk_adc`` period, seed 1, gave (count: number of reads):

======================================================  ======================  ======================
read                                                    ``clk_adc`` 7.142 ns    ``clk_adc`` 6.666 ns
======================================================  ======================  ======================
setup phase 3 idle cycles after the previous sample     6: 33,282               5: 3, 6: 33,279
setup phase 2 idle cycles after                         6: 26,926, 7: 6,631     5: 5, 6: 33,552
setup phase 1 idle cycle after                          7: 26,553, 8: 6,608     6: 7, 7: 33,154
back to back                                            8: 79,962, 9: 20,038    7: 10, 8: 99,990
fall 1 or 2 edges after the request rose, PSLVERR       3: 100,000              3: 99,996
the same, acknowledge seen first, served with its data  none                    2: 4
fall 1.05 to 18.95 ns after the back-to-back setup      3: 80,005, 4: 19,995    3: 100,000
======================================================  ======================  ======================

At 6.666 ns three ``clk_adc`` periods fall 2 ps short of one ``apb_pclk`` period, so an
acknowledge can reach the APB side one edge earlier when the first ``clk_adc`` edge comes just
after the request rises (the reads of 5 and 7 cycles), and the previous acknowledge has always
fallen by the edge that samples ``apb_pready``, so no read ended at the fourth edge there. Every
read ended with PSLVERR and PRDATA 0, or normally with ``ID``, and within 16 cycles.

The simulation has no delays, so no synchronizer flop resolves late: the later edges given in
parentheses in the interface description (one more for a late status or acknowledge flop) follow
from the RTL and are not simulated. The 1.2 and 1.3 top benches do not time these edges.

The same probe with the register side of releases 1.0.1 to 1.5 (``rtl/dpp_regs.sv``, whose response
registers ``rst_adc_n`` clears) fails, as ``make apb-timing`` requires: at 6.666 ns three reads
that their acknowledge completed just before the APB side saw the reset ended without PSLVERR and
with PRDATA 0 in place of ``ID``, the response that design review A2 describes.
