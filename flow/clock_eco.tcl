# Clock ECO on the routed database: the register leaves, each SRAM's clock leaf and the tree's
# buffers below the leaves are sized again on extracted parasitics at the slow corner, and the
# cells that change are legalized and routed again.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {2048x64 512x64 512x32 256x32} {
  read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source $::env(AEC_FLOW)/kit_resistances.tcl
kit_resistances $platform/lef/sg13g2_tech.lef
set_propagated_clock [all_clocks]
unset_timing_derate

# The slow corner carries 12% more capacitance than the kit's nominal rules give, as the
# sign-off extraction has it; without it the SRAM leads read up to 0.033 ns off sign-off's.
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef.nominal
  set input [open $spef.nominal]
  set output [open $spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT 1.12 PF"
      incr scaled
    }
    puts $output $line
  }
  close $input
  close $output
  if {$scaled != 1} { error "$spef: no capacitance unit to scale" }
  file delete $spef.nominal
  read_spef $spef
}

# the registers below a leaf buffer, through the tree's buffers
proc leaf_sinks {leaf} {
  set sinks {}
  set todo [list [[$leaf findITerm X] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        lappend todo [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } else {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc window {pins} {
  set times [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  list [lindex $times 0] [lindex $times end] [expr {([lindex $times 0] + [lindex $times end]) / 2.0}]
}

proc spread {leaves} {
  set low 1e9
  set high -1e9
  dict for {leaf sinks} $leaves {
    lassign [window $sinks] early late
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  format "registers from %.3f to %.3f ns (%.3f ns)" $low $high [expr {$high - $low}]
}

# An edit script, run once the incremental route has started, may add cells; it returns them.
proc resize_routed {block changed {edit {}}} {
  # only the resized and added cells move: the rest stays locked while they are legalized
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(AEC_FLOW)/fastroute.tcl
  global_route -start_incremental
  if {$edit ne ""} {
    lappend changed {*}[uplevel #0 $edit]
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach cell $changed {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  set route_args [list -or_seed 1 -verbose 1 -output_drc $::env(ECO_DIR)/route_drc.rpt]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

set block [ord::get_db_block]
source $::env(AEC_FLOW)/sram_registers.tcl
set registers [::aec::clock_registers]

# each SRAM's own registers, and its margin to the nearer edge of the lead window
set ::min_lead 0.2
set ::max_lead 0.4
set ::margin_aim 0.03
set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc sram_registers {block registers} {
  if {![info exists ::own_of]} {
    set ::own_of [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} continue
      dict set ::own_of [$inst getName] [::aec::own_registers [$inst getName] $registers]
    }
  }
  return $::own_of
}
proc lead_margins {block registers} {
  set margins [dict create]
  dict for {name own} [sram_registers $block $registers] {
    set pin_time [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set times [lmap pin $own { get_property $pin arrival_max_rise }]
    set low [expr {[tcl::mathfunc::min {*}$times] - $pin_time}]
    set high [expr {[tcl::mathfunc::max {*}$times] - $pin_time}]
    dict set margins $name [expr {min($low - $::min_lead, $::max_lead - $high)}]
  }
  return $margins
}

# The trunk's leaf buffers, each with the registers below it. An SRAM's leaf ends in the
# buffer at its pin and is left to the SRAM's own sizing.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clk_trunk_.*(_[ew]){4}_[0-9]+(_[0-9]+)?$} [$inst getName]]} continue
  set sinks [leaf_sinks $inst]
  if {[llength $sinks] == 1 && [string match *A_CLK [get_full_name [lindex $sinks 0]]]} continue
  dict set leaves $inst $sinks
}
puts "clock eco: [dict size $leaves] register leaves"

# Signal drivers whose slew on the extracted layout is over the repair's aim (the library's
# 2.507 ns less the flow's 20% margin) get a buffer beside them. Placement estimates carry less
# wire resistance than the layout, so a weak driver on a long wire can pass the repair and
# still miss the limit once routed.
set slew_aim 2.006
extract $::env(ECO_DIR)/slew.spef
set slow_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_aim} {
      lappend slow_drivers $iterm
      puts [format "clock eco: %s drives %s at %.3f ns" [get_full_name $pin] [$net getName] \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
  }
}
if {[llength $slow_drivers]} {
  resize_routed $block {} {
    set added {}
    foreach iterm $slow_drivers {
      lassign [[$iterm getInst] getLocation] x y
      set buffer [insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_buffer -net_name slew_net]
      lappend added [$block findInst [get_full_name $buffer]]
    }
    set added
  }
}

set leaf_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
for {set round 1} {$round <= 3} {incr round} {
  extract $::env(ECO_DIR)/round$round.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "clock eco: round $round, [spread $leaves]"
  set before [dict create]
  foreach inst [concat [dict keys $leaves] [$block getInsts]] { dict set before $inst [[$inst getMaster] getName] }

  # Leaves evened on extracted parasitics, in the first round only: the aim is the time that
  # every leaf comes nearest to by the size of its buffer. Sizing one leaf moves its siblings
  # on the same trunk net a little, so the sizing goes round twice.
  if {$round == 1} {
    set reach [dict create]
    dict for {leaf sinks} $leaves {
      set master [[$leaf getMaster] getName]
      foreach candidate $leaf_masters {
        replace_cell [$leaf getName] $candidate
        dict lappend reach $leaf $candidate [lindex [window $sinks] 2]
      }
      replace_cell [$leaf getName] $master
    }
    set aim {}
    set aim_cost 1e9
    foreach time [lsort -real [concat {*}[lmap {leaf options} $reach { lmap {master mid} $options { set mid } }]]] {
      set cost 0.0
      dict for {leaf options} $reach {
        set closest 1e9
        foreach {master mid} $options { set closest [expr {min($closest, abs($mid - $time))}] }
        set cost [expr {max($cost, $closest)}]
      }
      if {$cost < $aim_cost} {
        set aim_cost $cost
        set aim $time
      }
    }
    foreach pass {1 2} {
      dict for {leaf sinks} $leaves {
        set best {}
        set best_miss 1e9
        foreach master $leaf_masters {
          replace_cell [$leaf getName] $master
          set miss [expr {abs($aim - [lindex [window $sinks] 2])}]
          if {$miss < $best_miss} {
            set best_miss $miss
            set best $master
          }
        }
        replace_cell [$leaf getName] $best
      }
    }
    puts [format "clock eco: leaves sized for %.3f ns, %s" $aim [spread $leaves]]
  }

  # each SRAM's clock leaf
  set missed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set pin_buffer [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
    set leaf_buffer [[[[$pin_buffer findITerm A] getNet] getFirstOutput] getInst]
    set own [::aec::own_registers $name $registers]
    if {![llength $own]} { error "$name: no registers found around the SRAM" }
    lassign [::aec::size_sram_leaf $name $leaf_buffer $pin_buffer $own 0.3 {}] masters early late
    puts [format "clock eco: %s by %s, %d registers lead by %.3f to %.3f ns" $name $masters [llength $own] $early $late]
  }

  # Buffers below the leaves. Where an SRAM's own registers spread almost as wide as the lead
  # window, the tree builder's buffers above the registers at the binding edge are sized a
  # step at a time (smaller for the earliest, larger for the latest), the upper ones first. A
  # smaller buffer at the bottom loads its parent less and so can make its siblings earlier.
  # A size is kept only if it widens that SRAM's margin and takes no other SRAM's margin below
  # its own or the aim.
  dict for {name own} [sram_registers $block $registers] {
    set margins [lead_margins $block $registers]
    if {[dict get $margins $name] >= $::margin_aim} continue
    set pin_time [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set leads [lmap pin $own { expr {[get_property $pin arrival_max_rise] - $pin_time} }]
    set low [tcl::mathfunc::min {*}$leads]
    set high [tcl::mathfunc::max {*}$leads]
    set early [expr {$low - $::min_lead <= $::max_lead - $high}]
    set drivers {}
    foreach pin $own lead $leads {
      if {$early ? $lead > $low + 0.01 : $lead < $high - 0.01} continue
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      while {[string match clkbuf_* [get_full_name $driver]] && [get_property $driver ref_name] in $buffer_masters} {
        lappend drivers [get_full_name $driver]
        set input [get_pins [get_full_name $driver]/A]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]]
      }
    }
    foreach driver [lsort -unique $drivers] {
      set master [get_property [get_cells $driver] ref_name]
      set index [lsearch -exact $buffer_masters $master]
      set best $master
      set best_margins $margins
      foreach candidate [expr {$early ? [lreverse [lrange $buffer_masters 0 $index-1]] : [lrange $buffer_masters $index+1 end]}] {
        replace_cell $driver $candidate
        if {[get_property [get_pins $driver/X] slew_max_rise] > 0.3} break
        set trial [lead_margins $block $registers]
        set better [expr {[dict get $trial $name] > [dict get $best_margins $name] + 0.001}]
        dict for {other margin} $trial {
          if {$other ne $name && $margin < min([dict get $margins $other], $::margin_aim)} { set better 0 }
        }
        if {!$better} break
        set best $candidate
        set best_margins $trial
      }
      replace_cell $driver $best
      set margins $best_margins
      if {$best ne $master} {
        puts [format "clock eco: %s, %s from %s to %s, margin %.3f ns" $name $driver $master $best [dict get $margins $name]]
      }
    }
  }

  set changed {}
  dict for {inst master} $before {
    if {[[$inst getMaster] getName] ne $master} { lappend changed $inst }
  }
  set changed [lsort -unique $changed]
  puts "clock eco: round $round, [llength $changed] cells resized"
  if {![llength $changed]} break
  resize_routed $block $changed
}

# the leads after the ECO
extract $::env(ECO_DIR)/eco.spef
puts "clock eco: after routing, [spread $leaves]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set own [::aec::own_registers $name $registers]
  set pin_time [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set times [lsort -real [lmap pin $own { get_property $pin arrival_max_rise }]]
  puts [format "clock eco: %s, registers lead by %.3f to %.3f ns" $name \
    [expr {[lindex $times 0] - $pin_time}] [expr {[lindex $times end] - $pin_time}]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(ECO_DB_OUT)
