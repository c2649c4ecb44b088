# =====================================================================
# spares_hold.tcl  spare cells held against later stages
# =====================================================================
# Runs after the power grid (POST_PDN_TCL). global_connect skips a
# dont_touch cell, so the spares placed by flow/spares.tcl are marked
# only now, once the grid has joined their VDD and VSS pins.
#
# The combinational spares, the tie cells and the tie nets become
# dont_touch, so that no repair, threshold or leakage swap or buffer
# removal resizes, moves or deletes them. The two flip-flops of a group
# do not, because the tree builder stops on a dont_touch flip-flop; they
# are FIRM like every spare, their inputs are on dont_touch tie nets and
# their outputs are open, so no stage has a reason to touch them. The
# spare report (make spares) checks after each stage that every spare
# is still there, in its place, with its ties.

source $::env(WMP_ROOT)/flow/wmp_util.tcl

set block [ord::get_db_block]
set cells 0
set held  0
foreach inst [$block getInsts] {
  if {![::wmp::is_spare [$inst getName]]} continue
  incr cells
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare [$inst getName] has its [[$iterm getMTerm] getName] pin unconnected after the power grid"
    }
  }
  if {![::wmp::is_register [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
set nets 0
foreach net [$block getNets] {
  if {[regexp {^spare_c\d+_r\d+_(hi|lo)$} [$net getName]]} {
    $net setDoNotTouch 1
    incr nets
  }
}
set per_group [llength [::wmp::spare_group $::env(WMP_SPARE_GROUP)]]
if {$cells != $::env(WMP_SPARE_GROUPS) * $per_group || $nets != 2 * $::env(WMP_SPARE_GROUPS)} {
  error "$cells spare cells and $nets tie nets, expected [expr {$::env(WMP_SPARE_GROUPS) * $per_group}] and [expr {2 * $::env(WMP_SPARE_GROUPS)}]"
}
puts "WMP spares: $held of $cells spare cells and $nets tie nets marked dont_touch, every supply pin joined"
