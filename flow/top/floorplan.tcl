source flow/common/platform.tcl
source flow/common/contract.tcl

# DESIGN
read_kit
source flow/top/stage.tcl
read_beam_views
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc constraints/${design}_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
proc snap {value} { return [expr {floor($value * 200 + 1e-6) / 200.0}] }

# SCAN FLOPS
# As in the partition, each reset flop becomes its scan twin before the outline
# is sized and before the grid is built. The scan data input loops back on the
# flop's own output until the chains are stitched at placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(dfrbpq?_[0-9])$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster sg13g2_s$base] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "SCAN swapped $swapped flops"

# OUTLINE
# Two rows of two partitions with the arm between them. The die width follows
# from the partitions, the channel and the margins, and the arm's height is
# fixed at RTL freeze (Specification, Floorplan): 88 rows are the most that
# the 7 mm2 of the chip floorplan leaves, and they hold the top's own cells at
# about 76% of the rows beside the three iso SRAMs.
set beam_master [$db findMaster xpic_beam]
set beam_width [um [$beam_master getWidth]]
set beam_height [um [$beam_master getHeight]]
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set sram_halo 10.0
set beam_halo 10.0
set row_halo 2.0
set arm_rows 88

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set die_width [contract_die_width $beam_width]
set arm_height [expr {$arm_rows * $row_height}]
set arm_bottom $beam_height
set arm_top [expr {$beam_height + $arm_height}]
set die_height [expr {2 * $beam_height + $arm_height}]
puts [format "die %.2f x %.2f um, %.3f mm2; arm %.2f um; cells %.0f um2, SRAMs %.0f um2" \
  $die_width $die_height [expr {$die_width * $die_height * 1e-6}] $arm_height $cell_area $sram_area]

# The core keeps a small inset from the die so that the grid, which reaches
# half a rail beyond the core, stays inside the die.
set core_inset [expr {2 * $site_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site $site \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
make_kit_tracks

# PARTITIONS
# Blocks are placed through the database, since the partitions reach beyond
# the core to the die edge.
proc place_block {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Every partition's pins lie on its arm edge at the channel end, so that all
# four meet at the die centre.
set beam_places {
  u_beam0 {R0   west north}
  u_beam1 {MX   west south}
  u_beam2 {MY   east north}
  u_beam3 {R180 east south}
}
set east_x [expr {$contract_margin + $beam_width + $contract_channel}]
foreach inst [get_cells -filter "ref_name == xpic_beam"] {
  set name [get_full_name $inst]
  lassign [dict get $beam_places $name] orient side row
  set x [expr {$side eq "west" ? $contract_margin : $east_x}]
  set y [expr {$row eq "south" ? 0.0 : $arm_top}]
  place_block $name $x $y $orient
}

# ISOLATION SRAMS
# No macro stands over the partitions' pin groups, where all their ports meet.
# The window spans every partition signal pin with a halo's margin. One SRAM
# lies west of it and two east, against the arm's north edge with their pins
# facing down into the arm's logic. The two east SRAMs share one halo between
# them, since two full halos do not fit between the window and the die edge.
set pin_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xpic_beam"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    lappend pin_xs [um [$box xMin]] [um [$box xMax]]
  }
}
set centre_x [expr {$die_width / 2}]
set window_west [expr {[tcl::mathfunc::min {*}$pin_xs] - $sram_halo}]
set window_east [expr {[tcl::mathfunc::max {*}$pin_xs] + $sram_halo}]
puts [format "WINDOW %.2f to %.2f um, %.2f um wide" $window_west $window_east [expr {$window_east - $window_west}]]
set sram_y [expr {$core_inset + floor(($arm_top - $sram_halo - $sram_height - $core_inset) / $row_height) * $row_height}]
set sram_step [expr {ceil(($sram_width + $sram_halo) / $site_width) * $site_width}]
set first_east [expr {ceil(($window_east + $sram_halo) / $site_width) * $site_width}]
set sram_x [list \
  [expr {floor(($window_west - $sram_halo - $sram_width) / $site_width) * $site_width}] \
  $first_east \
  [expr {$first_east + $sram_step}]]
if {[lindex $sram_x end] + $sram_width + $sram_halo > $die_width} {
  error "the east SRAMs do not fit between the window and the die edge"
}
set srams [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {get_full_name $cell}]]
foreach name $srams x $sram_x {
  place_block $name $x $sram_y R0
}

# ROWS AND BLOCKAGES
# Rows stay only in the arm. The channel between the partitions is plain.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $arm_bottom + $beam_halo || [um [$box yMax]] > $arm_top - $beam_halo} {
    odb::dbRow_destroy $row
  }
}

# Rows closer to the partitions
# cut_rows keeps every macro's halo, so the rows between 2 and 10 um from the
# partitions are added here, outside the pin window, where the top reaches the
# partitions' pins past no cells, and outside the SRAM halos.
set core [$block getCoreArea]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set reference_row [lindex [$block getRows] 0]
set reference_y [lindex [$reference_row getOrigin] 1]
set keepouts [list [list [ord::microns_to_dbu $window_west] [ord::microns_to_dbu $window_east] -1 -1]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    set halo_dbu [ord::microns_to_dbu $sram_halo]
    lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box xMax] + $halo_dbu}] \
      [expr {[$box yMin] - $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
set added_rows 0
set added_area 0.0
set first [expr {int(ceil((($arm_bottom + $row_halo) * 1.0 - [um [$core yMin]]) / $row_height - 1e-6))}]
set last [expr {int(floor((($arm_top - $row_halo) * 1.0 - [um [$core yMin]]) / $row_height + 1e-6)) - 1}]
for {set index $first} {$index <= $last} {incr index} {
  set y0 [expr {[$core yMin] + $index * $row_dbu}]
  set y1 [expr {$y0 + $row_dbu}]
  if {[um $y0] >= $arm_bottom + $beam_halo && [um $y1] <= $arm_top - $beam_halo} {
    continue
  }
  set spans [list [list [$core xMin] [$core xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 kx1 ky0 ky1
    if {$ky0 >= 0 && ($y1 <= $ky0 || $y0 >= $ky1)} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$kx1 <= $sx0 || $kx0 >= $sx1} {
        lappend cut $span
        continue
      }
      if {$kx0 > $sx0} {
        lappend cut [list $sx0 $kx0]
      }
      if {$kx1 < $sx1} {
        lappend cut [list $kx1 $sx1]
      }
    }
    set spans $cut
  }
  set orient [expr {(($y0 - $reference_y) / $row_dbu) % 2 == 0 ? [$reference_row getOrient] : ([$reference_row getOrient] eq "R0" ? "MX" : "R0")}]
  foreach span $spans {
    lassign $span sx0 sx1
    set x0 [expr {[$core xMin] + (($sx0 - [$core xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set sites [expr {($sx1 - $x0) / $site_dbu}]
    if {$sites < 10} {
      continue
    }
    odb::dbRow_create $block ROW_NEAR_${index}_$added_rows [$reference_row getSite] $x0 $y0 $orient HORIZONTAL $sites $site_dbu
    set added_area [expr {$added_area + $sites * $site_width * $row_height}]
    incr added_rows
  }
}
puts [format "ROWS %d added between %.1f and %.1f um from the partitions, %.0f um2" $added_rows $row_halo $beam_halo $added_area]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [expr {[[$inst getMaster] getName] eq $sram_master ? $sram_halo : $row_halo}]
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max(0.0, [um [$box xMin]] - $halo)}] [expr {max(0.0, [um [$box yMin]] - $halo)}] \
    [expr {min($die_width, [um [$box xMax]] + $halo)}] [expr {min($die_height, [um [$box yMax]] + $halo)}]]
}

# POWER GRID
# SPARE CELLS
# Spares keep 40 um from the partitions, whose pins face the arm: the rows
# beside them carry the escapes of about 800 partition nets in the pin
# window. A cluster 19 um from the pins there left the top's update logic in
# u_iso 0.61 ns short after the ECO stage's reroutes.
source flow/common/spares.tcl
place_spare_cells $sram_halo 40.0

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The contract straps run north and south on TopMetal2, against that layer's
# preferred direction. The grid builder takes a strap's direction from its
# layer, so the layer is turned for the build and back afterwards.
set top_metal2 [[$db getTech] findLayer TopMetal2]
$top_metal2 setDirection VERTICAL

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 spreads the current east and west between the strap columns. Each
# strap lies between two rails, because one over a rail blocks that rail's
# vias up to TopMetal1.
set metal5_width 2.4
set metal5_rows 3
set first_row [expr {int(ceil(($arm_bottom + $row_halo - $core_inset) / $row_height))}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width \
  -pitch [expr {2 * $metal5_rows * $row_height}] -spacing [snap [expr {$metal5_rows * $row_height - $metal5_width}]] \
  -offset [snap [expr {($first_row + 0.5) * $row_height}]]

# TopMetal1 every ninth of a contract pitch, alternating rails, puts a strap
# of the right rail under every TopMetal2 strap and one of each rail every
# 77 um. At a fifth, the arm's Metal1 rails carried 82% of their DC limit
# into the straps at 1.25 times peak power. The ninths count on the
# partitions' reference die and move with its halves.
set contract_pitch [expr {[contract_reference_die_width $beam_width] / 10.0}]
set topmetal1_width 4.0
set arm_straps {}
for {set m -6} {$m <= 83} {incr m} {
  set x [contract_top_x $beam_width [expr {(0.75 + $m / 9.0) * $contract_pitch}]]
  if {$x - $topmetal1_width / 2 < $core_inset || $x + $topmetal1_width / 2 > $die_width - $core_inset} {
    continue
  }
  set net [expr {$m % 2 == 0 ? "VDD" : "VSS"}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -nets $net \
    -offset [snap [expr {$x - $core_inset}]] -pitch $die_width -number_of_straps 1
  lappend arm_straps [list [snap $x] $net]
}

# The two straps next to the channel feed the arm's centre and the partitions'
# multiplier columns, the points farthest from the north and south edges.
set strap_widths {40 40 40 40 60 60 40 40 40 40}

# The kit's rules ask for a slit in any TopMetal2 wider than 30 um (Slt.c.TM2).
# Each strap is therefore drawn as three pieces, a quarter, a half and a
# quarter of its width less two slots of 2.5 um, and bars of TopMetal2 join
# the pieces across the slots (SLOTTED STRAPS, below). The grid builder draws
# the centre piece, which lies over the partitions' TopMetal1 contract strap
# and the arm's TopMetal1 strap and carries the feed points. The side pieces
# and the bars are drawn after it, since with the side pieces in its grid the
# builder stops in its channel repair.
set slot_width 2.5
proc strap_pieces {x width} {
  global slot_width
  set metal [expr {$width - 2 * $slot_width}]
  set side [expr {$metal / 4.0}]
  set centre [expr {$metal / 2.0}]
  set offset [expr {$centre / 2.0 + $slot_width + $side / 2.0}]
  return [list [list [expr {$x - $offset}] $side] [list $x $centre] [list [expr {$x + $offset}] $side]]
}
foreach strap [contract_top_straps $beam_width] width $strap_widths {
  lassign $strap x net
  lassign [lindex [strap_pieces $x $width] 1] piece_x piece_width
  add_pdn_stripe -grid core -layer TopMetal2 -width $piece_width -nets $net \
    -offset [expr {$piece_x - $core_inset}] -pitch $die_width -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins are upright on Metal4.
define_pdn_grid -name sram -macro -cells $sram_master -halo $sram_halo
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions: their TopMetal1 contract straps join TopMetal2 along the overlap.
define_pdn_grid -name partition -macro -cells xpic_beam
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
$top_metal2 setDirection HORIZONTAL

# TOPMETAL2 BRANCHES
# Each rail's five straps lie 694 um apart, and the arm's west end is 590 um
# from the nearest VSS strap, so its current ran east on Metal5 and the Metal1
# rails, at 73.5% of the rails' DC limit at 1.25 times peak power. A 20 um
# branch of each rail on TopMetal2 crosses the arm below the SRAMs, cut 10 um
# short of the other rail's straps, and joins every arm TopMetal1 strap of its
# rail on the way.
set branch_height 20.0
set branch_gap 10.0
set branch_y {VSS 40.0 VDD 100.0}
set cut_size 0.9
set cut_pitch 1.96
set enclosure_x 0.57
set enclosure_y 0.5
set tech [$db getTech]
set branch_via [odb::dbVia_create $block topvia2_branch]
$branch_via setViaGenerateRule [$tech findViaGenerateRule viagen67]
set params [odb::new_dbViaParams]
$params setBottomLayer [$tech findLayer TopMetal1]
$params setCutLayer [$tech findLayer TopVia2]
$params setTopLayer $top_metal2
$params setXCutSize [ord::microns_to_dbu $cut_size]
$params setYCutSize [ord::microns_to_dbu $cut_size]
$params setXCutSpacing [ord::microns_to_dbu [expr {$cut_pitch - $cut_size}]]
$params setYCutSpacing [ord::microns_to_dbu [expr {$cut_pitch - $cut_size}]]
foreach side {Bottom Top} {
  $params setX${side}Enclosure [ord::microns_to_dbu $enclosure_x]
  $params setY${side}Enclosure [ord::microns_to_dbu $enclosure_y]
}
$params setNumCutCols [expr {int(($topmetal1_width - 2 * $enclosure_x + $cut_pitch - $cut_size) / $cut_pitch)}]
$params setNumCutRows [expr {int(($branch_height - 2 * $enclosure_y + $cut_pitch - $cut_size) / $cut_pitch)}]
$branch_via setViaParams $params

set columns {}
foreach strap [contract_top_straps $beam_width] width $strap_widths {
  lassign $strap x net
  lappend columns [list [expr {$x - $width / 2.0}] [expr {$x + $width / 2.0}] $net]
}
set branch_vias 0
foreach {net offset} $branch_y {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set y0 [expr {$arm_bottom + $offset}]
  set y1 [expr {$y0 + $branch_height}]
  set spans [list [list $core_inset [expr {$die_width - $core_inset}]]]
  foreach column $columns {
    lassign $column cx0 cx1 column_net
    if {$column_net eq $net} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$sx1 <= $cx0 - $branch_gap || $sx0 >= $cx1 + $branch_gap} {
        lappend cut $span
        continue
      }
      if {$cx0 - $branch_gap > $sx0} {
        lappend cut [list $sx0 [expr {$cx0 - $branch_gap}]]
      }
      if {$cx1 + $branch_gap < $sx1} {
        lappend cut [list [expr {$cx1 + $branch_gap}] $sx1]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span sx0 sx1
    odb::dbSBox_create $swire $top_metal2 [ord::microns_to_dbu $sx0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $sx1] [ord::microns_to_dbu $y1] STRIPE
  }
  foreach strap $arm_straps {
    lassign $strap x strap_net
    if {$strap_net ne $net} {
      continue
    }
    set inside 0
    foreach span $spans {
      lassign $span sx0 sx1
      if {$x - $topmetal1_width / 2 >= $sx0 && $x + $topmetal1_width / 2 <= $sx1} {
        set inside 1
      }
    }
    foreach column $columns {
      lassign $column cx0 cx1
      if {$x > $cx0 && $x < $cx1} {
        set inside 0
      }
    }
    if {$inside} {
      odb::dbSBox_create $swire $branch_via [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]] STRIPE
      incr branch_vias
    }
  }
  puts [format "BRANCH %s on TopMetal2 at %.2f to %.2f um, %d pieces" $net $y0 $y1 [llength $spans]]
}
puts "BRANCH $branch_vias TopVia2 arrays onto the arm's TopMetal1 straps"

# SLOTTED STRAPS
# The side pieces run the die's full height and are pins of their rail, as
# the centre piece is. Bars of 10 um across each strap's full width join its
# three pieces, so that no slot is longer than 30 um and no solid square of
# 30 um remains: the pieces are at most 27.5 um wide, and a bar or a branch
# joins them only over its own height. The bars stand at both die edges and are spread evenly between them
# and the branch of the strap's rail, which joins the pieces as a bar of 20 um.
# A slot's run of 30 um stays under the 50 um beyond which wide TopMetal2 asks
# for 5 um of space (TM2.bR).
set bar_height 10.0
set slot_length 30.0
set bars 0
foreach strap [contract_top_straps $beam_width] width $strap_widths {
  lassign $strap x net
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach piece [lreplace [strap_pieces $x $width] 1 1] {
    lassign $piece piece_x piece_width
    set x0 [ord::microns_to_dbu [expr {$piece_x - $piece_width / 2.0}]]
    set x1 [ord::microns_to_dbu [expr {$piece_x + $piece_width / 2.0}]]
    set y1 [ord::microns_to_dbu $die_height]
    odb::dbSBox_create $swire $top_metal2 $x0 0 $x1 $y1 STRIPE
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    odb::dbBox_create $pin $top_metal2 $x0 0 $x1 $y1
    $pin setPlacementStatus FIRM
  }
  set branch_y0 [expr {$arm_bottom + [dict get $branch_y $net]}]
  set fixed [list [list 0.0 $bar_height] [list $branch_y0 [expr {$branch_y0 + $branch_height}]] \
    [list [expr {$die_height - $bar_height}] $die_height]]
  set placed {}
  for {set i 0} {$i < [llength $fixed] - 1} {incr i} {
    set from [lindex $fixed $i 1]
    set to [lindex $fixed [expr {$i + 1}] 0]
    set free [expr {$to - $from}]
    set count [expr {$free > $slot_length ? int(ceil(($free - $slot_length) / ($slot_length + $bar_height))) : 0}]
    set slot [expr {($free - $count * $bar_height) / ($count + 1)}]
    for {set k 0} {$k < $count} {incr k} {
      lappend placed [snap [expr {$from + ($k + 1) * $slot + $k * $bar_height}]]
    }
  }
  foreach y [concat [list 0.0 [expr {$die_height - $bar_height}]] $placed] {
    odb::dbSBox_create $swire $top_metal2 [ord::microns_to_dbu [expr {$x - $width / 2.0}]] [ord::microns_to_dbu $y] \
      [ord::microns_to_dbu [expr {$x + $width / 2.0}]] [ord::microns_to_dbu [expr {$y + $bar_height}]] STRIPE
    incr bars
  }
}
puts "SLOTS 20 side pieces and $bars TopMetal2 bars join the ten straps"

# PINS
# Streams enter on the west edge and leave on the east edge, both within the
# arm. Clocks, resets, ring and BIST pins are on the south edge in the channel,
# on Metal4 tracks counted from its west edge (Specification, Clock entry).
set channel_x [expr {$contract_margin + $beam_width}]
set metal4_pitch 0.48
set south_tracks {
  mbist_en 3 mbist_done 5 mbist_fail 7 ring_din 9 ring_capture 11
  rst_n 15 clk 19 ring_clk 23 ring_rst_n 27
  ring_update 32 ring_dout 34
}
foreach {pin track} $south_tracks {
  place_pin -pin_name $pin -layer Metal4 -location [list [expr {$channel_x + $track * $metal4_pitch}] 0] \
    -force_to_die_boundary
}

# CLOCK AND RESET SHIELDS
# Each clock pin and each asynchronous reset pin runs up the channel between
# two VSS wires on Metal4, one track pair away, and neighbours share a wire.
# Each wire rises from the die edge to the arm's first VSS Metal5 stripe above
# it and joins that stripe by one column of cuts, since a wide Metal5 wire
# needs at least two cuts in a via.
set shield_width 0.22
set vss_swire [lindex [[$block findNet VSS] getSWires] 0]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set shielded_ports {rst_n ring_rst_n}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend shielded_ports [get_full_name $port]
  }
}
set shielded_tracks {}
foreach name $shielded_ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  lappend shielded_tracks [expr {round(([um [$box xMin]] + [um [$box xMax]]) / 2.0 / $metal4_pitch - $channel_x / $metal4_pitch)}]
}
set shield_tracks {}
foreach track [lsort -integer -unique $shielded_tracks] {
  lappend shield_tracks [expr {$track - 2}] [expr {$track + 2}]
}
set shield_tracks [lsort -integer -unique $shield_tracks]

# Below the arm the shielded stretch of the channel is open on Metal4 alone,
# so that no shielded net steps over a shield on another layer and no other
# net crosses above or below one.
set shield_x [lmap track $shield_tracks {expr {$channel_x + $track * $metal4_pitch}}]
set corridor_x0 [expr {[tcl::mathfunc::min {*}$shield_x] - $shield_width / 2}]
set corridor_x1 [expr {[tcl::mathfunc::max {*}$shield_x] + $shield_width / 2}]
foreach name {Metal2 Metal3 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $name] [ord::microns_to_dbu $corridor_x0] 0 \
    [ord::microns_to_dbu $corridor_x1] [ord::microns_to_dbu $beam_height]
}

set shield_cut 0.19
set shield_cut_pitch 0.48
foreach track $shield_tracks {
  set x [expr {$channel_x + $track * $metal4_pitch}]
  set stripe ""
  foreach box [$vss_swire getWires] {
    if {[$box getTechLayer] ne $metal5 || [um [$box yMin]] < $arm_bottom} {
      continue
    }
    if {[um [$box xMin]] <= $x && [um [$box xMax]] >= $x} {
      if {$stripe eq "" || [$box yMin] < [lindex $stripe 0]} {
        set stripe [list [$box yMin] [$box yMax]]
      }
    }
  }
  if {$stripe eq ""} {
    error "no VSS Metal5 stripe above the channel at x $x"
  }
  lassign $stripe stripe_y0 stripe_y1
  set x_dbu [ord::microns_to_dbu $x]
  set half [expr {[ord::microns_to_dbu $shield_width] / 2}]
  odb::dbSBox_create $vss_swire $metal4 [expr {$x_dbu - $half}] 0 [expr {$x_dbu + $half}] $stripe_y1 STRIPE

  set rows [expr {int(([um [expr {$stripe_y1 - $stripe_y0}]] - 0.1 - $shield_cut) / $shield_cut_pitch) + 1}]
  set shield_via [odb::dbVia_create $block shield_via_$track]
  $shield_via setViaGenerateRule [$tech findViaGenerateRule via4Array]
  set params [odb::new_dbViaParams]
  $params setBottomLayer $metal4
  $params setCutLayer [$tech findLayer Via4]
  $params setTopLayer $metal5
  $params setXCutSize [ord::microns_to_dbu $shield_cut]
  $params setYCutSize [ord::microns_to_dbu $shield_cut]
  $params setYCutSpacing [ord::microns_to_dbu [expr {$shield_cut_pitch - $shield_cut}]]
  $params setXBottomEnclosure [ord::microns_to_dbu 0.005]
  $params setYBottomEnclosure [ord::microns_to_dbu 0.05]
  $params setXTopEnclosure [ord::microns_to_dbu 0.05]
  $params setYTopEnclosure [ord::microns_to_dbu 0.005]
  $params setNumCutCols 1
  $params setNumCutRows $rows
  $shield_via setViaParams $params
  odb::dbSBox_create $vss_swire $shield_via $x_dbu [expr {($stripe_y0 + $stripe_y1) / 2}] STRIPE
  puts [format "SHIELD VSS on Metal4 at %.2f um, 0 to %.2f um, %d cuts onto Metal5" $x [um $stripe_y1] $rows]
}

set west_pins [get_ports {chn_* test_mode scan_en scan_in*}]
set east_pins [get_ports {rtr_* scan_out*}]
set arm_span "[expr {$arm_bottom + $beam_halo}]-[expr {$arm_top - $beam_halo}]"
set_io_pin_constraint -pin_names $west_pins -region left:$arm_span
set_io_pin_constraint -pin_names $east_pins -region right:$arm_span
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# ROUTING OVER THE PARTITIONS
# The abstract's obstructions need not hold the partition's final wires, so
# the top routes no signal over a partition. Along its arm edge a strip of
# 1 um holds its pins. There the top reaches a pin only through the pin
# itself, on the pin's own layer: every layer is blocked in the strip but for
# each pin's shape and a spacing around it. With the strip open, the router
# jogged and dropped vias between the pins, 0.07 to 0.42 um inside the
# partition, onto the partition's own wires (sign-off's routing, DRC and LVS
# on run T-O5, partition pins 0.96 um apart).
set pin_strip [ord::microns_to_dbu 1.0]
set pin_spacing [ord::microns_to_dbu 0.21]
set signal_layer_names {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xpic_beam"} {
    continue
  }
  set box [$inst getBBox]
  set y_min [$box yMin]
  set y_max [$box yMax]
  if {$y_min == 0} {
    set strip [list [expr {$y_max - $pin_strip}] $y_max]
    set y_max [expr {$y_max - $pin_strip}]
  } else {
    set strip [list $y_min [expr {$y_min + $pin_strip}]]
    set y_min [expr {$y_min + $pin_strip}]
  }
  foreach name $signal_layer_names {
    odb::dbObstruction_create $block [[$db getTech] findLayer $name] [$box xMin] $y_min [$box xMax] $y_max
  }

  # Pin shapes in the strip, by layer
  set openings [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        dict lappend openings [[$geometry getTechLayer] getName] \
          [list [expr {[$pin_box xMin] - $pin_spacing}] [expr {[$pin_box xMax] + $pin_spacing}]]
      }
    }
  }
  lassign $strip strip_y0 strip_y1
  foreach name $signal_layer_names {
    set layer [[$db getTech] findLayer $name]
    set x [$box xMin]
    set spans [expr {[dict exists $openings $name] ? [lsort -integer -index 0 [dict get $openings $name]] : {}}]
    foreach span $spans {
      lassign $span x0 x1
      if {$x0 > $x} {
        odb::dbObstruction_create $block $layer $x $strip_y0 $x0 $strip_y1
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
      odb::dbObstruction_create $block $layer $x $strip_y0 [$box xMax] $strip_y1
    }
  }
}

# CHECKS
# Each block's place, and for a partition how far the middle of its signal
# pins lies from the die centre.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set line [format "MACRO %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[[$inst getMaster] getName] eq "xpic_beam"} {
    set pin_x {}
    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        lappend pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      }
    }
    set dx [expr {[um [tcl::mathop::+ {*}$pin_x]] / [llength $pin_x] - $centre_x}]
    set dy [expr {[um [tcl::mathop::+ {*}$pin_y]] / [llength $pin_y] - $die_height / 2}]
    append line [format ", pins %.0f um from the centre" [expr {hypot($dx, $dy)}]]
  }
  puts $line
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def

# FIGURES
source flow/common/metrics.tcl
write_stage_metrics 2_floorplan
