# Metal-only ECO on the routed database: the TopMetal1 straps, their via stacks and the supply
# pins move east so that each tap of the specification lies on its strap's centre line. Signal
# wires that the new stacks cut are routed again. No cell is added, removed, sized or moved.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {2048x64 512x64 512x32 256x32} {
  read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ECO_DB_IN)
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set top_width [ord::microns_to_dbu 10.0]

# cells before the ECO, to be compared at its end
proc cell_state {block} {
  lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }
}
set cells_before [cell_state $block]

# Taps of the specification: x = W(2i+1)/8 for VDD, each VSS tap 15 um east, on straps that
# repeat every W/48 (Power grid and IR drop).
set die_width [[$block getDieArea] dx]
set tap_x [expr {$die_width / 8}]
set pitch [expr {$die_width / 48}]
set tap_shift(VDD) 0
set tap_shift(VSS) [ord::microns_to_dbu 15.0]
if {$die_width % 48 != 0} { error "die width $die_width is not a multiple of 48 database units" }

proc strap_centre {net x} {
  upvar tap_x tap_x pitch pitch tap_shift tap_shift
  set origin [expr {$tap_x + $tap_shift($net)}]
  expr {$origin + round(double($x - $origin) / $pitch) * $pitch}
}

# The via arrays of a stack, from the grid's own arrays of the same size, or cut down from its
# full-width arrays to fewer columns where a rail ends under a strap.
proc stack_vias {bottom width height} {
  set block [ord::get_db_block]
  set layers [expr {$bottom eq "Metal1" ? {1_2 2_3 3_4 4_5 5_6} : {5_6}}]
  set vias {}
  foreach pair $layers {
    set matches [lmap via [$block getVias] {
      if {[string match "via${pair}_*_${height}_*" [$via getName]]} { set via } else continue
    }]
    set exact [lsearch -inline -glob [lmap via $matches { list [$via getName] $via }] "via${pair}_${width}_${height}_*"]
    set params [[lindex $matches 0] getViaParams]
    set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
    set cut [$params getXCutSize]
    set space [$params getXCutSpacing]
    set columns [expr {($width - 2 * $enclosure + $space) / ($cut + $space)}]
    if {$exact ne ""} {
      set via [lindex $exact 1]
      if {[[$via getViaParams] getNumCutCols] != $columns} { error "[$via getName]: the grid's array has another column count than $columns" }
      lappend vias $via
      continue
    }
    if {$columns < 1} { error "no cut of via${pair} fits in $width database units" }
    set name [format "via%s_%d_%d_%d_%d_%d_%d" $pair $width $height [$params getNumCutRows] $columns [expr {$cut + $space}] [expr {[$params getYCutSize] + [$params getYCutSpacing]}]]
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      $params setNumCutCols $columns
      $via setViaParams $params
    }
    lappend vias $via
  }
  return $vias
}

# the straps, their TopVia1 cuts and the stacks below them
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  set top_cuts {}
  set rail_cuts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { error "$name: a via of the grid that the technology defines" }
        if {[[$via getTopLayer] getName] eq "TopMetal1"} { dict set top_cuts [$box getViaXY] 1 }
        if {[[$via getBottomLayer] getName] eq "Metal1"} { dict set rail_cuts [$box getViaXY] 1 }
      } elseif {[$box getTechLayer] eq $top} {
        lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType] $box]
      }
    }
  }

  # A stack from a rail has a Via1 and a TopVia1 on one centre; the vias of the SRAM grid
  # have no TopVia1 above them and stay.
  set crossings {}
  set stack_boxes {}
  set pad_heights {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        set type [$box getWireShapeType]
        if {($layer eq "Metal1" && $type eq "FOLLOWPIN") || ($layer eq "Metal5" && $type eq "STRIPE")} {
          lappend crossings [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire $box]
        } elseif {$layer eq "Metal5" && $type eq "DRCFILL"} {
          lappend stack_boxes $box
          dict set pad_heights [$box getDY] 1
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { error "$name: a via of the grid that the technology defines" }
      set centre [$box getViaXY]
      if {[[$via getTopLayer] getName] eq "TopMetal1" || ([dict exists $top_cuts $centre] && [dict exists $rail_cuts $centre])} {
        lappend stack_boxes $box
      }
    }
  }
  puts "strap eco: $name has [llength $straps] TopMetal1 straps, [dict size $top_cuts] TopVia1 arrays, [dict size $rail_cuts] stacks from rails, [llength $stack_boxes] vias and pads in all"

  # new straps, each centred on the tap pattern
  set shifts {}
  foreach strap $straps {
    lassign $strap swire x0 y0 x1 y1 type box
    set centre [expr {($x0 + $x1) / 2}]
    set shift [expr {[strap_centre $name $centre] - $centre}]
    lappend shifts $shift
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $top [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 $type
  }
  puts "strap eco: $name straps move by [lsort -unique -integer $shifts] database units"

  # The grid trims its Metal5 straps at the outer TopMetal1 straps of their net, so their ends
  # move with those.
  set strap_x [lsort -integer [concat {*}[lmap strap $straps { lrange $strap 1 1 }] {*}[lmap strap $straps { lrange $strap 3 3 }]]]
  set west [lindex $strap_x 0]
  set east [lindex $strap_x end]
  set west_shift [expr {[strap_centre $name [expr {$west + $top_width / 2}]] - $west - $top_width / 2}]
  set east_shift [expr {[strap_centre $name [expr {$east - $top_width / 2}]] - $east + $top_width / 2}]
  set ends_moved 0
  foreach index [lsearch -all -index 0 $crossings Metal5] {
    lassign [lindex $crossings $index] layer x0 y0 x1 y1 swire box
    if {$x0 != $west || $x1 != $east} { error "$name: Metal5 strap from $x0 to $x1 does not end at the outer straps" }
    set x0 [expr {$x0 + $west_shift}]
    set x1 [expr {$x1 + $east_shift}]
    odb::dbSBox_destroy $box
    set box [odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE]
    lset crossings $index [list $layer $x0 $y0 $x1 $y1 $swire $box]
    incr ends_moved
  }
  puts "strap eco: $name Metal5 straps $ends_moved, ends moved by $west_shift and $east_shift database units"

  # Every crossing of a moved strap with a rail or a Metal5 strap of its net gets its via
  # stack again, with the arrays that the grid drew. Where a rail ends under a strap the
  # arrays are cut down to the overlap, as the grid does.
  if {[dict size $pad_heights] != 1} { error "$name: Metal5 pads of [dict size $pad_heights] heights" }
  set pad_half_height [expr {[lindex [dict keys $pad_heights] 0] / 2}]
  set old_stacks [dict size $top_cuts]
  foreach box $stack_boxes { odb::dbSBox_destroy $box }
  set new_stacks 0
  set cut_down 0
  foreach strap $straps {
    lassign $strap swire x0 y0 x1 y1 type
    set centre [expr {($x0 + $x1) / 2}]
    set shift [expr {[strap_centre $name $centre] - $centre}]
    set sx0 [expr {$x0 + $shift}]
    set sx1 [expr {$x1 + $shift}]
    foreach crossing $crossings {
      lassign $crossing layer cx0 cy0 cx1 cy1 cswire
      set ox0 [expr {max($sx0, $cx0)}]
      set ox1 [expr {min($sx1, $cx1)}]
      if {$ox1 <= $ox0} continue
      set width [expr {$ox1 - $ox0}]
      set height [expr {$cy1 - $cy0}]
      if {$width < $sx1 - $sx0} { incr cut_down }
      set x [expr {($ox0 + $ox1) / 2}]
      set y [expr {($cy0 + $cy1) / 2}]
      foreach via [stack_vias $layer $width $height] {
        set box [odb::dbSBox_create $cswire $via $x $y STRIPE]
        if {[[$via getBottomLayer] getName] eq "Metal4"} { set pad [list [$box xMin] [$box xMax]] }
      }
      # the Metal5 pad under a rail stack's TopVia1, as the grid draws it for the cut's enclosure
      if {$layer eq "Metal1"} {
        odb::dbSBox_create $cswire $metal5 [lindex $pad 0] [expr {$y - $pad_half_height}] [lindex $pad 1] [expr {$y + $pad_half_height}] DRCFILL
      }
      incr new_stacks
    }
  }
  puts "strap eco: $name stacks $old_stacks before, $new_stacks after, $cut_down cut down to a rail's end"

  # supply pins on the new straps, each pin with its shapes as before
  foreach bterm [$net getBTerms] {
    set shapes 0
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $top} { error "$name: pin on [[$box getTechLayer] getName]" }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        set shift [expr {[strap_centre $name $centre] - $centre}]
        odb::dbBox_create $bpin $top [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
        incr shapes
      }
      $bpin setPlacementStatus $status
    }
    puts "strap eco: $name pin [$bterm getName] has [llength [$bterm getBPins]] pins and $shapes shapes"
  }
}

# the grid after the move, by shape
foreach name {VDD VSS} {
  set counts [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict incr counts [[$box getBlockVia] getName]
      } else {
        dict incr counts "[[$box getTechLayer] getName] [string tolower [$box getWireShapeType]]"
      }
    }
  }
  dict for {shape count} $counts { puts "strap eco: $name $shape $count" }
}

# Signal nets whose wires the new stacks cut or crowd, as the router's own check finds them
source $::env(AEC_FLOW)/fastroute.tcl
detailed_route -check_only -output_drc $::env(ECO_DIR)/straps_check.rpt
set touched [dict create]
set markers 0
set report [open $::env(ECO_DIR)/straps_check.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set name [string map {\\ {}} $name]
    if {$name in {VDD VSS}} continue
    dict set touched $name 1
  }
}
close $report
puts "strap eco: $markers router markers after the move, on [dict size $touched] signal nets"

# The clock nets among them keep their global routes of the released layout: their guides are
# kept before the incremental global route and put back after it, so that the detailed router
# takes each clock net along its released path and only steps round the new stacks.
set clock_guides [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the design" }
  if {[$net getSigType] ne "CLOCK"} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {![llength $guides]} { error "clock net $name has no guides in the released layout" }
  dict set clock_guides $name $guides
}
puts "strap eco: [dict size $clock_guides] clock nets keep their released guides"

# those nets routed again, incrementally
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
dict for {name guides} $clock_guides {
  set net [$block findNet $name]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested jumper term
    set new [odb::dbGuide_create $net $layer $via [odb::Rect $x0 $y0 $x1 $y1] $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $term
  }
}
detailed_route -or_seed 1 -verbose 1 -bridge_antennas -output_drc $::env(ECO_DIR)/route_drc.rpt

# SRAM lead repair. After the re-route above, sign-off's slow-corner parasitics put the clocks
# of u_coef5 and u_coef7 only 0.196 to 0.206 ns ahead of twelve of their registers (the lane's
# coefficient write data, the same twelve for both), eight of them under the 0.2 ns window
# ahead of u_coef5 and two of those ahead of u_coef7 too. All twelve hang on the gated
# lane branch clk_trunk_g_lane_0_u_gate_u_cell_e_w_w_e_1_1, whose registers lead no SRAM by
# more than 0.288 ns. The branch's upper nets are routed again at three times the width and
# the spacing of each layer, which the router's extraction reads as 23 to 26 ps more delay on
# each of its registers. No cell changes.
set branch clk_trunk_g_lane_0_u_gate_u_cell_e_w_w_e_1_1_net
set lead_nets [list $branch clknet_0_$branch]
foreach fanout {0 1 2 3} { lappend lead_nets clknet_2_${fanout}__f_$branch }
create_ndr -name SRAM_LEAD_WIDE -spacing *3 -width *3
global_route -start_incremental
foreach name $lead_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the design" }
  assign_ndr -ndr SRAM_LEAD_WIDE -net $name
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -or_seed 1 -verbose 1 -bridge_antennas -output_drc $::env(ECO_DIR)/lead_drc.rpt
foreach name $lead_nets {
  puts "strap eco: lead repair [format %.2f [ord::dbu_to_microns [[[$block findNet $name] getWire] getLength]]] um on $name"
}
set antennas [check_antennas -report_file $::env(ECO_DIR)/antenna.rpt]

# The layout must hold no router marker, and every cell its master, place and status.
detailed_route -check_only -output_drc $::env(ECO_DIR)/final_check.rpt
set report [open $::env(ECO_DIR)/final_check.rpt]
set left [llength [regexp -all -inline {violation type:} [read $report]]]
close $report
puts "strap eco: $left router markers and $antennas antenna violations after routing"
if {$left || $antennas} { error "the strap ECO leaves router markers or antenna violations" }
set cells_after [cell_state $block]
if {$cells_after ne $cells_before} { error "cells changed in the strap ECO" }
puts "strap eco: [llength $cells_after] cells unchanged"
write_db $::env(ECO_DB_OUT)
