# =====================================================================
# pre_cts.tcl  SRAM clock pins and clock wire model
# =====================================================================

source $::env(WMP_ROOT)/flow/wmp_util.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# SRAM clock gates
# ---------------------------------------------------------------------

# Each SRAM is clocked through a clock gate of its own. The tree builder
# would hang the gate on a leaf, so that the SRAM clock came a gate delay
# after the flip-flops, and the bank read path has no slack for that.
# The gates leave the tree here and join it higher up in post_cts.tcl.
set ::wmp::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no clock" }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is not clocked by a clock gate"
  }
  set clock_pin [$gate findITerm CLK]
  lappend ::wmp::sram_clocks [list [$inst getName] [$gate getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "WMP clock: [llength $::wmp::sram_clocks] SRAM clock gates taken off the tree"

# ---------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------

# The platform's clock estimate is 51 ohm/um, while the tree is routed
# on M5 and above at 19.
set_wire_rc -clock -layer M5
