# gatesyn script, run as: gatesyn tools/synth.tcl NETLIST LANES SDC SOURCES..
lassign $argv netlist lanes sdc
set sources [lrange $argv 3 end]
set output [file dirname $netlist]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

set_thread_count 4

# slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Scan flops are kept for scan insertion, which swaps plain flops after the floorplan.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# register names must survive for the sign-off rtl check, and every SRAM stays placed
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top aec -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# clock gates stay as instantiated, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $output/stages
report_results
report_results > $output/results-lanes$lanes.txt
report_cell_usage > $output/cells.rpt
report_checks -path_count 20 > $output/paths.rpt
write_netlist $netlist
