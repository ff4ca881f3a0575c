# Slice 0's bus valid flop, which drives the coefficient SRAM's enables and
# address select, takes its reset straight from the rst_n port
/^ *sg13g2_[a-z0-9_]* \\u_slice0\.bus_out_valid\$/,/);/s/\.RESET_B([^)]*)/.RESET_B(rst_n)/
