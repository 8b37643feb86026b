# Stops the flow on what sign-off would refuse later: constraints that match nothing or leave
# endpoints untimed, macros off the core or overlapping, supplies that do not reach every pin.
set stage $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set faults 0

read_db $::env(CHECK_DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib] {
  if {[[ord::get_db] findMaster [string map {_slow_1p08V_125C.lib {}} [file tail $lib]]] ne "NULL"} {
    read_liberty $lib
  }
}

# constraints as written, not the flow's copy
read_sdc $::env(CHECK_SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $::env(CHECK_REPORT)
set report [open $::env(CHECK_REPORT)]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  puts $findings
  puts "check: constraints leave gaps"
  incr faults
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro [$inst getName] is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro [$inst getName] lies outside the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and every net joined to the grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  puts "check: [llength $loose] supply pins off their net, such as [lrange $loose 0 4]"
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: $net grid: $message"
    incr faults
  }
}

if {$stage eq "place"} {
  if {[catch {check_placement -verbose} message]} {
    puts "check: placement: $message"
    incr faults
  }
}

if {$faults} {
  puts "check: $faults faults after $stage"
  exit 1
}
puts "check: $stage clean"
