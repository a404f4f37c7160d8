===================
Whole sign-off runs
===================

The sign-off command ran whole on the tile (tile-r5) and then on the top (top-r9), both built from
the committed scripts at commit 5718a57 with the RTL frozen at 864c18c. Both gave SIGNOFF PASS.
The top's run found the tile's pass under the build folder, which its levels check needs, and
treated the tile and the SRAMs as black boxes in DRC and LVS. The verdict lines are in
``signoff/dpp_tile.txt`` and ``signoff/dpp_top.txt``, and the figures in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - setup (ns)
     - hold, fast (ns)
     - power (mW)
     - IR drop
     - DRC
     - run time
   * - tile
     - +0.702
     - +0.075
     - 18.3
     - 0.053%
     - 0
     - 8 min 23 s
   * - top
     - +1.503
     - +0.090
     - 89.6
     - 0.092%
     - 0
     - 21 min 7 s

``make signoff`` then ran in a fresh clone of commit 1d7d772 with an empty build folder. It built
both levels from the committed files, ran the sign-off command on the tile and then on the top, and
ran the project's own checks on the routed layouts. Both levels gave SIGNOFF PASS again, with the
``record`` check comparing the figures against ``signoff.csv``, and every check passed. The whole
target took 29 min 13 s, and the routed DEF and GDS came out byte for byte equal to those of the
runs above.

A trial whole run of the tile before the outline change (on tile-r4) also passed every check, and
failed only ``record``, because ``signoff.csv`` had no row for the tile yet.

What the command did not check, by its own notes:

* metal density and fill (``density was not checked``),
* the inside of the kit's SRAMs and of the tile at the top's DRC and LVS (the tile passed its own),
* glitch power, because the activity comes from a run without cell delays,
* the scan shift itself, which ``make scan-sim-tile`` and ``make scan-sim-top`` cover.

The mutant check passed at both levels with survivors that are listed in its notes: at the tile the
dead-time counter's lost reset, and at the top that one, a staging register's lost reset, a bit of
the cluster's coincidence, a bit of the pole's shifter and the bank arbiter's round-robin order.
