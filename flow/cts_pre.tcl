# The tree builder puts macro clock pins on a short tree of their own, well ahead of the
# registers that launch and capture their data. The SRAM clock pins are therefore taken off
# the clock net here, the tree is built on the registers alone, and cts_post.tcl hangs each
# SRAM on the finished tree with a buffer of its own, ahead of its registers (physical design
# document, Clock tree).
set ::aec_sram_clocks {}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [$clock_net getName]} {
    error "[$inst getName]/A_CLK is not on the clk port's net"
  }
  lappend ::aec_sram_clocks [$inst getName]
  $iterm disconnect
}
puts "cts_pre: [llength $::aec_sram_clocks] SRAM clock pins taken off [$clock_net getName]"

source $::env(AEC_FLOW)/clock_trunk.tcl
