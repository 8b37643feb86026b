# Clock pins of an SRAM's own registers: those that drive its address, data and control
# inputs (BIST inputs aside) and those that capture its read data.
namespace eval ::aec {}
proc ::aec::own_registers {name registers} {
  set inputs {}
  foreach pin [get_pins $name/A_*] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && ![string match A_BIST* $port] && $port ni {A_CLK A_DLY}} {
      lappend inputs $pin
    }
  }
  set clocks {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only]] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ne $name && [dict exists $registers [get_full_name $cell]]} {
      lappend clocks {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  return [lsort -unique $clocks]
}

# the registers of clk, by name
proc ::aec::clock_registers {} {
  set registers [dict create]
  foreach cell [all_registers -clock clk -cells] { dict set registers [get_full_name $cell] 1 }
  return $registers
}

# Both cells of an SRAM's clock leaf are sized so that the midpoint of its own registers
# falls the lead after the clock pin. Returns the chosen masters and the leads.
proc ::aec::size_sram_leaf {name leaf_buffer pin_buffer own lead update} {
  set times [lsort -real [lmap pin $own { get_property $pin arrival_max_rise }]]
  set aim [expr {([lindex $times 0] + [lindex $times end]) / 2.0 - $lead}]
  set best {}
  set best_miss 1e9
  foreach leaf_master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
    replace_cell [$leaf_buffer getName] $leaf_master
    foreach pin_master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      replace_cell [$pin_buffer getName] $pin_master
      eval $update
      # edges stay well inside the cells' limits and the SRAM clock pin's 0.595 ns
      if {[get_property [get_pins [$pin_buffer getName]/A] slew_max_rise] > 1.0} continue
      if {[get_property [get_pins $name/A_CLK] slew_max_rise] > 0.45} continue
      set miss [expr {abs([get_property [get_pins $name/A_CLK] arrival_max_rise] - $aim)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best [list $leaf_master $pin_master]
      }
    }
  }
  replace_cell [$leaf_buffer getName] [lindex $best 0]
  replace_cell [$pin_buffer getName] [lindex $best 1]
  eval $update
  set pin_time [get_property [get_pins $name/A_CLK] arrival_max_rise]
  list $best [expr {[lindex $times 0] - $pin_time}] [expr {[lindex $times end] - $pin_time}]
}
