# After the tree below the trunk's leaves: even the leaves, size each SRAM's own leaf for its
# lead, time the ports against the tree, repair setup and hold, and legalize.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

namespace eval ::aec {}
proc ::aec::arrival {pin} { get_property $pin arrival_max_rise }

# Leaves of equal delay: the tree builder's subtrees differ with their register count and
# spread, so each leaf that is early on the latest leaf's midpoint gets delay cells after its
# buffer, each chosen by trial.
proc ::aec::leaf_window {net} {
  set times [lsort -real [lmap name [dict get $::aec_leaf_sinks $net] { ::aec::arrival [sta::find_pin $name] }]]
  list [lindex $times 0] [lindex $times end] [expr {([lindex $times 0] + [lindex $times end]) / 2.0}]
}

proc ::aec::leaf_report {label} {
  set low 1e9
  set high -1e9
  dict for {net sinks} $::aec_leaf_sinks {
    lassign [::aec::leaf_window $net] early late
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  puts [format "cts_post: %s, registers from %.3f to %.3f ns (%.3f ns)" $label $low $high [expr {$high - $low}]]
}

::aec::leaf_report "leaves as built"
set windows [dict create]
set target -1e9
dict for {net sinks} $::aec_leaf_sinks {
  dict set windows $net [::aec::leaf_window $net]
  set target [expr {max($target, [lindex [dict get $windows $net] 2])}]
}

# Delay cells go in while a leaf is early by more than about a cell's delay; the leaf's own
# buffer is then sized for the rest.
set delay_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set leaf_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set count 0
set leaf_buffers [dict create]
dict for {net window} $windows {
  set leaf_buffer [[[$block findNet $net] getFirstOutput] getInst]
  dict set leaf_buffers $net $leaf_buffer
  set need [expr {$target - [lindex $window 2]}]
  set added {}
  while {$need > 0.12 && [llength $added] < 4} {
    lassign [$leaf_buffer getLocation] x y
    set cell [insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_leaf_delay_[incr count] -net_name ${net}_delayed]
    set name [get_full_name $cell]
    set best {}
    set best_miss 1e9
    foreach master $delay_cells {
      replace_cell $name $master
      estimate_parasitics -placement
      set miss [expr {abs($target - [lindex [::aec::leaf_window $net] 2])}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best $master
      }
    }
    replace_cell $name $best
    lappend added $best
    estimate_parasitics -placement
    set need [expr {$target - [lindex [::aec::leaf_window $net] 2]}]
  }
  puts [format "cts_post: %s %.3f ns early, %s" $net [expr {$target - [lindex $window 2]}] $added]
}

# Sizing one leaf buffer moves its siblings on the same trunk net a little, so the sizing
# goes round the leaves three times.
for {set round 0} {$round < 3} {incr round} {
  dict for {net leaf_buffer} $leaf_buffers {
    set best {}
    set best_miss 1e9
    foreach master $leaf_masters {
      replace_cell [$leaf_buffer getName] $master
      estimate_parasitics -placement
      set miss [expr {abs($target - [lindex [::aec::leaf_window $net] 2])}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best $master
      }
    }
    replace_cell [$leaf_buffer getName] $best
  }
  estimate_parasitics -placement
  ::aec::leaf_report "leaf buffers sized, round [expr {$round + 1}]"
}
::aec::leaf_report "leaves evened"
dict for {net sinks} $::aec_leaf_sinks {
  puts [format "cts_post: leaf %s, %d registers, %.3f to %.3f ns" $net [llength $sinks] {*}[lrange [::aec::leaf_window $net] 0 1]]
}

# Each SRAM clock pin has a leaf of its own on the free trunk, with a buffer at the pin. Both
# cells are sized so that the midpoint of the SRAM's own registers falls 0.3 ns after the pin.
source $::env(AEC_FLOW)/sram_registers.tcl
set registers [::aec::clock_registers]
dict for {name cells} $::aec_sram_leaves {
  set own [::aec::own_registers $name $registers]
  if {![llength $own]} { error "$name: no registers found around the SRAM" }
  lassign [::aec::size_sram_leaf $name {*}$cells $own 0.3 {estimate_parasitics -placement}] masters early late
  puts [format "cts_post: %s by %s, %d registers lead by %.3f to %.3f ns" $name $masters [llength $own] $early $late]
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
::aec::leaf_report "after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
