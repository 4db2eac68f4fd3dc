set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only, standard cells first because the first Liberty sets the
# time unit. The technology LEF replaces the library's wire-load model.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Scan flops are swapped in after the floorplan, clock gates come only from
# the RTL, and hold buffers, latches and three-state cells are left to layout.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# SOURCES
# The top takes each partition as a hardened block.
read_rtl -top $design {*}$::env(RTL_FILES)
if {$design eq "xpic_top"} {
    read_rtl -blackbox xpic_beam
}

# REGISTERS
# Registers keep their names, polarity and number, so that the equivalence
# check and the sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/${design}_func.sdc

# The top's cells fill about 84% of the arm's rows, where its wires run longer
# than the estimate, and its longest adders missed by up to 0.22 ns after
# layout. Synthesis of the top takes a late derate 5% over the layout's.
if {$design eq "xpic_top"} {
    set_timing_derate -late 1.10 -cell_delay
    set_timing_derate -late 1.10 -net_delay
}

# Every clock gate of the RTL stays, also one that synthesis finds always open.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# BUILD
# The inner stages guide the equivalence check, which reads them from equiv/.
file mkdir $build/equiv
file delete -force $build/equiv/stages
synthesize -stages $build/equiv/stages
report_results > $build/1_synth_results.txt
report_cell_usage > $build/1_synth_cells_by_type.txt
write_netlist $build/1_synth.v

# CELL COUNT
set logic 0
set buffers 0
set ties 0
set flops 0
set gates 0
set macros 0
set blocks 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq "xpic_beam"} {
        incr blocks
        continue
    }
    set area [get_property $cell area]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_*gcp_* $master]} {
        incr gates
    } elseif {[regexp {^sg13g2_s?df} $master]} {
        incr flops
    } else {
        incr logic
    }
}
set report [open $build/1_synth_cells.txt w]
puts $report "design        $design"
puts $report "logic_cells   [expr {$logic + $flops + $gates}]"
puts $report "combinational $logic"
puts $report "flops         $flops"
puts $report "clock_gates   $gates"
puts $report "buffers       $buffers"
puts $report "ties          $ties"
puts $report "macros        $macros"
puts $report "blocks        $blocks"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
close $report
