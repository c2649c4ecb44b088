# =====================================================================
# pre_cts.tcl  SRAM clock pins and clock wire model
# =====================================================================

source $::env(WMP_ROOT)/flow/wmp_util.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, which
# arrives well ahead of the flip-flops. Their clock pins leave the net
# here and join a leaf of the register tree in post_cts.tcl.
set ::wmp::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no clock" }
  lappend ::wmp::sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "WMP clock: [llength $::wmp::sram_clocks] SRAM clock pins taken off the tree"

# ---------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------

# The platform's clock estimate is 51 ohm/um, while the tree is routed
# on M5 and above at 19.
set_wire_rc -clock -layer M5
