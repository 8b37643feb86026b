read_db $::env(POWER_DB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)
puts "power clock_period_ns [get_property [get_clocks clk] period]"

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# The dump holds the nets of the block, not the pins of its cells, so each
# net's activity is given to every pin on it. It stops 1 ps short of the
# window end, where the simulator writes every signal as unknown.
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(POWER_VCD)
report_activity_annotation

report_power -digits 4
