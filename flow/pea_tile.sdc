# pea_tile constraints, func or shift by PEA_MODE
source /opt/signoff/sdc.tcl

set mode $::env(PEA_MODE)
if {$mode ni {func shift}} {
    error "PEA_MODE is $mode, expected func or shift"
}

# clk
if {$mode eq "func"} {
    set clk_period 6.51
} else {
    set clk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers are left out of the timing views (PEA_VIEWS) because the model
# would count the driver into every arc.
if {![info exists ::env(PEA_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Data edges are capped at 0.8 ns, well under the library's 2.5 ns, so long
# nets get repeaters in every repair and their extracted delay stays near
# the estimate.
set_max_transition 0.8 [current_design]

set outside [at_mean_arrival clk]

# switch links to the neighbour tiles
# The input delay is the sender's 1.10 ns to its pin, 0.05 ns of channel and
# 0.31 ns for skew and derate on unshared clock paths, which leaves 4.85 ns
# inside.
set switch_in [get_ports {sw_w_in[*] sw_e_in[*]}]
set switch_out [get_ports {sw_w_out[*] sw_e_out[*]}]
set_input_delay {*}$outside -max 1.46 $switch_in
set_input_delay {*}$outside -min 0.0 $switch_in
set_output_delay {*}$outside -max 5.21 $switch_out
set_output_delay {*}$outside -min 0.0 $switch_out

# south edge, slice registers below
set south_in [get_ports {feed_* issue_* cfg_* rst_n scan_in[*]}]
set south_out [get_ports {res_* scan_out[*]}]
set_input_delay {*}$outside -max 3.00 $south_in
set_input_delay {*}$outside -min 0.0 $south_in
set_output_delay {*}$outside -max 4.31 $south_out
set_output_delay {*}$outside -min 0.0 $south_out

if {[info exists ::env(PEA_SCAN_EN_FREE)] && $mode eq "func"} {
    set_input_delay {*}$outside -max 3.00 [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

    # scan_en only switches in shift mode, whose 20 ns period spans three
    # core cycles, so its paths get that much time and no more.
    set_multicycle_path -setup 3 -from [get_ports scan_en]
    set_multicycle_path -hold 2 -from [get_ports scan_en]
}
