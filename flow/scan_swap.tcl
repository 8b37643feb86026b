# Every flip-flop becomes its scan twin before the grid is built, with its connections kept.
# Until the chains are stitched after global placement, each scan flop shifts its own output,
# so that no scan pin is left open.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  set output [[$twin findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_Q"]
    [$twin findITerm Q] connect $output
  }
  [$twin findITerm SCD] connect $output
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flip-flops swapped to scan flops"
