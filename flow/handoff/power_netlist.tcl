set design $::env(DESIGN)
read_db $::env(BUILD_DIR)/6_final.odb

# Fillers hold no devices and are left out. Decaps stay, since their
# transistors are in the layout that LVS extracts.
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(NETLIST_FILE)

set channel [open $::env(NETLIST_FILE)]
set text [read $channel]
close $channel
foreach supply {VDD VSS} {
  if {![regexp "\\m$supply\\M" $text]} {
    error "$::env(NETLIST_FILE) has no $supply connection"
  }
}
puts "NETLIST $::env(NETLIST_FILE) of $design with supplies"
