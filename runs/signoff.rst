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

``make signoff`` ran once more at commit 3363750 with an empty build folder, and built the same
layouts byte for byte. Both levels gave SIGNOFF PASS (``record`` compared the figures against
``signoff.csv``, 28 checks passed at the tile and 31 at the top), and every check of the project's
own passed. The command's last check ended 207 s into the tile's run and 496 s into the top's, and
the whole target took about 13 min 30 s. The verdict lines in ``signoff/`` are from this run.

The project's strict antenna check (``make antenna-strict``, now part of ``make signoff``) then ran
on both GDS files of that run. It runs the kit's antenna deck with one change: a diffusion protects a
gate only at the layers whose metal already joins it to the gate, so a gate at the top that only a
tile's output driver protects, through the tile's pin on Metal2 to TopMetal1, is judged as
unprotected below that layer. Ant.b, the limit without a diode, then applies to every net. The
tile's GDS gave no marker in any of the deck's 31 rules (2 min 19 s) and the top's GDS, with the
tiles merged in, none either (4 min 44 s), which shows the diodes that the flow puts beside every
tile pin and every gate that a tile drives at work. A small layout with a 246:1 Metal1 plate on a gate
and a diffusion joined only on Metal2 passes the kit's deck and fails this check, as it must.

``make signoff`` ran last in a fresh clone of commit 056a2c7, with the strict antenna check in it.
It built the same layouts byte for byte, gave SIGNOFF PASS at both levels and passed every check of
the project's own, in 20 min 19 s. The clone stood outside the project's folder, so the
specification lock had nothing to compare there (N/A); the lock passed in the runs above.

The kit's density deck ran on the same two GDS files (``make density``, which reports and judges
nothing). Without fill, every metal layer lies below its global minimum at both levels (Metal2 7.0%
in the tile and 10.1% at the top, against 35%), Activ at the top is at 31.2% against 35%, and the
top has local windows below the minimum on Metal1 to Metal5. The figures are in the integration
notes; fill is left to the chip, whose rules these are.

A trial whole run of the tile before the outline change (on tile-r4) also passed every check, and
failed only ``record``, because ``signoff.csv`` had no row for the tile yet.

What the command did not check, by its own notes:

* metal density and fill (``density was not checked``); ``make density`` reports them, see above,
* the inside of the kit's SRAMs and of the tile at the top's DRC and LVS (the tile passed its own),
* glitch power, because the activity comes from a run without cell delays,
* the scan shift itself, which ``make scan-sim-tile`` and ``make scan-sim-top`` cover.

The mutant check passed at both levels in the run of commit 3363750: the tile caught 30 of 30 and
19 of 20 in control logic, the top 28 of 30 and 19 of 20. Its survivors are the dead-time counter's
lost reset at both levels (R26), a threshold staging register's lost reset at the top (R29) and the
bank arbiter's round-robin pointer at the top (R30), each argued unreachable in the review table.
The earlier whole run of the top, on the same RTL and an earlier bench, had caught the two lost
resets; the mutant check alone, run on commit 1d7d772's bench with the sign-off command as now
installed, left them alive as well, so the difference lies in the command, not in the bench.
