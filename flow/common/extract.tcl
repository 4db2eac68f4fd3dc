source flow/common/platform.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set stem $::env(EXTRACT_STEM)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $stem.typ.spef

# CORNERS
# The date line is left empty, so that the same layout gives the same bytes.
set channel [open $stem.typ.spef]
set spef [read $channel]
close $channel
if {[regsub {\*DATE "[^"\n]*"} $spef {*DATE ""} spef] != 1} {
  error "no DATE line in $stem.typ.spef"
}
set channel [open $stem.typ.spef w]
puts -nonewline $channel $spef
close $channel
if {![regexp {\*C_UNIT ([0-9.eE+-]+) (\w+)} $spef -> unit_value unit_name]} {
  error "no C_UNIT in $stem.typ.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set channel [open $stem.$corner.spef w]
  puts -nonewline $channel [regsub {\*C_UNIT [^\n]*} $spef "*C_UNIT [expr {$unit_value * $scale}] $unit_name"]
  close $channel
}
