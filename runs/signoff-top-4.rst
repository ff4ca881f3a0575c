signoff-top-4: both levels pass on the route-4 build
====================================================

route-4 rebuilt both levels from an empty build folder at commit ``983ea89``.
It differs from route-3 in two layout-script changes: the SRAM row's centre
gap is centred again, and the top's memory clock step now removes a delay
buffer that drives nothing once the SRAM clock pin it served has moved up to
the parent net. Route-3's top held eleven such buffers. Their nets had no
parasitics, so the project's flat timing, clock tree and power scripts
stopped on them. Route-4's top has 24 delay buffers, each with a load.

The tile was signed off first (signoff-tile-3, ``-j 8``, 11 minutes), then the
top (signoff-top-4, ``-j 8 --record``, 32 minutes, 29 of them in DRC and
LVS). Verdicts::

    SIGNOFF PASS pea_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS pea_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures of the top::

    synth_cells=16369  die_area_um2=6.3373e+06  core_area_um2=6.2673e+06  cell_area_um2=8.117e+05
    setup_slack_ns=0.038114  hold_slack_ns=0.10839  power_mw=160.72  wire_length_um=4.5113e+06
    clock_skew_ns=0.452102  port_skew_ns=0.1695  ir_drop_pct=0.209

The three worst setup paths at the slow corner in func mode::

    0.0381  u_slice2.taps[2]  ->  u_slice1.operand[46]
    0.0903  u_slice2.taps[2]  ->  u_slice3.operand[5]
    0.0988  u_slice2.bus_out_address[2]  ->  u_slice3.bus_out_address[2]

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-2 (route-3, before the gap was centred)
     - signoff-top-4 (route-4)
   * - top setup, slow, func
     - -0.0097 ns, ``scan_in[6]`` to the scan data pin of
       ``u_slice3.feed_coef[17]``
     - +0.038 ns
   * - top hold
     - +0.114 ns (flow)
     - +0.108 ns
   * - verdict
     - FAIL: slack, record
     - PASS
   * - flat timing, slow, func (own check)
     - -0.062 ns on the same scan path
     - setup +0.064 ns, hold +0.305 ns
   * - flat insertion and skew, slow (own check)
     - 3.02 to 3.45 ns, 0.427 ns
     - 2.79 to 3.27 ns, 0.478 ns

signoff-top-3 was stopped before it ended, since it had started on a layout
that the flow was still replacing.

Notes that the report gives and that stay open, though they fail nothing:

- DRC ran without the kit's extra rules (``[decks] extra_rules = false``,
  above 10,000 cells), so density was not checked.
- The ``rtl`` check is not a full proof: the multipliers' compare points rest
  on 20,000 random cycles.
- Three top mutants survive (12, 108, 110), each listed under the
  specification's known weaknesses.
- The flow's route check warns of metal inside the clock trunk's double
  spacing at five places (first on ``clk_trunk_quarter0_clk``). The LEF's
  spacing holds there, and sign-off checks only that.

signoff-top-5 repeated the whole run at commit ``bb1d8be``, after the top's
constraints had learnt to leave out the input drivers for the hand-off views.
The flow rebuilt the top from those constraints into the same layout (the
final DEF holds the same statements), and the run gave the same verdict and
figures::

    SIGNOFF PASS pea_top: 30 passed; not applicable: frozen, rebuilt, faults, record
