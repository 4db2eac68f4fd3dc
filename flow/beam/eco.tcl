source flow/common/platform.tcl
source flow/common/eco.tcl

read_kit
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
set_kit_rc

# SCAN OUTPUTS
# The scan outputs run on across the top's arm to the die's east edge, which
# takes the top about 0.6 ns of its share. A chain can end far from its
# scan_out pin, and its last flop then drove 100 fF of the partition's own
# wire at a 1.1 ns slew. The ECO holds the scan outputs to a slew limit and to
# a budget 1.3 ns tighter, which asks about 0.3 ns of the worst of them. Set
# in the constraints, such limits moved placement enough to overflow global
# routing, so only the ECO keeps to them.
set scan_out_lead 1.3
set_max_transition 0.30 [get_ports scan_out*]
set_output_delay {*}$clk_arrival -max [expr {$outside_ns + $scan_out_lead}] [get_ports scan_out*]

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
set_output_delay {*}$clk_arrival -max $outside_ns [get_ports scan_out*]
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
