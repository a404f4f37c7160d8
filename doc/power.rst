========================
Zizania-DPP power report
========================

The sign-off command measures each level's power on its own workload (typical corner, ``func``
mode) and writes one figure, four groups (clock, sequential, combinational and macro) and a table
of every instance. ``make power-report`` breaks that table down by class and by unit, using the
routed layout that the run read, so that you can see where the power of a level goes and compare
the 150 MHz grade's releases.

Running it
==========

The report reads ``signoff/LEVEL/report.json`` and ``signoff/LEVEL/power/instances.tsv`` of each
level's sign-off run, and the DEF that the level's configuration names. It refuses a DEF whose
checksum differs from the one recorded by the run. The typical standard-cell Liberty and the macro
views that the run wrote beside its table give pin directions, clock pins and clock gates.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - variable
     - meaning
   * - ``POWER_LEVELS``
     - Levels to report. The default is ``dpp_tile_150 dpp_top_150 dpp_top_150_eco2
       dpp_tile_150_lp dpp_top_150_lp``, so the target fails until release 1.5 is signed off.
       Give the list yourself to leave a level out.
   * - ``POWER_BUILD``
     - Build folder that holds ``signoff/`` and ``flow/`` (default ``build``). It is only read.
   * - ``POWER_GROUPS``
     - Register sets of the tile to list, as ``NAME=register,register``.
   * - ``POWER_EXCERPT``
     - Short report for a run record (default ``build/power/excerpt.txt``).
   * - ``POWER_RUNS``
     - Run names of the levels, as ``LEVEL=run``, which the excerpt's header gives.

For example, you get the baseline of releases 1.3 and 1.4 with::

    make power-report POWER_LEVELS="dpp_tile_150 dpp_top_150 dpp_top_150_eco2" \
        POWER_EXCERPT=runs/power/baseline_150.txt

The target first breaks three copies of one level's table (``POWER_BROKEN_LEVEL``, default
``dpp_tile_150``): one with its last line cut, one with an instance renamed so that the layout
lacks it, and one with an instance's power changed. Each must fail with its own message. It then
writes ``build/power/report.txt`` and ``build/power/LEVEL.csv``, which gives every instance with
its cell, class, unit, register name and power.

The report fails on a missing run, file or column, an unparsed line, an instance that is in only one
of the table and the layout, a clock path through anything but buffers, inverters and clock gates,
and on classes that don't add up to the run's figures within 0.001 mW. Three sums are checked: the
standard cells against the clock, sequential, combinational and pad power, the SRAMs and hardened
blocks against ``macro_power_mw``, and the whole against ``power_mw``.

Classes and units
=================

Each register clock pin is traced back to its port. Every buffer, inverter and clock gate on the
way is a clock tree cell, and a clock gate's own power is counted in the clock tree, as sign-off
does. Macro inputs reached from those nets through buffers are clock pins too. A flop is gated when
a clock gate stands on its clock path, whatever its enable does. The traced classes equal the
sign-off groups at every level read so far, the clock tree its clock group and the flops its
sequential group.

A SRAM counts at its own line of the table. The top counts each hardened tile copy at the power of
the tile's own run, as sign-off does, so a top's own logic is ``power_mw`` less the copies.

A unit is the first level of the RTL hierarchy below the level, and the second where it holds
registers (``g_pixel[0].u_channel.u_pole``). Flops, clock gates, SRAMs and spare cells carry their
unit in their names. Cells that synthesis and repair made have flat names, so each takes the
common scope of the registers, macros and ports that it drives, and logic shared by two units lands
in the scope above them. The unit tables share each clock tree cell's power equally among the
clock pins behind it, so a clock gate's power and that of its buffers go to the flops it gates.
The merged table adds up units that differ only in an index (``u_bank*``, ``g_pixel[*]``).

Baseline
========

The figures below are from the sign-off runs signoff-tile150-s3 and signoff-top150-s2 of release
1.3 and signoff-eco2-s1 of release 1.4 (``runs/power/baseline_150.txt``), and for 140 MHz from the
runs of the tile and the 1.0.1 top in release14-2. The instance tables of the tile and the 1.3 top
are the same, byte for byte, in release14-2.

.. list-table:: Tile
   :header-rows: 1
   :widths: 40 30 30

   * - class
     - 140 MHz (mW)
     - 150 MHz, release 1.3 (mW)
   * - clock tree buffers
     - 3.814 (516 cells)
     - 4.313 (515 cells)
   * - clock gates
     - 0.084 (40)
     - 0.090 (40)
   * - gated flops
     - 0.079 (1,336)
     - 0.075 (1,336)
   * - free-running flops
     - 12.037 (1,737)
     - 13.009 (1,755)
   * - other logic
     - 2.317
     - 2.501
   * - total
     - 18.331
     - 19.990
   * - event-data registers, 984 flops
     - 6.209
     - 6.628
   * - ``cal_data_in``, 32 flops
     - 0.198
     - 0.212

.. list-table:: Top
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - 140 MHz, 1.0.1 (mW)
     - 150 MHz, 1.3 (mW)
     - 150 MHz, 1.4 (mW)
   * - clock tree buffers and gates
     - 5.512 (581 + 77)
     - 5.463 (536 + 78)
     - 5.466 (536 + 78)
   * - flops, gated and free-running
     - 6.692 (2,509)
     - 7.273 (2,541)
     - 7.274 (2,541)
   * - other logic
     - 0.210
     - 0.226
     - 0.226
   * - SRAMs
     - 4.385
     - 4.698
     - 4.698
   * - own logic
     - 16.800
     - 17.660
     - 17.663
   * - four tiles
     - 73.324
     - 79.959
     - 79.959
   * - block (``power_mw``)
     - 90.124
     - 97.619
     - 97.622

The 150 MHz tile takes 1.66 mW (9.1%) more than the 140 MHz tile. Its flops take 0.97 mW more, of
which 0.12 mW is the 18 spare flops and the rest the 7.1% higher clock rate. Its clock tree takes
0.50 mW (13%) more. It has 286 4x leaf buffers where the 140 MHz tree has 249, nine 16x buffers at
a leaf where it has seven, and 8x buffers that take 0.92 mW instead of 0.58 mW. Other logic rises
by 7.9%. The top's own logic rises by 0.86 mW (5.1%), most of it in the flops (0.58 mW, of which
0.10 mW is the 16 spare flops) and the SRAMs (0.31 mW), while its tree has 45 fewer buffers.

The trace finds 1,336 gated flops in the tile, all of them in ``u_cal_regs``. The power recovery's
figures in the specification give 1,289 at 140 MHz, which is the number of those that draw less than
0.5 uW each. The other 47 draw 0.5 to 1.7 uW. The 3,049 scan flops given there are the
``sg13g2_sdfrbpq_1`` flops alone, and with the 24 ``sg13g2_sdfrbpq_2`` flops the tile has 3,073,
which the 12.12 mW given for them covers. The top's clock tree of 567 buffers and 4.9 mW given there
counts the cells that the tree builder named. The trace also finds the 14 balancing cells in front
of the tiles' and the SRAMs' clock pins (0.37 mW) and the 77 clock gates (0.23 mW), which together
give sign-off's 5.51 mW.
