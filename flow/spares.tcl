# =====================================================================
# spares.tcl  spare cell groups for metal-only changes
# =====================================================================
# Runs after the SRAMs and tap cells are placed and before the power
# grid and global placement (POST_TAPCELL_TCL), so that every build puts
# the groups in the same places and the placer works around them.
#
# A group is the 21 cells of flow/spare_group.txt in three cell rows,
# with its own TIEHI and TIELO cell holding every input, the flip-flops'
# CLK, SE and SI included. Outputs stay open. The groups stand on a
# brick grid over the standard-cell area below the SRAM row: WMP_SPARE_ROWS
# rows at a pitch of its height over that number, and WMP_SPARE_COLUMNS
# columns at a pitch of the core width over that number. Odd rows hold a
# group at the middle of each column. Even rows, the top one among them,
# are offset by half a column: a group at each column edge, one more
# than the odd rows, the outer two held WMP_SPARE_EDGE_UM inside the
# pin edges. The SRAM channels' mouths lie at column middles, so no
# group of the top row stands in one. Each gap between two SRAM pairs
# wide enough for rows holds two more groups, at a quarter and three
# quarters of the SRAM height.
#
# Instances are named spare_cCC_rR_CELL: column CC (in half columns on
# even rows, counted from the west core edge: c00, c02, ..., c24 on even
# rows, c01, c03, ..., c23 on odd rows), row R (0 at the south, 7 and 8
# for the groups between the SRAMs) and the cell of spare_group.txt;
# the group's tie nets are spare_cCC_rR_hi and _lo. Every cell is FIRM.
# flow/spares_hold.tcl marks them dont_touch once the power grid has
# joined their supply pins.

source $::env(WMP_ROOT)/flow/wmp_util.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [$block getDbUnitsPerMicron]
lassign [::wmp::core_um $block] core_lx core_ly core_ux core_uy

# ---------------------------------------------------------------------
# The group
# ---------------------------------------------------------------------

set group_cells [::wmp::spare_group $::env(WMP_SPARE_GROUP)]
set row_width [dict create]
foreach cell $group_cells {
  lassign $cell row name master tie
  set m [$db findMaster $master]
  if {$m eq "NULL"} { error "spare master $master not found" }
  dict incr row_width $row [$m getWidth]
}
set group_rows  [dict size $row_width]
set group_width [tcl::mathfunc::max {*}[dict values $row_width]]

# ---------------------------------------------------------------------
# Rows of the block by height, and what stands on them
# ---------------------------------------------------------------------

set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows_at]]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]

set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_h} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y $row_ys {
    if {$y + $row_h > [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# The row segment at height y that holds [x1, x2] whole, or "".
proc ::wmp::row_holding {rows_at y x1 x2} {
  if {![dict exists $rows_at $y]} { return "" }
  foreach segment [dict get $rows_at $y] {
    lassign $segment lx ux orient site
    if {$x1 >= $lx && $x2 <= $ux && ($x1 - $lx) % $site == 0} { return $segment }
  }
  return ""
}

proc ::wmp::is_free {taken y x1 x2} {
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    lassign $span lx ux
    if {$x1 < $ux && $lx < $x2} { return 0 }
  }
  return 1
}

# ---------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------

set macro_ly $core_uy
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_ly [expr {min($macro_ly, [$box yMin] / double($unit))}]
  lappend macro_boxes [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] \
                            [expr {[$box yMax] / double($unit)}]]
}

set columns [expr {int($::env(WMP_SPARE_COLUMNS))}]
set nrows   [expr {int($::env(WMP_SPARE_ROWS))}]
set edge    $::env(WMP_SPARE_EDGE_UM)
set area_uy [expr {$macro_ly - $::env(MACRO_ROWS_HALO_Y)}]
set pitch_x [expr {($core_ux - $core_lx) / $columns}]
set pitch_y [expr {($area_uy - $core_ly) / $nrows}]
set half_w  [expr {$group_width / 2.0 / $unit}]

set targets {}
for {set r 0} {$r < $nrows} {incr r} {
  set y [expr {$core_ly + ($r + 0.5) * $pitch_y}]
  if {($nrows - 1 - $r) % 2 == 0} {
    for {set c 0} {$c <= $columns} {incr c} {
      set x [expr {$core_lx + $c * $pitch_x}]
      set x [expr {max($core_lx + $edge + $half_w, min($core_ux - $edge - $half_w, $x))}]
      lappend targets [list [expr {2 * $c}] $r $x $y]
    }
  } else {
    for {set c 0} {$c < $columns} {incr c} {
      lappend targets [list [expr {2 * $c + 1}] $r [expr {$core_lx + ($c + 0.5) * $pitch_x}] $y]
    }
  }
}

# Gaps between SRAMs wide enough for rows: two groups each.
set row_min [expr {2 * $::env(MACRO_ROWS_HALO_X) + 6.0}]
set sorted [lsort -real -index 0 $macro_boxes]
set gaps 0
for {set i 1} {$i < [llength $sorted]} {incr i} {
  lassign [lindex $sorted [expr {$i - 1}]] -> west_ux top
  lassign [lindex $sorted $i] east_lx
  if {$east_lx - $west_ux < $row_min} continue
  set x [expr {($west_ux + $east_lx) / 2.0}]
  set c [expr {round(2 * ($x - $core_lx) / $pitch_x)}]
  set height [expr {$top - $macro_ly}]
  lappend targets [list $c $nrows $x [expr {$macro_ly + 0.25 * $height}]]
  lappend targets [list $c [expr {$nrows + 1}] $x [expr {$macro_ly + 0.75 * $height}]]
  incr gaps
}

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

# The group's lower left corner nearest its target (x plus y) where all
# its cell rows lie on rows and free sites.
proc ::wmp::group_site {rows_at taken row_ys row_h site_w x_origin row_width group_rows tx ty unit} {
  set width [tcl::mathfunc::max {*}[dict values $row_width]]
  set best ""
  set best_cost 1e30
  set x_want [expr {round($tx * $unit) - $width / 2}]
  set x_want [expr {$x_origin + $site_w * round(($x_want - $x_origin) / double($site_w))}]
  set y_want [expr {round($ty * $unit) - $group_rows * $row_h / 2}]
  foreach y $row_ys {
    set dy [expr {abs($y - $y_want)}]
    if {$dy > 10 * $row_h} continue
    for {set step 0} {$step < 4000} {incr step} {
      set dx [expr {($step + 1) / 2 * $site_w * (($step % 2) ? -1 : 1)}]
      if {abs($dx) + $dy >= $best_cost} break
      set x [expr {$x_want + $dx}]
      set ok 1
      set segments {}
      for {set r 0} {$r < $group_rows} {incr r} {
        set yr [expr {$y + $r * $row_h}]
        set x2 [expr {$x + [dict get $row_width $r]}]
        set segment [::wmp::row_holding $rows_at $yr $x $x2]
        if {$segment eq "" || ![::wmp::is_free $taken $yr $x $x2]} { set ok 0; break }
        lappend segments $segment
      }
      if {$ok} {
        set best [list $x $y $segments]
        set best_cost [expr {abs($dx) + $dy}]
        break
      }
    }
  }
  return $best
}

set lo_master [$db findMaster TIELOx1_ASAP7_75t_L]
set placed 0
foreach target [lsort -index 1 -integer [lsort -index 0 -integer $targets]] {
  lassign $target c r tx ty
  set group [format "spare_c%02d_r%d" $c $r]
  set site [::wmp::group_site $rows_at $taken $row_ys $row_h $site_w [[$block getCoreArea] xMin] $row_width $group_rows $tx $ty $unit]
  if {$site eq ""} { error "no free sites for spare group $group near ($tx, $ty) um" }
  lassign $site x0 y0 segments

  set hi [odb::dbNet_create $block ${group}_hi]
  set lo [odb::dbNet_create $block ${group}_lo]
  set next [dict create]
  foreach cell $group_cells {
    lassign $cell row name master tie
    set m    [$db findMaster $master]
    set inst [odb::dbInst_create $block $m ${group}_$name]
    set y    [expr {$y0 + $row * $row_h}]
    if {![dict exists $next $row]} { dict set next $row $x0 }
    set x    [dict get $next $row]
    dict set next $row [expr {$x + [$m getWidth]}]
    $inst setOrient [lindex [lindex $segments $row] 2]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + [$m getWidth]}]]

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set io [$mterm getIoType]
      if {$name eq "tiehi_0" && $io eq "OUTPUT"} { $iterm connect $hi; continue }
      if {$name eq "tielo_0" && $io eq "OUTPUT"} { $iterm connect $lo; continue }
      if {$io ne "INPUT"} continue
      switch $tie {
        hi { $iterm connect $hi }
        lo { $iterm connect $lo }
        default { error "spare $name has input [$mterm getName] but no tie" }
      }
    }
    incr placed
  }
}

set groups [expr {$placed / [llength $group_cells]}]
if {$groups != $::env(WMP_SPARE_GROUPS)} {
  error "$groups spare groups placed, the floorplan settings expect $::env(WMP_SPARE_GROUPS)"
}
puts "WMP spares: $groups groups of [llength $group_cells] cells ($placed cells), [format %.1f $pitch_x] x [format %.1f $pitch_y] um grid, $gaps SRAM gaps with two groups each"
