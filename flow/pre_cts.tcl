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
# Clock gate clones
# ---------------------------------------------------------------------

# The tree builder balances each gated subtree against the register
# tree. A gate with thousands of flip-flops (the setup datapath, each
# lane) gets a deep subtree of its own, and the register branch is then
# padded with delay buffers to match it. Such a gate is split here into
# clones with the same enable and test enable, one for each region of at
# most WMP_GATE_SINKS of its flip-flops and at most WMP_GATE_SPAN_UM
# wide and high, each placed at its region's centre, and no region holds
# fewer than 16. Regions are columns by x, split into rows by y.
set limit $::env(WMP_GATE_SINKS)
set span  $::env(WMP_GATE_SPAN_UM)
set unit  [$block getDbUnitsPerMicron]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set count [llength $sinks]
  set x_span [expr {([lindex [lsort -integer -index 1 $sinks] end 1] - [lindex [lsort -integer -index 1 $sinks] 0 1]) / double($unit)}]
  set y_span [expr {([lindex [lsort -integer -index 2 $sinks] end 2] - [lindex [lsort -integer -index 2 $sinks] 0 2]) / double($unit)}]
  set by_count [expr {($count + $limit - 1) / $limit}]
  set by_span  [expr {int(ceil($x_span / $span)) * int(ceil($y_span / $span))}]
  if {$by_count <= 1 && $by_span <= 1} continue

  set columns [expr {max(int(ceil(sqrt($by_count))), int(ceil($x_span / $span)))}]
  set rows    [expr {max(($by_count + $columns - 1) / $columns, int(ceil($y_span / $span)))}]
  set columns [expr {min($columns, max(1, $count / 16))}]
  set rows    [expr {min($rows, max(1, $count / (16 * $columns)))}]
  set regions {}
  set by_x    [lsort -integer -index 1 $sinks]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last  [expr {($column + 1) * $count / $columns - 1}]
    set slice [lsort -integer -index 2 [lrange $by_x $first $last]]
    set size  [llength $slice]
    for {set row 0} {$row < $rows} {incr row} {
      lappend regions [lrange $slice [expr {$row * $size / $rows}] [expr {($row + 1) * $size / $rows - 1}]]
    }
  }

  set index 0
  foreach region $regions {
    if {![llength $region]} continue
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      set net   [odb::dbNet_create $block "[$gated getName]_clone_$index"]
      $net setSigType [$gated getSigType]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach entry $region {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach entry $region {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    $clone setLocation [expr {$sum_x / [llength $region]}] [expr {$sum_y / [llength $region]}]
    $clone setPlacementStatus PLACED
    incr index
  }
  puts "WMP clock: [$gate getName] split into $index gates for $count flip-flops"
}
puts "WMP clock: $clones clock gate clones added"

# ---------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------

# The platform's clock estimate is 51 ohm/um. The tree is routed on M4
# to M7 and is estimated on M5, at 19 ohm/um, while it is built.
set_wire_rc -clock -layer M5
