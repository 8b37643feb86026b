set corner $::env(LEAD_CORNER)
set min_lead 0.2
set max_lead 0.4

# libraries of one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach size {2048x64 512x64 512x32 256x32} {
  read_liberty $sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}

read_db $::env(LEAD_DB)
read_sdc $::env(LEAD_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(LEAD_SPEF)] && $::env(LEAD_SPEF) ne ""} {
  read_spef $::env(LEAD_SPEF)
} else {
  estimate_parasitics -placement
}
unset_timing_derate

set failures 0
set registers [dict create]
foreach cell [all_registers -clock clk -cells] { dict set registers [get_full_name $cell] 1 }

# Own registers of an SRAM: those that drive its address, data and control inputs (BIST
# inputs aside) and those that capture its read data.
set block [ord::get_db_block]
set count 0
set unclocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  incr count
  set inputs {}
  foreach pin [get_pins $name/A_*] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && ![string match A_BIST* $port] && $port ni {A_CLK A_DLY}} {
      lappend inputs $pin
    }
  }
  set cells [dict create]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only]] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] eq $name} continue
    if {[dict exists $registers [get_full_name $cell]]} { dict set cells [get_full_name $cell] $cell }
  }
  if {![dict size $cells]} {
    puts "sram lead FAIL $corner $name: no registers found around the SRAM"
    incr failures
    continue
  }
  set pin_time [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set leads {}
  dict for {cell_name cell} $cells {
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
      set time [get_property $clock_pin arrival_max_rise]
      if {$time eq "-INF" || $time eq "INF" || ![string is double -strict $time] || abs($time) > 1e6} {
        if {$::unclocked < 3} { puts "sram lead NOTE $name: no clk arrival at [get_full_name $clock_pin] ($time)" }
        incr ::unclocked
        continue
      }
      lappend leads [expr {$time - $pin_time}]
    }
  }
  set leads [lsort -real $leads]
  set low [lindex $leads 0]
  set high [lindex $leads end]
  set outside 0
  foreach lead $leads { if {$lead < $min_lead || $lead > $max_lead} { incr outside } }
  set text [format "%s %s: %d registers lead by %.3f to %.3f ns, %d outside %.1f to %.1f ns" \
    $corner $name [llength $leads] $low $high $outside $min_lead $max_lead]
  if {$outside} {
    puts "sram lead FAIL $text"
    incr failures
  } else {
    puts "sram lead PASS $text"
  }
}
if {$count != 14} {
  puts "sram lead FAIL $corner: $count SRAMs found, 14 expected"
  incr failures
}
if {$failures} {
  puts "sram lead: $failures failures at $corner"
  exit 1
}
puts "sram lead: every SRAM within $min_lead to $max_lead ns at $corner"
