# DECAPS CLEAR OF ROUTED METAL1
# The decap cells' own Metal1 comes to 0.13 um of their outline, which is
# clean against every cell of the kit (0.105 um is the closest a cell comes
# to its own edge). It is not clean against a via pad, patch or wire that the
# router put close to a filler site, where it saw no metal: M1.b asks for
# 0.18 um, and 0.22 um beside wide metal. Each decap that routed Metal1 comes
# within 0.09 um of is therefore replaced by plain fillers of the same width.

proc metal1_route_boxes {block} {
  set metal1 [[$block getTech] findLayer Metal1]
  set half_width [expr {[$metal1 getWidth] / 2}]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$layer eq "Metal1" && $last ne ""} {
          lassign $last x0 y0
          lappend boxes [list [expr {min($x, $x0) - $half_width}] [expr {min($y, $y0) - $half_width}] \
            [expr {max($x, $x0) + $half_width}] [expr {max($y, $y0) + $half_width}]]
        }
        set last [list $x $y]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        lassign [$decoder getPoint] x y
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer ne "NULL" && [$box_layer getName] eq "Metal1"} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set last [list $x $y]
      } elseif {$op == $odb::dbWireDecoder_RECT && $layer eq "Metal1" && $last ne ""} {
        lassign $last x y
        lassign [$decoder getRect] dx0 dy0 dx1 dy1
        lappend boxes [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
    }
  }
  return $boxes
}

proc clear_decaps_at_metal1 {decap_cells fill_cells {reach_um 0.09}} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]

  # Decaps by row, each row sorted by x
  set rows [dict create]
  set row_x [dict create]
  set widest 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
      set widest [expr {max($widest, [$box getDX])}]
    }
  }
  set row_starts [lsort -integer [dict keys $rows]]
  set row_height 0
  foreach start $row_starts {
    set sorted [lsort -integer -index 0 [dict get $rows $start]]
    dict set rows $start $sorted
    set row_height [expr {max($row_height, [lindex $sorted 0 2] - $start)}]
    dict set row_x $start [lmap decap $sorted {lindex $decap 0}]
  }

  set hits [dict create]
  foreach box [metal1_route_boxes $block] {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $reach}]
    set y0 [expr {$y0 - $reach}]
    set x1 [expr {$x1 + $reach}]
    set y1 [expr {$y1 + $reach}]
    set first [expr {max(0, [lsearch -integer -sorted -bisect $row_starts [expr {$y0 - $row_height}]])}]
    foreach start [lrange $row_starts $first end] {
      if {$start >= $y1} {
        break
      }
      set decaps [dict get $rows $start]
      set index [expr {max(0, [lsearch -integer -sorted -bisect [dict get $row_x $start] [expr {$x0 - $widest}]])}]
      foreach decap [lrange $decaps $index end] {
        lassign $decap left right top inst
        if {$left >= $x1} {
          break
        }
        if {$right > $x0 && $top > $y0} {
          dict set hits [$inst getName] $inst
        }
      }
    }
  }

  # A second filler_placement would fill the whole core again over the
  # fillers already placed, so each decap's sites are refilled in place.
  set db [ord::get_db]
  set fillers [lsort -integer -decreasing -index 0 [lmap name $fill_cells {
    set master [$db findMaster $name]
    list [$master getWidth] $master
  }]]
  foreach inst [dict values $hits] {
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set free [[$inst getMaster] getWidth]
    odb::dbInst_destroy $inst
    set part 0
    foreach filler $fillers {
      lassign $filler width master
      while {$free >= $width} {
        set fill [odb::dbInst_create $block $master ${name}_[incr part]]
        $fill setOrient $orient
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        incr x $width
        incr free -$width
      }
    }
  }
  puts "FILL [dict size $hits] decaps replaced by fillers: routed Metal1 within $reach_um um"
  return [dict size $hits]
}
