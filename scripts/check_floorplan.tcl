# Holds the placed design and the flow's settings to the floorplan targets of the plan.
# Run from the project root; CHECK_DEF names another layout than the placed one.
set def build/flow/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
}
set outline build/flow/outline.mk
set config flow/config.mk
set signoff signoff/aec.limits.toml

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {2048x64 512x64 512x32 256x32} {
  read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $def

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "floorplan PASS $text"
  } else {
    puts "floorplan FAIL $text"
    incr ::failures
  }
}
proc um {value} { ord::dbu_to_microns $value }

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline and starting utilization
set file [open $outline]
set text [read $file]
close $file
regexp {AEC_CELL_AREA = ([0-9.]+)} $text -> synth_cell_area
regexp {AEC_MACRO_AREA = ([0-9.]+)} $text -> macro_area
set start [expr {100.0 * ($synth_cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($start - 53.0) <= 0.5}] [format "starting utilization %.2f%% (53%% planned)" $start]
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - 5.0) <= 0.1}] [format "core %.2f x %.2f um, %.2f:1 east-west" $core_width $core_height $ratio]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan NOTE placed utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro rows
set north_row {u_coef0 u_coef1 u_samp u_ring u_coef4 u_coef5}
set south_row {u_coef2 u_coef3 u_refm u_work0 u_work1 u_spec u_coef6 u_coef7}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^(u_[a-z0-9]+)[./\\]+u_macro$} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  } else {
    verdict 0 "macro [$inst getName] belongs to no SRAM wrapper"
  }
}

# the side of the placed macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  set sum 0.0
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getMTerm] ne $mterm} continue
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
  }
  expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}
}

proc check_row {row side macros core_edge gap_after} {
  set previous ""
  set left ""
  foreach wrapper $row {
    if {![dict exists $macros $wrapper]} {
      verdict 0 "$wrapper has no macro"
      return
    }
    set inst [dict get $macros $wrapper]
    set box [$inst getBBox]
    set edge [um [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]]
    set facing [pin_side $inst]
    set want [expr {$side eq "north" ? "south" : "north"}]
    verdict [expr {abs($edge - $core_edge) < 0.01 && $facing eq $want && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
      "$wrapper [$inst getOrient] flush with the $side core edge, pins facing the channel"
    if {$previous ne ""} {
      set space [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {[string match "*$gap_after*" [$previous getName]]} {
        verdict [expr {$space >= 90.0 && $space <= 110.0}] [format "routing gap of %.1f um west of %s" $space $wrapper]
      } else {
        verdict [expr {$space >= 0.0 && $space < 10.0}] [format "%s %.1f um from its western neighbour" $wrapper $space]
      }
    } else {
      set left [um [$box xMin]]
    }
    set previous $inst
  }
  set right [um [[$previous getBBox] xMax]]
  set west [expr {$left - $::core_x0}]
  set east [expr {$::core_x1 - $right}]
  verdict [expr {abs($west - $east) < 1.0}] [format "$side row centred (%.1f and %.1f um to the core ends)" $west $east]
}
check_row $north_row north $macros $core_y1 u_samp
check_row $south_row south $macros $core_y0 u_refm
verdict [expr {[dict size $macros] == 14}] "14 macros, [dict size $macros] found"

# keep-out around the macros
set halo_x 4.8
set halo_y 7.56
set intruders 0
set macro_boxes [lmap inst [dict values $macros] { $inst getBBox }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[um [$box xMax]] > [um [$macro xMin]] - $halo_x + 0.01 && [um [$box xMin]] < [um [$macro xMax]] + $halo_x - 0.01 &&
        [um [$box yMax]] > [um [$macro yMin]] - $halo_y + 0.01 && [um [$box yMin]] < [um [$macro yMax]] + $halo_y - 0.01} {
      incr intruders
      if {$intruders <= 3} { puts "floorplan NOTE [$inst getName] inside a keep-out" }
      break
    }
  }
}
verdict [expr {$intruders == 0}] "no cell within the macro keep-out ($intruders found)"

# pin sides and layers
set north_gap [list [um [[[dict get $macros u_samp] getBBox] xMax]] [um [[[dict get $macros u_ring] getBBox] xMin]]]
set south_gap [list [um [[[dict get $macros u_refm] getBBox] xMax]] [um [[[dict get $macros u_work0] getBBox] xMin]]]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set north_edge [expr {$y > $die_height - 1.0}]
  set south_edge [expr {$y < 1.0}]
  set west_edge [expr {$x < 1.0}]
  if {[regexp {^(beam_|clk$|rst_n$)} $name]} {
    set ok [expr {$north_edge && $x > [lindex $north_gap 0] && $x < [lindex $north_gap 1]}]
  } elseif {[regexp {^(ref_|out_)} $name]} {
    set ok [expr {$south_edge && $x > [lindex $south_gap 0] && $x < [lindex $south_gap 1]}]
  } else {
    set ok $west_edge
  }
  if {[regexp {^(beam_|ref_|out_)} $name] && $layer ni {Metal2 Metal4}} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ($layer at $x $y)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "every pin on its edge and layer [lrange $misplaced 0 5]"

# routing layers in the settings and in the layout
set file [open $config]
set text [read $file]
close $file
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $text -> top_layer
verdict [expr {$top_layer eq "Metal5"}] "signals routed up to $top_layer"
# layers of a routed wire's segments and of its vias' upper ends
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend layers [[[$decoder getVia] getTopLayer] getName]
    }
  }
  lsort -unique $layers
}
set high_signals 0
set top_metal2 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [wire_layers $wire] {
    if {$layer in {TopMetal1 TopMetal2}} { incr high_signals }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2"} { incr top_metal2 }
      if {$layer in {TopMetal1 TopMetal2} && [$bterm getSigType] ni {POWER GROUND}} { incr high_signals }
    }
  }
}
verdict [expr {$high_signals == 0}] "no signal above Metal5 ($high_signals shapes)"
verdict [expr {$top_metal2 == 0}] "nothing on TopMetal2 ($top_metal2 shapes)"

# free Metal5 in the channel between the macro rows
set channel_y0 0.0
set channel_y1 $core_y1
foreach wrapper $south_row {
  set channel_y0 [expr {max($channel_y0, [um [[[dict get $macros $wrapper] getBBox] yMax]])}]
}
foreach wrapper $north_row {
  set channel_y1 [expr {min($channel_y1, [um [[[dict get $macros $wrapper] getBBox] yMin]])}]
}
set covered 0.0
set probe_x [expr {($core_x0 + $core_x1) / 2.0}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
      if {[um [$shape xMin]] > $probe_x || [um [$shape xMax]] < $probe_x} continue
      if {[um [$shape getDY]] > 5.0} continue
      set low [expr {max($channel_y0, [um [$shape yMin]])}]
      set high [expr {min($channel_y1, [um [$shape yMax]])}]
      if {$high > $low} { set covered [expr {$covered + $high - $low + 2 * 0.21}] }
    }
  }
}
set free [expr {100.0 * (1.0 - $covered / ($channel_y1 - $channel_y0))}]
verdict [expr {$free >= 60.0}] [format "%.0f%% of the channel's Metal5 free of straps (%.1f um high)" $free [expr {$channel_y1 - $channel_y0}]]

# scan chains: seven of clk within 10% of each other and one of pclk, none ending on a
# synchronizer's first stage, every scan flop on exactly one chain; a chain may pass through
# the buffers and inverter pairs of timing repair
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set out [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} { lappend found {*}[sinks $out] }
    } else {
      lappend found $iterm
    }
  }
  return $found
}
# a port on the net or behind buffers
proc reaches_port {net name} {
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm X] getNet] $name]} {
      return 1
    }
  }
  return 0
}
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains {}
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next NULL
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        incr length
        set last [$inst getName]
        dict set domains [clock_root [[$inst findITerm CLK] getNet]] 1
        set next [[$inst findITerm Q] getNet]
      } elseif {[string match scan_out_gate* [$inst getName]]} {
        if {[reaches_port [[$inst findITerm X] getNet] "scan_out\[$index\]"]} { set ended 1 }
      }
    }
    set net $next
  }
  set chained [expr {$chained + $length}]
  set domain [join [dict keys $domains] ,]
  set want [expr {$index < 7 ? "clk" : "pclk"}]
  verdict [expr {$ended && $domain eq $want && ![string match *stage1* $last]}] \
    "chain $index: $length flops of $domain, last $last, [expr {$ended ? "reaches" : "misses"}] scan_out\[$index\]"
  if {$index < 7} { lappend lengths $length }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {$longest <= 1.1 * $shortest}] "clk chains of $shortest to $longest flops"
verdict [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on a chain"

# supply taps against the grid and the locked limits
set grid [um [[ord::get_db_tech] getManufacturingGrid]]
set file [open $signoff]
set text [read $file]
close $file
foreach name {VDD VSS} {
  regexp -line "^sources\\.$name = (.*)\$" $text -> taps
  set taps [string map {\[ " " \] " " , " " \" " "} $taps]
  set index 0
  foreach {layer x y} $taps {
    set planned [expr {$die_width * (2 * $index + 1) / 8.0}]
    set on_strap 0
    set off_centre ""
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
        if {[um [$shape getDX]] >= 10.0 && $x >= [um [$shape xMin]] && $x <= [um [$shape xMax]] &&
            $y >= [um [$shape yMin]] && $y <= [um [$shape yMax]]} {
          set on_strap 1
          set off_centre [expr {$x - ([um [$shape xMin]] + [um [$shape xMax]]) / 2.0}]
        }
      }
    }
    set near [expr {abs($x - $planned) <= ($name eq "VDD" ? 0.5 : 20.0) && abs($y - $die_height / 2.0) <= 0.5}]
    verdict [expr {$on_strap && $near}] [format "%s tap %d at (%.2f, %.2f) on a strap of 10 um, planned x %.2f" $name $index $x $y $planned]
    if {$on_strap} {
      verdict [expr {abs($off_centre) <= $grid}] \
        [format "%s tap %d %.3f um from its strap's centre line (grid %.3f um)" $name $index $off_centre $grid]
    }
    incr index
  }
  verdict [expr {$index == 4}] "$name has $index taps"
}

if {$failures} {
  puts "floorplan: $failures targets missed"
  exit 1
}
puts "floorplan: all targets held"
