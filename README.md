# Gooding-PEA

Gooding-PEA is the switchable systolic/SIMD complex multiply-accumulate array
of a small-satellite SDR baseband chip. Eight processing elements in a 2 x 4
mesh run channel filters, FFT butterflies and beam-weight matrix products on
16-bit I/Q samples at 153.6 MHz, five clocks per sample at 30.72 Msps. It is
built in IHP SG13G2 as two levels: `pea_tile` (two PEs), hardened once and
placed four times, and `pea_top`, which holds the tiles, twelve SRAMs and the
feeders between them; from release 2.0 the top is laid out on a compact
outline (level `pea_top_compact`), and from release 2.1 both levels carry
spare cells for metal-only changes (levels `pea_tile_spares` and
`pea_top_spares`). Release 2.2 mends six faults of the top's RTL and lays
the top out again from the mended RTL.

![pea_top layout with spare cells](doc/pictures/pea_top_spares.png)

The routed top of release 2.2 (level `pea_top_spares`): the compact
outline, with the four tiles along the north, the feeder band under them,
and the twelve SRAMs upright in four rows along the south, facing each
other in pairs across the channels that hold their read registers, with a
passage through all four rows at the centre for the south pins. The 64
spare groups of the top and the 25 of each tile take 0.78 and 1.03 points
of their rows. The picture is drawn by `doc/layout_picture.tcl` from
`build/top_spares/final.def`. Release 1.2's top
([picture](doc/pictures/pea_top.png)) stood its SRAMs in a column under each
tile.

| spare group 12 of the tile | spare group 01 of the top |
|---|---|
| ![spare group 12 of pea_tile](doc/pictures/spares_tile_12.png) | ![spare group 01 of pea_top](doc/pictures/spares_top_01.png) |

Spare cells in orange, the spare flop in red, release cells grey, decaps
blue and fill light grey. Group 12 of the tile stands near the core's
centre and gathers its gates between its flop and its grid point; group 01
of the top stands in the feeder band. The pictures are drawn by
`doc/spare_picture.py` (`make spare-pictures`) from the final DEFs.

## Status

Release 2.2 is commit `a7017b7`. It mends six faults that a check of
release 2.1 at the top's ports found in the top's units: a word taken on the
edge that applies a configuration, a release taken before its bank's fill
notice, a `CLOAD` taken after a coefficient block's first beat, `rst_n`
inside a configuration transfer, `rst_n` changing the coefficient SRAMs'
controls without a clock, and rows indexed that do not exist at
`PES_PER_TILE` = 1. Each has a testbench run or an own check that failed on
release 2.1 and passes now (`runs/repair-1.rst`). The tile is unchanged.
The top was synthesized afresh and laid out by the same flow as release 2.1,
compact outline and spare stage included, as a new run rather than an ECO.
A clean clone was rebuilt to GDS and both levels were signed off with the
release bars in run release-6: `pea_tile_spares` and `pea_top_spares` gave
SIGNOFF PASS, and the project's own checks, the spare report and the RTL
checks passed, with `signoff/pending` empty. The hand-off views were written
and checked on the same build. The stricter antenna run on
the top's GDS found no marker (worst ratio 199.62, run antenna-5, on a build
whose DEFs equal release-6's). The record is `runs/release-6.rst`.

Release 2.1 is commit `4eb9f3c` (run release-5), release 2.0 `fbd650c`
(run release-4), release 1.2 `bd45dd9` (run release-3) and release 1.1
`a13589f` (run release-2). At commit `4eb9f3c`, `make signoff` builds
release 2.1 and `make signoff-release-2.0`, `make signoff-release-1.2` and
`make signoff-release-1.1` build the earlier ones. From release 2.2 on,
ECO 1's patches are part of `rtl/`, `tb/` and `model/`, so ECO 1's patches
and scripts (`eco/`, `flow/top_eco1.tcl`, `tools/top_eco1.mk`) and the
configurations of releases 1.1 and 1.2 (`signoff/pea_top.toml`,
`signoff/pea_top_eco1.toml`) stay in the tree outside the build and CI, and
run at `4eb9f3c`.

Not checked or not met: the clock skew meets its 0.7 ns limit but not the
specification's 0.3 ns aim, sign-off ran the kit's DRC deck without its extra
rules and without the density rules, the block carries no metal fill (the
integration notes give its measured effect on timing), the decaps hold the
typical supply burst to about 8.5% droop and the chip must bring the rest,
no dynamic IR-drop analysis was run, the SRAMs' power is an estimate from
their typical-corner Liberty tables, and sign-off's `rtl` check rests on
random cycles for the multipliers' compare points. The capture runs do not
place an update or a second capture later than the fifth edge after a
capture (specification, known weaknesses). The cycles from a block's last
beat to the word that waits for it, given in the interface document, are
not checked by a run. The top's spare groups in the SRAM channels hold no
flop, so a site there is up to 506 um from a spare flop, and the tile's
east edge is 241 um from one. The tile's spare flops sit behind finer clock
gates than the root gate alone (specification, Spare cells). No metal-only
change has yet been made on the spares.

## Targets and results

Every figure is from run release-6 at the levels with spares, `pea_tile`
for the tile (each of four) and `pea_top` for the top with its tiles.
Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless the row
says otherwise. "sign-off" is the sign-off command's run at that level,
"own" one of the project's checks, "report" the spare report.

| target (requirements) | limit | pea_tile | pea_top | from |
|---|---|---|---|---|
| core clock 153.6 MHz, setup slack | >= 0 ns | +0.289 ns | +0.319 ns (func; shift +1.463 ns) | sign-off, release-6 |
| hold slack, slow and fast | >= 0 ns | +0.077 ns | +0.105 ns | sign-off, release-6 |
| flat setup / hold across the hierarchy | >= 0 ns | | +0.289 / +0.311 ns (fast +2.107 / +0.105 ns) | own, both modes, release-6 |
| flat setup with the chip's metal fill (grounded, an upper bound) | >= 0 ns | | func +0.256 ns, shift +1.460 ns | own, release-6 |
| ring clock 25 MHz, scan shift 50 MHz | met | met | met | sign-off, release-6 |
| clock insertion, every flop and SRAM clock pin, spare flops included | <= 5.1 ns | | 2.06 to 2.42 ns (fast 0.83 to 1.01 ns) | own, flat, release-6 |
| clock skew | <= 0.7 ns | | 0.360 ns (fast 0.175 ns) | own, flat, release-6 |
| idle power / full load | <= 15% | | 5.1% | own, typical corner, release-6 |
| half the PEs masked / full load | <= 70% | | 63.9% | own, typical corner, release-6 |
| flops behind clock gates, spare flops included | >= 90% | 98.9% | 96.6% | own, release-6 |
| static IR drop (3% split 1.5 + 1.5) | <= 1.5% a level | 0.11% | 0.17% | sign-off, release-6 |
| tile utilization, final cells over core (fill and decap excluded, spares included) | 68% +- 1 | 68.4% | | own, release-6 |
| the top's rows, final cells over rows (fill and decap excluded, spares included) | | | 61.3% | own, release-6 |
| channels between tiles | <= 20 um | | 19.68 um | own, release-6 |
| outline | tile <= 0.43 mm2, die < 7 mm2 | 0.377 mm2 | 3.842 mm2 | sign-off, release-6 |
| compact outline (release 2.0 goal) | <= 3.9 mm2 | | 3.842 mm2 | sign-off goal, release-6 |
| no start cell moved or removed (release 2.1 goal) | 0 | 0 and 0 | 0 and 0 | sign-off goals, release-6 |
| nets rerouted by the spare stage (release 2.1 goal) | 212 tile, 348 top | 182 | 252 | sign-off goals, release-6 |
| 40-tap FIR, one output every five cycles | 5.0 cycles | | 5.000 (also with captures read back) | sign-off (bench `workload`, `capture`), release-6 |
| spare groups on the grid, every input tied, every spare flop clocked | all | 25 groups, 13 flops | 64 groups, 32 flops | report, release-6 |
| largest distance from a site to a group / a spare flop | 125 / 250 um tile, 160 / 600 um top | 102.8 / 240.5 um | 150.1 / 506.4 um | report, release-6 |
| decap, typical corner | | 191 pF | 890 pF outside the tiles | own count, release-6 |

Power at the typical corner (1.20 V, 25 C) from the testbench's activity on
the routed netlists, the decap cells' leakage and the spare flops' clock
pins included (own check, run release-6):

| load | standard cells | share of full load | SRAMs (estimate) |
|---|---|---|---|
| full (`workload`) | 113.0 mW | 100% | 3.4 mW |
| half (`half`, four PEs masked) | 72.2 mW | 63.9% | 2.1 mW |
| idle (`idle`, no traffic) | 5.8 mW | 5.1% | 0.6 mW |

Sign-off's own power run, with the SRAMs, reads 24.8 mW for the tile and
132.4 mW for the top with its tiles.

Release 2.2 against release 2.1 (run release-6 against run release-5):

| figure | release 2.1 | release 2.2 |
|---|---|---|
| synthesized top, cells / registers | 16,555 / 8,204 | 16,650 / 8,218 |
| sign-off setup / hold, tile | +0.289 / +0.077 ns | +0.289 / +0.077 ns |
| sign-off setup / hold, top, func slow | +0.278 / +0.245 ns | +0.319 / +0.326 ns |
| sign-off setup / hold, top, func fast | +2.027 / +0.100 ns | +2.116 / +0.105 ns |
| sign-off setup / hold, top, shift slow | +2.201 / +0.245 ns | +1.463 / +0.326 ns |
| sign-off setup / hold, top, shift fast | +3.163 / +0.100 ns | +2.898 / +0.105 ns |
| flat setup / hold, func slow (own) | +0.278 / +0.245 ns | +0.289 / +0.311 ns |
| clock insertion, slow (own) | 1.97 to 2.47 ns | 2.06 to 2.42 ns |
| clock skew, slow / fast (own) | 0.503 / 0.179 ns | 0.360 / 0.175 ns |
| power, full / half / idle (standard cells, own) | 112.0 / 71.2 / 5.4 mW | 113.0 / 72.2 / 5.8 mW |
| power, sign-off | 131.4 mW | 132.4 mW |
| flops behind clock gates, tile / top | 98.9% / 96.9% | 98.9% / 96.6% |
| decap, tile / outside the tiles / in all | 191 / 891 / 1,656 pF | 191 / 890 / 1,655 pF |
| spares in the top: cells, flops, nets rerouted | 855, 23, 240 | 864, 32, 252 |

The new shift-mode setup margin is the path from `ring_update`, with its
16 ns input budget at a 20 ns ring clock, to the ring's `repeat_open`
register, which the repeat of a transfer after `rst_n` added. The top's
slow-corner hold slack is now set by the path from the port's
`decoded_mac` to its drain counter; release 2.1's worst, the scan input of
`u_slice2.issue_mac`, does not appear among the reported hold paths.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on the current release's levels, `pea_tile_spares` and `pea_top_spares`,
the reset structure and elaboration checks of the RTL with their bad
inputs, synthesis and the layout flow of both levels at full size through
detailed routing and GDS, the spare stages of both levels, the route check
and the spare report (with its bad tile) on both levels with spares, the
sign-off command's early checks, the floorplan checker on the placed levels
and on the final levels with spares (with their bad inputs), and the
equivalence of the routed netlists with spares with the RTL. Its last line
counts the steps that passed and failed. `.ci/run` installs GNU make and
Icarus Verilog from Debian where they are missing and stops on any other
missing tool.

Other targets: `make signoff` (the current release from this checkout: both
levels to GDS, the spare stages, the sign-off command on `pea_tile_spares`
and `pea_top_spares`, then the project's own checks on the top with spares,
the spare report and the RTL checks; `SIGNOFF_FLAGS=--release` applies the
release bars), `make spares-gds` (the levels with spares alone),
`make spare-report`, `make check-reset-structure` and `make check-sizes`
(the RTL checks), `make handoff` (the views of the top with spares for chip
integration under `build/handoff/`, with the list of spares),
`make check-handoff` (each view against its source), `make antenna-strict`
(the stricter antenna run on the top's GDS, about 35 minutes),
`make spares-own-checks`, `make bench`, `make route` and `make help`.

Tools it needs:

- `signoff`, the sign-off command, which judges the design. Only its SIGNOFF
  PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, listed
  with their versions in [tools/README.rst](tools/README.rst), which also says
  which tool runs each step.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout with its Python
  module, Verilator, Icarus Verilog, Python 3.11 and GNU make.
- The IHP SG13G2 kit in `$PDK_ROOT`, with its SRAM macros.

`build/` holds every result and is not committed.

## Documents

- [Gooding-PEA specification](doc/spec.rst): the floorplan, clocking, budgets,
  sizes, power and known weaknesses.
- [Gooding-PEA interface](doc/interface.rst): the ports and registers, the
  operation word, the ring map and the flow control.
- [Gooding-PEA integration notes](doc/integration.rst): the hand-off views and
  their checks, the physical boundary, clocks and budgets, test access and
  what the chip must add.
- [Design review](doc/design_review.rst): the reviews' failing
  cases and what covers them.
- [runs/](runs/): the run table and the records of runs that decided
  something. [signoff/](signoff/): the sign-off configurations, the locked
  limits and the open items (`signoff/pending`).
