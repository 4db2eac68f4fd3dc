# CLOCKS
# The tester pulses both clocks together at the shift rate, and chain 41
# passes from clk flops to ring_clk flops, so the two clocks are timed against
# each other here, hold included.
create_clock -name clk -period 25.0 [get_ports clk]
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]

# MODE
set_case_analysis 1 [get_ports test_mode]   ;# clock gates open, resets held off
set_case_analysis 1 [get_ports scan_en]     ;# scan chains shift
set_case_analysis 0 [get_ports mbist_en]    ;# memory BIST off

# BUDGETS
set in_ns 5.0
set out_ns 5.0
set ring_ns 5.0
set scan_ns 5.0

source [file join [file dirname [info script]] xpic_top_common.sdc]

# RING TO CLK
# The only scan hop between the clocks runs from clk to ring_clk (chain 41)
# and keeps its hold check. Paths from ring_clk to clk are the functional
# crossing, which shifting never exercises, so they keep the crossing bound
# of the functional modes.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]   ;# request, held word
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]                       ;# unrelated in capture
