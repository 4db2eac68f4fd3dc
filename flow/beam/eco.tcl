source flow/common/platform.tcl
source flow/common/eco.tcl

read_kit
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
set_kit_rc

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set started [clock seconds]

extract_corners $build_dir/5_route.def $build_dir/5_2_eco_0
read_reroute_list flow/beam/eco_reroute.txt
report_eco_figures "before"

# ROUNDS
# Each round edits the netlist on the extracted wires, places the new cells,
# and routes only the nets that changed. A round that leaves nothing to mend
# ends the stage.
set rounds 0
set max_rounds 3
while {$rounds < $max_rounds} {
  set bare_ports [unbuffered_input_ports]
  if {![eco_needed $bare_ports]} {
    break
  }
  incr rounds
  report_eco_figures "round $rounds"

  start_eco_round
  buffer_input_ports $bare_ports
  buffer_output_ports [unbuffered_output_ports]
  buffer_slew_misses
  repair_design -slew_margin $eco_slew_margin -cap_margin 5
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin $eco_hold_margin
  if {[finish_eco_round $reports/5_2_eco_drc.rpt] == 0} {
    puts "ECO round $rounds changed nothing"
    break
  }

  write_def $build_dir/5_2_eco.def
  extract_corners $build_dir/5_2_eco.def $build_dir/5_2_eco_$rounds
}
report_eco_figures "after"

# SAVE
write_db $build_dir/5_2_eco.odb
write_def $build_dir/5_2_eco.def

# REPORTS
set violations [eco_router_violations $rounds]
set antennas [check_antennas -report_file $reports/5_2_eco_antenna.rpt]
set wiring_faults [count_wiring_faults]
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/5_2_eco_hold.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/5_2_eco_setup.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 3 > $reports/5_2_eco_limits.rpt
puts "ECO $rounds rounds, router violations $violations, antennas $antennas, wiring faults $wiring_faults,\
  [expr {[clock seconds] - $started}] s"

source flow/common/metrics.tcl
write_stage_metrics 5_2_eco routed 1 router_violations $violations antenna_violations $antennas \
  wiring_faults $wiring_faults eco_rounds $rounds unbuffered_input_ports [llength [unbuffered_input_ports]] \
  unbuffered_output_ports [llength [unbuffered_output_ports]]
