source flow/common/platform.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib(typ) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib(typ) $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib

set reports $build_dir/reports
set views $build_dir/views
file mkdir $reports $views
set spef_file(slow) $views/$design.slow.spef
set spef_file(typ) $views/$design.typ.spef
set spef_file(fast) $views/$design.fast.spef

# TIMING SESSION OF ONE MODE
# Run by the main session below, with slow and fast loaded and the SPEF of
# each corner.
if {[info exists ::env(FINAL_MODE)]} {
  set mode $::env(FINAL_MODE)
  read_kit
  read_db $build_dir/6_final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file($corner)
  }
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$mode.sdc
  set_propagated_clock [all_clocks]

  foreach corner {slow fast} {
    puts [format "TIMING %s %s setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $mode $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      > $reports/6_final_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -scene $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      > $reports/6_final_${mode}_${corner}_hold.rpt
  }
  report_check_types -violators -max_slew -max_capacitance -max_fanout -min_pulse_width -digits 3 \
    > $reports/6_final_${mode}_limits.rpt
  set channel [open $reports/6_final_${mode}_limits.rpt]
  puts "TIMING $mode limit violations [regexp -all {VIOLATED} [read $channel]]"
  close $channel
  report_clock_latency -digits 3 > $reports/6_final_${mode}_latency.rpt
  if {$mode eq "func"} {
    source flow/common/metrics.tcl
    write_stage_metrics 6_final routed 1 router_violations $::env(FINAL_ROUTER) antenna_violations $::env(FINAL_ANTENNAS) wiring_faults $::env(FINAL_WIRING)
  }
  exit
}

# TIMING VIEW OF ONE CORNER
# Each Liberty view is written in a session that holds only its own corner,
# since with several loaded every view gets the slow clock-to-output. The
# constraints leave out the input driving cell, which the model would
# otherwise count into every arc.
if {[info exists ::env(FINAL_VIEW)]} {
  set corner $::env(FINAL_VIEW)
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  define_corners $corner
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $sram_lib($corner)
  read_db $build_dir/6_final.odb
  read_spef -corner $corner $spef_file($corner)
  set ::clock_tree_built 1
  read_sdc $views/sdc/${design}_func.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
  exit
}

read_kit
read_db $build_dir/5_2_eco.odb
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${design}_func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_kit_rc
set block [ord::get_db_block]

# FILL
# Decaps take every gap of four sites or more, and the two smallest fillers
# close the rest. The placer takes the widest cell that fits and, between
# cells of one width, the first listed, so fill_8 and fill_4 are left out.
source flow/common/fill.tcl
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
clear_decaps_at_metal1 $decap_cells $fill_cells
global_connect
check_placement

# CHECKS
set antennas [check_antennas -report_file $reports/6_final_antenna.rpt]
set wiring_faults [count_wiring_faults]
puts "CHECKS antennas $antennas, wiring faults $wiring_faults"

# LAYOUT AND NETLIST
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# PARASITICS
extract_corners $build_dir/6_final.def $views/$design

# GDS
set gds_file $views/$design.gds
exec $::env(PYTHON_EXE) flow/common/merge_gds.py \
  --def $build_dir/6_final.def --tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
  --lef $tech_lef --lef $cell_lef --lef $sram_lef --gds $cell_gds --gds $sram_gds \
  --allow-empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
  --top $design $gds_file >@ stdout 2>@ stderr

# The stage's figures come from the functional session, which reads the
# extracted parasitics of each corner.
set ::env(FINAL_ANTENNAS) $antennas
set ::env(FINAL_WIRING) $wiring_faults
# Fill adds no wire, so the router's count is the one of the ECO stage.
set channel [open $build_dir/5_2_eco.metrics]
if {![regexp {router_violations (\d+)} [read $channel] -> ::env(FINAL_ROUTER)]} {
  error "no router violation count in $build_dir/5_2_eco.metrics"
}
close $channel

# CONSTRAINTS FOR THE VIEWS
# Copies of the functional constraints without set_driving_cell, beside each
# other so that the mode file still finds the common one.
file mkdir $views/sdc
foreach name [list ${design}_func.sdc ${design}_common.sdc] {
  set channel [open constraints/$name]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open $views/sdc/$name w]
  puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
  close $channel
}
# The release of rst_n reaches only the partition's reset synchronizer, whose
# recovery check the model would turn into a setup and hold check at the
# top's asynchronous reset. The views leave it out, and the flat timing of
# both levels bounds the whole release path.
set channel [open $views/sdc/${design}_common.sdc a]
puts $channel "\nset_false_path -from \[get_ports rst_n\]   ;# asynchronous, bounded in flat timing"
close $channel

# SESSIONS OF THEIR OWN
# Each mode and each view runs in a fresh session of the same program.
foreach mode {func shift mbist} {
  set ::env(FINAL_MODE) $mode
  exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
  unset ::env(FINAL_MODE)
}
foreach corner {slow typ fast} {
  set ::env(FINAL_VIEW) $corner
  exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
  unset ::env(FINAL_VIEW)
}
