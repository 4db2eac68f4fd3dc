set script [file normalize [info script]]
source [file join [file dirname $script] flat_session.tcl]
source [file join [file dirname $script] setup_credit.tcl]

# LIMITS
set slack_floor 0.0
set judged {slow {setup hold} fast {setup hold}}
set modes [setting FLAT_MODES {func shift mbist}]
set levels_dir [file normalize [setting CLOCK_TREES_DIR $build/clock_trees]]
set out_dir [file normalize [setting FLAT_OUT $build/clock_trees/flat]]

# EARLY AND LATE ARCS
# Each level's clock-tree script leaves the derates of its tree arcs for
# each mode and corner. The partition's go onto every instance of it. An
# arc whose cell or net the flat netlist lacks fails the session.
proc level_derates {mode corner} {
  global levels_dir top_design partition_design partitions
  set applied 0
  set missing {}
  foreach {design prefixes} [list $top_design {""} $partition_design [lmap name $partitions {string cat $name /}]] {
    set file $levels_dir/$design/derates.$mode.$corner.txt
    if {![file isfile $file]} {
      error "no $file: run the clock-tree script of $design first"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![llength $lines]} {
      error "$file holds no derates"
    }
    foreach line $lines {
      if {[llength $line] != 4} {
        error "line '$line' of $file not understood"
      }
      lassign $line kind edge owner value
      set plain [regsub -all {\\} $owner {}]
      foreach prefix $prefixes {
        set object [expr {$kind eq "cell" ? [sta::find_instance $prefix$plain] : [sta::find_net $prefix$plain]}]
        if {$object eq "NULL" || $object eq ""} {
          lappend missing $prefix$plain
          continue
        }
        set_timing_derate -$edge -${kind}_delay $value $object
        incr applied
      }
    }
  }
  return [list $applied $missing]
}

# ONE MODE AT ONE CORNER
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  if {![read_levels $corner] || ![read_constraints $mode]} {
    finish "$mode $corner"
  }
  set extracted [list setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
  # The arrival spread under the constraints' derates alone, for the setup
  # credit, and the same test of it against the timer's removal as at each
  # level.
  check credit {
    set spread [clock_pin_spread]
    lassign [setup_with_credit $spread] credited
    if {abs($credited - [dict get $extracted setup]) > 0.001} {
      error [format "setup with the constraints' credit %.4f ns against %.4f ns with reconvergence removal" \
        $credited [dict get $extracted setup]]
    }
    result credit 1 [format "%d clock pins, setup %.3f ns with the credit as with reconvergence removal" \
      [dict size $spread] $credited]
  }
  check derates {
    lassign [level_derates $mode $corner] applied missing
    if {[llength $missing]} {
      error "[llength $missing] tree arcs not in the flat netlist ([join [lrange $missing 0 2] {, }])"
    }
    result derates 1 "$applied arc derates of both levels"
  }
  # As at each level, setup keeps the crosstalk on the shared clock path and
  # takes off only the constraints' own 5% there (Setup with the
  # constraints' credit), while hold keeps the whole reconvergence credit.
  foreach {check delay} {setup max hold min} {
    check $check {
      set decided 1
      if {$check eq "setup"} {
        lassign [setup_with_credit $spread] worst bound uncredited searched
      } else {
        set worst [sta::worst_slack -min]
      }
      if {$worst > 1e20} {
        error "no $check paths"
      }
      set text [format "WNS %.3f ns with clock nets early and late, %.3f ns as extracted" $worst [dict get $extracted $check]]
      if {$check eq "setup"} {
        append text [format "; %.3f ns without the constraints' credit, %d paths searched" $uncredited $searched]
        if {$bound < $worst} {
          set decided [expr {$worst < $slack_floor || $bound >= $slack_floor}]
          append text [format ", cut short: no path below %.3f ns" $bound]
        }
      }
      figure clock_trees_flat_${check}_${mode}_${corner}_ns $worst
      if {$check in [dict get $judged $corner]} {
        result $check [expr {$decided && $worst >= $slack_floor}] $text
      } else {
        note "$check $text, not judged at the $corner corner"
      }
    }
  }
  report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $out_dir/clock_trees_flat_${mode}_${corner}.rpt
  finish "$mode $corner"
}

# ALL MODES AND CORNERS
set started [clock seconds]
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions [list $mode $corner]
  }
}
set status [run_sessions $script clock_trees_flat $sessions]
foreach session $sessions {
  session_results clock_trees_flat $session [dict get $status $session]
}
note "[llength $sessions] sessions in [expr {[clock seconds] - $started}] s, logs and paths in $out_dir"
set failed [llength [lsearch -all -index 1 $results 0]]
set passed [expr {[llength $results] - $failed}]
puts "clock_trees_flat: $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
