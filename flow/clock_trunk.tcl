# Clock trunk: clk runs from its pin at the middle of the north edge down to the channel, and
# from there east and west as a balanced binary tree of placed buffers, so that every leaf
# lies the same number of buffers and the same wire length from the pin. One trunk is free
# and one starts at each clock gate, which is moved to the trunk's root. Each register joins
# the leaf of its trunk nearest in x, and the tree builder works only below the leaves
# (physical design document, Clock tree).
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set ::aec_trunk_master sg13g2_buf_16
set ::aec_trunk_segment [expr {640 * $dbu}]
set ::aec_leaf_sinks_max 160
set levels 4

namespace eval ::aec {}

proc ::aec::trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# a straight run from (x0 y0) to (x1 y1), buffered at most one segment apart; the far end
# has as many buffers as it has loads to drive, and their nets are returned
proc ::aec::trunk_wire {name input x0 y0 x1 y1 {copies 1}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / double($::aec_trunk_segment))))}]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / double($pieces)}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / double($pieces)}]
    set net [::aec::trunk_buffer ${name}_$piece $::aec_trunk_master $net $x $y]
  }
  set nets {}
  for {set copy 0} {$copy < $copies} {incr copy} {
    set suffix [expr {$copies > 1 ? "_${pieces}_$copy" : "_$pieces"}]
    lappend nets [::aec::trunk_buffer $name$suffix $::aec_trunk_master $net $x1 $y1]
  }
  return $nets
}

# A node covering span at x has two children at x -/+ span/4, down to the leaves. Subtrees
# without loads are left out. Returns the leaves' nets by leaf index.
proc ::aec::trunk_node {name inputs x span level levels first copies} {
  set leaves {}
  set width [expr {1 << ($levels - $level - 1)}]
  foreach side {0 1} {
    set input [lindex $inputs [expr {min($side, [llength $inputs] - 1)}]]
    set child_first [expr {$first + $side * $width}]
    set loads 0
    foreach count [lrange $copies $child_first [expr {$child_first + $width - 1}]] { incr loads $count }
    if {!$loads} continue
    set child_name ${name}_[expr {$side ? "e" : "w"}]
    set child_x [expr {$x + ($side ? 1 : -1) * $span / 4.0}]
    # A leaf has a buffer for each of its groups. The node above the leaves has one buffer
    # for each side, so that no buffer drives more than eight.
    if {$level + 1 == $levels} {
      set count [lindex $copies $child_first]
    } elseif {$level + 2 == $levels} {
      set count [expr {([lindex $copies $child_first] > 0) + ([lindex $copies [expr {$child_first + 1}]] > 0)}]
    } else {
      set count 1
    }
    set nets [::aec::trunk_wire $child_name $input $x $::aec_trunk_y $child_x $::aec_trunk_y $count]
    if {$level + 1 == $levels} {
      lappend leaves $child_first $nets
    } else {
      lappend leaves {*}[::aec::trunk_node $child_name $nets $child_x [expr {$span / 2.0}] \
        [expr {$level + 1}] $levels $child_first $copies]
    }
  }
  return $leaves
}

proc ::aec::leaf_of {iterm} {
  lassign [$iterm getAvgXY] ok x y
  set leaf [expr {int(($x - $::aec_core_x) / double($::aec_leaf_span))}]
  return [expr {max(0, min($leaf, $::aec_leaf_count - 1))}]
}

# sinks into count groups of about equal size, each compact: halved along the longer side
proc ::aec::split_sinks {sinks count} {
  if {$count == 0} { return {} }
  if {$count == 1} { return [list $sinks] }
  set points [lmap iterm $sinks { concat $iterm [lrange [$iterm getAvgXY] 1 2] }]
  set xs [lsort -real [lmap point $points { lindex $point 1 }]]
  set ys [lsort -real [lmap point $points { lindex $point 2 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set low [expr {$count / 2}]
  set cut [expr {[llength $points] * $low / $count}]
  concat [::aec::split_sinks [lmap point [lrange $points 0 $cut-1] { lindex $point 0 }] $low] \
    [::aec::split_sinks [lmap point [lrange $points $cut end] { lindex $point 0 }] [expr {$count - $low}]]
}

# a trunk from head_net to the leaves: each leaf has a buffer for every group of at most
# ::aec_leaf_sinks_max sinks, and one of its own for each pin in extras
proc ::aec::build_trunk {name head_net sinks {extras {}}} {
  set by_leaf [dict create]
  foreach iterm $sinks { dict lappend by_leaf [::aec::leaf_of $iterm] $iterm }
  set extra_leaf [dict create]
  foreach iterm $extras { dict lappend extra_leaf [::aec::leaf_of $iterm] $iterm }
  set copies {}
  set groups [dict create]
  for {set leaf 0} {$leaf < $::aec_leaf_count} {incr leaf} {
    set members [expr {[dict exists $by_leaf $leaf] ? [dict get $by_leaf $leaf] : {}}]
    set count [expr {int(ceil([llength $members] / double($::aec_leaf_sinks_max)))}]
    dict set groups $leaf [::aec::split_sinks $members $count]
    set own [expr {[dict exists $extra_leaf $leaf] ? [llength [dict get $extra_leaf $leaf]] : 0}]
    lappend copies [expr {$count + $own}]
  }

  set nets {}
  foreach {leaf leaf_nets} [::aec::trunk_node $name $head_net $::aec_trunk_x $::aec_core_width 0 $::aec_levels 0 $copies] {
    set index 0
    foreach group [dict get $groups $leaf] {
      set net [lindex $leaf_nets $index]
      incr index
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        dict lappend ::aec_leaf_sinks [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend nets [$net getName]
    }
    if {[dict exists $extra_leaf $leaf]} {
      foreach iterm [dict get $extra_leaf $leaf] {
        set net [lindex $leaf_nets $index]
        incr index
        lassign [$iterm getAvgXY] ok x y
        set sram_name [[$iterm getInst] getName]
        regsub -all {[^A-Za-z0-9]+} $sram_name _ label
        set pin_net [::aec::trunk_buffer clk_sram_$label sg13g2_buf_4 $net $x $y]
        $iterm connect $pin_net
        dict set ::aec_sram_leaves $sram_name [list [[$net getFirstOutput] getInst] [[$pin_net getFirstOutput] getInst]]
      }
    }
  }
  puts "clock trunk: $name, [llength $sinks] sinks on [llength $nets] leaf nets, buffers a leaf $copies"
  return $nets
}

# channel between the macro rows, and the leaves along it
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_bottom [$core yMax]
set south_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set ::aec_levels $levels
set ::aec_trunk_y [expr {($north_bottom + $south_top) / 2.0}]
set ::aec_core_x [$core xMin]
set ::aec_core_width [expr {[$core xMax] - [$core xMin]}]
set ::aec_trunk_x [expr {[$core xMin] + $::aec_core_width / 2.0}]
set ::aec_leaf_count [expr {1 << $levels}]
set ::aec_leaf_span [expr {$::aec_core_width / double($::aec_leaf_count)}]
set ::aec_leaf_sinks [dict create]
set ::aec_sram_leaves [dict create]

# sinks on the port's net: registers, and the clock gates that head the other trunks
set clock_net [[$block findBTerm clk] getNet]
set free_sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free_sinks $iterm
  }
}

# from the pin down the north gap to the root in the channel, in one run
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set entry_y [expr {[$core yMax] - 10 * $dbu}]
set entry [::aec::trunk_buffer clk_trunk_entry $::aec_trunk_master $clock_net $pin_x $entry_y]
set ::aec_trunk_segment [expr {800 * $dbu}]
set root [lindex [::aec::trunk_wire clk_trunk_root $entry $pin_x $entry_y $::aec_trunk_x $::aec_trunk_y] 0]
set ::aec_trunk_segment [expr {640 * $dbu}]

# one trunk behind each clock gate, headed by a buffer beside it
set leaf_nets {}
foreach gate $gates {
  regsub -all {[^A-Za-z0-9]+} [$gate getName] _ label
  $gate setLocation [expr {int($::aec_trunk_x)}] [expr {int($::aec_trunk_y)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $root
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set head [::aec::trunk_buffer clk_trunk_${label}_head $::aec_trunk_master $gated $::aec_trunk_x $::aec_trunk_y]
  lappend leaf_nets {*}[::aec::build_trunk clk_trunk_$label $head $sinks]
}

# the free trunk, delayed at its head about as much as a gate, with a leaf of its own for each
# SRAM clock pin, which ends in a buffer at the pin
set block_iterms [lmap name $::aec_sram_clocks { [$block findInst $name] findITerm A_CLK }]
set head [::aec::trunk_buffer clk_trunk_free_delay sg13g2_buf_2 $root $::aec_trunk_x $::aec_trunk_y]
set head [::aec::trunk_buffer clk_trunk_free_head $::aec_trunk_master $head $::aec_trunk_x $::aec_trunk_y]
lappend leaf_nets {*}[::aec::build_trunk clk_trunk_free $head $free_sinks $block_iterms]

# the tree builder works below the leaves, and builds the pclk tree as before
set pclk_net [[$block findBTerm pclk] getNet]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$leaf_nets [$pclk_net getName]}"
puts "clock trunk: [llength $leaf_nets] leaf nets, channel at [expr {$::aec_trunk_y / $dbu}] um"
