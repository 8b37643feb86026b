# Sizes the strip from the synthesized netlist and writes DIE_AREA and CORE_AREA for the flow.
# Run from the project root with the netlist and the output file in the environment. Once the
# outline is frozen, flow/outline.mk holds it and only the utilization is worked out anew.
set netlist $::env(OUTLINE_NETLIST)
set output $::env(OUTLINE_FILE)

set utilization 0.53
set aspect 5.0
set site_width 0.48
set row_height 3.78
set margin_x 7.2
set margin_y 7.56

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)

# cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# core of 5:1, whole rows high and whole sites wide, unless the outline is frozen
if {[info exists ::env(OUTLINE_FROZEN)] && [file exists $::env(OUTLINE_FROZEN)]} {
  set file [open $::env(OUTLINE_FROZEN)]
  set frozen [read $file]
  close $file
  regexp {CORE_AREA = ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)} $frozen -> margin_x margin_y core_x1 core_y1
  set width [expr {$core_x1 - $margin_x}]
  set height [expr {$core_y1 - $margin_y}]
  puts "outline: frozen in $::env(OUTLINE_FROZEN)"
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set height [expr {sqrt($core_area / $aspect)}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
}
set achieved [expr {($cell_area + $macro_area) / ($width * $height)}]

set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

puts [format "outline: %d cells of %.0f um2, %d macros of %.0f um2" $cells $cell_area $macros $macro_area]
puts [format "outline: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" \
  $width $height [expr {$width * $height / 1e6}] $die_width $die_height]
puts [format "outline: starting utilization %.2f%%" [expr {100 * $achieved}]]

# supply taps for the sign-off configuration, VSS on the strap east of each VDD strap
set vdd {}
set vss {}
for {set i 0} {$i < 4} {incr i} {
  set x [expr {$die_width * (2 * $i + 1) / 8.0}]
  lappend vdd [format {["TopMetal1", %.2f, %.2f]} $x [expr {$die_height / 2.0}]]
  lappend vss [format {["TopMetal1", %.2f, %.2f]} [expr {$x + 15.0}] [expr {$die_height / 2.0}]]
}
puts "outline: sources.VDD = \[[join $vdd {, }]\]"
puts "outline: sources.VSS = \[[join $vss {, }]\]"

set file [open $output w]
puts $file [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $file [format "export CORE_AREA = %.2f %.2f %.2f %.2f" \
  $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $file [format "export AEC_CELL_AREA = %.1f" $cell_area]
puts $file [format "export AEC_MACRO_AREA = %.1f" $macro_area]
close $file
