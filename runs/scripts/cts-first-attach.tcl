set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach size {2048x64 512x64 512x32 256x32} {
  read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(CTS_IN)
# run from the top of the repository
read_sdc constraints/aec_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_timing_derate

set db [ord::get_db]
set block [ord::get_db_block]
set lead 0.3
set radius 800.0
set dbu [$block getDefUnits]
set buffer_master [$db findMaster sg13g2_buf_8]

proc arrival {pin} { get_property $pin arrival_max_rise }

# clock nets below the port, found through the tree's buffers
proc tree_nets {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf* [[$inst getMaster] getName]] && ![string match sg13g2_inv* [[$inst getMaster] getName]]} continue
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

set root [[$block findBTerm clk] getNet]
set candidates {}
foreach net [tree_nets $root] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set name [[$driver getInst] getName]
  set xy [$driver getAvgXY]
  lappend candidates [list $net [arrival [get_pins $name/X]] [lindex $xy 1] [lindex $xy 2]]
}
puts "candidates [llength $candidates]"

proc own_registers {name} {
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
    if {[dict exists $::registers $cell_name]} { lappend clocks [get_pins -of_objects $cell -filter "is_clock"] }
  }
  return $clocks
}

set registers [dict create]
foreach cell [all_registers -clock clk -cells] { dict set registers [get_full_name $cell] 1 }

proc hang {iterm net master x y serial} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    $iterm connect $net
    return {}
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clkbuf_$serial]
  set leaf [odb::dbNet_create $block sram_clk_$serial]
  $leaf setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $iterm connect $leaf
  return [list $buffer $leaf]
}

proc unhang {iterm added} {
  $iterm disconnect
  if {[llength $added]} {
    lassign $added buffer leaf
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
  }
}

proc leads {name own} {
  estimate_parasitics -placement
  set sram_time [arrival [get_pins $name/A_CLK]]
  set times {}
  foreach pin $own { lappend times [arrival $pin] }
  set times [lsort -real $times]
  return [list [expr {[lindex $times 0] - $sram_time}] [expr {[lindex $times end] - $sram_time}] $sram_time]
}

set serial 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set iterm [$inst findITerm A_CLK]
  set pin_xy [$iterm getAvgXY]
  set px [lindex $pin_xy 1]
  set py [lindex $pin_xy 2]
  set own [own_registers $name]
  set times {}
  foreach pin $own { lappend times [arrival $pin] }
  set times [lsort -real $times]
  set target [expr {([lindex $times 0] + [lindex $times end]) / 2.0 - $lead}]

  set nets {}
  foreach candidate $candidates {
    lassign $candidate net time x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    if {$distance <= $radius && $time <= $target + 0.1 && $time >= $target - 0.45} {
      lappend nets [list $distance $net $time $x $y]
    }
  }
  set close {}
  foreach entry $nets {
    if {[lindex $entry 2] <= $target + 0.02} { lappend close $entry }
  }
  if {[llength $close]} { set nets $close }
  set nets [lrange [lsort -real -index 0 $nets] 0 5]

  incr serial
  set best ""
  set best_error 1e9
  foreach entry $nets {
    lassign $entry distance net time x y
    foreach master {"" sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
      set added [hang $iterm $net $master $px [expr {$py - 4000}] $serial]
      lassign [leads $name $own] early late sram_time
      unhang $iterm $added
      set error [expr {abs(($early + $late) / 2.0 - $lead)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $net $master $early $late $sram_time $time $distance]
      }
      if {$best_error < 0.015} break
    }
    if {$best_error < 0.015} break
  }
  lassign $best net master early late sram_time time distance
  hang $iterm $net $master $px [expr {$py - 4000}] $serial
  puts [format "%s: on %s (%.3f ns, %.0f um) by %s, pin %.3f, lead %.3f to %.3f" \
    $name [$net getName] $time $distance [expr {$master eq "" ? "wire" : $master}] $sram_time $early $late]
}

write_db $::env(CTS_OUT)
