source [file join [file dirname [info script]] layout.tcl]
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set gaps [dict create \
        north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set along [expr {$edge in {north south} ? $x : $y}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
    }
  }
}

# along each edge from its west or south end
set output [open $::env(VIEWS_OUT) w]
puts $output "edge,order,pin,direction,layer,x_um,y_um,width_um,height_um"
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y width height
    puts $output [format "%s,%d,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $edge [incr order] $name $direction $layer $x $y $width $height]
  }
  puts "views pins: $edge $order"
}

# supply taps on the top face
set order 0
foreach tap [supply_taps] {
  lassign $tap name layer x y square
  lassign $square x0 y0 x1 y1
  puts $output [format "top,%d,%s,inout,%s,%.3f,%.3f,%.3f,%.3f" [incr order] $name $layer \
    [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "views pins: top $order"
close $output
