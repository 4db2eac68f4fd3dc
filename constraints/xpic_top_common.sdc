# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports rtr_*]

# RESETS
# rst_n and ring_rst_n assert asynchronously and are released through reset
# synchronizers (each partition has its own for rst_n), so they are bounded to
# one clk period in place of a budget, and have no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]   ;# release within one period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]                        ;# no hold on asynchronous inputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# channelizer, west edge
set_input_delay {*}$clk_arrival -max $in_ns [get_ports chn_*]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports chn_*]

# beam router, east edge
set_output_delay {*}$clk_arrival -max $out_ns [get_ports rtr_*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports rtr_*]

# configuration ring, south edge
set_input_delay {*}$ring_arrival -max $ring_ns [get_ports {ring_din ring_capture ring_update}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_din ring_capture ring_update}]
set_output_delay {*}$ring_arrival -max $ring_ns [get_ports ring_dout]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_dout]

# memory BIST, south edge
set_input_delay {*}$clk_arrival -max $in_ns [get_ports mbist_en]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports mbist_en]
set_output_delay {*}$clk_arrival -max $out_ns [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {mbist_done mbist_fail}]

# test
set_input_delay {*}$clk_arrival -max $in_ns [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {test_mode scan_en}]

# Chains 0 to 41 start on clk flops. Chain 41 ends on the ring_clk flops, so
# scan_out[41] counts from ring_clk.
set clk_scan_out {}
for {set chain 0} {$chain < 41} {incr chain} {
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_arrival -max $scan_ns [get_ports scan_in*]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$clk_arrival -max $scan_ns [get_ports $clk_scan_out]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports $clk_scan_out]
set_output_delay {*}$ring_arrival -max $scan_ns [get_ports {scan_out[41]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[41]}]
