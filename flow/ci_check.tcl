# =====================================================================
# ci_check.tcl  constraints, macros and supplies of a placed database
# =====================================================================
# Runs under 'make run' of ORFS, which provides the libraries. The SDC is
# read as sign-off reads it, with scan_en held by case analysis.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(WMP_ROOT)/flow/wmp_util.tcl
source $::env(WMP_ROOT)/flow/spare_rules.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WMP_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(WMP_ROOT)/flow/layer_rc.tcl

unset -nocomplain ::env(WMP_SCAN_FREE)
read_sdc $::env(WMP_ROOT)/constraints/func.sdc

set failures {}
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# Scan inputs that nothing drives wait for the chains, as in sign-off's
# early run. The resets of design.json are asynchronous inputs, bounded
# by set_max_delay. Every other unconstrained point fails.
proc open_scan_pin {block name} {
  if {![regexp {^(.*)/(SI|SE)$} $name -> inst pin]} { return 0 }
  set iterm [$block findITerm "[string map {[ \\[ ] \\]} $inst]/$pin"]
  return [expr {$iterm ne "NULL" && [$iterm getNet] eq "NULL"}]
}

set resets [exec $::env(PYTHON_EXE) -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(entry["port"] for entry in [design["reset"]] + design.get("more_resets", [])))
} $::env(WMP_ROOT)/design.json]

# A free spare flip-flop has its clock tied low on purpose
# (flow/spares.tcl), so it is a register without a clock and its pins
# are unconstrained endpoints. Those two findings leave out the free
# spares alone. A spare that a metal-only change has used drives a load
# and is judged as any other flip-flop.
check_setup -verbose
set waiting 0
set spare_findings 0
foreach {kind flags} {
  "input without delay"  {1 0 0 0 0 0 0}
  "output without delay" {0 1 0 0 0 0 0}
  "register without clock" {0 0 0 1 0 0 0}
  "unconstrained endpoint" {0 0 0 0 1 0 0}
  "combinational loop"   {0 0 0 0 0 1 0}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      if {[open_scan_pin $block $name]} {
        incr waiting
        continue
      }
      if {$kind eq "input without delay" && $name in $resets} continue
      if {$kind in {"register without clock" "unconstrained endpoint"} && [::wmp::free_spare_named $block $name]} {
        incr spare_findings
        continue
      }
      lappend failures "$kind: $name"
    }
  }
}
puts "CI check: $waiting open scan inputs wait for the chains"
puts "CI check: $spare_findings findings on free spare cells left out (unclocked spare flip-flops)"

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

set core  [$block getCoreArea]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $boxes {
    lassign $other other_name lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "CI check: [llength $boxes] macros"

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open] <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}

# Before legalization the cells stand off the rails, so a globally
# placed database has its grid checked without them.
set floorplanning [expr {[info exists ::env(WMP_CHECK_LEGAL)] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "CI check FAIL: $failure" }
  puts "CI check: [llength $failures] failures"
  exit 1
}
puts "CI check: pass"
