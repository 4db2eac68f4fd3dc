# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The outputs meet the top's wires to the isolation registers at the die
# centre, up to about 300 um at 0.2 fF/um, which flat timing showed to slow
# a driver that was sized for 10 fF.
set_load 0.060 [get_ports {out_* sts_* mbist_err* scan_out*}]

# RESET
# rst_n asserts asynchronously and is released through the partition's own
# synchronizer, so it is bounded to one clk period in place of a budget, and
# has no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n]   ;# release within one period
set_false_path -hold -from [get_ports rst_n]                        ;# no hold on an asynchronous input

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# stream
set_input_delay {*}$clk_arrival -max $outside_ns [get_ports in_*]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports in_*]
set_output_delay {*}$clk_arrival -max $outside_ns [get_ports out_*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports out_*]

# configuration and status
set_input_delay {*}$clk_arrival -max $outside_ns [get_ports cfg_*]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports cfg_*]
set_output_delay {*}$clk_arrival -max $outside_ns [get_ports sts_*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports sts_*]

# memory BIST
set_input_delay {*}$clk_arrival -max $outside_ns [get_ports mbist_* -filter "direction == input"]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports mbist_* -filter "direction == input"]
set_output_delay {*}$clk_arrival -max $outside_ns [get_ports mbist_err*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports mbist_err*]

# test
set_input_delay {*}$clk_arrival -max $outside_ns [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_arrival -max $scan_outside_ns [get_ports scan_in*]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$clk_arrival -max $scan_outside_ns [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports scan_out*]
