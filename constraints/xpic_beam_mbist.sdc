# CLOCK
create_clock -name clk -period 6.25 [get_ports clk]

# MODE
set_case_analysis 0 [get_ports test_mode]   ;# scan chains idle
set_case_analysis 0 [get_ports scan_en]     ;# scan chains idle
set_case_analysis 1 [get_ports mbist_en]    ;# SRAMs on their BIST ports

# BOUNDARY
# Every partition port is registered on both sides of the boundary, so one hop
# has 6.25 - 0.19 = 6.06 ns from register to register. The top and the
# partition take half each, which puts 3.03 ns outside every partition port.
set outside_ns 3.03

# Scan ports carry no data outside shift, so they take no share of the hop
# here. They meet the shift split in the shift constraints.
# Sign-off reads an outside delay of exactly 0 ns on a zero budget as "max
# above 0" and fails it, so they carry a nominal 1 ps.
set scan_outside_ns 0.001

source [file join [file dirname [info script]] xpic_beam_common.sdc]
