# =====================================================================
# eco_fix.tcl  port buffers and hold repair on the routed database
# =====================================================================
# Runs under 'make run' of ORFS after the marker ECO, on 5_2_route.odb,
# which it rewrites. Only the nets of new, resized or moved cells lose
# their wires and are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(WMP_ROOT)/constraints/func.sdc

# ---------------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_eco.spef
write_spef $spef
read_spef $spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# ---------------------------------------------------------------------
# Output ports
# ---------------------------------------------------------------------

# A chain's scan_out leaves the last flip-flop's QN, which also drives
# logic. Each such port gets a buffer of its own beside the pin.
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] \
        && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
  }
  if {$buffered} continue

  set name [string map {[ _ ] _} [$bterm getName]]
  set inst [odb::dbInst_create $block $buffer "eco_port_$name"]
  set out  [odb::dbNet_create $block "eco_port_$name"]
  $bterm disconnect
  $bterm connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr added
}
global_connect
puts "WMP eco: $added output ports buffered"

# ---------------------------------------------------------------------
# Far clock sinks
# ---------------------------------------------------------------------

# A few ring_clk leaves reach flip-flops by the west pins over long
# wires, and their clock slew exceeds 60 ps at the typical corner.
# Sinks more than 25 um from their leaf buffer move to a buffer of their
# own, placed among them.
set clock_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set reach [expr {25 * [$block getDbUnitsPerMicron]}]
set moved 0
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} { lappend far $iterm }
  }
  if {[llength $far] == 0} continue

  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set inst [odb::dbInst_create $block $clock_buffer "eco_clkbuf_$index"]
  set out  [odb::dbNet_create $block "eco_clknet_$index"]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $out
  }
  $inst setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $inst setPlacementStatus PLACED
  incr moved [llength $far]
  incr index
}
global_connect
puts "WMP eco: $moved far clock sinks moved to $index new buffers"

# ---------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------

estimate_parasitics -placement
read_spef $spef
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------
# Wires of the changed cells
# ---------------------------------------------------------------------

set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "WMP eco: [dict size $nets] nets of changed cells, $destroyed wires removed"
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_fix_drc.rpt -droute_end_iter 10 -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
