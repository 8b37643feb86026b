# The flow's wire estimates overwrite the layers' resistances in the database (Metal1 reads
# 1.37 ohm a square there, and every via 2 ohm), so extraction and the grid analysis take the
# kit's values from the technology LEF again.
proc kit_resistances {lef} {
  set tech [ord::get_db_tech]
  set input [open $lef]
  set layer ""
  set found {}
  while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER (\S+)$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && $line eq "END $layer"} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^RESISTANCE (?:RPERSQ )?([\d.eE+-]+) ;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      lappend found $layer $ohms
    }
  }
  close $input
  puts "kit resistances $found"
}
