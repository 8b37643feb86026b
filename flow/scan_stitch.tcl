# Stitches the scan flops into eight chains by their places after global placement: seven
# balanced chains of the core clock on scan_in[0..6], and one of the APB clock on scan_in[7].
# Each chain ends through an AND with test_mode, so scan_out stays low in functional mode.
set block [ord::get_db_block]
set db [ord::get_db]
set clk_chains 7
set column 50.0

# the port at the root of a clock pin, through buffers, inverters and clock gates
proc aec_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc aec_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc aec_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# a constant driver and the tie cell behind it, once nothing else reads them
proc aec_remove_tie_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set sinks 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr sinks }
    }
    if {$sinks == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $net
    }
  }
}

# flops by domain
set roots {}
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $roots $key]} {
    dict set roots $key [aec_clock_root $clock_net]
  }
  set root [dict get $roots $key]
  if {![dict exists $domains $root]} {
    utl::error FLW 921 "scan flop [$inst getName] is clocked from '$root', neither clk nor pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
}

# west to east in equal shares, then up and down columns within each share
proc aec_order {flops column} {
  set sorted [lsort -real -index 0 $flops]
  set x0 [lindex $sorted 0 0]
  set keyed {}
  foreach flop $sorted {
    lassign $flop x y inst
    set lane [expr {int(($x - $x0) / $column)}]
    lappend keyed [list $lane [expr {$lane % 2 ? -$y : $y}] $inst]
  }
  lmap flop [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $flop 2 }
}

set sorted [lsort -real -index 0 [dict get $domains clk]]
set count [llength $sorted]
set chains {}
for {set i 0} {$i < $clk_chains} {incr i} {
  set first [expr {$i * $count / $clk_chains}]
  set last [expr {($i + 1) * $count / $clk_chains - 1}]
  lappend chains [list clk [aec_order [lrange $sorted $first $last] $column]]
}
lappend chains [list pclk [aec_order [dict get $domains pclk] $column]]

set scan_en [aec_port_net scan_en]
set test_mode [aec_port_net test_mode]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain domain flops

  # A synchronizer's first stage may not end a chain, so it moves one place up.
  if {[string match *stage1* [[lindex $flops end] getName]] && [llength $flops] > 1} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }

  # each chain starts at a buffer of its own beside the scan_in pin
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer_$index"]
  set from [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm A] connect [aec_port_net "scan_in\[$index\]"]
  [$in_buffer findITerm X] connect $from
  set pin_box [$in_port getBBox]
  set core [$block getCoreArea]
  $in_buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 10000)}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 10000)}]
  $in_buffer setPlacementStatus PLACED
  $in_buffer setDoNotTouch 1
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect $from
    set from [aec_output_net $inst Q]
  }

  # The port keeps its net, whose tie-off and buffer go: a second net of the port's name
  # would be merged with the port when the layout is read back from DEF.
  set port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$port getNet]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} { error "scan_out\[$index\] is read inside the block" }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers { aec_remove_tie_driver $driver }
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$index"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $from
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gated_net

  # The gate and the port's own buffer sit at the pin. The net between them is constant in
  # functional mode, where repair leaves it alone, so the long wire from the chain's end is
  # kept on the flop's side.
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $out_net
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 10000)}]
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  $buffer setDoNotTouch 1

  set line [format "chain %d %-4s %5d flops, from %s to %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "scan: $line"
  puts $report $line
  incr index
}
close $report

# supplies of the new gates
global_connect
