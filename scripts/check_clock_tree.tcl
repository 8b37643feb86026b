set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set max_insertion 3.0
set max_skew 0.6

# libraries of one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach size {2048x64 512x64 512x32 256x32} {
  read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}

read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  read_spef $::env(CLOCK_SPEF_DIR)/$cell_corner.spef
  puts "clock tree: parasitics from $::env(CLOCK_SPEF_DIR)/$cell_corner.spef"
} else {
  estimate_parasitics -placement
}

# The limits describe the tree itself, so the OCV derates of the constraints are taken
# off here. Timing sign-off applies them to the paths.
unset_timing_derate

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "clock tree PASS $text"
  } else {
    puts "clock tree FAIL $text"
    incr ::failures
  }
}

# latency at every register and SRAM clock pin
set block [ord::get_db_block]
foreach clock {clk pclk} {
  set sinks [all_registers -clock $clock -clock_pins]

  # without a tree every sink hangs on the port's net and the figures below mean nothing
  set direct 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
      incr direct
    }
  }
  verdict [expr {$direct == 0}] "$mode $corner $clock: $direct sinks straight on the port's net (a built tree leaves none)"
  set latest -1.0
  set earliest 1e9
  set late_sink ""
  set early_sink ""
  set missing 0
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
      incr missing
      continue
    }
    if {$late > $latest} {
      set latest $late
      set late_sink [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set early_sink [get_full_name $pin]
    }
  }

  set count [llength $sinks]
  verdict [expr {$count > 0 && $missing == 0}] "$mode $corner $clock: $missing of $count sinks without a clock arrival"
  if {$count == $missing} continue
  verdict [expr {$latest <= $max_insertion}] \
    [format "%s %s %s: insertion delay %.3f ns at %s (limit %.1f)" $mode $corner $clock $latest $late_sink $max_insertion]
  verdict [expr {$latest - $earliest <= $max_skew}] \
    [format "%s %s %s: skew %.3f ns, earliest %.3f ns at %s (limit %.1f)" $mode $corner $clock \
       [expr {$latest - $earliest}] $earliest $early_sink $max_skew]
}

if {$failures > 0} {
  puts "clock tree: $failures failures in $mode at $corner"
  exit 1
}
puts "clock tree: $mode at $corner within limits"
