set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# the committed constraints, with port budgets taken against the built tree
set ::clock_tree_built 1
source constraints/aec_$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set raw $::env(VIEWS_BUDGETS).sdc
write_sdc -digits 4 $raw

# The chip has no clock arrival helper, so each delay that counts from a reference register
# is written against the clock port. The register's own arrival is added, late or early as
# the check takes it: inputs launch at the late arrival for setup and the early one for hold,
# outputs are captured at the early arrival for setup and the late one for hold.
proc arrival {pin side} {
  global arrivals
  if {![info exists arrivals($pin,$side)]} {
    set arrivals($pin,$side) [get_property [get_pins $pin] arrival_${side}_rise]
  }
  return $arrivals($pin,$side)
}

set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
set input [open $raw]
set output [open $::env(VIEWS_OUT) w]
set budgets [open $::env(VIEWS_BUDGETS) w]
puts $output "# aec constraints, mode $mode, corner $corner"
puts $output "# Port delays count from the clock port. Each holds its budget plus (inputs) or minus (outputs)"
puts $output "# the clock arrival at a register near the mean of the built tree, on this layout at this corner."
while {[gets $input line] >= 0} {
  if {[string match "#*" $line]} continue
  if {![regexp $pattern $line -> command direction budget clock side options pin port]} {
    puts $output $line
    continue
  }
  if {$direction eq "input"} {
    set delay [expr {$budget + [arrival $pin $side]}]
  } else {
    set delay [expr {$budget - [arrival $pin [dict get {max min min max} $side]]}]
  }
  puts $output [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s\[get_ports {%s}\]" $command $delay $clock $side $options $port]
  puts $budgets [join [list $port $direction $clock $side $budget] \t]
}
close $input
close $output
close $budgets
file delete $raw
puts "views sdc $mode $corner: [array size arrivals] reference arrivals resolved"
