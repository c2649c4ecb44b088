# =====================================================================
# post_cts.tcl  SRAM clocks on the register tree, then repair
# =====================================================================

source $::env(WMP_ROOT)/flow/wmp_util.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------

# Each SRAM joins the leaf net, below its own clock net, whose driver
# lies nearest its clock pin, so that it is clocked with the flip-flops.
proc ::wmp::leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[::wmp::is_register $master]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc ::wmp::driver_box {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getBBox] }
  }
  return ""
}

foreach entry $::wmp::sram_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin  [[$inst findITerm clk] getBBox]
  set best ""
  foreach net [::wmp::leaf_nets [$block findNet $root]] {
    set box [::wmp::driver_box $net]
    if {$box eq ""} continue
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} { error "no leaf of $root for $name" }
  [$inst findITerm clk] connect [lindex $best 1]
  puts "WMP clock: $name on [[lindex $best 1] getName]"
}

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
