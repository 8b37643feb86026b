source [file join [file dirname [info script]] layout.tcl]
read_db $::env(VIEWS_DB)

# The supply pins become the taps alone. The straps stay in the layout, and the abstract then
# blocks TopMetal1 with the other layers that the block uses.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set taps [supply_taps]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach tap [lsearch -all -inline -index 0 $taps $name] {
    lassign $tap net layer x y square
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value $square { ord::microns_to_dbu $value }]
    $bpin setPlacementStatus FIRM
  }
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
