# Port pins over the two routing gaps and along the west end, placed by rule and logged.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc aec_macro_box {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper.u_macro]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $wrapper/u_macro]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 911 "no macro for $wrapper"
  }
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}

proc aec_bus {name high} {
  set bits {}
  for {set bit 0} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins alternate between the two layers and are spread evenly over the span, each on a track.
proc aec_place_edge {pins layers from to fixed axis report} {
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set pitch [expr {$axis eq "x" ? 0.48 : 0.42}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
    if {$axis eq "x"} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set bterm [[ord::get_db_block] findBTerm $pin]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set line [format "pin %-14s %-7s %9.3f %9.3f" $pin $layer \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    puts $line
    puts $report $line
    incr index
  }
}

set report [open $::env(REPORTS_DIR)/pins.rpt w]
set edge_margin 5.0

# north gap: beams, with clock and reset in the middle
lassign [aec_macro_box u_samp] - north_from
lassign [aec_macro_box u_ring] north_to -
set beams [concat beam_valid beam_ready [aec_bus beam_data 95]]
set half [expr {[llength $beams] / 2}]
set north [concat [lrange $beams 0 [expr {$half - 1}]] clk rst_n [lrange $beams $half end]]
aec_place_edge $north {Metal2 Metal4} [expr {$north_from + $edge_margin}] [expr {$north_to - $edge_margin}] $die_y1 x $report

# south gap: reference and output
lassign [aec_macro_box u_refm] - south_from
lassign [aec_macro_box u_work0] south_to -
set south [concat ref_valid ref_ready [aec_bus ref_data 23] out_valid out_ready [aec_bus out_data 95]]
aec_place_edge $south {Metal2 Metal4} [expr {$south_from + $edge_margin}] [expr {$south_to - $edge_margin}] 0.0 x $report

# west end: apb and test, centred on the channel
set west [concat pclk presetn apb_sel apb_enable apb_write [aec_bus apb_addr 11] [aec_bus apb_wdata 31] \
  [aec_bus apb_rdata 31] apb_ready apb_slverr irq test_mode scan_en [aec_bus scan_in 7] [aec_bus scan_out 7]]
set west_pitch 2.52
set west_span [expr {[llength $west] * $west_pitch}]
set west_from [expr {$die_y1 / 2.0 - $west_span / 2.0}]
aec_place_edge $west {Metal3} $west_from [expr {$west_from + $west_span}] 0.0 y $report
close $report

# every port must have a pin by now
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 912 "ports without a pin: $missing"
}
