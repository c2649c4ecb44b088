# =====================================================================
# eco_corner.tcl  wiring patches of same-net corner spacings
# =====================================================================
# Runs under 'make run' of ORFS after the router check, and rewrites
# 5_2_route.odb. The detailed router does not see a corner spacing
# between two shapes of one net, and left one on M2 in R39 that the
# sign-off routing check finds. The router check lists such corners,
# and flow/eco_corner_patch.txt gives for each of them the wiring
# statements of its net to replace. A patch is applied only where its
# marker is in the check's report, and stops the stage unless every
# statement it replaces is there exactly once. The net's wiring is then
# written anew from its statements, each a path of its own as the DEF
# reader makes them. The markers patched are listed in
# 5_2_eco_corner_patched.txt, which the Makefile looks for in the report
# of the next check.
#
# Rerouting such a net instead, with every other wire kept, took the
# detailed router over 22 min and 31 GB and stopped on a pin of another
# net without an access point (DRT-1231).

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
namespace eval ::wmp {}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------
# Same-net corner markers of the router check
# ---------------------------------------------------------------------

set report $::env(REPORTS_DIR)/5_2_check_drc.rpt
if {![file exists $report]} {
  error "no router check report $report"
}
set file    [open $report r]
set type    ""
set sources ""
set markers {}
while {[gets $file line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} continue
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  if {$type ne "Corner Spacing" || ![regexp {^\s*(bbox = .* on Layer \S+)} $line -> bbox]} continue
  set nets [lmap {-> name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
  # A marker between two shapes of one net names that net alone.
  if {[llength $nets] != 1 || [llength $sources] != 1} continue
  lappend markers [list [lindex $nets 0] $bbox]
}
close $file
puts "WMP eco corner: [llength $markers] same-net corner spacing markers in the router check"

# ---------------------------------------------------------------------
# Patches
# ---------------------------------------------------------------------

# Each patch is a 'corner NET BBOX' line followed by its 'change | OLD |
# NEW' lines; an empty OLD adds NEW, an empty NEW removes OLD.
set patches {}
set file [open $::env(WMP_ROOT)/flow/eco_corner_patch.txt r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^corner (\S+) (bbox = .*)$} $line -> name bbox]} {
    lappend patches [list $name [string trim $bbox] {}]
    continue
  }
  set parts [lmap part [split $line |] { string trim $part }]
  if {[lindex $parts 0] ne "change" || [llength $parts] != 3 || ![llength $patches]} {
    error "eco_corner_patch.txt: line not read: $line"
  }
  set patch [lindex $patches end]
  lset patch 2 [concat [lindex $patch 2] [list [lindex $parts 1] [lindex $parts 2]]]
  lset patches end $patch
}
close $file

# The routing statements of one net, as write_def gives them.
proc ::wmp::net_statements {def name} {
  set file [open $def r]
  set inside 0
  set found  0
  set text   ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[string match "NETS *" $line]} { set inside 1 }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {!$found} {
      if {[regexp {^\s*- (\S+)} $line -> current] && $current eq $name} {
        set found 1
        append text $line "\n"
      }
      continue
    }
    append text $line "\n"
    if {[regexp {;\s*$} $line]} break
  }
  close $file
  if {!$found} { error "net $name not in $def" }
  set statements {}
  foreach piece [regexp -all -inline {(?:\+ ROUTED|NEW) [^\n]*} $text] {
    regsub {^\+ ROUTED} $piece NEW piece
    regsub {\s*;?\s*$} $piece "" piece
    lappend statements [string trim $piece]
  }
  return $statements
}

# One statement becomes a path of its own: points, tech vias and the
# router's rectangles. Anything else (a rule, a mask, a block via) stops
# the stage.
proc ::wmp::encode {encoder tech statement} {
  set tokens [regexp -all -inline {\S+} $statement]
  set layer  [$tech findLayer [lindex $tokens 1]]
  if {[lindex $tokens 0] ne "NEW" || $layer eq "NULL"} {
    error "statement not read: $statement"
  }
  $encoder newPath $layer ROUTED
  set last {}
  set rect 0
  set i 2
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$token eq "("} {
      set end    [lsearch -start $i $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]]
      if {$rect && [llength $values] == 4} {
        $encoder addRect {*}$values
      } elseif {!$rect && [llength $values] in {2 3}} {
        lassign $values x y ext
        if {$x eq "*"} { set x [lindex $last 0] }
        if {$y eq "*"} { set y [lindex $last 1] }
        if {$ext eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $ext }
        set last [list $x $y]
      } else {
        error "statement not read: $statement"
      }
      set rect 0
      set i [expr {$end + 1}]
      continue
    }
    if {$token eq "RECT"} {
      set rect 1
    } elseif {[$tech findVia $token] ne "NULL"} {
      $encoder addTechVia [$tech findVia $token]
    } else {
      error "statement not read ($token): $statement"
    }
    incr i
  }
}

set def     $::env(RESULTS_DIR)/5_2_eco_corner.def
set listed  $::env(RESULTS_DIR)/5_2_eco_corner_patched.txt
set patched {}
if {[llength $patches]} {
  write_def $def
}
foreach patch $patches {
  lassign $patch name bbox changes
  if {[lsearch -exact $markers [list $name $bbox]] < 0} {
    puts "WMP eco corner: no marker '$bbox' on $name in this layout, patch not applied"
    continue
  }
  set statements [::wmp::net_statements $def $name]
  set count [llength $statements]
  foreach {old new} $changes {
    if {$old eq ""} {
      lappend statements $new
      continue
    }
    set index [lsearch -exact -all $statements $old]
    if {[llength $index] != 1} {
      error "net $name has [llength $index] statements '$old', the patch of '$bbox' needs one"
    }
    if {$new eq ""} {
      set statements [lreplace $statements $index $index]
    } else {
      lset statements $index $new
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "net $name has no wiring"
  }
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach statement $statements {
    ::wmp::encode $encoder $tech $statement
  }
  $encoder end
  lappend patched $bbox
  puts "WMP eco corner: $name patched at '$bbox', $count statements before, [llength $statements] after"
}
file delete -force $def

foreach marker $markers {
  if {[lindex $marker 1] ni $patched} {
    puts "WMP eco corner: left as routed: [lindex $marker 0] at '[lindex $marker 1]'"
  }
}
set file [open $listed w]
foreach bbox $patched { puts $file $bbox }
close $file
if {[llength $patched]} {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
puts "WMP eco corner: [llength $patched] corners patched"
