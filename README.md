# Gooding-PEA

Gooding-PEA is the switchable systolic/SIMD complex multiply-accumulate array
of a small-satellite SDR baseband chip. Eight processing elements in a 2 x 4
mesh run channel filters, FFT butterflies and beam-weight matrix products on
16-bit I/Q samples at 153.6 MHz, five clocks per sample at 30.72 Msps. It is
built in IHP SG13G2 as two levels: `pea_tile` (two PEs), hardened once and
placed four times, and `pea_top`, which holds the tiles, twelve SRAMs and the
feeders between them.

![pea_top layout](doc/pictures/pea_top.png)

The routed top of release 1.1: the four tiles along the north, and under each
tile a column with its slice's SRAMs, the two sample banks turned at its sides
and the coefficient bank at its foot. The picture is drawn by
`doc/layout_picture.tcl` from the release build's `build/top/final.def`.
Release 1.2 changes only cells in the ring's band below the tiles
([before](doc/pictures/eco1_ring_before.png),
[after](doc/pictures/eco1_ring_after.png)).

## Status

Release 1.2 is commit `bd45dd9`. It is release 1.1's tile and routed
top with ECO 1 applied: a capture reads the active configuration back
through the ring (interface document, configuration ring). A clean clone was
rebuilt to GDS, the ECO applied and both the tile and the ECO'd top signed
off with the release bars in run release-3: `pea_tile` gave SIGNOFF PASS
(29 items passed) and `pea_top_eco1` gave SIGNOFF PASS (31 items passed),
with nothing open and `signoff/pending` empty. The ECO added 203 cells
(goal at most 250), moved none (goal 0), removed 11 and rerouted 463 nets
(goal at most 600). No port, pin, macro or tile changed. The project's own
checks on the ECO'd top and the checks of the hand-off views passed on the
same build. The record is `runs/release-3.rst`, and the ECO's method and
trials are in `runs/eco1-layout-1.rst`.

Release 1.1 is commit `a13589f` (run release-2). `rtl/`, `tb/`, `model/`
and `tests/cases/` still build it unchanged, and `make signoff-release-1.1`
signs off its top; the ECO's RTL, model and testbench changes are patches in
`eco/` that make applies to a copy under `build/eco1/src`.

Not checked or not met: the clock skew meets its 0.7 ns limit but not the
specification's 0.3 ns aim, sign-off ran the kit's DRC deck without its extra
rules and without the density rules, the block carries no metal fill (the
integration notes give its measured effect on timing), the decaps hold the
typical supply burst to about 7.8% droop and the chip must bring the rest, no
dynamic IR-drop analysis was run, the SRAMs' power is an estimate from their
typical-corner Liberty tables, and sign-off's `rtl` check rests on random
cycles for the multipliers' compare points. The capture runs do not place
an update or a second capture later than the fifth edge after a capture
(specification, known weaknesses).

## Targets and results

Every `pea_top` figure is from the ECO'd top of release 1.2 (run release-3 at
commit `bd45dd9`; its layout equals run eco1-layout-1's) and every
`pea_tile` figure from the tile, which is release 1.1's. Figures are at the
slow corner (1.08 V, 125 C) with 5% OCV unless the row says otherwise.
"sign-off" is the sign-off command's run at that level, "own" one of the
project's checks.

| target (requirements) | limit | pea_tile | pea_top | from |
|---|---|---|---|---|
| core clock 153.6 MHz, setup slack | >= 0 ns | +0.310 ns | +0.343 ns (shift; func +0.462 ns) | sign-off |
| hold slack, slow and fast | >= 0 ns | +0.074 ns | +0.077 ns | sign-off |
| flat setup / hold across the hierarchy | >= 0 ns | | +0.310 / +0.179 ns (fast +1.961 / +0.077 ns) | own, both modes |
| flat setup with the chip's metal fill (grounded, an upper bound) | >= 0 ns | | func +0.289 ns, shift +0.286 ns | own |
| ring clock 25 MHz, scan shift 50 MHz | met | met | met | sign-off |
| clock insertion, every flop and SRAM clock pin | <= 5.1 ns | | 2.87 to 3.42 ns (fast 1.14 to 1.41 ns) | own, flat |
| clock skew | <= 0.7 ns | | 0.547 ns (fast 0.272 ns) | own, flat |
| idle power / full load | <= 15% | | 5.0% | own, typical corner |
| half the PEs masked / full load | <= 70% | | 64.0% | own, typical corner |
| flops behind clock gates | >= 90% | 98.9% | 97.1% | own |
| static IR drop (3% split 1.5 + 1.5) | <= 1.5% a level | 0.106% | 0.116% | sign-off |
| tile utilization, final cells over core (fill and decap excluded) | 68% +- 1 | 67.4% | | own |
| channels between tiles | <= 20 um | | 19.68 um | own |
| outline | tile <= 0.43 mm2, die < 7 mm2 | 0.377 mm2 | 4.587 mm2 | sign-off |
| 40-tap FIR, one output every five cycles | 5.0 cycles | | 5.000 (also with captures read back) | sign-off (bench `workload`, `capture`) |
| ECO 1: cells added, moved, nets rerouted | <= 250, 0, <= 600 | | 203, 0, 463 | sign-off (frozen) |
| cells at sign-off (synthesized, the top without its tiles) | | 13,599 | 16,539 | sign-off |
| decap, typical corner (derivation in the specification) | | 200 pF | about 1,183 pF outside the tiles | own |

Power at the typical corner (1.20 V, 25 C) from the testbench's activity on
the routed netlists, the decap cells' leakage included (own check, run
release-3):

| load | standard cells | share of full load | SRAMs (estimate) |
|---|---|---|---|
| full (`workload`) | 113.1 mW | 100% | 3.4 mW |
| half (`half`, four PEs masked) | 72.3 mW | 64.0% | 2.1 mW |
| idle (`idle`, no traffic) | 5.6 mW | 5.0% | 0.6 mW |

Sign-off's own power run, with the SRAMs, reads 24.7 mW for the tile and
132.3 mW for the top with its tiles.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, synthesis and the layout flow at full size through detailed
routing and GDS, the route check, the sign-off command's early checks on each
placed level, the floorplan checker and the equivalence of the routed
netlists with the RTL. Its last line counts the steps that passed and failed.
`.ci/run` installs GNU make from Debian where it is missing and stops on any
other missing tool.

It also runs the function checks of the ECO configuration
(`signoff/pea_top_eco1.toml`) on the patched copy.

Other targets: `make signoff` (both levels from this checkout to GDS, ECO 1
on the routed top, the sign-off command on the tile and on the ECO'd top,
then the project's own checks on the ECO'd top; `SIGNOFF_FLAGS=--release`
applies the release bars), `make signoff-release-1.1` (the same for release
1.1's top), `make eco-gds` (the ECO alone), `make handoff` (the views of the
ECO'd top for chip integration under `build/handoff/`), `make check-handoff`
(each view against its source), `make antenna-strict` (the stricter antenna
run on the ECO'd top's GDS, about 35 minutes), `make own-checks`,
`make route` and `make help`.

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
