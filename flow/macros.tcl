# Two rows of SRAMs, flush with the north and south core edges, pin edges facing the channel.
set north_row {u_coef0 u_coef1 u_samp u_ring u_coef4 u_coef5}
set south_row {u_coef2 u_coef3 u_refm u_work0 u_work1 u_spec u_coef6 u_coef7}
set north_gap_after u_samp
set south_gap_after u_refm
set gap 100.0
set spacing 4.8

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# the macro of each wrapper, by name
set ::aec_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^(u_[a-z0-9]+)[./\\]+u_macro$} [$inst getName] -> wrapper]} {
    dict set ::aec_macros $wrapper $inst
  } else {
    utl::error FLW 901 "macro [$inst getName] belongs to no SRAM wrapper"
  }
}
foreach wrapper [concat $north_row $south_row] {
  if {![dict exists $::aec_macros $wrapper]} {
    utl::error FLW 902 "no macro found for $wrapper"
  }
}
if {[dict size $::aec_macros] != [llength [concat $north_row $south_row]]} {
  utl::error FLW 903 "macros outside the floorplan: [dict keys $::aec_macros]"
}

# pin edge from the LEF: R0 keeps pins at the bottom, MX turns them to the top
proc aec_pins_at_bottom {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  expr {$sum / $count < [$master getHeight] / 2.0}
}

proc aec_place_row {row gap_after gap spacing core_x0 core_x1 y_of orientation} {
  set width 0.0
  foreach wrapper $row {
    set master [[dict get $::aec_macros $wrapper] getMaster]
    set width [expr {$width + [ord::dbu_to_microns [$master getWidth]]}]
  }
  set width [expr {$width + $gap + $spacing * ([llength $row] - 2)}]
  set x [expr {$core_x0 + round(($core_x1 - $core_x0 - $width) / 2.0 / 0.48) * 0.48}]
  foreach wrapper $row {
    set inst [dict get $::aec_macros $wrapper]
    set master [$inst getMaster]
    set macro_width [ord::dbu_to_microns [$master getWidth]]
    set macro_height [ord::dbu_to_microns [$master getHeight]]
    set y [expr [string map [list HEIGHT $macro_height] $y_of]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-8s %-34s %-3s at (%.2f, %.2f)" $wrapper [$master getName] $orientation $x $y]
    if {$wrapper eq $gap_after} {
      set x [expr {$x + $macro_width + $gap}]
    } else {
      set x [expr {$x + $macro_width + $spacing}]
    }
  }
}

set sample [[dict get $::aec_macros u_coef0] getMaster]
if {[aec_pins_at_bottom $sample]} {
  set north_orientation R0
  set south_orientation MX
} else {
  set north_orientation MX
  set south_orientation R0
}

aec_place_row $north_row $north_gap_after $gap $spacing $core_x0 $core_x1 "$core_y1 - HEIGHT" $north_orientation
aec_place_row $south_row $south_gap_after $gap $spacing $core_x0 $core_x1 $core_y0 $south_orientation
