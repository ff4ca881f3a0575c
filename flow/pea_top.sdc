# pea_top constraints, func or shift by PEA_MODE
source /opt/signoff/sdc.tcl

set mode $::env(PEA_MODE)
if {$mode ni {func shift}} {
    error "PEA_MODE is $mode, expected func or shift"
}

# clk and clk_ring
if {$mode eq "func"} {
    set clk_period 6.51
    set ring_period 40.0
} else {
    set clk_period 20.0
    set ring_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [get_clocks {clk clk_ring}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk clk_ring}]

# Test pins are held static in each mode. The layout flow sets
# PEA_SCAN_EN_FREE to keep scan_en live, so the shift paths get hold repair
# with the func paths.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
    if {![info exists ::env(PEA_SCAN_EN_FREE)]} {
        set_case_analysis 0 [get_ports scan_en]
    }
} else {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Crossings between clk and clk_ring pass only through the ring's pea_sync
# handshakes, whose data holds still while the request crosses.
# Bounding their delay by the faster clock's period lets the data settle
# before the synchronized request samples it. Hold is not checked because
# the two clocks have no fixed phase.
set crossing_bound $clk_period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# The resets assert without a clock and release through pea_reset_sync, so
# only their delay to the synchronizers is bounded, and hold is not checked
# against a clock they don't follow.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# Drivers are left out of the hand-off views (PEA_VIEWS) because the model
# would count the driver into every arc.
if {![info exists ::env(PEA_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [get_ports {s_axis_* m_axis_* scan_out[*]}]
set_load 0.020 [get_ports {op_* ring_*}]

# Data edges are capped at 0.8 ns, well under the library's 2.5 ns, so long
# nets get repeaters in every repair and their extracted delay stays near
# the estimate.
set_max_transition 0.8 [current_design]

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival clk_ring]

# stream in, west edge
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_clock -max 2.6 $stream_in
set_input_delay {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max 2.6 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# stream out, east edge
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 2.9 $stream_out
set_output_delay {*}$core_clock -min 0.0 $stream_out
set_input_delay {*}$core_clock -max 2.9 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# operation port, south centre
set op_in [get_ports {op_data[*] op_valid}]
set_input_delay {*}$core_clock -max 3.3 $op_in
set_input_delay {*}$core_clock -min 0.0 $op_in
set_output_delay {*}$core_clock -max 3.3 [get_ports op_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports op_ready]

# configuration ring, south centre
set ring_in [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 16.0 $ring_in
set_input_delay {*}$ring_clock -min 0.0 $ring_in
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# scan ports, south centre
# The tester gets 40% of the period on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max [expr {0.4 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

if {[info exists ::env(PEA_SCAN_EN_FREE)] && $mode eq "func"} {
    set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

    # scan_en only switches in shift mode, whose 20 ns period spans three
    # core cycles, so its paths get that much time and no more.
    set_multicycle_path -setup 3 -from [get_ports scan_en]
    set_multicycle_path -hold 2 -from [get_ports scan_en]
    set_max_delay -ignore_clock_latency [expr {3 * $clk_period}] -from [get_ports scan_en] -to [get_clocks clk_ring]
}
