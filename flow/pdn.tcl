# supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# The supply taps sit at x = W(2i+1)/8 on the centre line. TopMetal1 straps repeat every W/48,
# so each VDD strap is centred on a tap and its VSS twin lies one width and one space east.
# The grid takes the offset to a strap's centre line.
set top_width 10.0
set top_space 5.0
set top_pitch [expr {$die_width / 48.0}]
set top_offset [expr {fmod($die_width / 8.0 - $core_x0, $top_pitch)}]

# Metal5 straps run the length of the strip between the cell rails and cross the SRAMs' Metal4
# supply pins. They stay under 1.4 um wide, since a wider Metal5 needs two cuts in every via and
# the rail stacks beside it then fail. VDD and VSS alternate every second row, which leaves about
# three quarters of the channel's Metal5 tracks free for signals.
set row_height 3.78
set strap_width 1.38
set strap_pitch [expr {4 * $row_height}]
set strap_space [expr {2 * $row_height - $strap_width}]
# the offset places a strap's centre line, here midway between two rails: the via pads of the
# rail stacks reach 0.63 um either side of a rail, and a strap nearer than that shorts them
set strap_offset [expr {$row_height / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing $strap_space -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_space -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins join the Metal5 straps above them
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
