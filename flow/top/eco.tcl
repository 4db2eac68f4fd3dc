source flow/common/platform.tcl
source flow/common/eco.tcl

read_kit
source flow/top/stage.tcl
read_beam_views
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_corner_rc
constrain_unmodelled_inputs

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set started [clock seconds]

extract_corners $build_dir/5_route.def $build_dir/5_2_eco_0 [list $beam_lef]
report_eco_figures "before"

# HOLD AT THE INPUT PORTS
# The budgets of the channel and scan inputs count from a reference register
# near the mean clock arrival, with no reconvergence credit. The tree nets'
# coupling moves that register early and a port register late, each by up to
# 13 percent of its latency (Specification, Clock trees), so hold at these
# ports is repaired with twice that taken off their minimum delay.
set tree_shift 0.13

proc repair_hold_at_ports {margin} {
  global tree_shift
  lassign [at_mean_arrival clk] - clock - reference
  set extra [expr {2.0 * $tree_shift * [clock_arrival $reference fast]}]
  set ports [get_ports {chn_* scan_in*}]
  puts [format "HOLD input ports repaired with %.3f ns off their minimum delay" $extra]
  set_input_delay -clock $clock -reference_pin $reference -min [expr {-$extra}] $ports
  repair_timing -hold -hold_margin $margin
  set_input_delay -clock $clock -reference_pin $reference -min 0.0 $ports
}

# ROUNDS
# As in the partition, with the partitions' diodes added again for nets that
# repair split.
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
  repair_hold_at_ports $eco_hold_margin
  puts "PARTITION DIODES [add_beam_diodes beam_eco${rounds}_diode] added after repair"
  global_connect
  if {[finish_eco_round $reports/5_2_eco_drc.rpt] == 0} {
    puts "ECO round $rounds changed nothing"
    break
  }

  write_def $build_dir/5_2_eco.def
  extract_corners $build_dir/5_2_eco.def $build_dir/5_2_eco_$rounds [list $beam_lef]
}
report_eco_figures "after"

# SAVE
write_db $build_dir/5_2_eco.odb
write_def $build_dir/5_2_eco.def

# REPORTS
set violations [eco_router_violations $rounds]
set antennas [check_antennas -report_file $reports/5_2_eco_antenna.rpt]
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/5_2_eco_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/5_2_eco_setup.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 3 > $reports/5_2_eco_limits.rpt
puts "ECO $rounds rounds, router violations $violations, antennas $antennas, [expr {[clock seconds] - $started}] s"

# PICTURES
lassign [arm_span] arm_bottom arm_top
draw_stage 5_2_eco $arm_bottom $arm_top

source flow/common/metrics.tcl
write_stage_metrics 5_2_eco routed 1 router_violations $violations antenna_violations $antennas \
  eco_rounds $rounds unbuffered_input_ports [llength [unbuffered_input_ports]] \
  unbuffered_output_ports [llength [unbuffered_output_ports]]
