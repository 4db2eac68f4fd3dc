source [file join [file dirname [info script]] coupling_session.tcl]
source [file join [file dirname [info script]] setup_credit.tcl]

# LIMITS
set noise_limit 0.35          ;# glitch bound over VDD, fast corner
set slack_floor 0.0           ;# ns, every mode, clock nets early and late
set modes {func shift mbist}
set judged {slow {setup hold} fast {setup hold}}

proc finish {} {
  global results def_file started level
  set failed [llength [lsearch -all -index 1 $results 0]]
  set passed [expr {[llength $results] - $failed}]
  note "[expr {[clock seconds] - $started}] s"
  puts "SUMMARY $level [file tail $def_file]"
  puts "clock_trees: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# INPUTS
set started [clock seconds]
set build [file normalize [setting BUILD $root/build]]
set level [setting LEVEL xpic_top]
set def_file [setting DEF $build/$level/6_final.def]
if {$level ni {xpic_top xpic_beam}} {
  result inputs 0 "no level $level"
  finish
}
set constraints_dir [file normalize [setting CONSTRAINTS_DIR $root/constraints]]
foreach mode $modes {
  set sdc_file($mode) $constraints_dir/${level}_$mode.sdc
}
foreach corner {slow fast} {
  set spef_file($corner) [setting SPEF_[string toupper $corner] $build/$level/views/$level.$corner.spef]
}
set partition [expr {$level eq "xpic_top"}]
set partition_lef [setting PARTITION_LEF $build/xpic_beam/views/xpic_beam.lef]
set partition_lib(slow) [setting PARTITION_LIB_SLOW $build/xpic_beam/views/xpic_beam.slow.lib]
set partition_lib(fast) [setting PARTITION_LIB_FAST $build/xpic_beam/views/xpic_beam.fast.lib]
set rules [setting RCX_RULES [setting PDK_ROOT ""]/ihp-sg13g2/libs.tech/librelane/openrcx/$coupling_rules_name]
set out_dir [file normalize [setting CLOCK_TREES_OUT $build/clock_trees/$level]]
set threads [setting THREADS 4]

# DIAGNOSTIC
# COUPLING_SCALE multiplies the coupled fractions of some tree nets before
# the switch factors: COUPLING_SCALE_NETS "above" takes the nets none of whose
# loads is a register (the levels above the leaves), "all" every tree net.
# It shows how much of a slack the coupling of those nets takes, as if they
# were shielded. A run with it measures no layout, and it fails.
set diagnostic_scale [setting COUPLING_SCALE ""]
set diagnostic_nets [setting COUPLING_SCALE_NETS above]
set scaled_nets {}

set required [list $def_file $spef_file(slow) $spef_file(fast) $rules]
foreach mode $modes {
  lappend required $sdc_file($mode)
}
if {$partition} {
  lappend required $partition_lef $partition_lib(slow) $partition_lib(fast)
}
if {$diagnostic_scale ne "" && (![string is double -strict $diagnostic_scale] || $diagnostic_scale < 0
    || $diagnostic_nets ni {above all})} {
  result inputs 0 "COUPLING_SCALE must be a number from 0 and COUPLING_SCALE_NETS above or all"
  finish
}
set missing {}
foreach file $required {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  result inputs 0 "missing [join $missing {, }]"
  finish
}
file mkdir $out_dir
check inputs {
  kit_views
}

# The specification's derates, as every mode's constraints set them. A clock
# cell's or net's own derate replaces them, so they are read here.
proc global_derates {} {
  global constraints_dir level
  set derates {}
  foreach file [glob -nocomplain $constraints_dir/${level}_*.sdc] {
    foreach line [split [contents $file] \n] {
      if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> edge value kind]} {
        dict set derates $edge $kind $value
      }
    }
  }
  foreach edge {early late} {
    foreach kind {cell net} {
      if {![dict exists $derates $edge $kind]} {
        error "no $edge $kind derate in the constraints of $level"
      }
    }
  }
  return $derates
}
check inputs {
  set derates [global_derates]
}

# SESSION OF ONE CORNER
# One corner a session, because read_spef with -corner replaces that
# corner's parasitics, while without it a file only replaces its own nets.
proc corner_files {corner} {
  global cell_lib sram_lib partition partition_lib
  set files [list $cell_lib($corner) $sram_lib($corner)]
  if {$partition} {
    lappend files $partition_lib($corner)
  }
  return $files
}

# Layout, libraries, the flow's extraction of every net, and the mode's
# constraints on the built tree, as the final stage times them.
proc read_design {corner mode} {
  global tech_lef cell_lef sram_lef partition partition_lef def_file spef_file sdc_file
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  if {$partition} {
    read_lef $partition_lef
  }
  read_def $def_file
  foreach file [corner_files $corner] {
    read_liberty $file
  }
  read_spef $spef_file($corner)
  set ::clock_tree_built 1
  read_sdc $sdc_file($mode)
  set_propagated_clock [all_clocks]
}

# Every net of every clock's tree, its leaf loads, and the arcs of the tree.
# A register is a leaf load on a flop, an SRAM or a partition, and a buffer
# or clock gate is none. An arc is a cell's, from its clock input to its
# output, or a net's, from its driver to one load.
proc clock_network {} {
  global clock_loads registers register_kinds clock_arcs clock_pins arc_objects
  set register_cells {}
  foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
  }
  set clock_loads {}
  set registers {}
  set register_kinds {}
  set clock_arcs {}
  set arc_objects {}
  set clock_pins {}
  foreach clock [all_clocks] {
    set queue [get_property $clock sources]
    set seen {}
    foreach pin $queue {
      dict set seen $pin 1
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set pin [lindex $queue $index]
      dict set clock_pins [get_full_name $pin] $pin
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set next [[$edges next] to_pin]
          if {![sta::is_clock $next]} continue
          set kind [expr {![$pin is_top_level_port] && ![$next is_top_level_port]
            && [$pin instance] eq [$next instance] ? "cell" : "net"}]
          set object [expr {$kind eq "cell" ? [$pin instance] : [$next net]}]
          if {$object ne "NULL" && $object ne ""} {
            set owner [get_full_name $object]
            dict set arc_objects [list $kind $owner] $object
            dict set clock_arcs [list $kind $owner [get_full_name $pin] [get_full_name $next]] 1
          }
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
        $edges finish
      }
    }
    foreach pin $queue {
      set net [db_net $pin]
      if {$net eq "NULL"} continue
      set name [$net getName]
      if {![dict exists $clock_loads $name]} {
        dict set clock_loads $name {}
      }
      if {![$pin is_load] || ![$pin is_leaf]} continue
      dict lappend clock_loads $name $pin
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {[dict exists $register_cells [get_full_name [$pin instance]]] || [$master isBlock]} {
        dict set registers [get_full_name $pin] $pin
        set kind [expr {![$master isBlock] ? "flops" : [$master getName] eq "xpic_beam" ? "partition clk pins" : "SRAM clock pins"}]
        dict set register_kinds [get_full_name $pin] $kind
      }
    }
  }
  set clock_arcs [dict keys $clock_arcs]
}

proc slacks {} {
  return [list setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
}

# Latest and earliest arrival of a clock's rising edge at every pin of the
# trees, in ns, empty where none.
proc clock_arrivals {} {
  global clock_pins
  sta::worst_slack -max
  set times {}
  dict for {name pin} $clock_pins {
    foreach min_max {max min} {
      set found ""
      foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $transition $min_max]
          if {$path eq "NULL" || ![regexp { \S+ \^ \(clock prop\)} [$path tag]]} continue
          set time [sta::time_sta_ui [$path arrival]]
          if {$found eq "" || ($min_max eq "max" ? $time > $found : $time < $found)} {
            set found $time
          }
        }
      }
      dict set times $name $min_max $found
    }
  }
  return $times
}

proc read_copies {state corner} {
  global out_dir
  set files [glob -nocomplain $out_dir/clock_nets_*.$state.$corner.spef]
  if {![llength $files]} {
    error "no $state clock net parasitics for $corner in $out_dir"
  }
  foreach file $files {
    read_spef $file
  }
}

# EARLY AND LATE CLOCK NETS
# Each arc of the trees is timed on the early, once and late copies. Its own
# derate then scales it to the slower case on late paths and to the faster
# one on early paths, so that setup and hold see launch and capture moved
# apart. Arcs shorter than 0.2 ps keep the common derate.
proc arc_derates {once none twice} {
  global clock_arcs derates
  set factors {}
  set skipped 0.0
  set unreached 0
  foreach arc $clock_arcs {
    lassign $arc kind owner from to
    set values {}
    foreach {edge state min_max} [list late $twice max early $none min] {
      set times [list [dict get $once $from $min_max] [dict get $once $to $min_max] \
        [dict get $state $from $min_max] [dict get $state $to $min_max]]
      if {"" in $times} {
        incr unreached
        continue
      }
      lassign $times from_once to_once from_state to_state
      set delay_once [expr {$to_once - $from_once}]
      set delay_state [expr {$to_state - $from_state}]
      if {$delay_once < 0.0002} {
        set skipped [expr {max($skipped, abs($delay_state - $delay_once))}]
        continue
      }
      dict set values $edge [expr {$delay_state / $delay_once}]
    }
    dict for {edge ratio} $values {
      set key [list $kind $owner $edge]
      if {![dict exists $factors $key]
          || ($edge eq "late" ? $ratio > [dict get $factors $key] : $ratio < [dict get $factors $key])} {
        dict set factors $key $ratio
      }
    }
  }
  set found {}
  dict for {key ratio} $factors {
    lassign $key kind owner edge
    lappend found [list $kind $owner $edge [expr {[dict get $derates $edge $kind] * $ratio}]]
  }
  return [list $found $skipped $unreached]
}

# Each derate goes on the timer's own object, since names with brackets
# would be read as patterns, and an empty list would derate the whole design.
proc apply_derates {found} {
  global arc_objects
  set lines {}
  foreach entry $found {
    lassign $entry kind owner edge value
    set object [dict get $arc_objects [list $kind $owner]]
    set_timing_derate -$edge -${kind}_delay $value $object
    lappend lines [format "%s %s %s %.5f" $kind $edge $owner $value]
  }
  return $lines
}

# Fastest transition of each net's drivers, none for a net that never
# switches, and the slowest of each clock net's driver.
proc net_slews {names min_max} {
  set slews {}
  set unknown 0
  foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      dict set slews $name -1
      incr unknown
      continue
    }
    set drivers {}
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] in {input inout}} {
        lappend drivers $port
      }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] in {output inout}} {
        lappend drivers $pin
      }
    }
    set found ""
    foreach driver $drivers {
      foreach transition {rise fall} {
        set slew [get_property $driver slew_${min_max}_$transition]
        if {$slew eq "" || $slew <= 0.0} continue
        if {$found eq "" || ($min_max eq "min" ? $slew < $found : $slew > $found)} {
          set found $slew
        }
      }
    }
    dict set slews $name $found
  }
  return [list $slews $unknown]
}

# TIMING SESSION OF ONE MODE AND CORNER
# Started by the main session once the clock nets' copies are written, and
# reports to a file of its own.
if {[info exists ::env(CLOCK_TREES_SESSION)]} {
  lassign $::env(CLOCK_TREES_SESSION) mode corner
  set_thread_count $threads
  read_design $corner $mode
  clock_network
  set found [dict create extracted [slacks]]
  read_copies once $corner
  set once [clock_arrivals]
  dict set found once [slacks]
  read_copies early $corner
  set none [clock_arrivals]
  read_copies late $corner
  set twice [clock_arrivals]
  read_copies once $corner
  lassign [arc_derates $once $none $twice] derated skipped unreached
  set spread {}
  dict for {name times} $once {
    if {[dict get $times max] ne "" && [dict get $times min] ne ""} {
      dict set spread $name [expr {[dict get $times max] - [dict get $times min]}]
    }
  }
  # Before the tree arcs' derates, the credit is the timer's own
  # reconvergence removal, so both must give the same worst setup.
  lassign [setup_with_credit $spread] credited
  set removed [sta::worst_slack -max]
  if {abs($credited - $removed) > 0.001} {
    error [format "setup with the constraints' credit %.4f ns against %.4f ns with reconvergence removal, before the tree derates" \
      $credited $removed]
  }
  write_file $out_dir/derates.$mode.$corner.txt [join [apply_derates $derated] \n]\n

  # Launch and capture of a setup check are different edges, and the
  # neighbours' activity at one says nothing of the other, so the crosstalk
  # on the shared part of the clock paths is not removed for setup, while the
  # constraints' own 5% there is (Setup with the constraints' credit). Hold
  # compares one edge and keeps the whole reconvergence credit.
  lassign [setup_with_credit $spread] setup_crossed setup_bound setup_uncredited searched
  dict set found crossed [list setup $setup_crossed hold [sta::worst_slack -min]]
  dict set found setup_search [list uncredited $setup_uncredited bound $setup_bound paths $searched]
  dict set found derated_arcs [llength $derated]
  dict set found unreached_arcs $unreached
  dict set found skipped_change $skipped
  set changes {}
  dict for {label pin} $registers {
    set name [get_full_name $pin]
    set times [list [dict get $twice $name max] [dict get $once $name max] [dict get $none $name min] [dict get $once $name min]]
    if {"" in $times} continue
    lassign $times late_twice late_once early_none early_once
    dict set changes $label [list [expr {$late_twice - $late_once}] [expr {$early_none - $early_once}]]
  }
  dict set found changes $changes
  if {$mode eq "func" && $corner eq "fast"} {
    dict set found victim_slews [lindex [net_slews [dict keys $clock_loads] max] 0]
    lassign [net_slews [split [string trim [contents $out_dir/aggressors.txt]] \n] min] slews unknown
    dict set found aggressor_slews $slews
    dict set found unknown_aggressors $unknown
  }
  write_file $out_dir/session.$mode.$corner.timing $found
  exit 0
}

# MAIN SESSION AT THE SLOW CORNER
set_thread_count $threads
check inputs {
  read_design slow func
}
result inputs 1 "$level, $def_file, rules [file tail $rules]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

check "clock nets" {
  clock_network
  set clock_nets [lsort [dict keys $clock_loads]]
  set faults {}
  foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend faults "$name has no wire"
    } elseif {![llength [dict get $clock_loads $name]]} {
      lappend faults "$name reaches no load"
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] faulty clock nets: [some $faults 3]"
  }
  if {![dict size $registers]} {
    error "no clock reaches a register"
  }
  set kinds {}
  dict for {label pin} $registers {
    dict incr kinds [get_property [$pin instance] ref_name]
  }
  if {$diagnostic_scale ne ""} {
    foreach name $clock_nets {
      set leaf 0
      foreach pin [dict get $clock_loads $name] {
        if {[dict exists $registers [get_full_name $pin]]} {
          set leaf 1
          break
        }
      }
      if {$diagnostic_nets eq "all" || !$leaf} {
        dict set scaled_nets $name 1
      }
    }
    result diagnostic 0 "coupling of [dict size $scaled_nets] of [llength $clock_nets] tree nets\
      ($diagnostic_nets) scaled by $diagnostic_scale: not a measurement of the layout"
  }
  result "clock nets" 1 "[llength $clock_nets] nets of [join [lmap clock [all_clocks] {get_name $clock}] {, }],\
    [dict size $registers] register clock pins ([join [lmap {cell count} $kinds {format "%d %s" $count $cell}] {, }]),\
    [llength $clock_arcs] arcs"
}

# EXTRACTION
# The clock nets are extracted twice: on the kit's rules, as the clock entry
# is, for how each node's capacitance splits between ground and neighbours,
# and on the flow's rules, as the final stage and sign-off extract every net,
# for the capacitance itself.
check extraction {
  extract_parasitics -ext_model_file $rules -coupling_threshold $coupling_threshold \
    -cc_model $cc_model -context_depth $context_depth
  foreach file [glob -nocomplain $out_dir/clock_nets_*.spef $out_dir/flow_nets_*.spef] {
    file delete $file
  }
  set clock_spefs [write_spef_files $clock_nets $out_dir/clock_nets]
  note "extracted with [file tail $rules], coupling threshold $coupling_threshold fF, cc_model $cc_model,\
    context depth $context_depth"
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  set flow_spefs [write_spef_files $clock_nets $out_dir/flow_nets]
}

# COPIES AT EACH COUPLING FACTOR
# Both extractions number a net's own nodes alike, since they walk the same
# wires, but about one net in forty keeps a node that the other merged; its
# share goes to the nearest number of the flow's nodes.
proc node_key {node map} {
  if {![regexp {^([^:]+)(?::(.+))?$} $node -> head tail]} {
    return ""
  }
  set name [expr {[dict exists $map $head] ? [dict get $map $head] : $head}]
  return [expr {$tail eq "" ? $name : "$name:$tail"}]
}

# Ground capacitance, coupling to neighbours no faster than the net and
# coupling to faster ones at each node of each net, kit's rules.
proc node_split {kit_text faster} {
  set map {}
  set split {}
  set section ""
  foreach line [split $kit_text \n] {
    set fields [regexp -all -inline {\S+} $line]
    switch -exact -- [lindex $fields 0] {
      *NAME_MAP { set section map; continue }
      *D_NET {
        set own [spef_net [lindex $fields 1] $map]
        dict set split $own {}
        set section ""
        continue
      }
      *CAP { set section cap; continue }
      *RES - *END - *CONN - *PORTS { set section ""; continue }
    }
    if {$section eq "map" && [llength $fields] == 2} {
      dict set map {*}$fields
    } elseif {$section eq "cap" && [llength $fields] in {3 4}} {
      if {[llength $fields] == 3} {
        lassign $fields index node value
        set slot 0
      } else {
        lassign $fields index first second value
        set node [expr {[node_net $first $map] eq $own ? $first : $second}]
        set slot 1
      }
      if {$slot == 1} {
        set other [expr {$node eq $first ? [node_net $second $map] : [node_net $first $map]}]
        if {[dict exists $faster $own $other]} {
          set slot 2
        }
      }
      set key [node_key $node $map]
      set nodes [dict get $split $own]
      set parts [expr {[dict exists $nodes $key] ? [dict get $nodes $key] : {0.0 0.0 0.0}}]
      lset parts $slot [expr {[lindex $parts $slot] + $value}]
      dict set nodes $key $parts
      dict set split $own $nodes
    }
  }
  return $split
}

proc nearest_node {key known own} {
  if {![regexp {:(\d+)$} $key -> number]} {
    return ""
  }
  set nearest ""
  foreach other $known {
    if {[regexp {:(\d+)$} $other -> other_number] && [string equal -length [string length $own] $other $own]
        && ($nearest eq "" || abs($other_number - $number) < abs([lindex $nearest 1] - $number))} {
      set nearest [list $other $other_number]
    }
  }
  return [lindex $nearest 0]
}

# The fractions of each node's capacitance coupled to slower and to faster
# neighbours, for each node of the flow's extraction. A pin node that the
# kit's extraction lacks takes the net's own fractions.
proc node_fractions {own nodes flow_keys} {
  set sums {0.0 0.0 0.0}
  foreach {key parts} $nodes {
    foreach index {0 1 2} {
      lset sums $index [expr {[lindex $sums $index] + [lindex $parts $index]}]
    }
  }
  set whole [fractions_of $sums]
  set fractions {}
  foreach key $flow_keys {
    set source $key
    if {![dict exists $nodes $source]} {
      set source [nearest_node $key [dict keys $nodes] $own]
    }
    dict set fractions $key [expr {$source eq "" ? $whole : [fractions_of [dict get $nodes $source]]}]
  }
  return $fractions
}

proc fractions_of {parts} {
  lassign $parts ground slower faster
  set total [expr {$ground + $slower + $faster}]
  if {$total <= 0.0} {
    return {0.0 0.0}
  }
  return [list [expr {$slower / $total}] [expr {$faster / $total}]]
}

# The flow's extraction of each clock net with every node's capacitance
# scaled by the switch factors of its coupling. A neighbour switching against
# the net counts its coupling twice and with it none, while a faster one can
# count three times and minus once. The early copy keeps at least no
# capacitance at a node. Coupling that the flow's rules keep goes to ground
# at the net's own node.
set switch_factors {early {0.0 -1.0} once {1.0 1.0} late {2.0 3.0}}

proc factor_copy {flow_text split state} {
  global switch_factors
  lassign [dict get $switch_factors $state] slower_factor faster_factor
  if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)} $flow_text]} {
    error "no C_UNIT"
  }
  set out {}
  set map {}
  set section ""
  foreach line [split $flow_text \n] {
    set fields [regexp -all -inline {\S+} $line]
    switch -exact -- [lindex $fields 0] {
      *NAME_MAP { set section map }
      *D_NET {
        lassign $fields - id total
        set own [spef_net $id $map]
        if {![dict exists $split $own]} {
          error "$own is not in the kit's extraction"
        }
        set header [llength $out]
        set cap_lines {}
        set section ""
      }
      *CAP { set section cap; lappend out $line; continue }
      *RES {
        set keys [lsort -unique [lmap entry $cap_lines {lindex $entry 1}]]
        set fractions [node_fractions $own [dict get $split $own] $keys]
        set sum 0.0
        foreach entry $cap_lines {
          lassign $entry index key node value
          lassign [dict get $fractions $key] slower faster
          if {[dict exists $::scaled_nets $own]} {
            set slower [expr {$slower * $::diagnostic_scale}]
            set faster [expr {$faster * $::diagnostic_scale}]
          }
          set scaled [expr {$value * max(0.0, 1.0 + ($slower_factor - 1.0) * $slower + ($faster_factor - 1.0) * $faster)}]
          set sum [expr {$sum + $scaled}]
          lappend out "$index $node $scaled"
        }
        lset out $header "*D_NET $id $sum"
        set section ""
      }
      *END - *CONN { set section "" }
      default {
        if {$section eq "map" && [llength $fields] == 2} {
          dict set map {*}$fields
        } elseif {$section eq "cap" && [llength $fields] in {3 4}} {
          if {[llength $fields] == 3} {
            lassign $fields index node value
          } else {
            lassign $fields index first second value
            set node [expr {[node_net $first $map] eq $own ? $first : $second}]
          }
          lappend cap_lines [list $index [node_key $node $map] $node $value]
          continue
        } elseif {$section eq "cap" && [llength $fields]} {
          error "capacitance line '$line' of $own not understood"
        }
      }
    }
    lappend out $line
  }
  return [join $out \n]
}

# Largest wire resistance from each net's driver to any of its nodes, in
# ohm, flow's rules.
proc spef_resistance {text} {
  set map {}
  set found {}
  set section ""
  set own ""
  set driver ""
  set edges {}
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    switch -exact -- [lindex $fields 0] {
      *NAME_MAP { set section map; continue }
      *D_NET {
        set own [spef_net [lindex $fields 1] $map]
        set driver ""
        set edges {}
        set section ""
        continue
      }
      *CONN { set section conn; continue }
      *RES { set section res; continue }
      *CAP - *PORTS { set section ""; continue }
      *END {
        if {$driver eq ""} {
          error "no driver of $own in the flow's extraction"
        }
        dict set found $own [farthest $driver $edges]
        set section ""
        continue
      }
    }
    if {$section eq "map" && [llength $fields] == 2} {
      dict set map {*}$fields
    } elseif {$section eq "conn" && [lindex $fields 0] eq "*I" && [lindex $fields 2] in {O B}} {
      set driver [lindex $fields 1]
    } elseif {$section eq "conn" && [lindex $fields 0] eq "*P" && [lindex $fields 2] in {I B}} {
      set driver [lindex $fields 1]
    } elseif {$section eq "res" && [llength $fields] == 4} {
      lassign $fields index first second value
      dict lappend edges $first $second $value
      dict lappend edges $second $first $value
    }
  }
  return $found
}

proc farthest {start edges} {
  set distance [dict create $start 0.0]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    if {![dict exists $edges $node]} continue
    foreach {next value} [dict get $edges $node] {
      set through [expr {[dict get $distance $node] + $value}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        lappend queue $next
      }
    }
  }
  return [tcl::mathfunc::max 0.0 {*}[dict values $distance]]
}

# SPEF
# Rules that drop coupling would pass every net, so some coupling must show.
check spef {
  set extracted {}
  foreach file $clock_spefs {
    set extracted [dict merge $extracted [spef_nets $file]]
  }
  set flow_extracted {}
  foreach file $flow_spefs {
    set flow_extracted [dict merge $flow_extracted [spef_nets $file]]
  }
  set lost {}
  set coupled 0.0
  set aggressors {}
  foreach name $clock_nets {
    if {![dict exists $extracted $name] || ![dict exists $flow_extracted $name]} {
      lappend lost $name
    } else {
      set coupling [dict get $extracted $name coupling]
      set coupled [expr {$coupled + [tcl::mathop::+ 0.0 {*}[dict values $coupling]]}]
      foreach other [dict keys $coupling] {
        dict set aggressors $other 1
      }
    }
  }
  if {[llength $lost]} {
    error "[llength $lost] nets not written ([some $lost])"
  }
  if {$coupled <= 0.0} {
    error "no coupling on any clock net: the rules drop it"
  }
  write_file $out_dir/aggressors.txt [join [dict keys $aggressors] \n]\n
  result spef 1 [format "%d clock nets in %d files, %.1f fF of coupling in all on the kit's rules, %d neighbour nets" \
    [dict size $extracted] [llength $clock_spefs] $coupled [dict size $aggressors]]
}

# NEIGHBOURS FASTER THAN THE NET
# A neighbour whose fastest transition is shorter than the net's slowest one
# at the slow corner counts as faster.
check "faster neighbours" {
  lassign [net_slews $clock_nets max] victim_slews
  lassign [net_slews [dict keys $aggressors] min] neighbour_slews unknown
  set faster {}
  set count 0
  foreach name $clock_nets {
    set own [dict get $victim_slews $name]
    if {$own eq ""} {
      error "no transition at the driver of $name"
    }
    foreach other [dict keys [dict get $extracted $name coupling]] {
      set slew [dict get $neighbour_slews $other]
      if {$slew ne "" && $slew < $own} {
        dict set faster $name $other 1
        incr count
      }
    }
  }
  note "$count of the clock nets' neighbour pairs are faster than the clock net, $unknown neighbours unknown to the timer taken as faster"
}

check copies {
  foreach file [glob -nocomplain $out_dir/clock_nets_*.early.*.spef $out_dir/clock_nets_*.once.*.spef \
      $out_dir/clock_nets_*.late.*.spef $out_dir/clock_nets_*.factor*.spef $out_dir/derates.* $out_dir/session.* \
      $out_dir/*doubled*.spef] {
    file delete $file
  }
  set resistance {}
  foreach kit_file $clock_spefs flow_file $flow_spefs {
    set flow_text [contents $flow_file]
    set split [node_split [contents $kit_file] $faster]
    set resistance [dict merge $resistance [spef_resistance $flow_text]]
    foreach state {early once late} {
      set text [factor_copy $flow_text $split $state]
      foreach {corner scale} $corner_scale {
        write_file [file rootname $kit_file].$state.$corner.spef [corner_copy $text $scale]
      }
    }
  }
}

# TIMING SESSIONS
# Each mode and corner runs in a session of its own, several at once.
set sessions {}
foreach mode $modes {
  foreach corner {slow fast} {
    lappend sessions [list $mode $corner]
  }
}
set parallel [expr {max(1, min($threads, [llength $sessions]))}]
set session_threads [expr {max(1, $threads / $parallel)}]
set pending $sessions
set running {}
while {[llength $pending] || [llength $running]} {
  while {[llength $pending] && [llength $running] < $parallel} {
    set pending [lassign $pending session]
    lassign $session mode corner
    set ::env(CLOCK_TREES_SESSION) $session
    set ::env(THREADS) $session_threads
    set log $out_dir/session.$mode.$corner.log
    lappend running [list $session [open |[list [info nameofexecutable] -no_init -exit [info script] >& $log] w]]
    unset ::env(CLOCK_TREES_SESSION)
  }
  set first [lindex $running 0]
  set running [lrange $running 1 end]
  lassign $first session channel
  lassign $session mode corner
  if {[catch {close $channel} message]} {
    result "timing $mode $corner" 0 "session failed, see $out_dir/session.$mode.$corner.log: [lindex [split $message \n] 0]"
  }
}
set timing {}
foreach session $sessions {
  lassign $session mode corner
  set file $out_dir/session.$mode.$corner.timing
  if {![file isfile $file]} {
    result "timing $mode $corner" 0 "no results, see $out_dir/session.$mode.$corner.log"
    finish
  }
  dict set timing $mode $corner [contents $file]
}

# PIN CAPACITANCE
# The fast libraries are read last, for their pin capacitance alone.
proc load_caps {pins libs} {
  global pin_cap_cache
  set total 0.0
  foreach pin $pins {
    set cell [get_property [$pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    set key [join [list $libs $cell $port] /]
    if {![info exists pin_cap_cache($key)]} {
      set found ""
      foreach lib $libs {
        set lib_pin [get_lib_pins -quiet $lib/$cell/$port]
        if {[llength $lib_pin]} {
          set found [expr {1e3 * [get_property [lindex $lib_pin 0] capacitance]}]
          break
        }
      }
      if {$found eq ""} {
        error "$cell/$port is in none of [join $libs {, }]"
      }
      set pin_cap_cache($key) $found
    }
    set total [expr {$total + $pin_cap_cache($key)}]
  }
  return $total
}

check "pin capacitance" {
  set slow_libs [lmap lib [get_libs *] {get_name $lib}]
  foreach file [corner_files fast] {
    read_liberty $file
  }
  set fast_libs {}
  foreach lib [lmap lib [get_libs *] {get_name $lib}] {
    if {$lib ni $slow_libs} {
      lappend fast_libs $lib
    }
  }
  set pin_caps {}
  foreach name $clock_nets {
    foreach corner {slow fast} {
      dict set pin_caps $name $corner [load_caps [dict get $clock_loads $name] [set ${corner}_libs]]
    }
  }
}

set report $out_dir/clock_trees.rpt
set out [open $report w]

# COUPLED SHARE AND GLITCH BOUND
# The share is the kit's split applied to the flow's wire capacitance. The
# glitch bound takes every neighbour, clock nets included, as switching
# together with its fastest transition at the fast corner, into the victim
# held by its driver through the net's whole wire resistance:
# V = VDD * sum(R * Cc / t * (1 - exp(-t / (R * C)))), at most the
# charge-sharing bound VDD * sum(Cc) / C. The cells' Liberty measures a
# transition from 20% to 80%, so R is the driver's slowest transition over
# ln 4 times the net's load, plus the wire resistance out to the net's
# farthest node. For t the neighbour's transition stands in for its whole
# ramp, which is longer. A neighbour that never switches adds nothing.
set slow_scale [dict get $corner_scale slow]
set fast_scale [dict get $corner_scale fast]
set fast_session [dict get $timing func fast]
set victim_slews [dict get $fast_session victim_slews]
set aggressor_slews [dict get $fast_session aggressor_slews]
set net_rows {}
if {[dict get $fast_session unknown_aggressors]} {
  note "[dict get $fast_session unknown_aggressors] neighbour nets not found by the timer, taken as switching at once"
}
check noise {
  foreach name $clock_nets {
    set kit [dict get $extracted $name]
    set kit_wire [dict get $kit total]
    set flow_wire [dict get $flow_extracted $name total]
    set scale [expr {$kit_wire > 0.0 ? $flow_wire / $kit_wire : 0.0}]
    set coupling [dict get $kit coupling]
    set coupled [expr {[tcl::mathop::+ 0.0 {*}[dict values $coupling]] * $scale}]
    set total_slow [expr {$flow_wire * $slow_scale + [dict get $pin_caps $name slow]}]
    set total_fast [expr {$flow_wire * $fast_scale + [dict get $pin_caps $name fast]}]
    set share [expr {$coupled * $slow_scale / $total_slow}]
    set slew [dict get $victim_slews $name]
    if {$slew eq ""} {
      error "no transition at the driver of $name"
    }
    set holding [expr {1e3 * $slew / (log(4.0) * $total_fast) + [dict get $resistance $name] * 1e-3}]
    set bound 0.0
    set sharing 0.0
    set worst {}
    foreach {other value} $coupling {
      set cc [expr {$value * $scale * $fast_scale}]
      set sharing [expr {$sharing + $cc / $total_fast}]
      if {![dict exists $aggressor_slews $other]} {
        error "no transition known for $other"
      }
      set transition [dict get $aggressor_slews $other]
      if {$transition eq ""} continue
      set tau [expr {$holding * $total_fast * 1e-3}]
      if {$transition <= 0.0} {
        set part [expr {$cc / $total_fast}]
      } else {
        set part [expr {$holding * $cc * 1e-3 / $transition * (1.0 - exp(-$transition / $tau))}]
      }
      set bound [expr {$bound + $part}]
      lappend worst $other $part
    }
    set noise [expr {min($bound, $sharing)}]
    set ranked [lsort -real -decreasing -stride 2 -index 1 $worst]
    set neighbours [lmap {other part} [lrange $ranked 0 7] {format "%s %.0f%%" $other [expr {100 * $part}]}]
    lappend net_rows [list $name $share $noise $total_slow [expr {$coupled * $slow_scale}] \
      [llength [dict get $clock_loads $name]] $holding $neighbours]
  }
}

proc noise_text {row} {
  global fast_vdd
  lassign $row name share noise total coupled fanout holding neighbours
  return [format "bound %.3f V, %.0f%% of %.2f V, %.1f of %.1f fF coupled (%.0f%%), held through %.0f ohm, %d loads; largest: %s" \
    [expr {$noise * $fast_vdd}] [expr {100 * $noise}] $fast_vdd $coupled $total [expr {100 * $share}] \
    [expr {1e3 * $holding}] $fanout [some $neighbours 3]]
}

set ranked [lsort -real -decreasing -index 2 $net_rows]
set over 0
foreach row $ranked {
  if {[lindex $row 2] > $noise_limit} {
    result "noise [lindex $row 0]" 0 "[noise_text $row], limit [format %.0f [expr {100 * $noise_limit}]]%"
    incr over
  }
}
if {!$over} {
  set worst [lindex $ranked 0]
  result noise 1 "[llength $net_rows] clock nets, worst [lindex $worst 0]: [noise_text $worst], limit [format %.0f [expr {100 * $noise_limit}]]%"
} else {
  note "noise: $over of [llength $net_rows] clock nets over the limit"
}
set by_share [lsort -real -decreasing -index 1 $net_rows]
figure clock_trees_share_worst [lindex $by_share 0 1]
figure clock_trees_share_median [lindex $by_share [expr {[llength $by_share] / 2}] 1]
figure clock_trees_noise_worst_v [expr {[lindex $ranked 0 2] * $fast_vdd}]

puts $out "CLOCK NETS by glitch bound: bound over VDD, coupled share, total and coupled fF at the slow corner, loads, holding resistance kohm, largest neighbours"
foreach row $ranked {
  lassign $row name share noise total coupled fanout holding neighbours
  puts $out [format "%-40s %5.1f%% %5.1f%% %8.2f %8.2f %5d %6.3f  %s" $name [expr {100 * $noise}] [expr {100 * $share}] \
    $total $coupled $fanout $holding [join $neighbours ", "]]
}

# SLACK WITH EARLY AND LATE CLOCK NETS
foreach mode $modes {
  dict for {corner kinds} $judged {
    set found [dict get $timing $mode $corner]
    foreach kind $kinds {
      set once [dict get $found once $kind]
      set crossed [dict get $found crossed $kind]
      figure clock_trees_${kind}_${mode}_${corner}_ns $crossed
      set text [format "WNS %.3f ns with clock nets early and late, %.3f ns with the coupling counted once, %.3f ns as extracted" \
        $crossed $once [dict get $found extracted $kind]]
      set decided 1
      if {$kind eq "setup"} {
        set search [dict get $found setup_search]
        append text [format "; %.3f ns without the constraints' credit, %d paths searched" \
          [dict get $search uncredited] [dict get $search paths]]
        # A search cut short leaves a bound below which no path lies: a pass
        # needs the bound at the floor, and a failure the path found below it.
        if {[dict get $search bound] < $crossed} {
          set decided [expr {$crossed < $slack_floor || [dict get $search bound] >= $slack_floor}]
          append text [format ", cut short: no path below %.3f ns" [dict get $search bound]]
        }
      }
      result "$kind $mode $corner" [expr {$decided && $crossed >= $slack_floor}] $text
    }
    note [format "%s %s: %d arc derates, %d arc states without a clock arrival, largest change on an arc under 0.2 ps %.1f ps" \
      $mode $corner [dict get $found derated_arcs] [dict get $found unreached_arcs] [expr {1e3 * [dict get $found skipped_change]}]]
  }
}

# Arrival change at the registers
foreach corner {slow fast} {
  set changes [dict get $timing func $corner changes]
  set rows {}
  dict for {label pair} $changes {
    lappend rows [list $label {*}$pair]
  }
  set latest [lindex [lsort -real -decreasing -index 1 $rows] 0]
  set earliest [lindex [lsort -real -increasing -index 2 $rows] 0]
  figure clock_trees_arrival_late_${corner}_ps [expr {1e3 * [lindex $latest 1]}]
  figure clock_trees_arrival_early_${corner}_ps [expr {1e3 * [lindex $earliest 2]}]
  note [format "func %s: arrival up to %+.1f ps late (%s) and %+.1f ps early (%s) over %d registers" $corner \
    [expr {1e3 * [lindex $latest 1]}] [lindex $latest 0] [expr {1e3 * [lindex $earliest 2]}] [lindex $earliest 0] [llength $rows]]
  puts $out "\nARRIVAL CHANGE at the $corner corner, func, ps: coupling twice (late), none (early)"
  foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row label late early
    puts $out [format "%-60s %+7.1f %+7.1f" $label [expr {1e3 * $late}] [expr {1e3 * $early}]]
  }
}
close $out
note "nets and registers in $report"

finish
