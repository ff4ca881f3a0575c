# Gooding-PEA

Gooding-PEA is the switchable systolic/SIMD complex multiply-accumulate array
of a small-satellite SDR baseband chip. Eight processing elements in a 2 x 4
mesh run channel filters, FFT butterflies and beam-weight matrix products on
16-bit I/Q samples at 153.6 MHz, five clocks per sample at 30.72 Msps. It is
built in IHP SG13G2 as two levels: `pea_tile` (two PEs), hardened once and
placed four times, and `pea_top`, which holds the tiles, twelve SRAMs and the
feeders between them.

![pea_top layout](doc/pictures/pea_top.png)

The picture shows the routed top level of route-4: the four tiles along the
north, the feeder band and the SRAM row along the south. It is drawn by
`doc/layout_picture.tcl` from `build/top/final.def`.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless the row says
otherwise. Each names the run that made it (records in `runs/`). All come from
the route-4 build (commit `983ea89`).

| target (requirements) | limit | pea_tile | pea_top | run |
|---|---|---|---|---|
| core clock 153.6 MHz, setup slack | >= 0 ns | +0.030 ns | +0.038 ns | signoff-tile-3; signoff-top-4 |
| hold slack, slow and fast | >= 0 ns | +0.076 ns | +0.108 ns | signoff-tile-3; signoff-top-4 |
| flat setup / hold across the hierarchy | >= 0 ns | | +0.064 / +0.080 ns | route-4 (own check, both modes and corners) |
| ring clock 25 MHz, scan shift 50 MHz | met | met | met | signoff-tile-3; signoff-top-4 |
| clock insertion, every flop and SRAM clock pin | <= 5.1 ns | | 2.79 to 3.27 ns | route-4 (own check, flat) |
| clock skew | <= 0.7 ns | | 0.478 ns | route-4 (own check, flat) |
| idle power / full load | <= 15% | | 4.5% | route-4 (own check, 142.2 mW full) |
| half the PEs masked / full load | <= 70% | | 62.1% | route-4 (own check) |
| flops behind clock gates | >= 90% | 98.9% | 97.2% | route-4 (own check) |
| static IR drop (3% split 1.5 + 1.5) | <= 1.5% a level | pass | 0.21% | signoff-tile-3; signoff-top-4 |
| tile utilization | 68% | **29.0% at floorplan, 36.2% final (open)** | | route-4 (own check) |
| channels between tiles | <= 20 um | | 19.68 um | route-4 (own check) |
| outline | < 7 mm2 | 0.788 mm2 | 6.337 mm2 | signoff-tile-3; signoff-top-4 |
| 40-tap FIR, one output every five cycles | 5.0 cycles | | 5.000 | bench `workload` |
| cells, first synthesis (planned 22,000 / 27,000) | | 13,811 | 15,067 | synth-1 |
| cells, at sign-off (synthesized, the top without its tiles) | | 13,598 | 16,369 | signoff-tile-3; signoff-top-4 |

## Status

At commit `bb1d8be` both levels give SIGNOFF PASS: `pea_tile` in run
signoff-tile-3 (on the same tile since `983ea89`) and `pea_top` in run
signoff-top-5, recorded in `runs/signoff.csv`. The design is still not
handed off, because three items stay open in `signoff/pending`:

- The tile's 68% utilization target is missed. The tile routes only at 29%
  at the floorplan (36.2% final), because its four 80-bit switch words need
  about 320 horizontal tracks at every cut (route-1), and the sign-off limits
  stop the tile's routing at Metal4, which leaves Metal3 and Metal1 as its only
  horizontal signal layers. The outline was derived from routability instead.
- The flow's own route check reads the tile at -0.008 ns, where sign-off reads
  +0.030 ns, since it scales one extraction per corner.
- The GDS has no metal or Activ fill, so the kit's density rules, which
  sign-off leaves out, fail (run density-tile). Fill is left to chip assembly.

Sign-off ran DRC without the kit's extra rules, and its
`rtl` check rests on random cycles for the multipliers' compare points
(`runs/signoff-top-4.rst`).

The RTL is frozen at `eb97563`; from there an RTL change needs a reason from a
report, a review or a failing test. The project's own checks
(`make own-checks`) cover what the sign-off command does not measure: flat
timing, clock insertion and skew, tile utilization and channels, the power
ratios, a four-state check of the control outputs after reset, and a
scan-shift simulation of every chain. All pass on route-4 except tile
utilization.


## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis and the layout flow at full size through
detailed routing and GDS, the route check (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies, unrouted nets, router DRC
markers and negative slack that `signoff/pending` does not list), the
sign-off command's early checks on each placed level, the floorplan checker
and the equivalence of the routed netlists with the RTL. Its last line counts
the steps that passed and failed. `.ci/run` installs GNU make from Debian
where it is missing and stops on any other missing tool.

Other targets: `make cases` (regenerate the vectors), `make bench` (all
testbench runs), `make synth`, `make place`, `make route`, `make own-checks`,
`make signoff` (both levels from this checkout to GDS, the sign-off command
at each level, the tile first, then the project's own checks), `make handoff`
(the views for chip integration under `build/handoff/`: GDS, LEF, netlists,
Liberty and parasitics for each corner, and the constraints of each mode) and
`make help`.

Tools it needs:

- `signoff`, the sign-off command, which judges the design; only its
  SIGNOFF PASS is a sign-off.
- The synthesis, place-and-route, simulation and equivalence tools listed
  with their versions in [tools/README.rst](tools/README.rst), which also says
  which tool runs each step.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator,
  Python 3.11 and GNU make.
- The IHP SG13G2 kit in `$PDK_ROOT`, with its SRAM macros.

`build/` holds every result and is not committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan,
  clocking, budgets and sizes.
- [doc/interface.rst](doc/interface.rst): everything visible at the ports and
  registers, the operation word, the ring map and the flow control.
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases
  and what covers them.
- [doc/integration.rst](doc/integration.rst): the hand-off views, the physical
  boundary, clocks and budgets, test access and what the chip must add.
- [runs/](runs/): the run table and the records of runs that decided
  something.
- [signoff/](signoff/): the sign-off configurations, the locked limits and the
  list of open items (`signoff/pending`).
