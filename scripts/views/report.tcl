set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

proc worst {side args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc failing {side} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $side -slack_max -0.00001 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $endpoints]
}

proc show {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%+.3f" $value]
}

puts "aec timing, mode $mode, corner $corner, extracted"
puts "constraints $::env(VIEWS_SDC)"
puts "parasitics $::env(VIEWS_SPEF)"
puts ""

# summary
puts "summary"
puts [format "  worst setup slack   %s ns" [show [worst max]]]
with_output_to_variable tns { report_tns -max -digits 3 }
puts "  [string trim $tns] ns"
puts [format "  worst hold slack    %s ns" [show [worst min]]]
puts [format "  failing endpoints   setup %d, hold %d" [failing max] [failing min]]
puts [format "  limit violations    slew %d, capacitance %d, fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts ""

# worst paths
puts "worst setup path"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
puts "worst hold path"
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3

# Budgets as the committed constraints give them, before the clock arrival is added. A group
# is a bus or a single port; its slack is the worst over its ports and clocks.
set groups {}
set budgets [open $::env(VIEWS_BUDGETS)]
while {[gets $budgets line] >= 0} {
  lassign [split $line \t] port direction clock side budget
  set key [list [regsub {\[\d+\]$} $port {}] $direction]
  dict set groups $key ports $port 1
  dict set groups $key clocks $clock 1
  dict set groups $key $side $budget
}
close $budgets

puts "port budgets (ns, from the mean clock arrival at the registers)"
puts [format "  %-12s %-4s %-10s %7s %7s %9s %9s" group dir clocks max min setup hold]
dict for {key group} $groups {
  lassign $key name direction
  set ports [get_ports [dict keys [dict get $group ports]]]
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  puts [format "  %-12s %-4s %-10s %7.3f %7.3f %9s %9s" $name [string range $direction 0 2] \
    [join [dict keys [dict get $group clocks]] ,] [dict get $group max] [dict get $group min] \
    [show [worst max $from $ports]] [show [worst min $from $ports]]]
}
puts ""

# The tree figures describe the tree alone, so the derates of the constraints come off
# after the path reports above.
unset_timing_derate
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
puts "clock insertion delay and skew (ns, no derate)"
puts [format "  %-5s %-10s %6s %8s %8s %8s" clock sinks count earliest mean latest]
foreach clock {clk pclk} {
  set all_early {}
  set all_late {}
  set sinks(macros) {}
  set sinks(registers) [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach name $macros {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[sta::is_clock $pin] && $clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
        lappend sinks(macros) $pin
      }
    }
  }
  foreach kind {registers macros} {
    set early {}
    set late {}
    set middle {}
    foreach pin $sinks($kind) {
      set min [get_property $pin arrival_min_rise]
      set max [get_property $pin arrival_max_rise]
      lappend early $min
      lappend late $max
      lappend middle [expr {($min + $max) / 2.0}]
    }
    if {![llength $early]} continue
    lappend all_early {*}$early
    lappend all_late {*}$late
    puts [format "  %-5s %-10s %6d %8.3f %8.3f %8.3f" $clock $kind [llength $early] \
      [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [tcl::mathfunc::max {*}$late]]
  }
  puts [format "  %-5s skew over every sink %.3f" $clock \
    [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]]
}
