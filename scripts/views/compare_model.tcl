set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# port delays as the constraints give them
set delays {}
set input [open $::env(VIEWS_SDC)]
while {[gets $input line] >= 0} {
  if {[regexp {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> delay clock side port]} {
    dict set delays $port $side $delay
    dict set delays $port clock $clock
  }
}
close $input

# The same arcs as the model's: setup and hold against the clock edge at the clock port, and
# the clock-to-output time, each the worst over the port's paths.
foreach port $::env(VIEWS_PORTS) {
  set clock [dict get $delays $port clock]
  set period [get_property [get_clocks $clock] period]
  set direction [get_property [get_ports $port] direction]
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set late [lindex [find_timing_paths -path_delay max $end [get_ports $port]] 0]
  set early [lindex [find_timing_paths -path_delay min $end [get_ports $port]] 0]
  if {$direction eq "input"} {
    set setup [expr {$period - [get_property $late slack] - [dict get $delays $port max]}]
    set hold [expr {[dict get $delays $port min] - [get_property $early slack]}]
    puts [format "layout %s %s input setup %.4f hold %.4f" $corner $port $setup $hold]
  } else {
    puts [format "layout %s %s output late %.4f early %.4f" $corner $port [get_property $late arrival] [get_property $early arrival]]
  }
}
