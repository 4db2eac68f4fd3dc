source flow/common/platform.tcl

read_kit
read_db $build_dir/4_cts.odb
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${design}_func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_kit_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set started [clock seconds]

# PORT DIODES
# The top sees this partition through its abstract, which keeps no antenna
# check behind the pins. A diode beside each input pin protects the gates
# inside from the top's wires.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diode_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diode_count]"]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
global_connect
detailed_placement
check_placement
puts "PORT DIODES $diode_count"

# GLOBAL ROUTE
# Metal2 keeps most of its tracks, because vertical wires between the bands
# can only pass the SRAM rows in the column gap. TopMetal1 and Metal4 get no
# cut, since the straps already take their share of TopMetal1. Metal3 is the
# bands' main horizontal layer, and at 63% utilization half its tracks left
# 110 overflowing edges there.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.00

proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

set congestion_report $reports/5_route_congestion.rpt
file delete $congestion_report
# Every net is routed without timing. Routed by slack, the router took the
# late nets into the south row's SRAM off TopMetal1, the one layer that
# crosses the SRAM rows, and around the rows instead: one address net to the
# fifth tap SRAM ran 3.6 mm on Metal3 and Metal4 (0.68 pF, -1.38 ns), where
# routed without timing it crossed on TopMetal1 at 0.05 pF (+2.15 ns).
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion_report -verbose \
  -critical_nets_percentage 0

# REPAIR ON GLOBAL ROUTES
# Nets that cross an SRAM row detour around its blocked layers or climb to
# TopMetal1 over it, which the placement estimate does not see: the SRAM
# enables' nets came to 0.26 to 0.52 pF and missed setup by 3 ns. They are
# buffered on the global routes, and the design is routed afresh.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.10
detailed_placement
check_placement
file delete $congestion_report
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion_report
set overflow [overflow_edges $congestion_report]

# ANTENNAS ON GLOBAL ROUTES
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

estimate_parasitics -global_routing
set global_setup [sta::worst_slack -max]
set global_hold [sta::worst_slack -min]
puts [format "GLOBAL ROUTE overflow edges %d, setup %.3f ns, hold %.3f ns, %d s" \
  $overflow $global_setup $global_hold [expr {[clock seconds] - $started}]]
report_wire_length -summary -global_route
report_checks -path_delay max -slack_max 0 -sort_by_slack -group_path_count 30 -endpoint_path_count 1 -fields {cap slew fanout} \
  > $reports/5_1_grt_setup.rpt
write_db $build_dir/5_1_grt.odb

# The SRAM column gap is the one place where demand passes the adjusted
# capacity, by a track or two an edge with free tracks left, and detailed
# routing closes it. Setup is repaired on extracted wires after detailed
# routing rather than here, so a miss of up to a tenth of the period on
# global routes is taken on. More overflow or a larger miss stops the run.
set period 6.25
set overflow_limit 50
if {$overflow > $overflow_limit || $global_setup < -0.10 * $period} {
  error "global route not ready for detailed routing: $overflow overflow edges, setup [format %.3f $global_setup] ns"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -droute_time_limit 5400 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "DETAILED ROUTE $violations violations, [expr {[clock seconds] - $started}] s"

# Antennas that the router could not cure get diodes and one more route.
if {[check_antennas -report_file $reports/5_route_antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_time_limit 1800
  set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]

# CORNER PARASITICS
# The platform's extraction rules are nominal. The slow and fast corners
# read the nominal extraction with the capacitance unit scaled by the spread
# of the kit's maximum and minimum rule sets (+12 and -12 percent).
proc read_corner_parasitics {stem} {
  global rcx_rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $stem.spef
  set channel [open $stem.spef]
  set spef [read $channel]
  close $channel
  regexp {\*C_UNIT ([0-9.eE+-]+) (\w+)} $spef -> unit_value unit_name
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $stem.$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT [^\n]*} $spef "*C_UNIT [expr {$unit_value * $scale}] $unit_name"]
    close $channel
    read_spef -corner $corner $stem.$corner.spef
  }
}

# REPAIR ON EXTRACTED WIRES
# The repair extracts nominal wires, which cost about 0.25 ns less on the
# worst paths than the slow corner's, so setup is repaired with that much in
# hand. Hold keeps 0.15 ns, which leaves the 0.1 ns that the SRAM inputs
# need once the fast corner's lighter wires are read. Pins that break their load limit only at the slow corner then get a
# limit lowered by the same 12 percent for a further round of repair, whose
# new buffers keep that share of their own limit in hand.
set repair_args [list -setup_margin 0.30 -hold_margin 0.15 -extract_args [list -ext_model_file $rcx_rules -exact] \
  -design_args {-cap_margin 12}]
repair_extracted {*}$repair_args

for {set round 1} {$round <= 3} {incr round} {
  read_corner_parasitics $build_dir/5_route
  with_output_to_variable text {report_check_types -violators -max_capacitance -scene slow -digits 4}
  set overloaded {}
  foreach {line name limit} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [sta::find_pin $name]
    set_max_capacitance [expr {$limit / 1.12}] $pin
    lappend overloaded $pin $limit
  }
  puts "ROUTE [expr {[llength $overloaded] / 2}] pins over their load limit at the slow corner"
  if {[llength $overloaded] == 0} break
  repair_extracted {*}$repair_args
  foreach {pin limit} $overloaded {
    set_max_capacitance $limit $pin
  }
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]

# SAVE
# The database is written ahead of extraction, which drops the router's patches.
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# REPORTS
report_wire_length -summary -detailed_route
set wiring_faults [count_wiring_faults]
read_corner_parasitics $build_dir/5_route

puts [format "ROUTE setup slow %.3f ns (TNS %.3f), hold fast %.3f ns (TNS %.3f)" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 3 > $reports/5_route_setup.rpt
report_checks -path_delay min -scene fast -fields {slew cap fanout} -digits 3 > $reports/5_route_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 3 > $reports/5_route_limits.rpt
set channel [open $reports/5_route_limits.rpt]
set limit_violations [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "ROUTE limit violations $limit_violations"
puts "ROUTE violations $violations, antennas $antennas, wiring faults $wiring_faults, [expr {[clock seconds] - $started}] s"

source flow/common/metrics.tcl
write_stage_metrics 5_route routed 1 router_violations $violations antenna_violations $antennas wiring_faults $wiring_faults
