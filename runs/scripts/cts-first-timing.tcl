set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach size {2048x64 512x64 512x32 256x32} {
  read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(CTS_IN)
# run from the top of the repository
read_sdc constraints/aec_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
