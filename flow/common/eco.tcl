# ECO SETTINGS
# Hold keeps 40 ps, since a partition's hold reads a few picoseconds worse in
# flat timing than alone. Slew keeps 5 percent, which covers the spread
# between the extracted corners and sign-off's reading of the same wires.
set eco_hold_margin 0.04
set eco_slew_margin 5
set eco_port_buffer sg13g2_buf_2
set eco_buffer_pattern {^sg13g2_(buf|dlygate)}
set eco_diode_master sg13g2_antennanp

# NETS ROUTED AGAIN
# Nets that a sign-off run marked after the router reported a clean route
# are listed with that run in the level's reroute file, and lose their
# wires in the first round.
set eco_reroute_nets {}

proc read_reroute_list {file} {
  global eco_reroute_nets
  if {![file exists $file]} {
    return
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend eco_reroute_nets $line
    }
  }
  close $channel
  puts "ECO [llength $eco_reroute_nets] nets listed in $file to route again"
}

proc report_eco_figures {label} {
  puts [format "ECO %s: setup slow %.3f ns, hold fast %.3f ns, %d limit misses, %d input and %d output ports without a buffer" \
    $label [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] \
    [count_limit_misses] [llength [unbuffered_input_ports]] [llength [unbuffered_output_ports]]]
}

proc eco_needed {bare_ports} {
  global eco_hold_margin eco_reroute_nets
  return [expr {[llength $eco_reroute_nets] > 0 || [sta::worst_slack -max -scene slow] < 0.0 || [sta::worst_slack -min -scene fast] < $eco_hold_margin
    || [count_limit_misses] > 0 || [llength $bare_ports] > 0 || [llength [unbuffered_output_ports]] > 0}]
}

proc count_limit_misses {} {
  with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 4}
  return [regexp -all {VIOLATED} $text]
}

# INPUT PORT BUFFERS
# Every input port that switches drives a buffer and nothing else, apart
# from its antenna diode. Clock ports are left to the clock tree.
proc unbuffered_input_ports {} {
  global eco_buffer_pattern eco_diode_master
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq $eco_diode_master} {
        continue
      }
      if {![regexp $eco_buffer_pattern [$master getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

# One buffer beside the pin takes over every load but the diode.
proc buffer_input_ports {bterms} {
  global eco_port_buffer eco_diode_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach bterm $bterms {
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $eco_diode_master} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell $eco_port_buffer -load_pins $loads -buffer_name port_buffer \
      -net_name port_buffered -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "ECO [llength $bterms] input port buffers"
}

# OUTPUT PORT BUFFERS
# Every output port is driven by a buffer of its own. Registered outputs
# leave their flop straight to the pin, and a scan chain that ends on a flop
# behind an output port leaves scan_out on that port's net. The timing view
# then couples the two pins and gives each the late delay of the other's
# largest load, which read 4.9 ns against 3.5 ns at the top.
set eco_output_buffer sg13g2_buf_4
set eco_driver_pattern {^sg13g2_(buf|inv|dlygate)}
set eco_tie_pattern {^sg13g2_tie}

proc unbuffered_output_ports {} {
  global eco_driver_pattern eco_tie_pattern
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set ports [lsort [lmap bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      $bterm getName
    }]]
    if {[llength $ports] == 0 || [llength $ports] < [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[regexp $eco_tie_pattern $driver]} {
      continue
    }
    if {[llength $ports] > 1 || ![regexp $eco_driver_pattern $driver]} {
      lappend found {*}$ports
    }
  }
  return $found
}

# The driving net takes a name of its own, so that no inner net keeps a
# port's name, and each port gets a net named after it behind its buffer.
proc buffer_output_ports {names} {
  global eco_output_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $eco_output_buffer]
  set core [$block getCoreArea]
  set count 0
  set renamed 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {[$net getName] ne "port_driver_$renamed"} {
      $net rename port_driver_[incr renamed]
    }
    if {[$block findNet $name] ne "NULL"} {
      error "a net named $name is in the way of its port"
    }
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $master port_output_buffer_[incr count]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  global_connect
  puts "ECO $count output port buffers on $renamed nets"
}

# SLEW AT INPUT PINS
# A slew miss at an input pin behind a long wire is the wire's resistance,
# which no larger driver cures, so the pin gets a buffer of its own beside it.
proc buffer_slew_misses {} {
  with_output_to_variable text {report_check_types -violators -max_slew -digits 4}
  set block [ord::get_db_block]
  set count 0
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name slew_buffer -net_name slew_buffered \
      -location [list $x $y]
    incr count
  }
  puts "ECO $count input pins with a slew miss buffered"
}

# ROUNDS
# The snapshot holds each cell's place and master and each net's pins, so
# that the wires of every net whose pins changed or moved can be taken off
# before the incremental route.
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $nets]
}

proc start_eco_round {} {
  global eco_before
  set eco_before [eco_snapshot]
  global_route -start_incremental
}

proc finish_eco_round {drc_report} {
  global eco_before
  detailed_placement
  check_placement

  lassign $eco_before cells_before nets_before
  lassign [eco_snapshot] cells_after nets_after
  set block [ord::get_db_block]
  set touched [dict create]
  dict for {name place} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  # Repair takes the wires off some nets that it tries and then leaves as
  # they were, so every signal net without wires is routed as well.
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set touched [$net getName] 1
    }
  }
  global eco_reroute_nets
  foreach name $eco_reroute_nets {
    if {[$block findNet $name] eq "NULL"} {
      error "no net $name to route again"
    }
    dict set touched $name 1
  }
  set eco_reroute_nets {}
  set destroyed 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO [dict size $touched] nets touched, $destroyed wires taken off"
  global_route -end_incremental
  if {[dict size $touched] == 0} {
    return 0
  }
  detailed_route -output_drc $drc_report -droute_time_limit 3600 -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    detailed_route -output_drc $drc_report -droute_time_limit 1800 -verbose 1
  }
  return [dict size $touched]
}

# Router violations of the stage: those of its last route, or of the
# routing stage if the ECO routed nothing.
proc eco_router_violations {rounds} {
  global build_dir
  if {$rounds > 0} {
    return [drt::detailed_route_num_drvs]
  }
  set channel [open $build_dir/5_route.metrics]
  set text [read $channel]
  close $channel
  if {![regexp {router_violations (\d+)} $text -> violations]} {
    error "no router violation count in $build_dir/5_route.metrics"
  }
  return $violations
}
