# Zizania-DPP

Zizania-DPP is the deconvolution pulse processor of one 4 x 4 pixel group of a photon-counting CT
detector ASIC, implemented on IHP SG13G2 at 140 MHz. Every cycle it takes one 12-bit sample per
pixel, restores the pulse with a zero-cancelling stage and a one-cycle pole section, finds peaks,
sums the charge that neighbouring pixels share, bins each summed energy against eight thresholds and
counts it in SRAM, one set of counters per frame. Counts leave over a 32-bit valid/ready link, and a
host configures the block over APB. The block is hardened as one macro, which the chip places eight
times. It has two levels: `dpp_tile`, one pixel row, hardened once and placed four times, and
`dpp_top`, which holds the tiles, the sample feeders, four counter banks, the calibration table,
the readout and the APB slave.

![The routed top level](runs/pictures/dpp_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the
review table, and [doc/integration.rst](doc/integration.rst) tells the chip team how to place and
connect the block. [runs/index.rst](runs/index.rst) lists the runs that decided something.

## Status

Both levels pass sign-off: `make signoff` at commit 3363750, from an empty build folder, built both
levels to GDS (byte for byte the layouts of commit 5718a57), and `signoff run` gave SIGNOFF PASS for
`dpp_tile` and then for `dpp_top` (with the tile's pass as its hardened block). The project's own
checks passed on the same layouts: floorplan and scan targets of the routed layouts, scan shift
through all 20 chains, reset from X at the top, flat timing with the loop-slack report, the
utilization, channel and skew measurements, and a stricter antenna check of both GDS files (`make
antenna-strict`). A last `make signoff` in a fresh clone of commit 056a2c7, with the antenna check
in it, passed the same way in 20 minutes. The verdict lines are in
`runs/signoff/`, and `runs/signoff.csv` holds the recorded figures.

The RTL is frozen at commit 864c18c. A later RTL change needs a reason from a report, a review
finding or a failing test, given in its commit and in `runs/`.

Open points:

* The top's routed utilization is 50.6% against the specification's 52% (run top-r9). One row of
  the core moves it by 1.3 points, and one row fewer (run top-r10) gave 53.3%, because timing repair
  kept more buffers there; `doc/plan.rst` gives the derivation.
* The block carries no active or metal fill, and the sign-off DRC notes that density was not
  checked. The kit's density deck (`make density`) finds every metal layer below its global minimum
  at both levels (Metal2 7.0% in the tile, 10.1% at the top, against 35%); the densities are in
  `doc/integration.rst`, and the fill is left to the chip, whose rules these are.
* Mutant survivors are argued unreachable rather than caught (review findings R26, R29 and R30);
  the mutant check passes at both levels (tile 30 of 30 and 19 of 20 in control, top 28 of 30 and
  19 of 20).
* The top's vertical routing has little room in channel 0 and the strip west of tile 0.
* Skew between the top's registers and the tiles' port registers is about 0.2 ns at the slow corner.
  The specification bounds only tile-to-tile skew (0.15 ns, measured 0.105 ns); flat timing meets
  setup and hold across the levels.

## Targets and results

Figures come from the whole sign-off runs (`runs/signoff/`) unless the last column names a run of
the run table (`runs/index.rst`) or a project check.

| target | specification | measured | source |
|---|---|---|---|
| compute clock `clk_adc` | 140 MHz (7.142 ns), setup at slow 1.08 V 125 C with 5% OCV and 210 ps | tile +0.702 ns, top +1.503 ns, flat +0.167 ns | sign-off; flat-2 |
| pole loop | one cycle, no timing exception | worst +0.671 ns (pixel 1 of each tile), all 16 pixels reported | flat-2 (`make flat-timing`) |
| peak event to adjacent summers | at most 4 cycles, registered at both tile edges | 2 cycles | specification, tile bench |
| APB clock `apb_pclk` | 50 MHz, asynchronous, crossings bounded at 7.0 ns | met, 7 exceptions each with a reason | sign-off |
| scan shift | 25 MHz on both clocks | tile +33.56 ns, top +2.00 ns setup; 20 chains shift through | sign-off; `make scan-sim-top` |
| hold | slow and fast, 50 ps uncertainty | tile +0.075 ns, top +0.090 ns (fast) | sign-off |
| port budgets | ADC 2.5 ns, readout 3.6 ns, APB 9 ns, scan 25% | in the constraints, sdc check passed | sign-off |
| modes | `func` and `shift` | both timed at every corner | sign-off |
| full scan, clock gating | throughout | 14,801 scan flops in 20 chains of at most 808; every enabled register group gated | `make scan-sim-top` |
| outline | L-shaped, notch for the front-end in the north-east | 3,046.08 x 1,164.24 um die with a 2,260.80 um wide notch | top-r9 |
| top utilization | 52% | 50.6% (routed), open | `make measure`; top-r9, top-r10 |
| tile utilization | 58%, rectangular | 57.7%, 740.16 x 740.88 um | `make measure` |
| channels between tiles | at most 25 um | 15.36 um | `make measure` |
| pin edges | ADC north, readout south, APB, clocks and scan west | met | `make check-layout-top` |
| layers | top to TopMetal1, tiles to Metal5 | met | sign-off routing, `make check-layout-tile` |
| static IR drop | 3% per rail, 1.5% at each level | tile 0.053%, top 0.092% | sign-off |
| bit-exact results | pulses, events and counters | both benches pass against the reference model | sign-off bench, gatesim |
| throughput | 125 counted events per pixel per 1,000 cycles | 125.00 | top bench, `test=workload` |
| size | about 75,000 placed cells | 70,384 (4 x 14,895 + 10,804) at 4 pixels per row | sign-off placement |
| DRC, LVS | no violation | 0 at both levels | sign-off |
| antennas across the tile edge | no violation | 0 markers in both GDS files with a diffusion counted only where its metal joins the gate | `make antenna-strict` |

## Using the repository

You need the machine's installed tools: the synthesis, place-and-route, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names, with their versions and the step each one
runs; OpenROAD and KLayout; Verilator; the IHP SG13G2 kit under `$PDK_ROOT`; and the `signoff`
command, which is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off. Every tool
command and option is kept in `tools/`, and the rest of the project speaks only of synthesis, the
router, the simulator and equivalence checking.

| command | what it does |
|---|---|
| `make test` | the CI checks: model unit tests, specification lock, benches, coverage and mutants at both levels, the tile through detailed placement, equivalence of that netlist with the RTL, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | rebuilds both levels from a clean checkout to GDS and runs the sign-off command and the project's own checks |
| `make antenna-strict` | the stricter antenna check of both GDS files (part of `make signoff`), after a small bad layout that it must fail |
| `make density` | the kit's density deck on both GDS files, a report for the chip's fill |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench-tile`, `make bench-top` | every run of a bench |
| `make place-tile`, `make place-top` | a level through detailed placement |
| `make route-tile`, `make route-top` | a level through routing |
| `make gds-tile`, `make gds-top` | a level's GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF (the top's with its L-shaped outline), netlist, SPEF and SDC by mode, and Liberty for each corner |
| `make model` | the protocol models (outside CI; needs the rumur package) |

Build output goes to `build/`. CI runs `.ci/run`, which installs the Python packages that the checks
use and runs `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbenches and the cases that the reference model writes |
| `model/` | the Python reference model and its unit tests |
| `formal/` | Murphi models of the APB handshake and the counter bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts and settings by level, and the make rules |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, reset from X, flat timing, measurements |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `tools/` | everything that names the tools |
| `doc/`, `runs/` | documents and run records |
