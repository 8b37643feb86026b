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
if {[info exists ::env(CLOCK_LAYER)]} { set_wire_rc -clock -layer $::env(CLOCK_LAYER) }
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    puts "sram [$inst getName] A_CLK on [$net getName]"
    lappend srams [list $inst [$net getName]]
    $iterm disconnect
  }
}

set cts_args [list -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8]
if {[info exists ::env(CTS_EXTRA)]} { lappend cts_args {*}$::env(CTS_EXTRA) }
puts "cts: $cts_args"
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(CTS_OUT).pre.odb
