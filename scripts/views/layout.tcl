# Each tap is the square of the supply strap under the tap point, as wide as the strap. The
# chip's TopMetal2 lands there, and nowhere else.
proc supply_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach {name layer x y} $::env(VIEWS_TAPS) {
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set strap ""
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      error "no $layer shape of $name under the tap at $x $y"
    }
    set dx [expr {[$strap xMax] - [$strap xMin]}]
    set dy [expr {[$strap yMax] - [$strap yMin]}]
    if {$dx < $dy} {
      set square [list [$strap xMin] [expr {$py - $dx / 2}] [$strap xMax] [expr {$py + $dx / 2}]]
    } else {
      set square [list [expr {$px - $dy / 2}] [$strap yMin] [expr {$px + $dy / 2}] [$strap yMax]]
    }
    lappend taps [list $name $layer $x $y [lmap value $square { ord::dbu_to_microns $value }] \
      [lmap value [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] { ord::dbu_to_microns $value }]]
  }
  return $taps
}

source [file join [file dirname [info script]] .. .. flow kit_resistances.tcl]
