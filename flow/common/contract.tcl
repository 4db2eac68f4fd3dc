# PARTITION CONTRACT
# The partition's straps were fixed on the first frozen outline, a die of two
# partitions, a channel of 83 tracks of 0.48 um and margins of 42 tracks. They
# stay at those positions in the partition's own coordinates whatever the
# top's outline, so that the partition does not change with it.
set contract_reference_channel 39.84
set contract_reference_margin 20.16
set contract_strap_count 10
set contract_strap_width 10.0             ;# partition TopMetal1 strap under each TopMetal2 strap

# TOP OUTLINE
# Whole tracks of 0.48 um keep both partition origins on the track grid. The
# channel carries only the south pins' nets, and the margins no cells, so both
# stay narrow and their width goes to the arm (Specification, Floorplan).
set contract_channel 20.16                ;# between west and east partitions, 42 tracks
set contract_margin 2.4                   ;# die edge to the west and east partitions, 5 tracks

proc contract_round {value} {
  return [expr {round($value * 100.0) / 100.0}]
}

proc contract_die_width {partition_width} {
  global contract_channel contract_margin
  return [contract_round [expr {2.0 * $partition_width + $contract_channel + 2.0 * $contract_margin}]]
}

proc contract_reference_die_width {partition_width} {
  global contract_reference_channel contract_reference_margin
  return [contract_round [expr {2.0 * $partition_width + $contract_reference_channel + 2.0 * $contract_reference_margin}]]
}

# REFERENCE STRAPS
# Ten straps over the reference die, alternating rails. The quarter-pitch
# offset keeps a mirrored partition from seeing the other rail: strap i
# mirrors onto a point half a pitch away from strap 9-i.
proc contract_reference_straps {die_width} {
  global contract_strap_count
  set pitch [expr {$die_width / $contract_strap_count}]
  set straps {}
  for {set i 0} {$i < $contract_strap_count} {incr i} {
    set x [contract_round [expr {$die_width * (2 * $i + 1) / (2.0 * $contract_strap_count) + $pitch / 4.0}]]
    lappend straps [list $x [expr {$i % 2 == 0 ? "VDD" : "VSS"}]]
  }
  return $straps
}

# PARTITION STRAPS
# Local x of each strap over a partition placed R0 (west) or MY (east), in
# partition coordinates, with the strap's rail.
proc contract_placement_straps {partition_width orientation} {
  global contract_reference_margin contract_strap_width
  set die_width [contract_reference_die_width $partition_width]
  set straps {}
  foreach strap [contract_reference_straps $die_width] {
    lassign $strap x rail
    if {$orientation eq "R0"} {
      set local [contract_round [expr {$x - $contract_reference_margin}]]
    } else {
      set local [contract_round [expr {$die_width - $contract_reference_margin - $x}]]
    }
    if {$local - $contract_strap_width / 2.0 >= 0.0 && $local + $contract_strap_width / 2.0 <= $partition_width} {
      lappend straps [list $local $rail]
    }
  }
  return $straps
}

proc contract_partition_straps {partition_width} {
  set straps [concat [contract_placement_straps $partition_width R0] [contract_placement_straps $partition_width MY]]
  return [lsort -real -index 0 $straps]
}

# TOP STRAPS
# A point of the reference die in the top's die: the west half moves with the
# west partitions and the east half with the east ones.
proc contract_top_x {partition_width x} {
  global contract_channel contract_margin contract_reference_channel contract_reference_margin
  set shift [expr {$contract_margin - $contract_reference_margin}]
  if {$x > [contract_reference_die_width $partition_width] / 2.0} {
    set shift [expr {$shift + $contract_channel - $contract_reference_channel}]
  }
  return [contract_round [expr {$x + $shift}]]
}

# The top's TopMetal2 straps, over the partitions' contract straps.
proc contract_top_straps {partition_width} {
  set straps {}
  foreach strap [contract_reference_straps [contract_reference_die_width $partition_width]] {
    lassign $strap x rail
    lappend straps [list [contract_top_x $partition_width $x] $rail]
  }
  return $straps
}
