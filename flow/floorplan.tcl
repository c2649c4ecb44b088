# =====================================================================
# floorplan.tcl  outline from the synthesized cell area
# =====================================================================
# Sets DIE_AREA and CORE_AREA before ORFS initializes the floorplan. The
# core is a 3:2 rectangle, long edge south, holding the scan-inserted
# standard cells and the SRAMs at the target utilization.

source $::env(WMP_ROOT)/flow/wmp_util.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set syncs [::wmp::sync_paths [::wmp::netlist] $::env(DESIGN_NAME)]

# ---------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Every flip-flop but the synchronizers' becomes a scan flip-flop.
  set twin [::wmp::scan_twin [$master getName]]
  if {$twin ne "" && ![::wmp::in_paths $inst $syncs]} {
    set scan [$db findMaster $twin]
    set scan_area [expr {$scan_area + ([$scan getWidth] - [$master getWidth]) * [$scan getHeight] / double($unit * $unit)}]
  }
}

set utilization $::env(WMP_UTILIZATION)
set aspect      $::env(WMP_ASPECT)
set core_area   [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------

# Heights are whole multiples of 2.16 um (eight rows), so the core's top
# edge, where the SRAMs stand, lies on the M4 track grid. Widths are
# multiples of 0.432 um, on both the site and the M5 pitch.
set row_step  2.16
set col_step  0.432
set height    [expr {$row_step * round(sqrt($core_area / $aspect) / $row_step)}]
set width     [expr {$col_step * round($height * $aspect / $col_step)}]

# From RTL freeze on, the outline is the frozen one, whatever the area.
if {[info exists ::env(WMP_CORE_SIZE)] && $::env(WMP_CORE_SIZE) ne ""} {
  puts "WMP floorplan: core derived    [format "%.3f x %.3f um" $width $height]"
  lassign $::env(WMP_CORE_SIZE) width height
}

# Margins keep the same 3:2 ratio for the die.
set margin_y  $row_step
set margin_x  [expr {1.5 * $row_step}]
set die_w     [expr {$width + 2 * $margin_x}]
set die_h     [expr {$height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

puts "WMP floorplan: standard cells  [format %10.1f $cell_area] um2 (synthesized)"
puts "WMP floorplan: scan increase   [format %10.1f $scan_area] um2"
puts "WMP floorplan: macros          [format %10.1f $macro_area] um2"
puts "WMP floorplan: core target     [format %10.1f $core_area] um2 at [expr {100 * $utilization}]%"
puts "WMP floorplan: core            [format "%.3f x %.3f um" $width $height], [format %.1f [expr {$width * $height}]] um2"
puts "WMP floorplan: utilization     [format %.1f [expr {100 * ($cell_area + $scan_area + $macro_area) / ($width * $height)}]]% at the start"
puts "WMP floorplan: die             [format "%.3f x %.3f um" $die_w $die_h]"
puts "WMP floorplan: synchronizers   [llength $syncs] instances kept without scan"
