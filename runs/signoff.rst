===================
Whole sign-off runs
===================

Release 1.2
===========

Release 1.2 is commit 427c1ae: releases 1.0.1 and 1.1 as they were, and the 150 MHz grade of
revision 1.1, ``dpp_tile_150`` and ``dpp_top_150`` (``grade_150.rst``). ``make signoff`` ran in a
clean checkout of 427c1ae with an empty build folder. It rebuilt both 140 MHz levels and the ECO,
ran the sign-off command on each with the project's checks on its layout, held the hand-offs of
1.0.1 and 1.1 to their records (``make handoff-records``), then built the grade's tile and top, ran
the sign-off command on each (runs signoff-tile-10, signoff-top-10, signoff-eco-4,
signoff-tile150-3 and signoff-top150-4), every project check on the grade's layouts, ``make GRADE=150
handoff`` and the drop-in check of the grade's abstracts. It took 103 min 33 s:

.. code-block:: text

   SIGNOFF PASS dpp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dpp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dpp_top_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS dpp_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dpp_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; dpp_top_eco1: SIGNOFF PASS; dpp_tile_150: SIGNOFF PASS; dpp_top_150: SIGNOFF PASS; every project check passed

The grade's ``levels`` check passed on the grade's own tile run, its ``goals`` on both bounds of
the die area and on the workload's 125 events per pixel per 1,000 cycles, and its ``record``
against the rows that signoff-tile150-2 and signoff-top150-3 wrote with ``--record``. The grade's
figures: setup +0.594 ns (tile) and +0.591 ns (top), hold +0.080 and +0.079 ns, power 19.81 mW
(tile) and 96.774 mW (block), and static IR drop 0.051% (tile, VDD) and 0.130% (top, VDD) in
signoff-tile150-2 and signoff-top150-3 on the same layouts, a figure that ``--record`` does not
write to ``runs/signoff.csv``. Flat timing gave +0.609 ns (1.0.1), +0.609 ns
(1.1) and +0.532 ns (grade), and +0.586, +0.587 and +0.458 ns with the fill grounded. The 140 MHz
levels' verdicts and figures are those of release 1.1; the lines of the grade are in
``signoff/dpp_tile_150.txt`` and ``signoff/dpp_top_150.txt``.

``make signoff SIGNOFF_FLAGS=--release`` then ran in a new clean checkout of 427c1ae with an empty
build folder (runs signoff-tile-11, signoff-top-11, signoff-eco-5, signoff-tile150-4 and
signoff-top150-5, 97 min 16 s). Its verdict lines and last line are those above, word for word, the
grade's in ``signoff/dpp_tile_150.release.txt`` and ``signoff/dpp_top_150.release.txt``, and its
``SHA256SUMS.150`` equals the one below.

``make handoff-records`` found ``SHA256SUMS`` and ``SHA256SUMS.eco1`` equal to the records of 1.0.1
and 1.1 (``handoff/``), so the 140 MHz layouts and views rebuilt byte for byte. The grade's views
went to ``build/handoff/dpp_tile_150/`` and ``build/handoff/dpp_top_150/``, listed in
``SHA256SUMS.150`` (kept in ``handoff/SHA256SUMS.150``)::

    aa6ccdd7f24e59c8add03c3b0af5d24f5b9a3d8a476a55b1969007d3e21aa09b  dpp_tile_150/dpp_tile.gds
    5836e6b1fb96a4a7b120acf9ca736a44b976909f08ddaebe5e27d9eaa540b233  dpp_tile_150/dpp_tile.lef
    34f7451f1a790b2a6aabd5c71e6289503d0ef68551d90ed4e9998bb4552c0b2e  dpp_tile_150/dpp_tile.v
    c66ef9a24371d6964b2d8284fb800b5e33142969f14a857188596c16f96ec7ba  dpp_tile_150/dpp_tile.slow.spef
    69af567a3197b93c851347f6d31d5932a6e808a6f7776d17abd4feb82dc6ce76  dpp_tile_150/dpp_tile.typ.spef
    781f6d7f4e8cec0722e5ddb7e73602fa304a0312a8b626bd24704bbaed2cf331  dpp_tile_150/dpp_tile.fast.spef
    cdf2f0782998ba2c8d183868ab9c1766ddcee7a9e3443294891d3692ab649a4f  dpp_tile_150/dpp_tile.func.sdc
    69fa5b0e50a3079f416e24df79fc2aac4401d9fcb2d833665a6cf97c1629f7de  dpp_tile_150/dpp_tile.shift.sdc
    9805421b28e8f0c541add48b54c27642c82b11af8303e0cbe97273012876763f  dpp_top_150/dpp_top.gds
    9a2848c148886bb99f8fdd33153c6492bd99e351f6d5db874f08cd7fab8c78fc  dpp_top_150/dpp_top.lef
    04029b1b0b82428f04159183cd2e6cdccd8bc05681972dc60a58e59c5645c867  dpp_top_150/dpp_top.v
    cd46f260a21b499445774d4c09e5a7b39f40e7498a0675bc3cff580bcd2a4f42  dpp_top_150/dpp_top.slow.spef
    34a1164bab1b1fa0030186e6ebf6cc1e6b3f0ea33f63f74a88c06604406a4e32  dpp_top_150/dpp_top.typ.spef
    aa5996ab8f3da6e6ae35d0cef1bfc1dfd5fb3390baeba33971bdf5eb84a7be7d  dpp_top_150/dpp_top.fast.spef
    60421a9946366270d5cd0d14bf500aecf7b8fe9d89738f66e9ce61cf2d04f3b8  dpp_top_150/dpp_top.func.sdc
    9216278209439a9b9560933f544261767daf67d726b704a5d440836d9a200aed  dpp_top_150/dpp_top.shift.sdc
    aa679e10e04e3038374a11df7c59a1bc26c9818d5261e3433e90d50ad8325112  dpp_tile_150/dpp_tile.spice
    baaa3fcd3cf59379e07e68c85ec50bc13b2467c64bcad609e4c489e0fde4f5d4  dpp_tile_150/dpp_tile.slow.lib
    8eb344fa1b6b8d431635d023386c51d120f8a6932bde0d7551d245192ba32fce  dpp_tile_150/dpp_tile.typ.lib
    1b7a83c88f613aaab9ab6fb938dc6404c3c9483ecca052264155b80796bd0252  dpp_tile_150/dpp_tile.fast.lib
    82b6b0f47512373edccd49f77eaf44fc27aea63f4b57e67c6f66beaa43baba9c  dpp_top_150/dpp_top.slow.lib
    56e472ac2193fa8218e7cf5f602e724ce714818e5e312f8783b264a48ad49554  dpp_top_150/dpp_top.typ.lib
    6ea847fedbe28e45f5813c2f24fee026ae46f35fe0b1a207626f4e8ccc806306  dpp_top_150/dpp_top.fast.lib

Release 1.1
===========

Release 1.1 is commit 9f6c32f: release 1.0.1 and revision 1.1 of the top, built by the ECO on the
routed top of 1.0.1 (``eco.rst``). ``make signoff`` ran in a clean checkout of 9f6c32f with an empty
build folder (extra rules included). It rebuilt both levels and the ECO, and ran the sign-off command on the tile (signoff-tile-8), the 1.0.1 top (signoff-top-8)
and the ECO (signoff-eco-2), each followed by the project's own checks on its layout. It took 56 min
14 s:

.. code-block:: text

   SIGNOFF PASS dpp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dpp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dpp_top_eco1: 32 passed; not applicable: rebuilt, faults
   signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; dpp_top_eco1: SIGNOFF PASS; every project check passed

The ECO's ``frozen``, ``goals``, ``levels`` (the tile's run) and ``record`` (against the figures that
signoff-eco-1 wrote) passed. The ECO's checks were the floorplan and scan check, scan shift through
all 20 chains, reset from X, flat timing with the loop-slack report, the measurements, the stricter
antenna check, the views against flat timing, the chip side, the fill check, flat timing with the
fill grounded and the densities; all passed. Its verdict lines are in ``signoff/dpp_top_eco1.txt``.

``make handoff`` then ran in the same checkout. ``SHA256SUMS`` equals release 1.0.1's line for line,
so the 1.0.1 layouts rebuilt byte for byte, and the 1.1 views went to ``build/handoff/dpp_top_eco1/``, listed in ``SHA256SUMS.eco1``. The LEF's
checksum is 1.0.1's, and the GDS equals that of eco-3 in the project folder::

    0027beb373864180d34c5803d9a2746e3850a49292f9302d4062b3cae08b2d0b  dpp_top_eco1/dpp_top.gds
    e8e12ac1909d98d6333501cc550c9ca02c55614fc939896e1e0d1aa4376b187c  dpp_top_eco1/dpp_top.lef
    764737093b3d75476e45fe8ba8d4973710f8e578e3184c00398d610713bd60bf  dpp_top_eco1/dpp_top.v
    27eee5837bef8361388ec1703e1ea699db1387eeb3620bc2078b1493269d58ca  dpp_top_eco1/dpp_top.slow.spef
    1f8589464c41e1c0641601362210bebc590f51dcef14b1e22f20b5fdfb7a070f  dpp_top_eco1/dpp_top.typ.spef
    d2621b777a2c6a236dddb87c08adb4f3e55a3016647b07792a205104a8d6c400  dpp_top_eco1/dpp_top.fast.spef
    4d44c6cb8c33c2def7dbe37f0a7c61afccbb77b6f4824b5d31e0b4e9b9a040cc  dpp_top_eco1/dpp_top.func.sdc
    91bbf1c4ba466152d40cadb197952a161435acf4e07abf51a57a60544f37a705  dpp_top_eco1/dpp_top.shift.sdc
    1545ae3db57acf734919c93d74a044c0d708611321c2213ab3eaa72d10329dc6  dpp_top_eco1/dpp_top.slow.lib
    8b19e568df2ae6d81a86f584311f2a0b55824a4a8a90412fda943f3a08deb146  dpp_top_eco1/dpp_top.typ.lib
    65cf826784e70d211a14aaac52140c87d5b5d176a2da2468ff372e5d4a8d404d  dpp_top_eco1/dpp_top.fast.lib

``make signoff SIGNOFF_FLAGS=--release`` then ran in the same checkout with the build folder emptied
again (runs signoff-tile-9, signoff-top-9 and signoff-eco-3, 53 min 6 s):

.. code-block:: text

   SIGNOFF PASS dpp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dpp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dpp_top_eco1: 32 passed; not applicable: rebuilt, faults
   signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; dpp_top_eco1: SIGNOFF PASS; every project check passed

The ECO's release verdict lines are in ``signoff/dpp_top_eco1.release.txt``.

Release 1.0.1
=============

Release 1.0.1 is commit 1f248f2. It differs from release 1.0 in the sign-off configurations alone:

* ``[decks] density = true`` is gone from both levels. The kit's global density rules hold a whole
  die, a level can't meet them on a layer that the level above owns, and TopMetal2 over the block is
  the chip's, so the chip's own DRC judges the die's density (the specification's Sign-off
  section). The fill stays in both GDS files, where the main and extra rules check it, and ``make
  density`` gives the owned layers' figures. The three ``tool:`` rows of ``signoff/pending`` are
  gone with it, and the file is empty.
* The top names the tile's LEF, GDS and Liberty views without the SPICE netlist and without
  ``power.macro_mw``. Its lvs takes the tile as a checked block from the tile's own passing run,
  ``levels`` judges that run (``all_levels_cells``), ``corners`` compares the tile's views again,
  and the top's power counts each tile copy from the tile's run. The SPICE netlist stays a
  hand-off view, with ``make tile-spice-check``.
* ``make signoff`` ends on each level's verdict and says "passed" only when every level passes.

Both runs started from a clean checkout of 1f248f2 with an empty build folder. ``make signoff``
(extra rules included, runs signoff-tile-6 and signoff-top-6) took 32 min 15 s:

.. code-block:: text

   SIGNOFF PASS dpp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dpp_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; every project check passed

``make signoff SIGNOFF_FLAGS=--release`` (runs signoff-tile-7 and signoff-top-7) took 30 min 37 s:

.. code-block:: text

   SIGNOFF PASS dpp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS dpp_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; every project check passed

Each drc ran the kit's 862 rules with nothing found (the extra rules too in the first run: 238 s at
the tile, 574 s at the top) and notes "density was not checked". The top's lvs passed 12 of 12
items with the tile as a black box that passed in its own run, and ``levels`` passed. Every project
check passed in both runs, ``density`` and ``tile-spice-check`` among them. The verdict lines are in
``signoff/dpp_tile.txt`` and ``signoff/dpp_top.txt`` (``make signoff``) and
``signoff/dpp_tile.release.txt`` and ``signoff/dpp_top.release.txt`` (release). No figure moved
against ``signoff.csv``, which both runs' ``record`` checks held within 2%, so it was not renewed.

The top's power is 90.124 mW in both runs, as in release 1.0. In 1.0 the four tile copies were
estimated from the typed-in 18.331 mW and the command noted the top's power as an estimate; now each
copy is measured by the tile's own run (18.331 mW), so the whole figure is measured.

``make handoff`` then ran in the same checkout. Its ``SHA256SUMS`` equals release 1.0's line for
line: the layouts and every view, the tile's SPICE netlist included, are the same files::

    edc434c232e37845fc46281aa2429f14613204778b50f165198583ebc1608d99  dpp_tile/dpp_tile.gds
    3a59889a3d1ac6264156b6a80039d09ac4cca60cf917e6198983e40cdf407598  dpp_tile/dpp_tile.lef
    9544f45c3ac34d991fe26646565dcbe7e4c971e604d337ed5c76896902879b49  dpp_tile/dpp_tile.v
    e96e94a18a2116c7c4e4476aca65d0acaf4f7a3ebd41011e1ded433be90e25bf  dpp_tile/dpp_tile.slow.spef
    5887b0be74cb9c8a03e12a14ab2cf064ab88c7f1c42de704143c68a3be72ff45  dpp_tile/dpp_tile.typ.spef
    25d38ed5aeae02cd6f4720a3e9cc586fd661c27db21e5b0583983029f45a77c4  dpp_tile/dpp_tile.fast.spef
    b3de86a4028f1fec137d67d54456d3dca4d8ab4f093198aedac619111a69d3d7  dpp_tile/dpp_tile.func.sdc
    3894939c0ff6e4d769d7cb450d8fa76e10f58510739a8bad7362548e3ca8a26b  dpp_tile/dpp_tile.shift.sdc
    48ee240324fe39f181ed1a5e4f3fb1e5a783c76abe3991c910d4b6b5eabd440c  dpp_top/dpp_top.gds
    e8e12ac1909d98d6333501cc550c9ca02c55614fc939896e1e0d1aa4376b187c  dpp_top/dpp_top.lef
    a4ab8ff5856c80d76e27c09a623bd015e6973fae2b8e753fd9f3bde6c707c5c6  dpp_top/dpp_top.v
    5c46f589194fd1e73b7c697a464157085534989892bf6a1664dba2de7adf1a6e  dpp_top/dpp_top.slow.spef
    9100dbf03d32c43ab726fdcfe3e2e79d43aa90999f8bb1b2660085fc22f245b3  dpp_top/dpp_top.typ.spef
    c85631ee1572d69040a8671fc1f86d8bf37dcf55e3f2cda7c76270c7312629d1  dpp_top/dpp_top.fast.spef
    ef0caab8b9b6d956f017ca2750b2b52d24ae637f4dd86669c5ecde65657ac972  dpp_top/dpp_top.func.sdc
    b632a1e6016bb23b8b2ce7d1806169aa173988619ab639945b5c2712a7b86d71  dpp_top/dpp_top.shift.sdc
    7df3cc34707aa3e072cb8920a67b018d3ceae27ca58a68be561a0038e57ff8f5  dpp_tile/dpp_tile.spice
    ff4cc90b68ccdc01e461838c81b8007da1d16a633ede8642f6f0b49670b2c817  dpp_tile/dpp_tile.slow.lib
    2fc4dc676caa55f1486d38958d01d66f1184675b2cf512c2ce617a9215fe9e78  dpp_tile/dpp_tile.typ.lib
    9a23413570e4bb2da0eb1972ab7f90f4bf3451b95a1120f94ced6939b8f20611  dpp_tile/dpp_tile.fast.lib
    074dd116cc0c64bf0f02e187fe74e854bdb7dd4293f8aaf99015d7b81baca73f  dpp_top/dpp_top.slow.lib
    e07e75e61be23798daf21d4f7edc4e36e5db0ef95841db999b6f17b8a55f686f  dpp_top/dpp_top.typ.lib
    13d7081a3232934c4dc8eb7051f7b5f651ccf5816ab3e3106aa488f4c3e3b791  dpp_top/dpp_top.fast.lib

Release 1.0 (superseded)
========================

Release 1.0 is superseded by release 1.0.1, which signs off the same layouts and views. Its record
is kept as it was below; the verdict files that it names are those of commit 497a025, since
``signoff/`` now holds 1.0.1's.

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit 4e0e95b, with an empty
build folder, on the final layouts (tile-r5 and top-r12 with fill, the RTL frozen at 864c18c). It
built both levels, ran the sign-off command with its release bars on the tile (signoff-tile-4) and
the top (signoff-top-4), and then the project's own checks. The target took 42 min 35 s and
failed only on the two levels:

.. code-block:: text

   SIGNOFF FAIL dpp_tile (not signed off): 28 passed; failed: drc; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL dpp_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults
   signoff: failed: dpp_tile dpp_top

A release allows no open row, so each row of ``signoff/pending`` counts as a failure there. The
tile's drc failed only on ``rule/TM1.c`` and ``rule/TM2.c`` and the top's only on ``rule/TM2.c``,
the global density minimums of layers that the level above owns. Every other group passed at both
levels, ``record`` included, and every check of the project's own passed, ``flat-timing-filled``
(run fill-3) and the new ``tile-spice-check`` among them. The verdict lines are in
``signoff/dpp_tile.txt`` and ``signoff/dpp_top.txt``. The extra rules are not run in a release of
over 10,000 cells; the runs signoff-tile-2 and signoff-top-2 ran them on the same GDS files and
found nothing.

Two things changed against the run of commit 7bf0780 below. The top's configuration gives the
tile's SPICE netlist (``dpp_tile.spice``, written from the routed netlist), so the top's lvs
compares the tile's layout inside the top at transistor level: ``inside/dpp_tile`` matched (195,788
devices and 101,019 nets) and lvs passed 13 of 13 items in 579 s. A macro with a netlist is no
longer a hardened block to the command, so ``levels`` is N/A, the fast-against-slow check of the
tile's views leaves the ``corners`` group, and the top's power counts each tile copy by
``power.macro_mw`` (18.331 mW, the tile's own run's figure, which the tile's ``record`` holds).
The top's power stays 90.124 mW. Its notes say that this power is an estimate. Flat timing with
the fill extracted as grounded metal replaced the plane bound (``fill.rst``).

The layouts and every hand-off view but the new SPICE netlist came out byte for byte those of the
run of 7bf0780. ``make handoff`` then ran in the same checkout and wrote
``build/handoff/SHA256SUMS``::

    edc434c232e37845fc46281aa2429f14613204778b50f165198583ebc1608d99  dpp_tile/dpp_tile.gds
    3a59889a3d1ac6264156b6a80039d09ac4cca60cf917e6198983e40cdf407598  dpp_tile/dpp_tile.lef
    9544f45c3ac34d991fe26646565dcbe7e4c971e604d337ed5c76896902879b49  dpp_tile/dpp_tile.v
    e96e94a18a2116c7c4e4476aca65d0acaf4f7a3ebd41011e1ded433be90e25bf  dpp_tile/dpp_tile.slow.spef
    5887b0be74cb9c8a03e12a14ab2cf064ab88c7f1c42de704143c68a3be72ff45  dpp_tile/dpp_tile.typ.spef
    25d38ed5aeae02cd6f4720a3e9cc586fd661c27db21e5b0583983029f45a77c4  dpp_tile/dpp_tile.fast.spef
    b3de86a4028f1fec137d67d54456d3dca4d8ab4f093198aedac619111a69d3d7  dpp_tile/dpp_tile.func.sdc
    3894939c0ff6e4d769d7cb450d8fa76e10f58510739a8bad7362548e3ca8a26b  dpp_tile/dpp_tile.shift.sdc
    48ee240324fe39f181ed1a5e4f3fb1e5a783c76abe3991c910d4b6b5eabd440c  dpp_top/dpp_top.gds
    e8e12ac1909d98d6333501cc550c9ca02c55614fc939896e1e0d1aa4376b187c  dpp_top/dpp_top.lef
    a4ab8ff5856c80d76e27c09a623bd015e6973fae2b8e753fd9f3bde6c707c5c6  dpp_top/dpp_top.v
    5c46f589194fd1e73b7c697a464157085534989892bf6a1664dba2de7adf1a6e  dpp_top/dpp_top.slow.spef
    9100dbf03d32c43ab726fdcfe3e2e79d43aa90999f8bb1b2660085fc22f245b3  dpp_top/dpp_top.typ.spef
    c85631ee1572d69040a8671fc1f86d8bf37dcf55e3f2cda7c76270c7312629d1  dpp_top/dpp_top.fast.spef
    ef0caab8b9b6d956f017ca2750b2b52d24ae637f4dd86669c5ecde65657ac972  dpp_top/dpp_top.func.sdc
    b632a1e6016bb23b8b2ce7d1806169aa173988619ab639945b5c2712a7b86d71  dpp_top/dpp_top.shift.sdc
    7df3cc34707aa3e072cb8920a67b018d3ceae27ca58a68be561a0038e57ff8f5  dpp_tile/dpp_tile.spice
    ff4cc90b68ccdc01e461838c81b8007da1d16a633ede8642f6f0b49670b2c817  dpp_tile/dpp_tile.slow.lib
    2fc4dc676caa55f1486d38958d01d66f1184675b2cf512c2ce617a9215fe9e78  dpp_tile/dpp_tile.typ.lib
    9a23413570e4bb2da0eb1972ab7f90f4bf3451b95a1120f94ced6939b8f20611  dpp_tile/dpp_tile.fast.lib
    074dd116cc0c64bf0f02e187fe74e854bdb7dd4293f8aaf99015d7b81baca73f  dpp_top/dpp_top.slow.lib
    e07e75e61be23798daf21d4f7edc4e36e5db0ef95841db999b6f17b8a55f686f  dpp_top/dpp_top.typ.lib
    13d7081a3232934c4dc8eb7051f7b5f651ccf5816ab3e3106aa488f4c3e3b791  dpp_top/dpp_top.fast.lib


``make signoff`` without the release bars then ran in a clean checkout of commit 497a025, whose
changes after 4e0e95b are records only (signoff-tile-5 and signoff-top-5). It took 56 min 17 s,
ran the kit's extra rules as well, and passed as a make target, since each open item is on
``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN dpp_tile (not signed off): 28 passed; open: drc; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN dpp_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
   signoff: every level and check passed

The drc groups are open on the same three density rows and on nothing else, with the extra rules
in (225 s at the tile, 2,090 s at the top).

Earlier release run of commit 7bf0780
=====================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit 7bf0780, with an empty
build folder, on the final layouts (tile-r5 and top-r12 with fill, the RTL frozen at 864c18c). It
built both levels (the DEF and GDS byte for byte those of the runs signoff-tile-2 and
signoff-top-2 in the project folder), ran the sign-off command with its release bars on the tile
(signoff-tile-3) and the top (signoff-top-3), and then the project's own checks. The target took
42 min 39 s and failed:

.. code-block:: text

   SIGNOFF FAIL dpp_tile (not signed off): 28 passed; failed: drc; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL dpp_top (not signed off): 28 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults
   signoff: failed: dpp_tile dpp_top flat-timing-filled

A release allows no open row, so each row of ``signoff/pending`` counts as a failure there. The
tile's drc failed only on ``rule/TM1.c`` and ``rule/TM2.c`` and the top's only on ``rule/TM2.c``,
the global density minimums of layers that the level above owns. The top's levels check failed
because the tile's run failed, and its lvs gave an error on ``inside/dpp_tile`` for the same
reason. Every other group passed at both levels, ``record`` included. Of the project's own checks
only ``flat-timing-filled`` failed (-4.744 ns, the grounded-fill bound); ``density``, the stand-in
for the density rows, passed. Its verdict lines stood in ``signoff/`` at commit 63dd24a, and the
run above replaced them.

The runs signoff-tile-2 and signoff-top-2 in the project folder, without the release bars, renewed
``signoff.csv`` and gave ``SIGNOFF OPEN dpp_tile`` (drc open on the two density rows) and
``SIGNOFF FAIL dpp_top`` (lvs error on ``inside/dpp_tile``, drc and levels open):

.. list-table::
   :header-rows: 1

   * - level
     - setup (ns)
     - hold, fast (ns)
     - power (mW)
     - IR drop
     - DRC, main and extra rules
   * - tile
     - +0.702
     - +0.075
     - 18.3
     - 0.053%
     - 0
   * - top
     - +1.150
     - +0.079
     - 90.1
     - 0.117%
     - 0

``make handoff`` then ran in the same checkout and wrote ``build/handoff/SHA256SUMS``::

    edc434c232e37845fc46281aa2429f14613204778b50f165198583ebc1608d99  dpp_tile/dpp_tile.gds
    3a59889a3d1ac6264156b6a80039d09ac4cca60cf917e6198983e40cdf407598  dpp_tile/dpp_tile.lef
    9544f45c3ac34d991fe26646565dcbe7e4c971e604d337ed5c76896902879b49  dpp_tile/dpp_tile.v
    e96e94a18a2116c7c4e4476aca65d0acaf4f7a3ebd41011e1ded433be90e25bf  dpp_tile/dpp_tile.slow.spef
    5887b0be74cb9c8a03e12a14ab2cf064ab88c7f1c42de704143c68a3be72ff45  dpp_tile/dpp_tile.typ.spef
    25d38ed5aeae02cd6f4720a3e9cc586fd661c27db21e5b0583983029f45a77c4  dpp_tile/dpp_tile.fast.spef
    b3de86a4028f1fec137d67d54456d3dca4d8ab4f093198aedac619111a69d3d7  dpp_tile/dpp_tile.func.sdc
    3894939c0ff6e4d769d7cb450d8fa76e10f58510739a8bad7362548e3ca8a26b  dpp_tile/dpp_tile.shift.sdc
    48ee240324fe39f181ed1a5e4f3fb1e5a783c76abe3991c910d4b6b5eabd440c  dpp_top/dpp_top.gds
    e8e12ac1909d98d6333501cc550c9ca02c55614fc939896e1e0d1aa4376b187c  dpp_top/dpp_top.lef
    a4ab8ff5856c80d76e27c09a623bd015e6973fae2b8e753fd9f3bde6c707c5c6  dpp_top/dpp_top.v
    5c46f589194fd1e73b7c697a464157085534989892bf6a1664dba2de7adf1a6e  dpp_top/dpp_top.slow.spef
    9100dbf03d32c43ab726fdcfe3e2e79d43aa90999f8bb1b2660085fc22f245b3  dpp_top/dpp_top.typ.spef
    c85631ee1572d69040a8671fc1f86d8bf37dcf55e3f2cda7c76270c7312629d1  dpp_top/dpp_top.fast.spef
    ef0caab8b9b6d956f017ca2750b2b52d24ae637f4dd86669c5ecde65657ac972  dpp_top/dpp_top.func.sdc
    b632a1e6016bb23b8b2ce7d1806169aa173988619ab639945b5c2712a7b86d71  dpp_top/dpp_top.shift.sdc
    ff4cc90b68ccdc01e461838c81b8007da1d16a633ede8642f6f0b49670b2c817  dpp_tile/dpp_tile.slow.lib
    2fc4dc676caa55f1486d38958d01d66f1184675b2cf512c2ce617a9215fe9e78  dpp_tile/dpp_tile.typ.lib
    9a23413570e4bb2da0eb1972ab7f90f4bf3451b95a1120f94ced6939b8f20611  dpp_tile/dpp_tile.fast.lib
    074dd116cc0c64bf0f02e187fe74e854bdb7dd4293f8aaf99015d7b81baca73f  dpp_top/dpp_top.slow.lib
    e07e75e61be23798daf21d4f7edc4e36e5db0ef95841db999b6f17b8a55f686f  dpp_top/dpp_top.typ.lib
    13d7081a3232934c4dc8eb7051f7b5f651ccf5816ab3e3106aa488f4c3e3b791  dpp_top/dpp_top.fast.lib

Its abstract check passed on top-r12 (notch (785.28, 997.92) to (3,046.08, 1,152.90) um, L-shaped
outline 3,161,446.8 um2, 45 supply shapes for each net on TopMetal1) and failed, as it must, on the
copy with the notch closed.

Earlier runs
============

The runs below signed off the unfilled layouts of tile-r5 and top-r9 before the fill, the outline
goals and the release bars were added.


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
