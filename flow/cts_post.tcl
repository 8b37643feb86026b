# After the register tree: hang each SRAM clock pin on the tree ahead of its own registers,
# time the ports against the tree, repair setup and hold, and legalize.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# the lead of an SRAM's clock pin on the registers around it, and how far to look for a tap
set ::aec_lead 0.3
set radius 1500.0
set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

namespace eval ::aec {}
proc ::aec::arrival {pin} { get_property $pin arrival_max_rise }

# the clock nets below the clk port, through the tree's buffers and inverters
proc ::aec::tree_nets {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

# clock pins of the registers that drive the SRAM's address, data and control inputs (BIST
# inputs aside) and of those that capture its read data
proc ::aec::own_registers {name} {
  set inputs {}
  foreach pin [get_pins $name/A_*] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && ![string match A_BIST* $port] && $port ni {A_CLK A_DLY}} {
      lappend inputs $pin
    }
  }
  set cells [dict create]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only]] {
    set cell [get_cells -of_objects $pin]
    dict set cells [get_full_name $cell] $cell
  }
  set clocks {}
  dict for {cell_name cell} $cells {
    if {[dict exists $::aec_registers $cell_name]} { lappend clocks [get_pins -of_objects $cell -filter "is_clock"] }
  }
  return $clocks
}

proc ::aec::hang {iterm net master x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clkbuf]
  set leaf [odb::dbNet_create $block ${name}_clk]
  $leaf setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $iterm connect $leaf
  return [list $buffer $leaf]
}

proc ::aec::unhang {iterm added} {
  $iterm disconnect
  lassign $added buffer leaf
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
}

proc ::aec::leads {name own} {
  estimate_parasitics -placement
  set sram_time [::aec::arrival [get_pins $name/A_CLK]]
  set times [lsort -real [lmap pin $own { ::aec::arrival $pin }]]
  list [expr {[lindex $times 0] - $sram_time}] [expr {[lindex $times end] - $sram_time}] $sram_time
}

set ::aec_registers [dict create]
foreach cell [all_registers -clock clk -cells] { dict set ::aec_registers [get_full_name $cell] 1 }

set root [[$block findBTerm clk] getNet]
set candidates {}
foreach net [::aec::tree_nets $root] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set xy [$driver getAvgXY]
  lappend candidates [list $net [::aec::arrival [get_pins [[$driver getInst] getName]/X]] [lindex $xy 1] [lindex $xy 2]]
}
puts "cts_post: [llength $candidates] tree nets"

foreach name $::aec_sram_clocks {
  set inst [$block findInst $name]
  set iterm [$inst findITerm A_CLK]
  lassign [$iterm getAvgXY] ok px py
  set own [::aec::own_registers $name]
  if {![llength $own]} { error "$name: no registers found around the SRAM" }
  set times [lsort -real [lmap pin $own { ::aec::arrival $pin }]]
  set target [expr {([lindex $times 0] + [lindex $times end]) / 2.0 - $::aec_lead}]

  # taps whose arrival plus about a buffer's delay meets the target, the nearest first
  set nets {}
  foreach candidate $candidates {
    lassign $candidate net time x y
    if {[llength [$net getITerms]] > 8} continue
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    if {$distance <= $radius && $time <= $target - 0.05 && $time >= $target - 0.8} {
      set cost [expr {abs($time + 0.15 - $target) + 0.0002 * $distance}]
      lappend nets [list $cost $net $time $distance]
    }
  }
  set nets [lrange [lsort -real -index 0 $nets] 0 7]
  if {![llength $nets]} { error "$name: no tree net within $radius um arrives 0.05 to 0.8 ns before [format %.3f $target] ns" }

  set best {}
  set best_error 1e9
  foreach entry $nets {
    lassign $entry cost net time distance
    foreach master $masters {
      set added [::aec::hang $iterm $net $master $px $py $name]
      lassign [::aec::leads $name $own] early late sram_time
      ::aec::unhang $iterm $added
      set miss [expr {abs(($early + $late) / 2.0 - $::aec_lead)}]
      if {$miss < $best_error} {
        set best_error $miss
        set best [list $net $master $early $late $sram_time $time $distance]
      }
      if {$best_error < 0.015} break
    }
    if {$best_error < 0.015} break
  }
  lassign $best net master early late sram_time time distance
  ::aec::hang $iterm $net $master $px $py $name
  puts [format "cts_post: %s on %s (%.3f ns, %.0f um) by %s, pin %.3f ns, lead %.3f to %.3f ns" \
    $name [$net getName] $time $distance $master $sram_time $early $late]
}
global_connect

# port budgets follow the built tree (the SDC reads ::clock_tree_built)
set ::clock_tree_built 1
set here [pwd]
cd [file dirname $::env(AEC_FLOW)]
read_sdc $::env(AEC_SDC)
cd $here
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
