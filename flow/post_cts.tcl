# =====================================================================
# post_cts.tcl  SRAM clocks, scan chains, then repair
# =====================================================================

source $::env(WMP_ROOT)/flow/wmp_util.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own, driven from the net that
# feeds the leaf buffer nearest its clock pin. It is then clocked at the
# depth of the flip-flops, and its 25 fF pin and wire load no leaf net.
proc ::wmp::leaf_drivers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      set registers 0
      foreach sink [$out getITerms] {
        if {[::wmp::is_register [[[$sink getInst] getMaster] getName]]} { incr registers }
      }
      if {$registers} { lappend leaves $inst }
      lappend pending $out
    }
  }
  return $leaves
}

set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::wmp::sram_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin  [[$inst findITerm clk] getBBox]
  set best ""
  foreach leaf [::wmp::leaf_drivers [$block findNet $root]] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
  }
  if {$best eq ""} { error "no leaf buffer below $root for $name" }
  set leaf [lindex $best 1]

  set driver [odb::dbInst_create $block $buffer "sram_clkbuf_$index"]
  set net    [odb::dbNet_create $block "sram_clk_$index"]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$leaf findITerm A] getNet]
  [$driver findITerm Y] connect $net
  [$inst findITerm clk] connect $net

  # Start beside the clock pin, below the SRAM row; detailed placement
  # legalizes it.
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[[$inst getBBox] yMin] - 2 * [$buffer getHeight]}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts "WMP clock: $name on sram_clkbuf_$index, beside [$leaf getName]"
  incr index
}
global_connect

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------

source $::env(WMP_ROOT)/flow/scan_stitch.tcl

# ---------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------

# ORFS has already dropped SDC_FILE here, so the path comes from
# WMP_ROOT. With the tree built, at_mean_arrival gives each port delay
# a reference pin at the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(WMP_ROOT)/constraints/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
