# =====================================================================
# route_changed.tcl  route only the changed nets of a metal-only ECO
# =====================================================================
# A plain incremental route also reroutes neighbours and clock trunks,
# whatever their wire type or dont_touch. Here the changed nets are
# routed in a scratch session read from DEF, in which every other net
# is a special net with its shapes fixed, and only their wires are
# copied back into the input database. A scratch read from the database
# instead of DEF crashed the router.

proc fail {message} {
  puts "WMP eco route: FAIL $message"
  exit 1
}

# ---------------------------------------------------------------------
# Router check of one database
# ---------------------------------------------------------------------

# The check of each database runs in a session of its own, started
# below with WMP_ECO_CHECK_DB set.
if {[info exists ::env(WMP_ECO_CHECK_DB)]} {
  read_db $::env(WMP_ECO_CHECK_DB)
  set block [ord::get_db_block]
  set input [open $::env(WMP_ECO_CHECK_BOXES) r]
  set boxes [split [string trim [read $input]] \n]
  close $input
  set output [open $::env(WMP_ECO_CHECK_OUT) w]
  set index 0
  foreach box $boxes {
    set report $::env(WMP_ECO_CHECK_OUT).$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report -marker_name eco_check_$index
    set category [$block findMarkerCategory eco_check_$index]
    if {$category eq "NULL" || ![file isfile $report]} { fail "check_drc gave no result for box $box" }
    set count 0
    set input [open $report r]
    foreach line [split [read $input] \n] {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set marker [list $index $type]
        incr count
      } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        lappend marker [lsort $sources]
      } elseif {[regexp {^\s*bbox = (.*)$} $line -> where]} {
        puts $output [lappend marker $where]
      }
    }
    close $input
    if {$count != [$category getMarkerCount]} {
      fail "box $box: $count markers read from $report, [$category getMarkerCount] in the database"
    }
    incr index
  }
  close $output
  exit 0
}

# ---------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------

foreach name {WMP_ECO_IN WMP_ECO_NETS WMP_ECO_WORK WMP_ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {WMP_ECO_IN WMP_ECO_NETS} {
  if {![file isfile $::env($name)]} { fail "$name: no file $::env($name)" }
}
set work $::env(WMP_ECO_WORK)
file mkdir $work

set threads 4
foreach name {NUM_CORES WMP_ECO_THREADS} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { set threads $::env($name) }
}
if {![string is integer -strict $threads] || $threads < 1} { fail "thread count '$threads' is not a number" }
set ::env(WMP_ECO_THREADS) $threads

# Markers that the input already has in the same boxes are listed and
# pass, unless WMP_ECO_DRC_STRICT is 1. Release 1.3's final database
# already carries router markers, which no ECO route can remove.
set strict [expr {[info exists ::env(WMP_ECO_DRC_STRICT)] && $::env(WMP_ECO_DRC_STRICT) eq "1"}]

set script [file normalize [info script]]
set step_script [file join [file dirname $script] route_changed.py]
if {![file isfile $step_script]} { fail "no step script $step_script" }

# ---------------------------------------------------------------------
# Route, splice and compare
# ---------------------------------------------------------------------

proc run_session {log arguments} {
  if {[catch {exec openroad -no_init -no_splash {*}$arguments |& tee $log >@ stdout} message]} {
    fail "[file rootname [file tail $log]] stopped: [lindex [split $message \n] end] (log $log)"
  }
}

proc run_step {step {threads 1}} {
  set started [clock seconds]
  run_session [file join $::work $step.log] [list -threads $threads -python $::step_script $step]
  puts "WMP eco route: step $step took [expr {[clock seconds] - $started}] s"
}

# A rerun can start at a later step and reuse the work folder's files.
set steps {export scratch splice verify}
set first export
if {[info exists ::env(WMP_ECO_START)] && $::env(WMP_ECO_START) ne ""} { set first $::env(WMP_ECO_START) }
if {$first ni $steps} { fail "WMP_ECO_START '$first' is none of $steps" }

set started [clock seconds]
foreach step [lrange $steps [lsearch $steps $first] end] {
  run_step $step [expr {$step eq "scratch" ? $threads : 1}]
}

set verify [file join $work verify.txt]
if {![file isfile $verify]} { fail "no result $verify" }
set file [open $verify r]
lassign [split [string trim [read $file]]] routed length held unit
close $file

# ---------------------------------------------------------------------
# Router check around the changed nets
# ---------------------------------------------------------------------

set margin $unit
set boxes {}
set file [open [file join $work routed_nets.txt] r]
while {[gets $file line] >= 0} {
  if {[llength $line] != 6} continue
  lassign $line name wire_length x1 y1 x2 y2
  lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                      [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
close $file
if {[llength $boxes] == 0} { fail "no routed net to check" }

# Overlapping boxes are merged, so that no marker counts twice.
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box ax1 ay1 ax2 ay2
    set index 0
    foreach other $result {
      lassign $other bx1 by1 bx2 by2
      if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        lset result $index [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
                                 [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
        set merged 1
        break
      }
      incr index
    }
    if {$index == [llength $result]} { lappend result $box }
  }
  set boxes $result
}
set file [open [file join $work check_boxes.txt] w]
puts $file [join $boxes \n]
close $file

set ::env(WMP_ECO_CHECK_BOXES) [file join $work check_boxes.txt]
foreach tag {output input} database [list $::env(WMP_ECO_OUT) $::env(WMP_ECO_IN)] {
  set ::env(WMP_ECO_CHECK_DB)  $database
  set ::env(WMP_ECO_CHECK_OUT) [file join $work markers_$tag.txt]
  file delete $::env(WMP_ECO_CHECK_OUT)
  run_session [file join $work check_$tag.log] [list -threads $threads -exit $script]
  if {![file isfile $::env(WMP_ECO_CHECK_OUT)]} { fail "check of the $tag wrote no markers file" }
  set file [open $::env(WMP_ECO_CHECK_OUT) r]
  set found($tag) [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
}
unset ::env(WMP_ECO_CHECK_DB)

set new 0
set old 0
foreach marker $found(output) {
  lassign $marker index type sources where
  if {$marker in $found(input)} {
    incr old
    puts "WMP eco route: marker already in the input: $type, $sources, $where"
  } else {
    incr new
    puts "WMP eco route: new marker: $type, $sources, $where"
  }
}
set index 0
foreach box $boxes {
  puts "WMP eco route: check box $index at [join [lmap value $box {format %.3f [expr {$value / double($unit)}]}]] um"
  incr index
}
if {$new} { fail "$new new router markers around the changed nets" }
if {$strict && $old} { fail "$old router markers around the changed nets, all already in the input" }

puts "WMP eco route: $routed nets routed, $length um of wire, $held held nets checked equal,\
      $new new markers ($old already in the input) in [llength $boxes] check boxes,\
      [expr {[clock seconds] - $started}] s"
