# =====================================================================
# eco_hold.tcl  metal-neutral ECO of the routed database
# =====================================================================
# Runs under 'make run' of ORFS after detailed routing and the router
# check. It rewrites 5_2_route.odb with the corner patches and lists the
# threshold swaps, for hold and for leakage, in 5_2_eco_swaps.txt. Hold
# repair in the flow sees global route estimates and the mean clock
# arrival of the placed tree, and R07 lost 11 ps of its 10 ps margin
# from there to sign-off. Here both come from the extracted routing, as
# at sign-off. A second detailed route of the whole block rerouted every
# net (about 1,000,000 markers in its first pass), so this stage changes
# no wire: hold is mended by moving cells on the path to a slower
# threshold voltage, whose layouts differ from the faster ones only in
# the implant layers, and SLVT cells with setup slack to spare move to
# LVT the same way.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(WMP_ROOT)/flow/layer_rc.tcl
namespace eval ::wmp {}

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set margin $::env(WMP_ECO_HOLD_MARGIN)
set spef   $::env(RESULTS_DIR)/5_2_eco_hold.spef

# ---------------------------------------------------------------------
# Corner spacing
# ---------------------------------------------------------------------

# The router closes an M3 corner between the diagonal VIA23 enclosures
# of two nets (18 nm across, under 20 nm apart) by lengthening the
# lower enclosure by 9 nm. Where it left that patch out in R07, it also
# left the marker out of its report. The router check of the previous
# step finds such corners, and the lower enclosure gets the patch here.
proc ::wmp::via23_at {net x y} {
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set shape    [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set via   [odb::dbWirePathShape_shape_get $shape]
      set point [odb::dbWirePathShape_point_get $shape]
      if {[$via isVia] && [$via getTechVia] ne "NULL" && [[$via getTechVia] getName] eq "VIA23"
          && [$point getX] == $x && [$point getY] == $y} {
        return 1
      }
    }
  }
  return 0
}

set report $::env(REPORTS_DIR)/5_2_check_drc.rpt
if {![file exists $report]} {
  error "no router check report $report"
}
set m3      [$tech findLayer M3]
set file    [open $report r]
set type    ""
set names   {}
set corners 0
set patches 0
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} continue
  if {[regexp {^\s*srcs:} $line]} {
    set names [lmap {-> name} [regexp -all -inline {net:(\S+)} $line] { set name }]
    continue
  }
  if {$type ne "Corner Spacing"
      || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer M3} $line -> x0 y0 x1 y1]} {
    continue
  }
  incr corners
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }] x0 y0 x1 y1
  if {$x1 - $x0 != 18} continue
  set y [expr {$y0 - 14}]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach x [list [expr {$x0 - 9}] [expr {$x1 + 9}]] {
      if {![::wmp::via23_at $net $x $y]} continue
      set encoder [odb::dbWireEncoder]
      $encoder append [$net getWire]
      $encoder newPath $m3 ROUTED
      $encoder addPoint $x $y
      $encoder addRect -9 14 9 [expr {$y1 - $y + 1}]
      $encoder end
      puts "WMP eco hold: M3 corner patch on [$net getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
      incr patches
    }
  }
}
close $file
puts "WMP eco hold: $corners M3 corner spacing markers of the router check, $patches patched"

# Extraction drops the router's patches from the wires in memory, so the
# database is written here, and the threshold swaps below are written to
# a list that eco_apply.tcl applies to it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# ---------------------------------------------------------------------
# Extraction and constraints
# ---------------------------------------------------------------------

# The SDC is read after the parasitics, so that the port budgets count
# from the mean clock arrival of the extracted tree.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(WMP_ROOT)/constraints/func.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

# After some 16,000 replacements worst_slack read -413 ps at SS where
# report_checks, a fresh session and sign-off found no path under +2.1 ps
# (R17), so the report takes the worst path that a path search finds.
proc ::wmp::path_slack {corner min_max} {
  set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  if {$worst eq ""} { error "no $min_max path found at the $corner corner" }
  return $worst
}

# In R32a, with capturing flip-flops swapped, worst_slack -max read
# -847.5 ps right after worst_slack -min, where the path search and a
# second worst_slack read +29.3 ps, so this report searches paths too.
proc ::wmp::eco_report {label} {
  puts [format "WMP eco hold: %-6s hold WNS %7.1f ps, setup WNS %7.1f ps" \
    $label [::wmp::path_slack fast min] [::wmp::path_slack slow max]]

  # Input ports nearest to their hold limit
  set ports {}
  foreach port [all_inputs -no_clocks] {
    set slack [get_property $port slack_min]
    if {$slack eq "INF" || $slack eq ""} continue
    lappend ports [list [get_full_name $port] $slack]
  }
  foreach entry [lrange [lsort -real -index 1 $ports] 0 4] {
    puts [format "WMP eco hold: %-6s input %-20s hold slack %7.1f ps" $label {*}$entry]
  }
}

proc ::wmp::worst {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each path's endpoint and combinational cells, launch first. The paths
# are read into names first, since an edit frees the path objects of the
# last search. The names are the database's, whose brackets are
# escaped, so that get_cells and findInst take them as they stand.
proc ::wmp::path_cells {ends} {
  set paths {}
  foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[lsearch -exact $cells $name] >= 0} continue
      if {[regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [get_property $cell ref_name]]} continue
      lappend cells $name
    }
    lappend paths [list [string map {[ \\[ ] \\]} [get_full_name [get_property $end endpoint]]] $cells]
  }
  return $paths
}

::wmp::eco_report before
set swapped [dict create]

# ---------------------------------------------------------------------
# Setup by threshold voltage
# ---------------------------------------------------------------------

# The flow repairs setup with global-route parasitics, and the lane
# paths from the phase registers to the coefficient digits ended 11 ps
# short of the 15 ps margin there (R20). Cells on paths under the setup
# margin move to a faster threshold voltage (RVT to LVT, LVT to SLVT).
# A swap stands if it raises the endpoint's setup slack and hold at the
# cell's pins stays at the hold margin, or no worse where it was under it.
proc ::wmp::faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
  return ""
}

set setup_margin $::env(WMP_ECO_SETUP_MARGIN)
set speedups     0
for {set round 0} {$round < 10} {incr round} {
  set paths [::wmp::path_cells [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                                 -group_path_count 1000 -endpoint_path_count 1]]
  if {![llength $paths]} break

  set changed 0
  foreach entry $paths {
    lassign $entry endpoint cells
    set endpoint [get_pins $endpoint]
    foreach name $cells {
      set slack [get_property $endpoint slack_max]
      if {$slack >= $setup_margin} break
      set cell   [get_cells $name]
      set master [get_property $cell ref_name]
      set target [::wmp::faster $master]
      if {$target eq "" || [get_lib_cells -quiet */$target] eq ""} continue
      set pins [get_pins -of_objects $cell]
      if {[lsearch -not [lmap pin $pins { get_property $pin clocks }] ""] >= 0} continue
      set hold [::wmp::worst $pins slack_min]
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      set hold_after [::wmp::worst $pins slack_min]
      if {[get_property $endpoint slack_max] > $slack + 0.1
          && ($hold_after >= $margin || $hold_after >= $hold)} {
        dict set swapped $name $target
        incr speedups
        incr changed
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  puts "WMP eco setup: round $round, [llength $paths] endpoints under $setup_margin ps at SS, $changed swaps"
  if {!$changed} break
}
puts "WMP eco setup: $speedups swaps to a faster threshold voltage"

::wmp::eco_report setup
set setup_before [worst_slack -max]

# ---------------------------------------------------------------------
# Hold by threshold voltage
# ---------------------------------------------------------------------

proc ::wmp::slower {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]}  { return ${base}_ASAP7_75t_R }
  return ""
}

# A swap stands if it raises the endpoint's hold slack and leaves every
# path through the cell at least 1 ps above the setup WNS of the block.
#
# The capturing flip-flop comes last, after every cell of the path. A
# path with no cell left to slow down is then mended by the flip-flop's
# slower twin, whose hold time is about 4 ps shorter at FF. In R32 the
# input path from fill_data[83] held only its input buffer, already
# RVT, and sign-off read -0.5 ps of hold at FF; with its samples
# register moved from LVT to RVT this stage read +3.2 ps, and the
# register's own setup paths lost 28 ps of some 660 ps. A flip-flop's
# swap is judged on the setup slack at all of its pins, since its
# setup time and its clock-to-output both change.
proc ::wmp::capture {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    return {}
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    return {}
  }
  return [list [[sta::sta_to_db_inst $cell] getName]]
}

set swaps 0
for {set round 0} {$round < 10} {incr round} {
  set paths {}
  foreach entry [::wmp::path_cells [find_timing_paths -path_delay min -slack_max $margin \
                                      -group_path_count 1000 -endpoint_path_count 1]] {
    lassign $entry endpoint cells
    lappend paths [list $endpoint [concat [lreverse $cells] [::wmp::capture $endpoint]]]
  }
  if {![llength $paths]} break

  set changed 0
  foreach entry $paths {
    lassign $entry endpoint cells
    set endpoint [get_pins $endpoint]
    foreach name $cells {
      set slack [get_property $endpoint slack_min]
      if {$slack >= $margin} break
      set cell   [get_cells $name]
      set master [get_property $cell ref_name]
      set target [::wmp::slower $master]
      if {$target eq "" || [get_lib_cells -quiet */$target] eq ""} continue
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      if {[regexp {^(DFF|SDF)} $master]} {
        set setup [::wmp::worst [get_pins -of_objects $cell] slack_max]
      } else {
        set setup [get_property [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] slack_max]
      }
      if {[get_property $endpoint slack_min] > $slack && $setup >= $setup_before + 1} {
        dict set swapped $name $target
        incr swaps
        incr changed
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  puts "WMP eco hold: round $round, [llength $paths] endpoints under $margin ps, $changed swaps"
  if {!$changed} break
}
puts "WMP eco hold: $swaps cells moved to a slower threshold voltage"

::wmp::eco_report after

# ---------------------------------------------------------------------
# Leakage by threshold voltage
# ---------------------------------------------------------------------

# An SLVT cell moves to its LVT twin where every path through it keeps
# the leakage margin of setup slack and its hold stays at the hold
# margin, or no worse where it was under it. Pin slacks are the worst
# of both corners; on this block setup is worst at SS and hold at FF
# (R12: 26.2 ps against 246.8 ps, 3.5 ps against 13.3 ps), so the other
# corner only makes the test stricter.
set leakage_margin $::env(WMP_ECO_LEAKAGE_MARGIN)
set started        [clock seconds]


proc ::wmp::leakage_report {label} {
  set leakage [expr {[lindex [sta::design_power [sta::find_scene slow]] 2] * 1e6}]
  set setup   [::wmp::path_slack slow max]
  puts [format "WMP eco leakage: %-6s setup WNS %7.1f ps at SS, hold WNS %7.1f ps at FF, leakage %8.1f uW at SS" \
    $label $setup [::wmp::path_slack fast min] $leakage]
  return [list $leakage $setup]
}

lassign [::wmp::leakage_report before] leakage_before setup_before_swaps

# Candidates off the clock network, by name
# Nine trials in ten on R12 slowed the paths through the cell by more
# than 4 ps, so a cell with less slack than that over the margin is not
# tried.
set increase   4
set slvt       0
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
  incr slvt
  set name [$inst getName]
  set cell [get_cells $name]
  set pins [get_pins -of_objects $cell]
  if {[lsearch -not [lmap pin $pins { get_property $pin clocks }] ""] >= 0} continue
  if {[::wmp::worst $pins slack_max] < $leakage_margin + $increase} continue
  set drivers {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    lappend drivers {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  lappend candidates [list $name $base $pins [concat $pins $drivers]]
}
set candidates [lsort -index 0 $candidates]

# A trial swaps its cells together and judges each on its own pins, and
# on the drivers of its inputs for hold, since the LVT inputs load them
# about 3% less. Failed cells go back to SLVT until the rest all pass.
proc ::wmp::leakage_trial {entries margin hold_margin} {
  set trial {}
  foreach entry $entries {
    lassign $entry name base pins hold_pins
    lappend trial [list {*}$entry [lmap pin $hold_pins { get_property $pin slack_min }]]
  }
  foreach entry $trial {
    lassign $entry name base
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
  }

  set failed {}
  while {1} {
    set reverted {}
    foreach entry $trial {
      lassign $entry name base pins hold_pins hold
      if {[::wmp::worst $pins slack_max] < $margin} {
        lappend reverted $entry
        continue
      }
      foreach pin $hold_pins before $hold {
        set after [get_property $pin slack_min]
        if {[string is double -strict $after] && $after < $hold_margin && $after < $before} {
          lappend reverted $entry
          break
        }
      }
    }
    if {![llength $reverted]} break
    foreach entry $reverted {
      lassign $entry name base
      replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
      set index [lsearch -exact -index 0 $trial $name]
      set trial [lreplace $trial $index $index]
      lappend failed [lrange $entry 0 3]
    }
  }
  return [list [lmap entry $trial { lindex $entry 0 }] $failed]
}

# Cells are tried in groups of 50, and a cell that fails in its group is
# tried again alone. One at a time, each trial waited 45 to 90 ms for
# its incremental update, about 20 minutes for the block.
set group 50
set kept  {}
set retry {}
for {set index 0} {$index < [llength $candidates]} {incr index $group} {
  lassign [::wmp::leakage_trial [lrange $candidates $index [expr {$index + $group - 1}]] \
    $leakage_margin $margin] passed failed
  lappend kept {*}$passed
  lappend retry {*}$failed
}
foreach entry [lsort -index 0 $retry] {
  lappend kept {*}[lindex [::wmp::leakage_trial [list $entry] $leakage_margin $margin] 0]
}
foreach name $kept {
  dict set swapped $name [[[$block findInst $name] getMaster] getName]
}

lassign [::wmp::leakage_report after] leakage_after setup_after_swaps

# Every swap kept the margin on its own paths, so the block's setup WNS
# may not fall below the lower of that margin and its WNS before.
if {$setup_after_swaps < min($setup_before_swaps, $leakage_margin) - 0.5} {
  error "the leakage swaps lowered the setup WNS at SS from $setup_before_swaps to $setup_after_swaps ps"
}
puts [format "WMP eco leakage: %d of %d SLVT cells swapped to LVT (%d tried, %d again alone), leakage %.1f -> %.1f uW at SS, %d s" \
  [llength $kept] $slvt [llength $candidates] [llength $retry] $leakage_before $leakage_after \
  [expr {[clock seconds] - $started}]]

set file [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt w]
dict for {name master} $swapped {
  puts $file "$name $master"
}
close $file
