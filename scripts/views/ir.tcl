source [file join [file dirname [info script]] layout.tcl]
set out $::env(VIEWS_OUT)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
kit_resistances $::env(VIEWS_TECH_LEF)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set die [[ord::get_db_block] getDieArea]
puts "views ir: die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]"

# activity of the virus burst
set log [open $::env(VIEWS_ACTIVITY_LOG)]
set text [read $log]
close $log
if {![regexp -line {^POWER window burst ([\d.]+) ([\d.]+) (\d+)$} $text -> start end cycles]} {
  error "no burst window in $::env(VIEWS_ACTIVITY_LOG)"
}
puts [format "views ir: virus burst %.3f to %.3f ns, %d cycles" $start $end $cycles]

# The dump counts in picoseconds. Its last step is left out, where the simulator writes every
# signal as unknown.
read_vcd -nets -scope $::env(VIEWS_SCOPE) -begin_time [expr {round($start * 1000)}] \
  -end_time [expr {round($end * 1000) - 1}] $::env(VIEWS_VCD)
report_activity_annotation
report_power -digits 4

# supply only at the taps
set supply $::env(VIEWS_SUPPLY)
foreach net {VDD VSS} {
  set sources($net) [open $out/$net.vsrc w]
}
foreach tap [supply_taps] {
  lassign $tap net layer x y square
  lassign $square x0 y0 x1 y1
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  puts $sources($net) [format "%.3f, %.3f, %.3f, %.3f" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] $volts]
  puts [format "views ir: tap %s %s at %.2f %.2f, square %.2f %.2f %.2f %.2f" $net $layer $x $y {*}$square]
}
foreach net {VDD VSS} {
  close $sources($net)
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
  puts "views ir: $net at the virus power"
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
}

# The limit holds at a margin over the virus power, so every instance takes that share more.
set scale $::env(VIEWS_IR_SCALE)
set scaled 0.0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {$power > 0} {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$scale * $power}]
    set scaled [expr {$scaled + $scale * $power}]
  }
}
puts [format "views ir: instances at %g times their power, %.4e W in all" $scale $scaled]
foreach net {VDD VSS} {
  puts "views ir: $net at $scale times the virus power"
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.scaled.voltage.csv
}
