source flow/common/platform.tcl
source flow/top/stage.tcl

set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib(typ) $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
set reports $build_dir/reports
set views $build_dir/views
file mkdir $reports $views
foreach corner {slow typ fast} {
  set spef_file($corner) $views/$design.$corner.spef
}

# TIMING SESSION OF ONE MODE
# Run by the main session below, with slow and fast loaded and the SPEF of
# each corner.
if {[info exists ::env(FINAL_MODE)]} {
  set mode $::env(FINAL_MODE)
  read_kit
  read_beam_views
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
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      > $reports/6_final_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      > $reports/6_final_${mode}_${corner}_hold.rpt
  }
  report_check_types -violators -max_slew -max_capacitance -max_fanout -min_pulse_width -digits 3 \
    > $reports/6_final_${mode}_limits.rpt
  report_clock_latency -include_internal_latency -digits 3 > $reports/6_final_${mode}_latency.rpt
  report_clock_skew -include_internal_latency -digits 3 >> $reports/6_final_${mode}_latency.rpt
  report_clock_skew -hold -include_internal_latency -digits 3 >> $reports/6_final_${mode}_latency.rpt
  if {$mode eq "func"} {
    source flow/common/metrics.tcl
    write_stage_metrics 6_final routed 1 router_violations $::env(FINAL_ROUTER) antenna_violations $::env(FINAL_ANTENNAS)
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
  read_lef $beam_lef
  define_corners $corner
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $sram_lib($corner)
  read_liberty -corner $corner $beam_lib($corner)
  read_db $build_dir/6_final.odb
  read_spef -corner $corner $spef_file($corner)
  set ::clock_tree_built 1
  read_sdc $views/sdc/${design}_func.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
  exit
}

read_kit
read_beam_views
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
puts "CHECKS antennas $antennas"

# LAYOUT, NETLIST AND ABSTRACT
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# PARASITICS
extract_corners $build_dir/6_final.def $views/$design [list $beam_lef]

# GDS
# The partitions' layout goes in from their own GDS, which brings its own
# copy of the kit's SRAM cells, renamed by the reader with a $ suffix. Some
# of those cells are empty in the kit.
set gds_cells [list --gds $cell_gds --gds $sram_gds --gds $beam_gds]
set empty_cells {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?}
exec $::env(PYTHON_EXE) flow/common/merge_gds.py \
  --def $build_dir/6_final.def --tech $platform_dir/sg13g2.lyt \
  --lef $tech_lef --lef $cell_lef --lef $sram_lef --lef $beam_lef {*}$gds_cells \
  --allow-empty $empty_cells --top $design $build_dir/6_final.gds >@ stdout 2>@ stderr

# CONSTRAINTS FOR THE VIEWS
# Copies of the constraints without set_driving_cell, beside each other so
# that the mode file still finds the files it sources.
file mkdir $views/sdc
foreach path [glob constraints/${design}_*.sdc] {
  set name [file tail $path]
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open $views/sdc/$name w]
  puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
  close $channel
}

# FIGURES
# Fill adds no wire, so the router's count is the one of the ECO stage.
set channel [open $build_dir/5_2_eco.metrics]
if {![regexp {router_violations (\d+)} [read $channel] -> violations]} {
  error "no router violation count in $build_dir/5_2_eco.metrics"
}
close $channel
# The stage's figures come from the functional session, which reads the
# extracted parasitics of each corner.
set ::env(FINAL_ROUTER) $violations
set ::env(FINAL_ANTENNAS) $antennas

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

# PICTURES
lassign [arm_span] arm_bottom arm_top
draw_stage 6_final $arm_bottom $arm_top


