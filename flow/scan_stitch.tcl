# =====================================================================
# scan_stitch.tcl  scan chains stitched by placed location
# =====================================================================

source $::env(WMP_ROOT)/flow/wmp_util.tcl

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Scan flip-flops by clock
# ---------------------------------------------------------------------

set by_clock [::wmp::scan_by_clock $block]
set unreached [::wmp::scan_unreached $block $by_clock]
if {$unreached ne ""} { error $unreached }

# ---------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------

proc ::wmp::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Items given as {x y payload} run west to east through columns of the
# given width, up one column and down the next.
proc ::wmp::snake {items column} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set index [expr {int($x / $column)}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key $payload]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# The tree is built, so a chain takes the flip-flops of one leaf net in
# turn. Neighbours in a chain then share a clock buffer, and the scan
# path from one to the next needs no hold buffer. The leaves run west to
# east through columns of 20 um, and within a column from the latest
# mean clock arrival to the earliest, so that a link between two leaves
# launches no earlier than it captures. In R20, whose leaves ran up and
# down each column, 1,029 links between leaves took 1,403 hold buffers
# at the tree, and no link within a leaf took one. On R21's placement
# this order took the tree's hold buffers from 2,573 to 2,261 (R21a).
proc ::wmp::chain_order {insts unit} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set column [expr {20.0 * $unit}]
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x   0.0
    set sum_t   0.0
    set timed   0
    set items   {}
    foreach inst $members {
      lassign [::wmp::centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      lappend items [list $x $y $inst]
      set arrival [::wmp::late_arrival [get_pins "[$inst getName]/CLK"]]
      if {$arrival ne ""} {
        set sum_t [expr {$sum_t + $arrival}]
        incr timed
      }
    }
    if {!$timed} { error "no clock arrival at the flip-flops of leaf $leaf" }
    set index [expr {int($sum_x / [llength $members] / $column)}]
    lappend keyed [list $index [expr {-$sum_t / $timed}] [::wmp::snake $items [expr {3.0 * $unit}]]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

set chains [dict create]
dict set chains 0 [::wmp::chain_order [dict get $by_clock ring_clk] $unit]

# The clk flip-flops fill chains 1 to 15 as bands of equal count, south to
# north, matching the order of the scan pins on the west and east edges.
set keyed {}
foreach inst [dict get $by_clock clk] {
  lappend keyed [list [lindex [::wmp::centre $inst] 1] $inst]
}
set keyed [lsort -integer -index 0 $keyed]
set count [llength $keyed]
for {set chain 1} {$chain < 16} {incr chain} {
  set first [expr {($chain - 1) * $count / 15}]
  set last  [expr {$chain * $count / 15 - 1}]
  set band {}
  foreach entry [lrange $keyed $first $last] { lappend band [lindex $entry 1] }
  dict set chains $chain [::wmp::chain_order $band $unit]
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------

# scan_out is tied low in the RTL, so each output leaves its tie net for
# a buffer on the last flip-flop's QN. Ties left without loads are
# removed.
set ties {}
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tinverting"
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]

dict for {chain insts} $chains {
  set in_term  [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] missing"
  }

  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { error "[$inst getName] SI already connected" }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[::wmp::plain_name $inst]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
    puts $listing "$chain [::wmp::plain_name $inst]"
  }

  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { lappend ties $inst }
    }
  }
  set driver [odb::dbInst_create $block $port_buffer "scan_out_buf_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_buf_${chain}_y"]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $out_net
  $out_term connect $out_net
  set last [[lindex $insts end] getBBox]
  $driver setLocation [$last xMin] [$last yMin]
  $driver setPlacementStatus PLACED

  set clock [expr {$chain == 0 ? "ring_clk" : "clk"}]
  puts $report "$chain\t$clock\t[llength $insts]\t[expr {[llength $insts] % 2}]"
}
close $report
close $listing

# The ties are taken in order of their names: a list of database
# handles sorts by memory address, which differs from run to run, and
# the order of removal decides which object numbers the cells added
# later take (run R11).
set tie_names {}
foreach inst $ties { lappend tie_names [$inst getName] }
set removed 0
foreach name [lsort -unique $tie_names] {
  set inst [$block findInst $name]
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] == 0} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}

set lengths {}
dict for {chain insts} $chains { lappend lengths [llength $insts] }
puts "WMP scan: [dict size $chains] chains of $lengths flip-flops, $removed tie cells removed"
