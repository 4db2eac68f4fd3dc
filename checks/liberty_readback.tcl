set script [file normalize [info script]]
source [file join [file dirname $script] flat_session.tcl]

# SETTINGS
set handoff [file normalize [setting HANDOFF $build/handoff]]
set out_dir [file normalize [setting READBACK_OUT $build/handoff_check]]
set mode [setting READBACK_MODE func]
set tolerance_share 0.05   ;# of the period of the port's clock
set corners [setting READBACK_CORNERS $corners]

proc model_lib {corner} {
  global handoff top_design
  return [setting MODEL_LIB_[string toupper $corner] $handoff/$top_design.$corner.lib]
}

proc port_file {side corner} {
  global out_dir
  return $out_dir/liberty_readback_${side}_$corner.ports
}

# PORT SLACKS
# Worst setup and hold slack of the paths from each input port and to each
# output port, with the clock that captures them. Clock ports are left out.
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $file w]
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay $side $port -group_path_count 1 -endpoint_path_count 1] {
        set slack [ns [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set clock [$end target_clk]
          set clock_name [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
          set period [expr {$clock eq "NULL" ? 0.0 : [ns [$clock period]]}]
          set kind [expr {[$end is_path_delay] ? "path_delay" : "check"}]
        }
      }
      if {$worst eq ""} {
        puts $channel [list $name $direction $check untimed - 0.0 -]
      } else {
        puts $channel [list $name $direction $check [format %.4f $worst] $clock_name [format %.4f $period] $kind]
      }
    }
    incr count
  }
  close $channel
  return $count
}

# BUDGET REFERENCE
# The constraints count each port budget from one register's clock arrival
# (the one nearest the mean), which the flat session records and the model
# session adds to its budgets. The model holds that arrival inside its clock
# pin, so it cannot find the same register itself.
proc reference_file {corner} {
  global out_dir
  return $out_dir/liberty_readback_reference_$corner.txt
}

proc write_references {file} {
  set channel [open $file w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set pin $::clock_arrival::chosen($key)
    puts $channel [list $clock $label [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $channel
}

proc read_references {file} {
  set references {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line clock label late early
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      close $channel
      error "unreadable line in $file: $line"
    }
    dict set references $clock [list max $late min $early label $label]
  }
  close $channel
  return $references
}

# A budget given against a reference pin is given again against the clock
# alone, moved by that register's arrival in the flat session: later for
# inputs, earlier for outputs.
proc budget_delay {command sign arguments} {
  global references
  set options {}
  set values {}
  set reference ""
  set clock ""
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -reference_pin { set reference [lindex $arguments [incr index]] }
      -clock { set clock [lindex $arguments [incr index]]; lappend options -clock $clock }
      -max - -min { lappend sides [string range $word 1 end] }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {$reference eq ""} {
    return [::readback::$command {*}$arguments]
  }
  array unset ::clock_arrival::chosen
  lassign $values delay objects
  if {[llength $values] != 2 || ![string is double -strict $delay]} {
    error "$command with a reference pin not understood: $arguments"
  }
  if {![dict exists $references $clock]} {
    error "$command: the flat session recorded no reference register for $clock"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set moved [expr {$delay + $sign * [dict get $references $clock $side]}]
    ::readback::$command {*}$options -$side $moved $objects
  }
}

# FLAT SESSION OF ONE CORNER
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) eq "flat"} {
  set corner $::env(FLAT_CORNER)
  file mkdir $out_dir
  if {![read_levels $corner] || ![read_constraints $mode]} {
    finish "flat $corner"
  }
  check references {
    write_references [reference_file $corner]
    set references [read_references [reference_file $corner]]
    if {[dict size $references] != [llength [all_clocks]]} {
      result references 0 "reference registers for [join [dict keys $references] {, }] only"
    } else {
      result references 1 [join [dict values [dict map {clock value} $references {
        format "%s from %s (%.3f to %.3f ns)" $clock [dict get $value label] [dict get $value min] [dict get $value max]}]] ", "]
    }
  }
  check ports {
    result ports 1 "[write_port_slacks [port_file flat $corner]] ports in [port_file flat $corner]"
  }
  finish "flat $corner"
}

# MODEL SESSION OF ONE CORNER
# The design stands as one cell of its Liberty model in a wrapper whose ports
# carry the same names, read with the same constraints.
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) eq "model"} {
  set corner $::env(FLAT_CORNER)
  set lib [model_lib $corner]
  if {![file isfile $lib]} {
    result model 0 "no Liberty model $lib"
    finish "model $corner"
  }
  foreach file $liberty($corner) {
    read_liberty $file
  }
  read_liberty $lib
  set cells [get_lib_cells -quiet */$top_design]
  if {[llength $cells] != 1} {
    result model 0 "$lib holds [llength $cells] cells named $top_design"
    finish "model $corner"
  }
  set cell [lindex $cells 0]
  result model 1 "$lib, library [get_name [$cell liberty_library]]"

  # WRAPPER
  set declarations {}
  set connections {}
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      regexp {(\[-?\d+:-?\d+\])$} [$port bus_name] -> range
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set wrapper $out_dir/${top_design}_wrapper_$corner.v
  set channel [open $wrapper w]
  puts $channel "module ${top_design}_wrapper ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top_design u_model (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  if {[catch {link_design ${top_design}_wrapper} message]} {
    result wrapper 0 "wrapper did not link: [lindex [split $message \n] 0]"
    finish "model $corner"
  }
  result wrapper 1 "$wrapper, [llength $names] ports and buses"

  # CONSTRAINTS
  set constrained 0
  check constraints {
    set references [read_references [reference_file $corner]]
    namespace eval ::readback {}
    rename ::set_input_delay ::readback::set_input_delay
    rename ::set_output_delay ::readback::set_output_delay
    proc ::set_input_delay {args} { budget_delay set_input_delay 1 $args }
    proc ::set_output_delay {args} { budget_delay set_output_delay -1 $args }
    set failed [catch {read_constraints $mode} constrained]
    rename ::set_input_delay {}
    rename ::set_output_delay {}
    rename ::readback::set_input_delay ::set_input_delay
    rename ::readback::set_output_delay ::set_output_delay
    if {$failed} {
      error $constrained
    }
  }
  if {$constrained ne "1"} {
    finish "model $corner"
  }
  dict for {clock reference} $references {
    note [format "budgets on %s moved by the flat reference arrival, %.3f ns early and %.3f ns late" $clock \
      [dict get $reference min] [dict get $reference max]]
  }
  check ports {
    result ports 1 "[write_port_slacks [port_file model $corner]] ports in [port_file model $corner]"
  }
  finish "model $corner"
}

# COMPARISON
proc read_ports {file} {
  set ports {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 7} {
      close $channel
      error "unreadable line in $file: $line"
    }
    lassign $line name direction check slack clock period kind
    dict set ports [list $name $check] [list $direction $slack $clock $period $kind]
  }
  close $channel
  return $ports
}

proc compare_corner {corner} {
  global tolerance_share out_dir
  set flat [read_ports [port_file flat $corner]]
  set model [read_ports [port_file model $corner]]
  set table [open $out_dir/liberty_readback_$corner.rpt w]
  puts $table [format "%-20s %-5s %10s %10s %8s %8s  %s" port check flat_ns model_ns diff_ns limit_ns verdict]
  foreach check {setup hold} {
    set worst 0.0
    set worst_port "-"
    set compared 0
    set faults {}
    set excluded {}
    foreach key [lsort -dictionary [dict keys $flat]] {
      lassign $key name kind_of_check
      if {$kind_of_check ne $check} continue
      lassign [dict get $flat $key] direction flat_slack flat_clock period kind
      if {![dict exists $model $key]} {
        lappend faults "$name missing from the model"
        puts $table [format "%-20s %-5s %10s %10s %8s %8s  %s" $name $check $flat_slack - - - "FAIL no port"]
        continue
      }
      lassign [dict get $model $key] - model_slack model_clock - model_kind
      if {$flat_slack eq "untimed" || $model_slack eq "untimed"} {
        if {$flat_slack ne $model_slack} {
          lappend faults "$name timed on one side only (flat $flat_slack, model $model_slack)"
          set verdict "FAIL one side only"
        } else {
          set verdict "untimed in both"
        }
        puts $table [format "%-20s %-5s %10s %10s %8s %8s  %s" $name $check $flat_slack $model_slack - - $verdict]
        continue
      }
      set limit [expr {$tolerance_share * $period}]
      set difference [expr {$model_slack - $flat_slack}]
      # A bound of set_max_delay -ignore_clock_latency (the reset release)
      # reaches the model as a check against its clock pin, whose tree the
      # model holds inside, so the two slacks measure different things.
      if {$kind eq "path_delay"} {
        lappend excluded $name
        puts $table [format "%-20s %-5s %10.3f %10.3f %8.3f %8s  %s" $name $check $flat_slack $model_slack $difference - "not compared, path delay bound"]
        continue
      }
      incr compared
      if {$model_clock ne $flat_clock} {
        lappend faults "$name captured by $flat_clock flat, by $model_clock in the model"
        set verdict "FAIL clock"
      } elseif {abs($difference) > $limit} {
        lappend faults [format "%s %+.3f ns" $name $difference]
        set verdict FAIL
      } else {
        set verdict ok
      }
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port $name
      }
      puts $table [format "%-20s %-5s %10.3f %10.3f %8.3f %8.3f  %s" $name $check $flat_slack $model_slack $difference $limit $verdict]
    }
    figure liberty_readback_${check}_worst_difference_${corner}_ns $worst
    if {[llength $excluded]} {
      note "$corner $check: [join $excluded {, }] bounded by a path delay, listed but not compared"
    }
    set text [format "%d ports compared, worst difference %+.3f ns at %s" $compared $worst $worst_port]
    if {[llength $faults]} {
      append text ", [llength $faults] beyond the limit or unmatched ([join [lrange $faults 0 4] {; }])"
    }
    result "$corner $check" [expr {$compared > 0 && ![llength $faults]}] $text
  }
  close $table
}

# ALL CORNERS
# The flat sessions go first, since the model sessions take their budget
# reference from them.
set started [clock seconds]
file mkdir $out_dir
set ::env(FLAT_OUT) $out_dir
set ::env(READBACK_OUT) $out_dir
foreach phase {flat model} {
  set sessions [lmap corner $corners {list $phase $corner}]
  foreach corner $corners {
    file delete [port_file $phase $corner]
  }
  set status [run_sessions $script liberty_readback $sessions]
  foreach session $sessions {
    session_results liberty_readback $session [dict get $status $session]
  }
}
foreach corner $corners {
  check "$corner comparison" {
    compare_corner $corner
  }
}

note "[expr {[clock seconds] - $started}] s, tables in $out_dir/liberty_readback_<corner>.rpt"
set failed [llength [lsearch -all -index 1 $results 0]]
set passed [expr {[llength $results] - $failed}]
puts "liberty_readback: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
