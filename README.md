# Gooding-PEA

Gooding-PEA is the switchable systolic/SIMD complex multiply-accumulate array
of a small-satellite SDR baseband chip. Eight processing elements in a 2 x 4
mesh run channel filters, FFT butterflies and beam-weight matrix products on
16-bit I/Q samples at 153.6 MHz, five clocks per sample at 30.72 Msps. It is
built in IHP SG13G2 as two levels: `pea_tile` (two PEs), hardened once and
placed four times, and `pea_top`, which holds the tiles, twelve SRAMs and the
feeders between them; from release 2.0 the top is laid out on a compact
outline (level `pea_top_compact`).

![pea_top layout, compact outline](doc/pictures/pea_top_compact.png)

The routed top of release 2.0 (level `pea_top_compact`): the four tiles
along the north, the feeder band under them, and the twelve SRAMs upright in
four rows along the south, facing each other in pairs across the channels
that hold their read registers, with a passage through all four rows at the
centre for the south pins. The picture is drawn by `doc/layout_picture.tcl`
from the release build's `build/compact/final.def`. Release 1.2's top
([picture](doc/pictures/pea_top.png)) stood its SRAMs in a column under each
tile.

## Status

Release 2.0 is commit `fbd650c`. It is release 1.2's function (the
RTL, model and testbench with the patches in `eco/`) and release 1.1's tile
on a compact outline of 3.842 mm2, 16% under release 1.2's 4.587 mm2. A
clean clone was rebuilt from synthesis to GDS and both levels signed off
with the release bars in run release-4: `pea_tile` gave SIGNOFF PASS and
`pea_top_compact` gave SIGNOFF PASS, with the outline goal of at most
3,900,000 um2 met and `signoff/pending` empty. The project's own checks on
the compact top and the checks of the hand-off views passed on the same
build. The record is `runs/release-4.rst`; the choice of the outline is in
`runs/compact-shape.rst` and the layout runs in `runs/compact-route-1.rst`.

Release 1.2 is commit `bd45dd9` (run release-3) and release 1.1 is
`a13589f` (run release-2). `make signoff-release-1.2` and
`make signoff-release-1.1` build them from this checkout. `make
signoff-release-1.2` was run in full on a clean clone for this release and
passed, with DEFs equal to release-3's; `make signoff-release-1.1` was not
run for it.

Not checked or not met: the clock skew meets its 0.7 ns limit but not the
specification's 0.3 ns aim, sign-off ran the kit's DRC deck without its extra
rules and without the density rules, the block carries no metal fill (the
integration notes give its measured effect on timing), the decaps hold the
typical supply burst to about 8.3% droop and the chip must bring the rest,
no dynamic IR-drop analysis was run, the SRAMs' power is an estimate from
their typical-corner Liberty tables, and sign-off's `rtl` check rests on
random cycles for the multipliers' compare points. The capture runs do not
place an update or a second capture later than the fifth edge after a
capture (specification, known weaknesses).

## Targets and results

Every `pea_top` figure is from the compact top of release 2.0 (run
release-4) and every `pea_tile` figure from the tile, which is release
1.1's. Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless the
row says otherwise. "sign-off" is the sign-off command's run at that level,
"own" one of the project's checks.

| target (requirements) | limit | pea_tile | pea_top (compact) | from |
|---|---|---|---|---|
| core clock 153.6 MHz, setup slack | >= 0 ns | +0.310 ns | +0.279 ns (func; shift +2.201 ns) | sign-off, release-4 |
| hold slack, slow and fast | >= 0 ns | +0.074 ns | +0.100 ns | sign-off, release-4 |
| flat setup / hold across the hierarchy | >= 0 ns | | +0.217 / +0.282 ns (fast +2.031 / +0.100 ns) | own, both modes, release-4 |
| flat setup with the chip's metal fill (grounded, an upper bound) | >= 0 ns | | func +0.194 ns, shift +2.197 ns | own, release-4 |
| ring clock 25 MHz, scan shift 50 MHz | met | met | met | sign-off, release-4 |
| clock insertion, every flop and SRAM clock pin | <= 5.1 ns | | 1.97 to 2.47 ns (fast 0.82 to 1.01 ns) | own, flat, release-4 |
| clock skew | <= 0.7 ns | | 0.503 ns (fast 0.183 ns) | own, flat, release-4 |
| idle power / full load | <= 15% | | 4.7% | own, typical corner, release-4 |
| half the PEs masked / full load | <= 70% | | 63.4% | own, typical corner, release-4 |
| flops behind clock gates | >= 90% | 98.9% | 97.1% | own, release-4 |
| static IR drop (3% split 1.5 + 1.5) | <= 1.5% a level | 0.11% | 0.17% | sign-off, release-4 |
| tile utilization, final cells over core (fill and decap excluded) | 68% +- 1 | 67.4% | | own, release-4 |
| the top's rows, final cells over rows (fill and decap excluded) | | | 60.0% | own, release-4 |
| channels between tiles | <= 20 um | | 19.68 um | own, release-4 |
| outline | tile <= 0.43 mm2, die < 7 mm2 | 0.377 mm2 | 3.842 mm2 | sign-off, release-4 |
| compact outline (release 2.0 goal) | <= 3.9 mm2 | | 3.842 mm2 | sign-off goal, release-4 |
| 40-tap FIR, one output every five cycles | 5.0 cycles | | 5.000 (also with captures read back) | sign-off (bench `workload`, `capture`), release-4 |
| cells at sign-off (synthesized, the top without its tiles) | | 13,599 | 16,539 | sign-off, release-4 |
| decap, typical corner | | 200 pF | 911 pF outside the tiles | own count, release-4 |

Power at the typical corner (1.20 V, 25 C) from the testbench's activity on
the routed netlists, the decap cells' leakage included (own check, run
release-4):

| load | standard cells | share of full load | SRAMs (estimate) |
|---|---|---|---|
| full (`workload`) | 111.6 mW | 100% | 3.4 mW |
| half (`half`, four PEs masked) | 70.8 mW | 63.4% | 2.1 mW |
| idle (`idle`, no traffic) | 5.2 mW | 4.7% | 0.6 mW |

Sign-off's own power run, with the SRAMs, reads 24.7 mW for the tile and
130.8 mW for the top with its tiles.

Release 2.0 against release 1.2 (run release-4 against run release-3):

| figure | release 1.2 | release 2.0 |
|---|---|---|
| die | 2,783.04 x 1,648.08 um, 4.587 mm2 | 2,747.04 x 1,398.60 um, 3.842 mm2 (-16.2%) |
| utilization of the top's rows | about 37% (0.73 of 1.97 mm2, after global routing) | 60.0% |
| sign-off setup slack, func / shift | +0.462 / +0.343 ns | +0.279 / +2.201 ns |
| sign-off hold slack | +0.077 ns | +0.100 ns |
| flat setup / hold, func slow | +0.310 / +0.179 ns | +0.217 / +0.282 ns |
| clock insertion, slow | 2.87 to 3.42 ns | 1.97 to 2.47 ns |
| clock skew, slow | 0.547 ns | 0.503 ns |
| power, full load (standard cells, own) | 113.1 mW | 111.6 mW |
| power, sign-off | 132.3 mW | 130.8 mW |
| decap outside the tiles | 1,183 pF | 911 pF |
| static IR drop | 0.116% | 0.17% |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on the current release's levels, `pea_tile` and `pea_top_compact`,
synthesis and the layout flow of both at full size through detailed routing
and GDS, the route check, the sign-off command's early checks on each placed
level, the floorplan checker (with its bad inputs) and the equivalence of
the routed netlists with the RTL. Its last line counts the steps that passed
and failed. `.ci/run` installs GNU make from Debian where it is missing and
stops on any other missing tool. Release 1.2's top is no longer in CI.

Other targets: `make signoff` (both levels of release 2.0 from this checkout
to GDS, the sign-off command on the tile and on the compact top, then the
project's own checks on the compact top; `SIGNOFF_FLAGS=--release` applies
the release bars), `make signoff-release-1.2` and `make signoff-release-1.1`
(the same for the earlier releases' tops), `make compact-gds` (the compact
top alone), `make handoff` (the views of the compact top for chip
integration under `build/handoff/`), `make check-handoff` (each view against
its source), `make antenna-strict` (the stricter antenna run on the compact
top's GDS, about 35 minutes), `make compact-own-checks`, `make route` and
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
