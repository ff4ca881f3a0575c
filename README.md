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
`pea_top_spares`).

![pea_top layout with spare cells](doc/pictures/pea_top_spares.png)

The routed top of release 2.1 (level `pea_top_spares`): release 2.0's
compact top, with the four tiles along the north, the feeder band under
them, and the twelve SRAMs upright in four rows along the south, facing each
other in pairs across the channels that hold their read registers, with a
passage through all four rows at the centre for the south pins. At this
scale it is release 2.0's picture: the 64 spare groups of the top and the
25 of each tile take 0.74 and 1.03 points of their rows. The picture is
drawn by `doc/layout_picture.tcl` from `build/top_spares/final.def`.
Release 1.2's top ([picture](doc/pictures/pea_top.png)) stood its SRAMs in
a column under each tile.

| spare group 12 of the tile | spare group 01 of the top |
|---|---|
| ![spare group 12 of pea_tile](doc/pictures/spares_tile_12.png) | ![spare group 01 of pea_top](doc/pictures/spares_top_01.png) |

Spare cells in orange, the spare flop in red, release cells grey, decaps
blue and fill light grey. Group 12 of the tile stands near the core's
centre and gathers its gates between its flop and its grid point; group 01
of the top stands in the feeder band. The pictures are drawn by
`doc/spare_picture.py` (`make spare-pictures`) from the final DEFs.

## Status

Release 2.1 is commit `4eb9f3c`. It is release 2.0 with spare cells for
metal-only changes at both levels and nothing else changed: 25 groups
(338 cells, 13 spare flops) in the tile and 64 groups (855 cells, 23 spare
flops) in the top, placed by a scripted stage on release 2.0's routed
databases with every release cell locked. A clean clone was rebuilt from
synthesis through release 2.0's layouts and the spare stages to GDS, and
both levels were signed off with the release bars in run release-5:
`pea_tile_spares` gave SIGNOFF PASS and `pea_top_spares` gave SIGNOFF PASS,
with the goals of no start cell moved or removed and of the nets rerouted
met, and `signoff/pending` empty. The project's own checks and the spare
report on the same build passed, and so did the checks of the hand-off
views. The record is `runs/release-5.rst`; the spare stages are in
`runs/spares.rst`.

Release 2.0 is commit `fbd650c` (run release-4), release 1.2 is `bd45dd9`
(run release-3) and release 1.1 is `a13589f` (run release-2).
`make signoff-release-2.0`, `make signoff-release-1.2` and
`make signoff-release-1.1` build them from this checkout. On the clean
clone of release 2.1, `make signoff-release-2.0 SIGNOFF_FLAGS=--release`
was run after the release run, on the same build (37.8 minutes):
`pea_tile` and `pea_top_compact` gave SIGNOFF PASS with the release bars,
the compact top's own checks passed 7 of 7, and its final DEF equals
release-4's. `make signoff-release-1.2 SIGNOFF_FLAGS=--release` then ran on the same clone (59.9 minutes): `pea_tile` and `pea_top_eco1` gave SIGNOFF PASS and the ECO's own checks passed 7 of 7. `make signoff-release-1.1` was not run.

Not checked or not met: the clock skew meets its 0.7 ns limit but not the
specification's 0.3 ns aim, sign-off ran the kit's DRC deck without its extra
rules and without the density rules, the block carries no metal fill (the
integration notes give its measured effect on timing), the decaps hold the
typical supply burst to about 8.5% droop and the chip must bring the rest,
no dynamic IR-drop analysis was run, the SRAMs' power is an estimate from
their typical-corner Liberty tables, and sign-off's `rtl` check rests on
random cycles for the multipliers' compare points. The capture runs do not
place an update or a second capture later than the fifth edge after a
capture (specification, known weaknesses). The top's spare groups in the
SRAM channels hold no flop, so a site there is up to 571 um from a spare
flop, and the tile's east edge is 241 um from one. The tile's spare flops
sit behind finer clock gates than the root gate alone, which the plan
asked for and the tile's tree does not offer near the groups
(specification, Spare cells). No metal-only change has yet been made on
the spares.

## Targets and results

Every figure is from run release-5 at the levels with spares, `pea_tile`
for the tile (each of four) and `pea_top` for the top with its tiles.
Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless the row
says otherwise. "sign-off" is the sign-off command's run at that level,
"own" one of the project's checks, "report" the spare report.

| target (requirements) | limit | pea_tile | pea_top | from |
|---|---|---|---|---|
| core clock 153.6 MHz, setup slack | >= 0 ns | +0.289 ns | +0.278 ns (func; shift +2.201 ns) | sign-off, release-5 |
| hold slack, slow and fast | >= 0 ns | +0.077 ns | +0.100 ns | sign-off, release-5 |
| flat setup / hold across the hierarchy | >= 0 ns | | +0.278 / +0.245 ns (fast +2.030 / +0.100 ns) | own, both modes, release-5 |
| flat setup with the chip's metal fill (grounded, an upper bound) | >= 0 ns | | func +0.201 ns, shift +2.197 ns | own, release-5 |
| ring clock 25 MHz, scan shift 50 MHz | met | met | met | sign-off, release-5 |
| clock insertion, every flop and SRAM clock pin, spare flops included | <= 5.1 ns | | 1.97 to 2.47 ns (fast 0.83 to 1.01 ns) | own, flat, release-5 |
| clock skew | <= 0.7 ns | | 0.503 ns (fast 0.179 ns) | own, flat, release-5 |
| idle power / full load | <= 15% | | 4.8% | own, typical corner, release-5 |
| half the PEs masked / full load | <= 70% | | 63.5% | own, typical corner, release-5 |
| flops behind clock gates, spare flops included | >= 90% | 98.9% | 96.9% | own, release-5 |
| static IR drop (3% split 1.5 + 1.5) | <= 1.5% a level | 0.11% | 0.17% | sign-off, release-5 |
| tile utilization, final cells over core (fill and decap excluded, spares included) | 68% +- 1 | 68.4% | | own, release-5 |
| the top's rows, final cells over rows (fill and decap excluded, spares included) | | | 60.7% | own, release-5 |
| channels between tiles | <= 20 um | | 19.68 um | own, release-5 |
| outline | tile <= 0.43 mm2, die < 7 mm2 | 0.377 mm2 | 3.842 mm2 | sign-off, release-5 |
| compact outline (release 2.0 goal) | <= 3.9 mm2 | | 3.842 mm2 | sign-off goal, release-5 |
| no start cell moved or removed (release 2.1 goal) | 0 | 0 and 0 | 0 and 0 | sign-off goals, release-5 |
| nets rerouted by the spare stage (release 2.1 goal) | 212 tile, 348 top | 182 | 240 | sign-off goals, release-5 |
| 40-tap FIR, one output every five cycles | 5.0 cycles | | 5.000 (also with captures read back) | sign-off (bench `workload`, `capture`), release-5 |
| spare groups on the grid, every input tied, every spare flop clocked | all | 25 groups, 13 flops | 64 groups, 23 flops | report, release-5 |
| largest distance from a site to a group / a spare flop | 125 / 250 um tile, 160 / 600 um top | 102.8 / 240.5 um | 155.3 / 570.9 um | report, release-5 |
| decap, typical corner | | 191 pF | 891 pF outside the tiles | own count, release-5 |

Power at the typical corner (1.20 V, 25 C) from the testbench's activity on
the routed netlists, the decap cells' leakage and the spare flops' clock
pins included (own check, run release-5):

| load | standard cells | share of full load | SRAMs (estimate) |
|---|---|---|---|
| full (`workload`) | 112.0 mW | 100% | 3.4 mW |
| half (`half`, four PEs masked) | 71.2 mW | 63.5% | 2.1 mW |
| idle (`idle`, no traffic) | 5.4 mW | 4.8% | 0.6 mW |

Sign-off's own power run, with the SRAMs, reads 24.8 mW for the tile and
131.4 mW for the top with its tiles.

Release 2.1 against release 2.0 (run release-5 against run release-4):

| figure | release 2.0 | release 2.1 |
|---|---|---|
| sign-off setup / hold, tile | +0.310 / +0.074 ns | +0.289 / +0.077 ns |
| sign-off setup / hold, top, func slow | +0.279 / +0.282 ns | +0.278 / +0.245 ns |
| sign-off setup / hold, top, func fast | +2.027 / +0.100 ns | +2.027 / +0.100 ns |
| sign-off setup / hold, top, shift slow | +2.201 / +0.282 ns | +2.201 / +0.245 ns |
| sign-off setup / hold, top, shift fast | +3.163 / +0.100 ns | +3.163 / +0.100 ns |
| flat setup / hold, func slow (own) | +0.217 / +0.282 ns | +0.278 / +0.245 ns |
| clock insertion, slow (own) | 1.97 to 2.47 ns | 1.97 to 2.47 ns |
| clock skew, slow / fast (own) | 0.503 / 0.183 ns | 0.503 / 0.179 ns |
| worst clock-pin slew, typical corner (report) | 135.0 ps | 139.9 ps (a spare flop) |
| power, full / half / idle (standard cells, own) | 111.6 / 70.8 / 5.2 mW | 112.0 / 71.2 / 5.4 mW |
| power, sign-off | 130.8 mW | 131.4 mW |
| flops behind clock gates, tile / top | 98.9% / 97.1% | 98.9% / 96.9% |
| decap, tile / outside the tiles / in all | 200 / 911 / 1,711 pF | 191 / 891 / 1,656 pF |
| droop of the typical burst, charge for 5% | 8.3%, 141 pC | 8.5%, 146 pC |
| spares, tile / top | none | 338 cells in 25 groups / 855 cells in 64 groups |
| spare flops, tile / top | none | 13 / 23 |
| nets rerouted, tile / top | none | 182 / 240 |

No release cell moved, but the leaves that took a spare flop carry more
load. The top's slow-corner hold slack fell from +0.282 to +0.245 ns because
`spare_11_dff` hangs 157 um from a leaf driven by an `sg13g2_buf_1` that
clocked only `u_slice2.issue_mac`, whose clock now arrives 114 ps later.
The own flat setup slack rose from +0.217 to +0.278 ns because the port
budgets count from the register nearest the clock tree's mean arrival, and
the 75 spare flops moved that mean to another register (`runs/spares.rst`).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on the current release's levels, `pea_tile_spares` and `pea_top_spares`,
synthesis and release 2.0's layout flow of both levels at full size through
detailed routing and GDS, the spare stages of both levels, the route check
and the spare report (with its bad tile) on both levels with spares, the
sign-off command's early checks, the floorplan checker on release 2.0's
placed levels and on the final levels with spares (with their bad inputs),
and the equivalence of the routed netlists with spares with the RTL. Its
last line counts the steps that passed and failed. `.ci/run` installs GNU
make from Debian where it is missing and stops on any other missing tool.

Other targets: `make signoff` (release 2.1 from this checkout: both levels
of release 2.0 to GDS, the spare stages, the sign-off command on
`pea_tile_spares` and `pea_top_spares`, then the project's own checks on
the top with spares and the spare report; `SIGNOFF_FLAGS=--release` applies
the release bars), `make signoff-release-2.0`, `make signoff-release-1.2`
and `make signoff-release-1.1` (the same for the earlier releases),
`make spares-gds` (the levels with spares alone), `make spare-report`,
`make handoff` (the views of the top with spares for chip integration under
`build/handoff/`, with the list of spares), `make check-handoff` (each view
against its source), `make antenna-strict` (the stricter antenna run on
the top's GDS, about 35 minutes), `make spares-own-checks`, `make route` and
`make help`.

Tools it needs:

- `signoff`, the sign-off command, which judges the design. Only its SIGNOFF
  PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools, listed
  with their versions in [tools/README.rst](tools/README.rst), which also says
  which tool runs each step.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout with its Python
  module, Verilator, Python 3.11 and GNU make.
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
