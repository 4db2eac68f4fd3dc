# CLOCK
create_clock -name clk -period 25.0 [get_ports clk]

# MODE
set_case_analysis 1 [get_ports test_mode]   ;# clock gates open, resets held off
set_case_analysis 1 [get_ports scan_en]     ;# scan chains shift
set_case_analysis 0 [get_ports mbist_en]    ;# memory BIST off

# BOUNDARY
# At the shift rate one hop across the boundary has 25.0 - 0.19 = 24.81 ns,
# split in half between the top and the partition.
set outside_ns 12.4
set scan_outside_ns 12.4

source [file join [file dirname [info script]] xpic_beam_common.sdc]
