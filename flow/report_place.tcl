# Timing of the placed design at both corners, from the flow's own database.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -through [get_pins -hierarchical *u_macro/A_DOUT*] -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
