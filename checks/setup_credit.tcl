# SETUP WITH THE CONSTRAINTS' CREDIT
# Launch and capture of a setup check are different edges, so the crosstalk
# on the shared part of their clock paths stays in the check. The
# constraints' own 5% on that part does not, since a cell or wire is as slow
# or as fast at both edges, and sign-off takes it off too. The timer's
# reconvergence removal takes off both, so each path is timed without it and
# given back the 5% part at the pin where its launch and capture clock paths
# part: that pin's latest less its earliest arrival under the constraints'
# derates alone, before the tree arcs' derates are set. A path whose slack
# without the credit lies above the worst credited slack found so far can't
# be worse, so only the paths up to that slack are searched.

# Latest less earliest arrival of a clock's rising edge at every pin of the
# clock trees, by full pin name, under the derates set when it is called.
proc clock_pin_spread {} {
  sta::worst_slack -max
  set spread {}
  foreach clock [all_clocks] {
    set queue [get_property $clock sources]
    set seen {}
    foreach pin $queue {
      dict set seen $pin 1
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set pin [lindex $queue $index]
      set value [pin_spread $pin]
      if {$value ne ""} {
        dict set spread [get_full_name $pin] $value
      }
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set next [[$edges next] to_pin]
          if {![dict exists $seen $next] && [sta::is_clock $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
        $edges finish
      }
    }
  }
  return $spread
}

# The credit of one path: the spread at the last pin that its launch and
# capture clock paths share past the clock's source. SETUP_CREDIT_DAMAGE
# (ns), for the self-test alone, adds to every credit, so that the test
# against the timer's own removal must fail.
proc path_credit {path_end spread} {
  set damage [expr {[info exists ::env(SETUP_CREDIT_DAMAGE)] ? $::env(SETUP_CREDIT_DAMAGE) : 0.0}]
  return [expr {[shared_spread $path_end $spread] + $damage}]
}

proc shared_spread {path_end spread} {
  # The timer gives an output's budget, which counts from a reference
  # register's clock pin, no credit either.
  if {[$path_end is_output_delay]} {
    return 0.0
  }
  set capture [$path_end target_clk_path]
  if {$capture eq "NULL" || $capture eq ""} {
    return 0.0
  }
  set launch_pins [lreverse [[$path_end path] pins]]
  set capture_pins [lreverse [$capture pins]]
  set common ""
  set shared 0
  foreach launch_pin $launch_pins capture_pin $capture_pins {
    if {$launch_pin eq "" || $capture_pin eq "" || $launch_pin ne $capture_pin} break
    set common $launch_pin
    incr shared
  }
  # Paths that share no more than the clock's source get no credit, as the
  # timer gives none there.
  if {$shared < 2} {
    return 0.0
  }
  set name [get_full_name $common]
  if {![dict exists $spread $name]} {
    error "no arrival spread at $name, where the clock paths of [get_full_name [$path_end pin]] part"
  }
  return [dict get $spread $name]
}

# Worst setup slack with the credit (a path found), a bound below which no
# path lies, the worst slack without any credit, and how many paths were
# timed. The two first are equal when the search is complete. Reconvergence
# removal is left on for the checks that follow.
proc setup_with_credit {spread {path_cap 200000} {endpoint_cap 2000}} {
  sta::set_crpr_enabled 0
  set crossed [sta::worst_slack -max]
  set best ""
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    set slack [expr {[sta::time_sta_ui [$path_end slack]] + [path_credit $path_end $spread]}]
    if {$best eq "" || $slack < $best} {
      set best $slack
    }
  }
  if {$best eq ""} {
    sta::set_crpr_enabled 1
    error "no setup paths"
  }
  # Every path with less slack than the best so far, without the credit.
  set ends [find_timing_paths -path_delay max -slack_max $best -group_path_count $path_cap \
    -endpoint_path_count $endpoint_cap -sort_by_slack]
  set counts {}
  set latest {}
  set capture_pins {}
  set lowest_unseen ""
  foreach path_end $ends {
    set uncredited [sta::time_sta_ui [$path_end slack]]
    set slack [expr {$uncredited + [path_credit $path_end $spread]}]
    if {$slack < $best} {
      set best $slack
    }
    set endpoint [get_full_name [$path_end pin]]
    dict incr counts $endpoint
    if {![dict exists $capture_pins $endpoint]} {
      set capture [$path_end target_clk_path]
      dict set capture_pins $endpoint [list [$path_end pin] \
        [expr {$capture eq "NULL" || $capture eq "" ? {} : [$capture pins]}]]
    }
    if {![dict exists $latest $endpoint] || $uncredited > [dict get $latest $endpoint]} {
      dict set latest $endpoint $uncredited
    }
    if {[llength $ends] >= $path_cap && ($lowest_unseen eq "" || $uncredited > $lowest_unseen)} {
      set lowest_unseen $uncredited
    }
  }
  # An endpoint cut at its cap holds further paths with no less slack than
  # its last one found, and so does the whole list cut at its cap. A path to
  # the endpoint also has at least the endpoint's slack with the timer's
  # whole removal, less the most crosstalk that removal can take off on the
  # endpoint's capture clock path (its latest less earliest arrival now, less
  # the constraints' part). No path lies below the least of these bounds and
  # the best found.
  sta::set_crpr_enabled 1
  sta::worst_slack -max
  set bound $best
  if {$lowest_unseen ne ""} {
    set bound [expr {min($bound, $lowest_unseen)}]
  }
  dict for {endpoint count} $counts {
    if {$count < $endpoint_cap || [dict get $latest $endpoint] >= $best} continue
    set endpoint_bound [dict get $latest $endpoint]
    lassign [dict get $capture_pins $endpoint] end_pin pins
    if {[llength $pins]} {
      # A pin without a spread can't be where a path's clock paths part,
      # since its credit would then fail, so it is passed over.
      set crosstalk 0.0
      foreach pin $pins {
        set name [get_full_name $pin]
        set now [pin_spread $pin]
        if {$now ne "" && [dict exists $spread $name]} {
          set crosstalk [expr {max($crosstalk, $now - [dict get $spread $name])}]
        }
      }
      set worst [sta::vertex_worst_slack_path [lindex [$end_pin vertices] 0] max]
      if {$worst ne "NULL" && $worst ne ""} {
        set endpoint_bound [expr {max($endpoint_bound, [sta::time_sta_ui [$worst slack]] - $crosstalk)}]
      }
    }
    set bound [expr {min($bound, $endpoint_bound)}]
  }
  return [list $best $bound $crossed [llength $ends]]
}

# Latest less earliest arrival of the clock's rising edge at one pin, under
# the derates set now, empty where none.
proc pin_spread {pin} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach min_max {max min} {
      foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition $min_max]
        if {$path eq "NULL" || ![regexp { \S+ \^ \(clock prop\)} [$path tag]]} continue
        dict lappend times $min_max [sta::time_sta_ui [$path arrival]]
      }
    }
  }
  if {![dict exists $times max] || ![dict exists $times min]} {
    return ""
  }
  return [expr {[tcl::mathfunc::max {*}[dict get $times max]] - [tcl::mathfunc::min {*}[dict get $times min]]}]
}
