# KIT PATHS
# Technology LEF, cell views and extraction rules are the ones that sign-off
# reads: the flow platform's copies of the kit, and the kit's own SRAM views.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
set sram_gds $kit/sg13g2_sram/gds/$sram_master.gds
set sram_lib(slow) $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
set sram_lib(fast) $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib

set site CoreSite
set row_height 3.78
set site_width 0.48
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}

# The clock gate is instantiated by the RTL and never chosen by repair.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# RUN SETTINGS
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
file mkdir $build_dir

# LIBRARIES
proc read_kit {} {
  global tech_lef cell_lef sram_lef cell_lib sram_lib dont_use_cells
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $sram_lib($corner)
  }
  set_dont_use $dont_use_cells
}

# TRACKS
# The layers' own pitches miss the cells' grid, so Metal1 to Metal5 take the
# site width and a ninth of the row height.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# ROUTING LAYERS AND RC
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-Metal5
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

proc set_kit_rc {} {
  global signal_layers clock_layers platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ROUTER COMMANDS
# Repair on extracted wires and the wiring and routability checks are the
# router's own commands, kept in tools/.
source tools/layout_commands.tcl

# PARASITICS FOR TIMING
# The router's own extraction reads about half the resistance that
# OpenROAD's extractor finds on the same wires (0.70 against 1.42 kohm on one
# SRAM clock net), which hid a hold miss into an SRAM. Final figures, views
# and the ECO therefore take their parasitics from an OpenROAD session on the
# DEF, with the capacitance unit of the slow and fast files scaled by the
# spread of the kit's maximum and minimum rule sets (+12 and -12 percent).
proc extract_corners {def stem {lefs {}}} {
  global threads
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_STEM) $stem
  set ::env(EXTRACT_LEFS) $lefs
  exec openroad -no_splash -threads $threads -exit flow/common/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $stem.$corner.spef
  }
}
