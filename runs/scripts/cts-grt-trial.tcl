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
read_db build/flow/3_place.odb
read_sdc constraints/aec_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db build/explore/cts.odb
source flow/fastroute.tcl
global_route -congestion_report_file build/explore/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db build/explore/grt.odb
