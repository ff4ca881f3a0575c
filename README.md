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
`pea_top_spares`). Releases 2.2 and 2.3 mend faults of the top's RTL and
lay the top out again from the mended RTL.

![pea_top layout with spare cells](doc/pictures/pea_top_spares.png)

The routed top of release 2.3 (level `pea_top_spares`): the compact
outline, with the four tiles along the north, the feeder band under them,
and the twelve SRAMs upright in four rows along the south, facing each
other in pairs across the channels that hold their read registers, with a
passage through all four rows at the centre for the south pins. The 64
spare groups of the top and the 25 of each tile take 0.77 and 1.03 points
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

Release 2.3 is commit `5268ca7`. It mends a hang of release 2.2: a
`CLOAD` with every `CSTREAM` matched waited for a coefficient block whose
first beat the input buffer had taken behind a one-beat sample block that
waited for its bank, while the release that frees the bank was sent behind
the `CLOAD`. The stream input now takes no beat of a later block while a
sample block waits for its bank. The `coef` run has a test that failed on
release 2.2 and passes now (`runs/repair-2.rst`). The tile is unchanged.
The top was synthesized afresh and laid out as a new run by release 2.2's
flow with five mends that the new layout called for (scan stitch, tree
repair, memory and leaf clocks, setup and slew in the design rounds). A
clean clone was rebuilt to GDS and both levels were signed off with the
release bars in run release-7: `pea_tile_spares` and `pea_top_spares` gave
SIGNOFF PASS, and the project's own checks, the spare report and the RTL
checks passed, with `signoff/pending` empty. The hand-off views were written
and checked on the same build. The stricter antenna run on the top's GDS
found no marker (worst ratio 199.65, run antenna-6, on a build whose DEFs
equal release-7's). The record is `runs/release-7.rst`.

Release 2.2 is commit `a7017b7` (run release-6), with six faults of
release 2.1's top mended (`runs/repair-1.rst`), and `make signoff` at that
commit builds it. Release 2.1 is commit `4eb9f3c` (run release-5), release
2.0 `fbd650c` (run release-4), release 1.2 `bd45dd9` (run release-3) and
release 1.1 `a13589f` (run release-2). At commit `4eb9f3c`, `make signoff` builds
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
integration notes give its measured effect on timing; the `func` setup
margin covers it once but not three times), the decaps hold the
typical supply burst to about 8.4% droop and the chip must bring the rest,
no dynamic IR-drop analysis was run, the SRAMs' power is an estimate from
their typical-corner Liberty tables, and sign-off's `rtl` check rests on
random cycles for the multipliers' compare points. The capture runs do not
place an update or a second capture later than the fifth edge after a
capture (specification, known weaknesses). The cycles from a block's last
beat to the word that waits for it, given in the interface document, were
measured outside the bench (run repair-2), and no bench run checks them.
The top's spare groups in the SRAM channels hold no
flop, so a site there is up to 566 um from a spare flop, and the tile's
east edge is 241 um from one. The tile's spare flops sit behind finer clock
gates than the root gate alone (specification, Spare cells). No metal-only
change has yet been made on the spares.

## Targets and results

Every figure is from run release-7 at the levels with spares, `pea_tile`
for the tile (each of four) and `pea_top` for the top with its tiles.
Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless the row
says otherwise. "sign-off" is the sign-off command's run at that level,
"own" one of the project's checks, "report" the spare report.

| target (requirements) | limit | pea_tile | pea_top | from |
|---|---|---|---|---|
| core clock 153.6 MHz, setup slack | >= 0 ns | +0.289 ns | +0.097 ns (func; shift +1.551 ns) | sign-off, release-7 |
| hold slack, slow and fast | >= 0 ns | +0.077 ns | +0.070 ns | sign-off, release-7 |
| flat setup / hold across the hierarchy | >= 0 ns | | +0.095 / +0.238 ns (fast +2.010 / +0.071 ns) | own, both modes, release-7 |
| flat setup with the chip's metal fill (grounded, an upper bound) | >= 0 ns | | func +0.038 ns, shift +1.547 ns | own, release-7 |
| ring clock 25 MHz, scan shift 50 MHz | met | met | met | sign-off, release-7 |
| clock insertion, every flop and SRAM clock pin, spare flops included | <= 5.1 ns | | 2.19 to 2.78 ns (fast 0.88 to 1.11 ns) | own, flat, release-7 |
| clock skew | <= 0.7 ns | | 0.594 ns (fast 0.228 ns) | own, flat, release-7 |
| idle power / full load | <= 15% | | 4.7% | own, typical corner, release-7 |
| half the PEs masked / full load | <= 70% | | 63.6% | own, typical corner, release-7 |
| flops behind clock gates, spare flops included | >= 90% | 98.9% | 96.6% | own, release-7 |
| static IR drop (3% split 1.5 + 1.5) | <= 1.5% a level | 0.11% | 0.18% | sign-off, release-7 |
| tile utilization, final cells over core (fill and decap excluded, spares included) | 68% +- 1 | 68.4% | | own, release-7 |
| the top's rows, final cells over rows (fill and decap excluded, spares included) | | | 60.9% | own, release-7 |
| channels between tiles | <= 20 um | | 19.68 um | own, release-7 |
| outline | tile <= 0.43 mm2, die < 7 mm2 | 0.377 mm2 | 3.842 mm2 | sign-off, release-7 |
| compact outline (release 2.0 goal) | <= 3.9 mm2 | | 3.842 mm2 | sign-off goal, release-7 |
| no start cell moved or removed (release 2.1 goal) | 0 | 0 and 0 | 0 and 0 | sign-off goals, release-7 |
| nets rerouted by the spare stage (release 2.1 goal) | 212 tile, 348 top | 182 | 243 | sign-off goals, release-7 |
| 40-tap FIR, one output every five cycles | 5.0 cycles | | 5.000 (also with captures read back) | sign-off (bench `workload`, `capture`), release-7 |
| spare groups on the grid, every input tied, every spare flop clocked | all | 25 groups, 13 flops | 64 groups, 29 flops | report, release-7 |
| largest distance from a site to a group / a spare flop | 125 / 250 um tile, 160 / 600 um top | 102.8 / 240.5 um | 157.9 / 565.7 um | report, release-7 |
| decap, typical corner | | 191 pF | 906 pF outside the tiles | own count, release-7 |

Power at the typical corner (1.20 V, 25 C) from the testbench's activity on
the routed netlists, the decap cells' leakage and the spare flops' clock
pins included (own check, run release-7):

| load | standard cells | share of full load | SRAMs (estimate) |
|---|---|---|---|
| full (`workload`) | 112.0 mW | 100% | 3.4 mW |
| half (`half`, four PEs masked) | 71.2 mW | 63.6% | 2.1 mW |
| idle (`idle`, no traffic) | 5.3 mW | 4.7% | 0.6 mW |

Sign-off's own power run, with the SRAMs, reads 24.8 mW for the tile and
131.5 mW for the top with its tiles.

Release 2.3 against release 2.2 (run release-7 against run release-6):

| figure | release 2.2 | release 2.3 |
|---|---|---|
| synthesized top, cells / registers | 16,650 / 8,218 | 16,668 / 8,218 |
| sign-off setup / hold, tile | +0.289 / +0.077 ns | +0.289 / +0.077 ns |
| sign-off setup / hold, top, func slow | +0.319 / +0.326 ns | +0.097 / +0.239 ns |
| sign-off setup / hold, top, func fast | +2.116 / +0.105 ns | +2.044 / +0.070 ns |
| sign-off setup / hold, top, shift slow | +1.463 / +0.326 ns | +1.551 / +0.239 ns |
| sign-off setup / hold, top, shift fast | +2.898 / +0.105 ns | +2.924 / +0.070 ns |
| flat setup / hold, func slow (own) | +0.289 / +0.311 ns | +0.095 / +0.238 ns |
| clock insertion, slow (own) | 2.06 to 2.42 ns | 2.19 to 2.78 ns |
| clock skew, slow / fast (own) | 0.360 / 0.175 ns | 0.594 / 0.228 ns |
| power, full / half / idle (standard cells, own) | 113.0 / 72.2 / 5.8 mW | 112.0 / 71.2 / 5.3 mW |
| power, sign-off | 132.4 mW | 131.5 mW |
| flops behind clock gates, tile / top | 98.9% / 96.6% | 98.9% / 96.6% |
| decap, tile / outside the tiles / in all | 191 / 890 / 1,655 pF | 191 / 906 / 1,670 pF |
| spares in the top: cells, flops, nets rerouted | 864, 32, 252 | 861, 29, 243 |

The top's setup margin is now set by the output stream's read-pointer
decode, which fans out through a long buffer chain to the work registers,
and its skew by the read registers under the tree's gate copies. Release
2.2's layout was not evened by the tree repair (every round was undone) and
happened to come out with 0.360 ns of skew; this layout's tree before the
repair gave 0.932 ns, and the repair, the memory and leaf clock steps bring
it to 0.594 ns. For four of the top's flop spots the spare stage found no
free clock leaf in reach and no other group to take the flop, against one
in release 2.2, so the top holds 29 spare flops instead of 32 and the
farthest site from one is 566 um.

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
(the stricter antenna run on the top's GDS, about 20 minutes),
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
