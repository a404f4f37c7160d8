# Zizania-DPP

Zizania-DPP is the deconvolution pulse processor of one 4 x 4 pixel group of a photon-counting CT
detector ASIC on IHP SG13G2, in two speed grades that take the same place on the chip: 140 MHz
(releases 1.0.1 and 1.1) and 150 MHz (release 1.3, revision 1.1's function implemented anew in
release 1.1's outline, with the same pins, and with spare cells for metal-only fixes; release 1.4,
revision 1.2 with a single-frame request, made on 1.3's top in metal only; release 1.5, revision 1.3
laid out anew with clock gates for a third less power; release 1.5.1, release 1.5 with the APB
slave's reset status synchronized). Every cycle it takes one 12-bit sample per
pixel, restores the pulse with a zero-cancelling stage and a one-cycle pole section, finds peaks,
sums the charge that neighbouring pixels share, bins each summed energy against eight thresholds and
counts it in SRAM, one set of counters per frame. Counts leave over a 32-bit valid/ready link, and a
host configures the block over APB. The block is hardened as one macro, which the chip places eight
times. It has two levels: `dpp_tile`, one pixel row, hardened once and placed four times, and
`dpp_top`, which holds the tiles, the sample feeders, four counter banks, the calibration table,
the readout and the APB slave.

![The routed top level](runs/pictures/dpp_top.png)

Releases 1.0.1, 1.1, 1.3, 1.4 and 1.5 take the `clk_adc` reset status into the APB slave without
a synchronizer, so an `rst_adc_n` that falls just before an `apb_pclk` edge during an access can
hang the APB bus until `apb_presetn` or end the access with a wrong response (design review A1 and
A2). Release 1.5.1 takes it through a two-flop synchronizer and replaces release 1.5.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), [doc/design_review.rst](doc/design_review.rst) keeps the
review table, and [doc/integration.rst](doc/integration.rst) tells the chip team how to place and
connect the block. [runs/index.rst](runs/index.rst) lists the runs that decided something.

## Targets and results

### 140 MHz (releases 1.0.1 and 1.1)

Figures come from the release runs signoff-tile-7 and signoff-top-7 of release 1.0.1 on the final
layouts (tile-r5 and top-r12, with fill), unless the last column names another run of the run table
(`runs/index.rst`) or a project check. Rows marked 1.1 give the figures of revision 1.1, the ECO on
the routed top (runs eco-3 and signoff-eco-2); elsewhere 1.1 equals 1.0.1 or is given in
[runs/eco.rst](runs/eco.rst).

| target | specification | measured | source |
|---|---|---|---|
| compute clock `clk_adc` | 140 MHz (7.142 ns), setup at slow 1.08 V 125 C with 5% OCV and 210 ps | tile +0.702 ns, top +1.150 ns, flat +0.609 ns, flat with the fill extracted as grounded metal +0.586 ns, with the outer rows' windows, which never switch, held at 0 (+0.167 and +0.088 ns in flat-3 and fill-3 before) | sign-off; flat-6; fill-6 |
| pole loop | one cycle, no timing exception | worst +0.671 ns (pixel 1 of each tile), all 16 pixels reported; +0.603 ns with the fill grounded | flat-3 (`make flat-timing`); fill-3 (`make flat-timing-filled`) |
| peak event to adjacent summers | at most 4 cycles, registered at both tile edges | 2 cycles | specification, tile bench |
| APB clock `apb_pclk` | 50 MHz, asynchronous, crossings bounded at 7.0 ns | met, 7 exceptions each with a reason | sign-off |
| scan shift | 25 MHz on both clocks | tile +33.56 ns, top +2.67 ns setup; 20 chains shift through | sign-off; `make scan-sim-top` |
| hold | slow and fast, 50 ps uncertainty | tile +0.075 ns, top +0.079 ns (fast), flat +0.085 ns | sign-off; flat-6 |
| port budgets | ADC 2.5 ns, readout 3.6 ns, APB 9 ns, scan 25% | in the constraints, sdc check passed; the top's Liberty views agree with flat timing within 20 ps, and a chip-side netlist meets every budget from them | sign-off; views-2 (`make check-views chip-side`) |
| modes | `func` and `shift` | both timed at every corner | sign-off |
| full scan, clock gating | throughout | 14,801 scan flops in 20 chains of at most 808; every enabled register group gated | `make scan-sim-top` |
| outline | L-shaped, notch for the front-end in the north-east; bounding box at most 548,400 um2 (tile) and 3,546,400 um2 (top) | tile 740.16 x 740.88 um (548,370 um2); top 3,046.08 x 1,152.90 um (3,511,826 um2) with a 2,260.80 x 154.98 um notch | sign-off goals; top-r12 |
| top utilization | 52% (51 to 53%) | 52.4% (routed) | `make measure`; top-r12 |
| tile utilization | 58% (57 to 59%), rectangular | 57.7% | `make measure`; tile-r5 |
| channels between tiles | at most 25 um | 15.36 um | `make measure` |
| pin edges | ADC north, readout south, APB, clocks and scan west | met | `make check-layout-top` |
| layers | top to TopMetal1, tiles to Metal5 | met | sign-off routing, `make check-layout-tile` |
| static IR drop | 3% per rail, 1.5% at each level | tile 0.053%, top 0.117% | sign-off |
| bit-exact results | pulses, events and counters | both benches pass against the reference model | sign-off bench, gatesim |
| throughput | 125 counted events per pixel per 1,000 cycles | 125.00 | top bench, `test=workload` |
| size | about 75,000 placed cells | 69,352 (4 x 14,895 + 9,772) at 4 pixels per row | sign-off placement |
| DRC, LVS | no violation | main and extra rules: 0 at both levels (signoff-tile-6, signoff-top-6) and main rules 0 in the release runs; LVS clean at both levels, the top accepting the tile from its own passing run; 1.1: 0 and clean | sign-off; 1.1: signoff-eco-2 |
| revision 1.1 ECO | RTL frozen, the change by ECO on the routed top | 275 cells added, 137 removed, none moved, 620 nets rerouted; ports, pins, outline and LEF unchanged; func setup +0.892 ns, hold +0.080 ns (fast) | signoff-eco-2 frozen, goals and slack; eco-3 |
| density | the kit's minimum and maximum densities and local windows on every layer that a level owns; the die's global density is the chip's | owned layers within their bounds at both levels: Metal1 to Metal5 from 37.8% to 54.2% over each level, 36.3% to 54.5% in the top's 800 um windows, TopMetal1 of the top 46.4% | `make density`; density-1 |
| power | measured at the signed-off period | 90.124 mW for the block, each tile copy measured by the tile's own run (18.331 mW); 1.1: 90.137 mW | sign-off power; 1.1: signoff-eco-2 |
| antennas across the tile edge | no violation | 0 markers in both GDS files with a diffusion counted only where its metal joins the gate | `make antenna-strict` |

### 150 MHz grade (release 1.3)

Figures come from the grade's sign-off runs signoff-tile150-s2 and signoff-top150-s1 on the layouts
tile150-s1 and top150-s2 (with fill), unless the last column names another run or a project check
run with `GRADE=150` (checks150-s1). The grade is revision 1.1's RTL with 17 spare groups;
[runs/spares_150.rst](runs/spares_150.rst) records the runs of release 1.3 and
[runs/grade_150.rst](runs/grade_150.rst) those of release 1.2.

| target | specification | measured | source |
|---|---|---|---|
| compute clock `clk_adc` | 150 MHz (6.666 ns), setup at slow 1.08 V 125 C with 5% OCV and 210 ps | tile +0.609 ns, top +0.902 ns, flat +0.536 ns, flat with the fill grounded +0.457 ns | sign-off; flat150-s1; checks150-s1 |
| pole loop | one cycle, no timing exception | worst +0.584 ns, all 16 pixels reported; +0.487 ns with the fill grounded | flat150-s1; checks150-s1 |
| APB clock `apb_pclk` | 50 MHz, asynchronous, crossings and reset assertion bounded at 6.5 ns | met, 7 exceptions each with a reason, the same as at 140 MHz | sign-off |
| scan shift | 25 MHz on both clocks | 20 chains shift through, the 88 spare flops counted apart | sign-off; `make GRADE=150 scan-sim-top` |
| hold | slow and fast, 50 ps uncertainty | tile +0.069 ns, top +0.087 ns (fast), flat +0.060 ns | sign-off; flat150-s1 |
| port budgets | ADC 2.5 ns, readout 3.6 ns, APB 9 ns, scan 25%; tile 3.16 ns in, 3.66 ns out | in the constraints, sdc check passed; the views agree with flat timing and the chip-side netlist meets every budget | sign-off; `make GRADE=150 check-views chip-side` |
| outline and pins | release 1.1's: tile 740.16 x 740.88 um, top 3,046.08 x 1,152.90 um with its notch, the same pins | within both bounds of the goals; outline, notch, pin names, layers, shapes and positions equal to 1.0.1's and 1.1's | sign-off goals; `make lef-dropin` |
| top utilization | 51 to 53%, at most 234,018 um2 routed | 52.5% (231,913 um2) | `make GRADE=150 measure`; top150-s2 |
| tile utilization | 57 to 59%, at most 316,083 um2 | 58.7% (314,584 um2) | `make GRADE=150 measure`; tile150-s1 |
| spare groups | 9 in the tile on a 3 by 3 grid, 8 at the top (3 in the control band, one in the bank band below each tile, one in the readout gap), two tie cells each, clear of the pole loops | as specified; every input on its group's do-not-touch tie nets, outputs open, flops on `clk_adc` leaves and in no chain | `make GRADE=150 spares` (spares-s1) |
| static IR drop | 1.5% at each level | tile 0.051%, top 0.099% | sign-off |
| bit-exact results | 1.1's benches, runs and cases | pass on the RTL and on the synthesized and routed netlists | sign-off bench, gatesim |
| size | about 75,000 placed cells | 71,414 (4 x 15,399 + 9,818) | tile150-s1; top150-s2 |
| DRC, LVS | no violation | 0 markers, LVS clean at both levels | sign-off |
| density | the owned layers within the kit's bounds and windows | within their bounds at both levels | `make GRADE=150 density` |
| antennas across the tile edge | no violation | 0 markers in both GDS files | `make GRADE=150 antenna-strict` |
| power | measured at 6.666 ns | 97.619 mW for the block, each tile copy measured by the tile's own run (19.99 mW) | sign-off power |
| equivalence | the layouts equal the RTL | the routed tile and the routed top pass the sign-off check; the project's own proof of the routed tile passes register by register, with the spare flops unread | sign-off equiv and rtl; `make GRADE=150 equiv-routed` |

### 150 MHz grade, release 1.4

Release 1.4 is release 1.3 with the top fixed in metal only. Its tile is 1.3's, so every tile figure
above stands. The fixed top's figures come from its sign-off run signoff-eco2-s1 and the checks
checks-eco2-s1 on the layout eco2-r2 (`runs/eco2_150.rst`).

| target | specification | measured | source |
|---|---|---|---|
| revision 1.2 | `CTRL.SINGLE` requests exactly one counted frame; `ID` 0x5A445003 | the 1.2 bench passes its 12 runs on the RTL and on the synthesized and routed netlists; 16 of 16 mutants of the new logic caught | sign-off bench, gatesim; `make eco2-mutants` |
| metal only | no cell added, removed, moved or resized; masks below Metal1, TopMetal2 and the tile 1.3's | 0 cells added, removed, moved or resized; ports, pins, pin order, outline, base layers and clock tree unchanged; every held GDS layer equal to 1.3's | sign-off frozen and goals; `make GRADE=150 mask-check` |
| rerouted nets | at most the mapping table's 31 | 31: the 19 nets of 1.3 whose pins moved and 12 new ones; 9,660 nets keep 1.3's wiring | sign-off goals; `make GRADE=150 eco2-wiring` |
| compute clock `clk_adc` | 150 MHz (6.666 ns) | top +0.563 ns (1.3: +0.902 ns), flat +0.511 ns, flat with the fill grounded +0.311 ns | sign-off; checks-eco2-s1 |
| pole loop | one cycle | worst +0.584 ns, +0.487 ns with the fill grounded, as in 1.3 | checks-eco2-s1 |
| hold | slow and fast | top +0.087 ns (fast), flat +0.060 ns, as in 1.3 | sign-off; checks-eco2-s1 |
| scan shift | 20 chains | shift through, chain 18 one flop longer with the `SINGLE` flop | `make GRADE=150 CHECK_TOP=build/flow/dpp_top_150_eco2 scan-sim-top` |
| outline, pins, LEF | 1.3's | the abstract equals 1.3's byte for byte | the hand-off; `make lef-dropin` |
| area | 1.3's | 9,818 cells, 231,913 um2 (52.5%) | `make measure` |

### 150 MHz grade laid out for power, release 1.5.1

Figures come from the sign-off runs signoff-lp-t4 and signoff-lp-o5 of `dpp_tile_150_lp` and
`dpp_top_150_lp` on the layouts lp-g2 and lp-top14, and from the project's checks run with
`GRADE=150_lp` on the same layouts (checks-lp-2). [runs/power_150.rst](runs/power_150.rst) records
the power work of release 1.5 (top lp-top6) and [runs/apb_status.rst](runs/apb_status.rst) the
mend and the new top of 1.5.1. The tile is 1.5's.

| target | specification | measured | source |
|---|---|---|---|
| power, tile | at most 15.0 mW on the tile bench's `random` run (1.3: 19.99 mW) | 12.258 mW | sign-off power |
| power, block | at most 78.0 mW on the top bench's `workload` run, each tile at its own figure (1.3: 97.62 mW) | 66.343 mW; the top's own logic 17.311 mW (1.5: 65.775 and 16.742 mW) | sign-off power |
| revision 1.3 | 1.2's function at the ports, `ID` 0x5A445004 | both benches pass on the RTL and on the synthesized and routed netlists; the 1.2 top bench fails only at the ID reads and at one access right after `rst_adc_n` with `scan_mode` high, which the status synchronizer refuses; the tile proven equal to 1.2's in four parts, the whole tile undecided | sign-off bench, gatesim; `make eco3-old-bench`, `make eco3-proof` |
| clock gates | per pixel word in the tile; at the top where registers are clocked while they hold | 52 gates in the tile before 984 flops, open in 6.40% of the random run's cycles; 8 at the top before 80 flops | `make eco3-gating`; each enable held at 0 and at 1 caught (`make eco3-mutants`, 120 of 120) |
| compute clock `clk_adc` | 150 MHz (6.666 ns), setup at slow with 5% OCV and 210 ps | tile +0.213 ns, top +0.420 ns, flat +0.140 ns, flat with the fill grounded +0.051 ns (in a tile; the top's worst +0.105 ns) | sign-off; `make flat-timing`, `make flat-timing-filled` |
| pole loop | one cycle, all 16 pixels | worst +0.245 ns (pixel 0 of each tile), +0.170 ns with the fill grounded | `make flat-timing` |
| hold | slow and fast | tile +0.074 ns, top +0.100 ns, flat +0.058 ns (fast) | sign-off; `make flat-timing` |
| APB crossings | every crossing listed with its scheme; the reset entry names the reset pins alone | the `clk_adc` reset status through a two-flop synchronizer, 5 of 5 crossing items | sign-off crossings |
| tile utilization | 57 to 59% | 58.86% (315,335 um2) | `make measure` |
| top utilization | 51 to 53% | 52.90% (233,584 um2) | `make measure` |
| skew | tile to tile at most 0.15 ns; top to tile read in flat timing | tile to tile -0.127 ns (slow); top to tile -0.272 ns (slow), -0.100 ns (fast) | `make measure` |
| clock tree | at most eight sinks a leaf, leaf buffers sized to their loads | tile 691 buffers (304 2x, 261 4x and 14 8x leaves; the 11 16x cells named as leaves drive clock gates and tree cells), 2.913 mW with its gates (1.3: 4.403 mW) | sign-off electrical; `make power-report` |
| outline, pins, LEF | release 1.3's | outline, notch, pin names, attributes and shapes equal to 1.3's, 1.0.1's and 1.1's; antenna figures differ | sign-off goals; `make lef-dropin` |
| spare groups | 9 in the tile, 8 at the top, unused | as specified, every group whole and tied | `make GRADE=150_lp spares` |
| DRC, LVS, antennas, IR drop, density, fill | as 1.3 | 0 markers and LVS clean at both levels; the stricter antenna check, density and fill checks pass | sign-off; `make antenna-strict`, `density`, `fill-check` |

## Release 1.5.1

Release 1.5.1 is release 1.5 with the APB slave's `clk_adc` reset status taken through a two-flop
synchronizer of `apb_pclk`, and with the response registers of the `clk_adc` side left without
reset, so that an `rst_adc_n` that meets an APB access ends it with PSLVERR at a stated edge and can
no longer hang the bus or return another access's response. Its function at the ports, `ID`
(0x5A445004), tile, outline and pins are 1.5's; the interface description gives the edges of the
APB response around `rst_adc_n` (APB slave). The change is in revision 1.3's patches
(`eco/eco3/rtl/dpp_top.sv.patch`, `dpp_regs.sv.patch`), and the top was laid out anew from the mended
netlist with placement draw 8 (lp-top14); [runs/apb_status.rst](runs/apb_status.rst) records the
cause, the fix, the checks and the eight draws. No ECO script or patch of release 1.5 is left
unused: 1.5 was a new layout from the flow, and its commit a64343b rebuilds it.

Both levels passed their own sign-off with `--record` (signoff-lp-t4 and signoff-lp-o5, rows in
`runs/signoff.csv`, reports in `runs/signoff/*_150_lp.r151.txt`):

```
SIGNOFF PASS dpp_tile_150_lp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
SIGNOFF PASS dpp_top_150_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
```

The top's crossing check passes with the `reset` entry narrowed to the reset pins and the status
listed as a synchroniser crossing. The tile's figures equal 1.5's. Every project check of the grade
passed on these layouts (checks-lp-2). `make GRADE=150_lp handoff` writes the views, whose checksums
[runs/handoff/SHA256SUMS.150-1.5.1](runs/handoff/SHA256SUMS.150-1.5.1) keeps; the tile's views equal
1.5's.

Release 1.5.1 is commit 8fddd40. Its levels are **signed off**. `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of 8fddd40 with an empty build folder (2 h 45 min; run
release151-1) gave:

```
SIGNOFF PASS dpp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
SIGNOFF OPEN dpp_top (not signed off): 29 passed; open: crossings; not applicable: frozen, rebuilt, faults, record
SIGNOFF OPEN dpp_top_eco1 (not signed off): 30 passed; open: crossings; not applicable: rebuilt, faults, record
SIGNOFF PASS dpp_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
SIGNOFF OPEN dpp_top_150 (not signed off): 29 passed; open: crossings; not applicable: frozen, rebuilt, faults, record
SIGNOFF OPEN dpp_top_150_eco2 (not signed off): 30 passed; open: crossings; not applicable: rebuilt, faults, record
SIGNOFF PASS dpp_tile_150_lp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
SIGNOFF PASS dpp_top_150_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF OPEN; dpp_top_eco1: SIGNOFF OPEN; dpp_tile_150: SIGNOFF PASS; dpp_top_150: SIGNOFF OPEN; dpp_top_150_eco2: SIGNOFF OPEN; dpp_tile_150_lp: SIGNOFF PASS; dpp_top_150_lp: SIGNOFF PASS; every project check passed, not signed off
```

The four older tops are open on their crossing check alone, which `signoff/pending` lists: the
`clk_adc` domain's synchronized reset clears their status flops in the APB domain
(`runs/signoff/older_tops_crossings.r151.txt`). The run's records of all eight levels equal
`runs/signoff.csv`, its checksums of 1.5.1's views equal `runs/handoff/SHA256SUMS.150-1.5.1`, it held
1.0.1's, 1.1's, 1.3's and 1.4's rebuilt views to their records, and 1.5.1's abstracts drop in for
1.3's, 1.0.1's and 1.1's.

In the same build folder, each level of 1.5.1 then passed its own sign-off with `--release`, which
allows nothing open and compares the records (8 min 28 s; `runs/signoff/*_150_lp.r151.release.txt`):

```
SIGNOFF PASS dpp_tile_150_lp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
SIGNOFF PASS dpp_top_150_lp: 31 passed; not applicable: frozen, rebuilt, faults
```

## Release 1.5 (superseded)

Release 1.5 is superseded by release 1.5.1: its APB slave takes the `clk_adc` reset status without a
synchronizer. To rebuild it, check out a64343b and run `make GRADE=150_lp handoff` in an empty build
folder; its views match [runs/handoff/SHA256SUMS.150-1.5](runs/handoff/SHA256SUMS.150-1.5).

Release 1.5 is revision 1.3 of the 150 MHz grade, laid out anew for power at the same clock,
outline and pins. Its function at the ports is 1.4's, and `ID` reads 0x5A445004. The tile's event
words and two register groups of each counter bank load on clock gates that open only while their
data moves; every gated flop keeps its reset and its scan chain. The patches are in `eco/eco3/`,
the gate table in `eco/eco3/gates.csv`, and the levels `dpp_tile_150_lp` and `dpp_top_150_lp` are
built with `make GRADE=150_lp`. The specification gives the gating rules (Clock gating of the 150
MHz grade), and [runs/power_150.rst](runs/power_150.rst) the layout work and the figures against 1.3.

Both levels passed their own sign-off with `--record` (signoff-lp-t3 and signoff-lp-o4, rows in
`runs/signoff.csv`, reports in `runs/signoff/*_150_lp.r15.txt`):

```
SIGNOFF PASS dpp_tile_150_lp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
SIGNOFF PASS dpp_top_150_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
```

Every project check of the grade passed on those layouts (checks-lp-1): floorplan and scan checks of
both levels, scan shift, reset from X, flat timing with the 16 loops, measurements, the stricter
antenna check, views against flat timing, the chip side, fill, flat timing with fill, routing room,
density, the tile's SPICE netlist, tied registers, routed equivalence and spares, and the abstracts
drop in for 1.3's, 1.0.1's and 1.1's. `make GRADE=150_lp handoff` writes the views into
`build/handoff/dpp_tile_150_lp` and `build/handoff/dpp_top_150_lp`, with their checksums kept in
[runs/handoff/SHA256SUMS.150-1.5](runs/handoff/SHA256SUMS.150-1.5). `make handoff-records` holds
1.3's and 1.4's rebuilt views to their records.

Release 1.5 is commit a64343b. Release 1.5 was **signed off** with the crossing entries of its
commit, whose `reset` entry also covered the status. `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of a64343b with an empty build folder (2 h 39 min; run release15-1) gave:

```
SIGNOFF PASS dpp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
SIGNOFF PASS dpp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
SIGNOFF PASS dpp_top_eco1: 31 passed; not applicable: rebuilt, faults, record
SIGNOFF PASS dpp_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
SIGNOFF PASS dpp_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record
SIGNOFF PASS dpp_top_150_eco2: 31 passed; not applicable: rebuilt, faults, record
SIGNOFF PASS dpp_tile_150_lp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
SIGNOFF PASS dpp_top_150_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; dpp_top_eco1: SIGNOFF PASS; dpp_tile_150: SIGNOFF PASS; dpp_top_150: SIGNOFF PASS; dpp_top_150_eco2: SIGNOFF PASS; dpp_tile_150_lp: SIGNOFF PASS; dpp_top_150_lp: SIGNOFF PASS; every project check passed
```

The run's records of all eight levels equalled `runs/signoff.csv` of a64343b, its checksums of 1.5's
views equal `runs/handoff/SHA256SUMS.150-1.5`, and it held 1.0.1's, 1.1's, 1.3's and 1.4's rebuilt
views to their records. No `--release` run of a64343b was made.

## Release 1.4

Release 1.4 is revision 1.2 of the 150 MHz grade: `CTRL.SINGLE` requests exactly one counted frame
and `ID` reads 0x5A445003. It is made on release 1.3's routed top in Metal1 to TopMetal1 and their
vias alone, so 1.3's masks below Metal1 are reused, and 1.3 is its base: the fix starts only from a
rebuilt 1.3 whose views equal `runs/handoff/SHA256SUMS.150-1.3`. The tile and its views are 1.3's.
The mapping onto 11 gates and one flop of the top's spare groups 0 and 1 is the table
`eco/eco2/spares.csv`, which the specification shows and the checks read.

The fix's own sign-off passed with `--record` before the release run (signoff-eco2-s1):

```
SIGNOFF PASS dpp_top_150_eco2: 31 passed; not applicable: rebuilt, faults, record
```

The fixed top keeps 1.3's cells, places, base layers, outline, pins and clock tree (`[frozen]`, 0
changes; 0 cells added, removed, moved or resized; 31 nets rerouted, the mapping table's bound), and
its abstract equals 1.3's byte for byte. Setup slack is +0.563 ns at sign-off (1.3: +0.902 ns),
hold +0.087 ns, power 97.622 mW. [runs/eco2_150.rst](runs/eco2_150.rst) records the mapping, the
unrouted try, the routed runs, the checks and the comparison with 1.3.

Release 1.4 is commit 3a17ed2. Release 1.4 is **signed off**. `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
3a17ed2 with an empty build folder (133 min 15 s; run release14-2) gave:

```
SIGNOFF PASS dpp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
SIGNOFF PASS dpp_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS dpp_top_eco1: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS dpp_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
SIGNOFF PASS dpp_top_150: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS dpp_top_150_eco2: 32 passed; not applicable: rebuilt, faults
signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; dpp_top_eco1: SIGNOFF PASS; dpp_tile_150: SIGNOFF PASS; dpp_top_150: SIGNOFF PASS; dpp_top_150_eco2: SIGNOFF PASS; every project check passed
```

Every project check passed on each layout, the fixed top's among them (mask check, wiring check,
spare check, scan checks with the mapping table, the drop-in of its abstract), and the hand-offs of
1.0.1, 1.1 and 1.3 equal their records. The release run's checksums of 1.4's views equal
`runs/handoff/SHA256SUMS.150-1.4`. A first release run of fc32519 (release14-1) failed the fixed top's
sign-off because `eco2-top` did not build revision 1.2's sources and synthesis; 3a17ed2 fixed that.
A plain `make signoff` (without `--release`) of 3a17ed2 was not run: one whole run takes over two
hours and only the release run fitted. The grade's verdict lines are in `runs/signoff/*.r14*.txt`.

`make GRADE=150 eco2-handoff` writes the fixed top's views into `build/handoff/dpp_top_150_eco2` with
their checksums in `SHA256SUMS.150-eco2`, which
[runs/handoff/SHA256SUMS.150-1.4](runs/handoff/SHA256SUMS.150-1.4) keeps; the tile's views are
1.3's ([runs/handoff/SHA256SUMS.150-1.3](runs/handoff/SHA256SUMS.150-1.3)). Release 1.3 stays
buildable from the same commit (`make GRADE=150 handoff`), and `make handoff-records` holds it to its
record.

## Release 1.3

Release 1.3 is the 150 MHz grade laid out again with spare cells, so that later fixes of the grade
can be made on Metal1 to TopMetal1 and their vias alone. It supersedes release 1.2 as the grade and
takes the same place: the same RTL, constraints, limits, benches, outline and pins. The tile holds
nine spare groups and the top eight, each with two scan flops, a clock gate, gates of both
polarities, a mux, an xor and its own two tie cells (`spare_g<group>_...`); the specification gives
their places and the logic each serves. `make GRADE=150 spares` checks them.

Release 1.3 is commit 46b2596. Each of its levels passed its own sign-off with `--record`
(signoff-tile150-s2, signoff-top150-s1):

```
SIGNOFF PASS dpp_tile_150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
SIGNOFF PASS dpp_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record
```

Release 1.3 is **signed off**. `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
46b2596 with an empty build folder (96 min 31 s; runs signoff-tile-12, signoff-top-12,
signoff-eco-6, signoff-tile150-s3 and signoff-top150-s2) gave:

```
SIGNOFF PASS dpp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
SIGNOFF PASS dpp_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS dpp_top_eco1: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS dpp_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
SIGNOFF PASS dpp_top_150: 31 passed; not applicable: frozen, rebuilt, faults
signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; dpp_top_eco1: SIGNOFF PASS; dpp_tile_150: SIGNOFF PASS; dpp_top_150: SIGNOFF PASS; every project check passed
```

Every project check passed on each layout, `make spares` among the grade's, the hand-offs of 1.0.1
and 1.1 equal their records (`make handoff-records`), and the grade's abstracts drop in for 1.0.1's
and 1.1's. A plain `make signoff` (without `--release`) of 46b2596 was not run. The grade's verdict
lines are in `runs/signoff/*.r13*.txt`.

`make GRADE=150 handoff` writes 1.3's views with their checksums in `SHA256SUMS.150`, which
[runs/handoff/SHA256SUMS.150-1.3](runs/handoff/SHA256SUMS.150-1.3) keeps beside 1.2's; the release
run's checksums equal it.

Release 1.2 is superseded. Its records, verdict lines and checksums stay in `runs/`. To rebuild it,
check out its release commit and build the grade there: `git checkout 427c1ae`, then `make
GRADE=150 handoff` (or `make signoff` for the whole sign-off), in an empty build folder; its views
match [runs/handoff/SHA256SUMS.150](runs/handoff/SHA256SUMS.150).

## Release 1.2 (superseded)

Release 1.2 is commit 427c1ae, superseded by release 1.3. It added the 150 MHz grade, `dpp_tile_150` and `dpp_top_150`:
revision 1.1's function synthesized, placed and routed anew at 6.666 ns in release 1.1's outline,
with the same pins, so that the chip can place either grade in the same spot
([runs/grade_150.rst](runs/grade_150.rst)). The 140 MHz releases stay as they were: `make` still
rebuilds 1.0.1 and the 1.1 ECO byte for byte, which `make handoff-records` checks against their
recorded checksums. Release 1.2 was **signed off**. `make signoff` in a clean checkout of 427c1ae
with an empty build folder (103 min 33 s) gave:

```
SIGNOFF PASS dpp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
SIGNOFF PASS dpp_top: 31 passed; not applicable: frozen, rebuilt, faults
SIGNOFF PASS dpp_top_eco1: 32 passed; not applicable: rebuilt, faults
SIGNOFF PASS dpp_tile_150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
SIGNOFF PASS dpp_top_150: 31 passed; not applicable: frozen, rebuilt, faults
signoff: dpp_tile: SIGNOFF PASS; dpp_top: SIGNOFF PASS; dpp_top_eco1: SIGNOFF PASS; dpp_tile_150: SIGNOFF PASS; dpp_top_150: SIGNOFF PASS; every project check passed
```

`make signoff SIGNOFF_FLAGS=--release` in a new clean checkout of 427c1ae with an empty build
folder (97 min 16 s) gave the same five `SIGNOFF PASS` lines and the same last line.

Every project check passed on each layout, the grade's included, and the grade's abstracts drop in
for 1.0.1's and 1.1's (`make lef-dropin`). `make GRADE=150 handoff` writes the grade's views to
`build/handoff/dpp_tile_150/` and `build/handoff/dpp_top_150/` with their checksums in
`SHA256SUMS.150`, which [runs/handoff/SHA256SUMS.150](runs/handoff/SHA256SUMS.150) and
[runs/signoff.rst](runs/signoff.rst) keep. Use the grade's tile views with the grade's top only.
The verdict lines are in `runs/signoff/`.

## Release 1.1

Release 1.1 is commit 9f6c32f: revision 1.1 of the top, with the writable frame number
`NEXT_FRAME` at 0x014, built by a functional ECO on the routed top of release 1.0.1
(`make eco-top`, [runs/eco.rst](runs/eco.rst)). The RTL, scripts and sign-off of 1.0.1 are
unchanged, and `make` still rebuilds 1.0.1 and its database. The change is the patches in `eco/`,
which `make eco-sources` applies to a copy. It is **signed off**: `make signoff` in a clean checkout
of 9f6c32f with an empty build folder (extra rules included, 56 min 14 s) gave `SIGNOFF PASS` for
`dpp_tile` (signoff-tile-8), `dpp_top` 1.0.1 (signoff-top-8) and `dpp_top_eco1` 1.1
(signoff-eco-2), and every project check passed on the 1.0.1 and the 1.1 layouts. The ECO added 275
cells and removed 137, moved none and rerouted 620 nets, within the goals set from its dry run and
global-route trial; ports, pins, outline and the LEF are 1.0.1's. `make handoff` writes the 1.1
views to `build/handoff/dpp_top_eco1/` with their checksums in `SHA256SUMS.eco1`, which
[runs/signoff.rst](runs/signoff.rst) lists; replace the top's GDS, netlist, SPEF, SDC and Liberty,
and keep the LEF and the tile's views. `make signoff SIGNOFF_FLAGS=--release` of 9f6c32f, from an
empty build folder (signoff-tile-9, signoff-top-9, signoff-eco-3, 53 min 6 s), gave `SIGNOFF PASS`
at all three levels and every project check passed.

## Release 1.0.1

Release 1.0.1 is commit 1f248f2, **signed off** at both levels: RTL frozen at 864c18c, layouts
tile-r5 and top-r12 with fill, byte for byte those of release 1.0. It differs from 1.0 only in the
sign-off configuration: the kit's die-wide density rules are left to the chip, whose own DRC judges
the die once its grid and fill are drawn, and the top accepts the tile from the tile's own passing
run. In clean checkouts of 1f248f2 with an empty build folder:

* `make signoff` (extra rules included, runs signoff-tile-6 and signoff-top-6, 32 min 15 s):
  `SIGNOFF PASS dpp_tile`, `SIGNOFF PASS dpp_top`, every project check passed.
* `make signoff SIGNOFF_FLAGS=--release` (runs signoff-tile-7 and signoff-top-7, 30 min 37 s):
  `SIGNOFF PASS dpp_tile`, `SIGNOFF PASS dpp_top`, every project check passed.

The verdict lines are in `runs/signoff/`, and the hand-off's checksums, equal to 1.0's, in
[runs/signoff.rst](runs/signoff.rst).

## Release 1.0 (superseded)

Version 1.0 is commit 4e0e95b: RTL frozen at 864c18c, layouts tile-r5 and top-r12 with fill, and
the hand-off views that `make handoff` writes from them. It is **not signed off**. The release run
(`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of 4e0e95b, runs signoff-tile-4 and
signoff-top-4) is recorded in [runs/signoff.rst](runs/signoff.rst) with the hand-off's checksums,
and its verdict lines are in `runs/signoff/`. An earlier release run of commit 7bf0780, with the
same layouts and views, is recorded there too. Without the release bars, `make signoff` in a clean
checkout of 497a025 (runs signoff-tile-5 and signoff-top-5) gives SIGNOFF OPEN at both levels, on
the density rows alone, and every project check passes. What stays open:

* The kit's density deck holds each level to the global minimums of every layer, and the sign-off
  command judges them on a block as on a chip. The tile fails the TopMetal1 and TopMetal2 minimums
  and the top the TopMetal2 minimum, although the specification gives TopMetal1 over the tiles to
  the top and TopMetal2 to the chip. These three rows of `signoff/pending` start with `tool:`, and
  `make density` stands in: it holds every layer that a level owns to its bounds and local
  windows, and passes at both levels. They are the only failures of the release run.
* The top's configuration gives the tile's SPICE netlist, so that its LVS compares the tiles'
  layouts at transistor level. The command then treats the tile as a macro with a netlist: the
  `levels` check is N/A, the `corners` group no longer compares the tile's fast and slow views
  (`make check-views` still does, against flat timing), and the top's power counts each tile copy
  by the tile's own run's figure (18.331 mW), given in the configuration, so the command notes
  the top's power as an estimate.
* Three mutant survivors stay alive: the dead-time counter's lost reset (R26, at both levels),
  a threshold staging register's lost reset at the top (R29) and one bit of a bank arbiter's
  round-robin mask (R30). The review table gives, for each, why no sequence at the ports can
  catch it. The tile bench's `reset_words` run now catches the staging registers' lost resets at
  the tile. The mutant check passes at both levels.

Everything else passed in that run: every other group of the sign-off command at both levels, and
the project's own checks on the same layouts (floorplan and scan targets, scan shift through all
20 chains, reset from X, flat timing with the loop-slack report and the path classes, flat timing
with the fill extracted as grounded metal, the timing views against flat timing and the chip-side
run, the fill check, the density judgement, the tile's SPICE netlist, the measurements and the
stricter antenna check).

## Status and open points

The RTL is frozen at commit 864c18c. A later change of function is an ECO: a patch in `eco/`
and a scripted stage on the routed top, as revision 1.1 is.

`signoff/pending` lists the crossing check of the four older top levels, `dpp_top` (1.0.1),
`dpp_top_eco1` (1.1), `dpp_top_150` (1.3) and `dpp_top_150_eco2` (1.4). Their released layouts keep
the APB slave that takes the `clk_adc` reset status without a synchronizer, and the `reset`
crossing entry, which now names the reset pins alone, no longer covers it, so `make signoff` gives
them SIGNOFF OPEN. Release 1.5.1 is the release to use. Open points, none of which fails a check:

* The sign-off command's equivalence of the routed tile leaves 62 of 9,366 compare points at
  140 MHz and 60 at 150 MHz, the zero-cancelling stage's `part_high` products, to 20,000 random
  cycles rather than a proof. The project's own equivalence run (`make equiv-routed`, with the
  synthesis's stages as hints) proves the routed tile of each grade equal to its RTL register by
  register in functional mode, those registers included, and its certificate is checked; it holds
  `scan_en` and `scan_mode` at 0 and does not look for glitches on clocks and resets.
* Flat timing holds the windows of the outer rows (tile 3's `below_*` and `u_cluster.history[2]`,
  tile 0's `above_*` and `u_cluster.history[0]`, 384 registers) at 0 in `func` at both grades.
  `make tied-registers` proves on each routed tile, with the equivalence checker, that they read 0
  in every `func` cycle from the reset on with the outer exchange inputs tied. Without the hold the
  router's timer times the row sums behind them as if constant inputs switched together
  (`runs/flat_timing.rst`).
* Release 1.4 uses 11 gates and one flop of the top's spare groups 0 and 1. The tile's groups and
  the top's groups 2 to 7 have not been used by a fix.
* The fix's widened count enable costs 0.34 ns of the top's setup slack (+0.902 to +0.563 ns at
  sign-off), with about 200 um of wire each way between frame control and group 1.
* Release 1.4's scan checks follow scan data and outputs; the used flop's `SCE` is held by the spare
  check's comparison with the mapping table and shown to work by the scan-shift simulation. The
  failing copies of the chain trace are not simulated.
* The mask check lets pin and text datatypes of Metal1 to TopMetal1 change (the sign-off's `pins`
  holds the pins), accepts a via cell that only the fix draws, and does not compare unused cells at
  the top level of the GDS file outside `dpp_top`. 1.3's GDS filled again with its base fill copied
  has the same shapes on every layer but not the same bytes.
* A `CTRL.SINGLE` write performed in the cycle in which a marker takes the waiting request is lost
  with it, as the interface description states; no bench case times it.
* The trial of the equivalence checks with unread spare flops was made after the layouts were
  rebuilt, on the routed tile with all nine groups (trial-eq-1) and on a copy with one group
  (trial-eq-2), rather than before. The stitch stage's stop on a spare flop is part of `make
  spares` since ec58324, after the release commit; at 46b2596 it was seen on a hand run
  (stitch-guard-1).
* The feeders above tiles 1 to 3 have no spare group within 250 um (726 to 815 um), as the
  specification states; a fix there needs a long wire or a spare in the control band.
* `--record` writes no IR-drop figure to `runs/signoff.csv`; the drops of each run are in
  [runs/signoff.rst](runs/signoff.rst).
* Three mutant survivors stay alive at 1.0.1 and 1.1: the dead-time counter's lost reset (R26),
  a threshold staging register's lost reset at the top (R29) and one bit of a bank arbiter's
  round-robin mask (R30). The review table gives, for each, why no sequence at the ports catches
  it. No mutant of the 1.1 draw fell in the new `NEXT_FRAME` logic; copies of the patched RTL with
  that logic broken in five ways each failed the 1.1 bench.
* The 1.1 bench runs 12 runs, the most that the design check allows, so the second seed of
  `test=reset_both` runs against 1.1 only in `make eco-old-bench`.
* The ECO's comparison of the two syntheses proves cones with up to 20 sources over every input
  pattern; 202 larger register inputs, away from the change, agreed on random patterns, and the
  sign-off equivalence check of the ECO's netlist stands behind them.

* The top's routed area still moves by about 1.4% from one outline to the next (clock tree and
  hold buffers follow the placement), and 259 tie nets are split into a tie cell a pin
  (`runs/top_routing.rst`).
* Skew between the top's registers and the tiles' port registers is about 0.2 ns at the slow
  corner. The specification bounds only tile-to-tile skew (0.15 ns, measured 0.083 ns); flat
  timing meets setup and hold across the levels.
* Channel 0 and the strip west of tile 0 carry most of the top's vertical wiring: in top-r12's
  global route, channel 0 uses 58% of its Metal2 and 67% of its Metal4 tracks on average over the
  tile row, up to 86% in one row (`make route-room`, `runs/flat_timing.rst`).

Open points of release 1.5.1 (the 150 MHz grade laid out for power):

* The tile's routed area moves by about 1,000 um2 between placement draws of one netlist (clock
  tree leaves and repair buffers). Releases 1.5 and 1.5.1 use draw 2, at 58.86%; draw 3 of the same netlist
  routed at 59.23%, over the window (`runs/power_150.rst`).
* The whole tile in one proof against revision 1.2 stayed undecided at its 20-minute limit (`make
  eco3-proof-tile`, outside `make test`, fails). `make eco3-proof` proves the channel rule, the tile
  around its cluster summer, the cluster summer and the binner apart. It models each clock gate as
  its flops' load enable, and flops without a reset start from a free value that both copies share.
* The tile's gates of words with a reset open in exactly their bound plus the reset and its end on
  the random run, which the gating check allows and no more.
* The 44 tile gates of words with a reset are open while the reset is low, for simulators that see
  no falling edge of the reset. The banks' read gates were dropped for the same reason (their reset
  term failed the top's clock-gating check), which leaves 36 flops of each block clocked in every
  cycle (about 0.24 mW).
* The top's routed area, its flat timing with the fill grounded and the views check move with the
  placement draw. Of eight draws of 1.5.1's netlist, only draw 8 met the utilization window (52.90%),
  flat timing with the fill (+0.051 ns) and the views check together; the others read 52.31% to
  53.02%, -0.212 to +0.052 ns with the fill, and up to 0.024 ns between the top's view of the tiles'
  scan ports and flat timing, where the check allows 0.020 ns (`runs/apb_status.rst`).
* The top's view of the tiles' scan ports in `shift` lies 0.019 to 0.024 ns from flat timing on
  every draw, because a tile's weakest output buffer drives up to 0.16 pF of the top's wire with
  slews near 1 ns. Release 1.5.1 passes the check, with no fix of the cause.
* The edges at which an APB access ends around `rst_adc_n`, and the register access time, are
  counted by `make apb-timing` (run apb-timing-1) in a simulation without delays, on the APB slave
  and register side alone; the one-edge-later cases of a synchronizer flop that resolves late follow
  from the RTL and are not simulated, and the top benches don't time these edges. `make apb-timing`
  is outside `make test`.
* The sign-off command's mutant draw of the grade's top leaves the same three survivors as 1.0.1
  (a dead-time counter and a threshold staging register without reset, one bit of a bank's lane
  priority).

## Using the repository

You need the machine's installed tools: the synthesis, place-and-route, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names, with their versions and the step each one
runs; OpenROAD and KLayout; Verilator; the IHP SG13G2 kit under `$PDK_ROOT`; and the `signoff`
command, which is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off. Every tool
command and option is kept in `tools/`, and the rest of the project speaks only of synthesis, the
router, the simulator and equivalence checking.

| command | what it does |
|---|---|
| `make test` | the CI checks: model unit tests of 1.0.1 and of revisions 1.1, 1.2 and 1.3, the sign-off command's lock, design, bench, coverage and mutant checks at both levels of 1.0.1 and of release 1.5.1 and on the tops of revisions 1.1 and 1.2, the 1.0.1 bench on the 1.1 RTL, the 1.1 bench on the 1.2 RTL and the 1.2 top bench on the 1.3 RTL, the mutants of revision 1.2's new logic, revision 1.3's gating check, mutants and proof, the tile through detailed placement at 140 MHz, in the 150 MHz grade and in release 1.5.1, equivalence of the placed tile with its RTL at 140 MHz and in release 1.5.1, the floorplan and scan check of the placed tile at 140 MHz and in release 1.5.1, the lock and design checks of the 150 MHz grade's levels, and early sign-off of each placed tile and of the synthesized tops (1.0.1, revisions 1.1 and 1.2 at 150 MHz, and release 1.5.1) |
| `make signoff` | rebuilds both levels, the 1.1 ECO, the 150 MHz grade's two levels and its metal-only fix of revision 1.2 from a clean checkout to GDS with fill, then the grade laid out for power (release 1.5.1), runs the sign-off command and the project's own checks on each, holds the released hand-offs to their records and the grade's LEFs to theirs; its last line gives the eight verdicts, SIGNOFF OPEN for the four older tops on their listed crossing check; `--record` renews `runs/signoff.csv`, and `--release`, which allows nothing open, serves one level's own run (`signoff run signoff/dpp_top_150_lp.toml --release`) |
| `make antenna-strict` | the stricter antenna check of both GDS files (part of `make signoff`), after a small bad layout that it must fail |
| `make density` | the kit's density deck on both GDS files, judged on the layers that each level owns, after the unfilled tile that must fail |
| `make fill-check` | holds the fill of both GDS files to its rules, after a spoiled copy that must fail |
| `make flat-timing`, `make flat-timing-filled` | flat timing of the whole block with the path classes and the loop-slack report, with parasitics extracted without the fill, or with the fill drawn as grounded metal |
| `make check-views`, `make chip-side` | the timing views of both levels against flat timing, and a chip-side netlist timed from the top's LEF and Liberty |
| `make route-room` | tracks used and available on the top's vertical layers beside the tiles, from the global route |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench-tile`, `make bench-top` | every run of a bench |
| `make place-tile`, `make place-top` | a level through detailed placement |
| `make route-tile`, `make route-top` | a level through routing |
| `make gds-tile`, `make gds-top` | a level's GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF (the top's with its L-shaped outline), netlist, SPEF and SDC by mode, Liberty for each corner, and the tile's SPICE netlist; the top's 1.1 views in `build/handoff/dpp_top_eco1/` with their own `SHA256SUMS.eco1` |
| `make tile-spice-check` | the routed tile's SPICE netlist from its Verilog netlist and the PDK's CDL, after a copy with a cell that the PDK lacks, which must fail |
| `make GRADE=150 ...` | the same targets for the 150 MHz grade, in `build/flow/dpp_tile_150`, `build/flow/dpp_top_150`, `build/checks_150` and `build/handoff/*_150` |
| `make GRADE=150 spares` | lists each spare group of the grade's routed layouts with its place, cells and the distance to each block of logic, and fails unless every group is whole and tied as specified, after copies with a spare input on a live net and with a tie net split, which must fail |
| `make GRADE=150 picture-spares` | pictures of the grade's routed tile and top with the spare groups marked |
| `make lef-dropin` | holds the 150 MHz grade's tile and top LEF to 1.0.1's and 1.1's in outline, notch and pins, after a copy with one pin moved, which must fail |
| `make handoff-records` | holds the hand-offs of 1.0.1, 1.1 and the 150 MHz grade's 1.3 and 1.4 to their recorded checksums in `runs/handoff/`, after a changed record of each, which must fail |
| `make equiv-routed` | proves the routed tile's netlist equal to its RTL, after a copy with one gate changed, which must fail |
| `make tied-registers` | proves on the tile's netlist that the outer row's window (tile 3's `below_*` and `u_cluster.history[2]`, tile 0's `above_*` and `u_cluster.history[0]`) reads 0 in every `func` cycle from the reset on with the outer exchange inputs tied, which flat timing relies on, after a copy with one of them loading a live net, which must fail |
| `make eco-sources` | applies the revision 1.1 patches of `eco/eco1/` to a copy of the RTL, model, benches and cases in `build/eco1/src`, and regenerates the top's cases |
| `make eco-dry-run`, `make eco-groute`, `make eco-top` | the ECO on the routed top of 1.0.1: the cone copy and sweep alone, then through incremental global route, then to GDS with fill |
| `make eco-frozen` | writes the ECO's frozen-layout exceptions from the start and final DEF |
| `make eco-old-bench` | the 1.0.1 top bench and cases on the revision 1.1 RTL, which must fail only where 1.1 changes what a run sees |
| `make eco2-sources` | applies the revision 1.2 patches of `eco/eco2/` to revision 1.1's copy in `build/eco2/src`, and regenerates the top's cases |
| `make eco2-model-tests`, `make bench-eco2`, `make eco2-old-bench`, `make eco2-mutants` | revision 1.2's model unit tests, its bench, the 1.1 bench on its RTL (which must fail only at what 1.2 changes), and the mutants of its new logic, each of which must be caught |
| `make GRADE=150 eco2-top` | the metal-only fix of release 1.3's top from the mapping table `eco/eco2/spares.csv`: connections, the route of the changed nets in a scratch design with every other net held, their wiring put into the checkpoint, timing, and the GDS with 1.3's base fill copied (stages `eco2-connect`, `eco2-route`, `eco2-final`) |
| `make GRADE=150 eco2-wiring`, `make GRADE=150 mask-check` | the fixed top's wiring against 1.3's, and its GDS against 1.3's on every layer below Metal1 and above TopMetal1, each after copies that must fail |
| `make GRADE=150 eco2-handoff`, `make GRADE=150 eco2-paths`, `make GRADE=150 picture-eco2` | the fixed top's views with their checksums, the control band's worst paths on 1.3's and the fixed top, and a picture of the used spares and the fix's wiring |
| `make GRADE=150 CHECK_TOP=build/flow/dpp_top_150_eco2 ...` | the layout checks on the fixed top, which read the mapping table |
| `make eco3-sources`, `make eco3-model-tests`, `make bench-eco3`, `make eco3-old-bench` | revision 1.3's patched copy in `build/eco3/src`, its model tests, both benches on it, and the 1.2 top bench on it, which must fail only at the ID reads |
| `make eco3-gating`, `make eco3-mutants` | the open cycles of each new clock gate on the workload runs against the events that the model counts, after a copy with one enable held at 1; every new enable held at 0 and at 1, each of which must be caught |
| `make eco3-proof` | revision 1.3's tile proven equal to 1.2's from reset with the data outputs masked by their valid bits, in four parts, each with a failing copy; `make eco3-proof-tile` tries the whole tile at once (undecided, outside `make test`) |
| `make GRADE=150_lp ...` | the same layout targets and checks for the 150 MHz grade laid out for power (release 1.5), in `build/flow/dpp_tile_150_lp`, `build/flow/dpp_top_150_lp`, `build/checks_150_lp` and `build/handoff/*_150_lp` |
| `make GRADE=150_lp picture-gates` | pictures of the routed tile and top with revision 1.3's clock gates marked by register group |
| `make apb-timing` | counts the `apb_pclk` edges of register reads and of their end around `rst_adc_n` on release 1.5.1's APB slave and register side at both grades' `clk_adc` periods (outside `make test`), and the same probe on the register side of 1.0.1 to 1.5, which must fail |
| `make power-report` | each level's sign-off power by class (clock tree, gated and free-running flops, other logic, SRAMs) and by unit, from the sign-off runs of releases 1.3 to 1.5.1 in the build folder |
| `make model` | the protocol models (outside CI; needs the rumur package) |

Build output goes to `build/`. CI runs `.ci/run`, which installs the Python packages that the checks
use and runs `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | revisions 1.1 (`eco1/`), 1.2 (`eco2/`, with the fix's mapping table `spares.csv`) and 1.3 (`eco3/`, with the gate table `gates.csv`): one patch a changed file of the RTL, model, case generator and top bench, and their make rules and checks |
| `tb/`, `tests/` | testbenches, the cases that the reference model writes, the chip-side timing case and the APB timing probe |
| `model/` | the Python reference model and its unit tests |
| `formal/` | Murphi models of the APB handshake and the counter bank pipeline, and the proof of revision 1.3's tile against 1.2's |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts and settings by level, and the make rules |
| `scripts/` | fill, and the project's own checks: floorplan and scan, scan shift, reset from X, flat timing, timing views, density, measurements |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `tools/` | everything that names the tools |
| `doc/`, `runs/` | documents and run records |
