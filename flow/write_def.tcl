read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
if {[info exists ::env(DEF_NETLIST)]} {
  write_verilog $::env(DEF_NETLIST)
}
