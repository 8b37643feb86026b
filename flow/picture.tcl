# Pictures of a layout read from DEF: the strip without its grid, and the placement density.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {2048x64 512x64 512x32 256x32} {
  read_lef $sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(PICTURE_DEF)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 4.5}]

save_image -resolution $resolution -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(PICTURE_LAYOUT)

# the heat map is filled only once it is dumped
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
gui::set_heatmap Placement rebuild
gui::dump_heatmap Placement $::env(PICTURE_DENSITY_TABLE)
save_image -resolution $resolution -display_option {{Heat Maps/Placement Density} true} -display_option {{Layers/*} false} $::env(PICTURE_DENSITY)
