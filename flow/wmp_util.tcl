# =====================================================================
# wmp_util.tcl  shared queries of the wmp flow hooks
# =====================================================================
# ORFS sources each hook inside a procedure, so everything here lives in
# the ::wmp namespace.

namespace eval ::wmp {}

# ---------------------------------------------------------------------
# Synchronizer instances
# ---------------------------------------------------------------------

# Hierarchical paths (slash separated, no escapes) of every wmp_sync and
# wmp_reset_sync instance, read from the hierarchical netlist of Yosys.
# The front end names a uniquified module after its source module and
# path, e.g. wmp_sync$wmp.u_ring.u_sync_ctrl_req.
proc ::wmp::sync_paths {netlist top} {
  set children [dict create]
  set module ""
  set file [open $netlist r]
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
      set module $name
      dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $file

  set found {}
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type name
      set where [expr {$path eq "" ? $name : "$path/$name"}]
      if {[regexp {^wmp_(reset_)?sync($|\$)} $type]} {
        lappend found $where
      } else {
        lappend pending [list $type $where]
      }
    }
  }
  return $found
}

proc ::wmp::plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc ::wmp::in_paths {inst paths} {
  set name [::wmp::plain_name $inst]
  foreach path $paths {
    if {[string first "$path/" $name] == 0} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------------
# Flip-flops and their scan twins
# ---------------------------------------------------------------------

# A plain flip-flop's scan twin: DFFHQNxN to SDFHxN of the same
# threshold. Both give QN, so the swap keeps the polarity.
proc ::wmp::scan_twin {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    return "SDFHx${size}_ASAP7_75t_$vt"
  }
  return ""
}

proc ::wmp::is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} $master]
}

proc ::wmp::is_scan {master} {
  return [regexp {^SDFH} $master]
}

proc ::wmp::netlist {} {
  return $::env(RESULTS_DIR)/1_2_yosys.v
}

# Core area of the block in um: {llx lly urx ury}.
proc ::wmp::core_um {block} {
  set box [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
               [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------

# Spare instances and their tie nets are named spare_cCC_rR_... (see
# flow/spares.tcl). Checks that hold for the design's own cells leave
# them out by this pattern.
proc ::wmp::is_spare {name} {
  return [regexp {^spare_c\d+_r\d+_} [string map {\\ ""} $name]]
}

# The cells of one spare group: a list of {row cell master tie}.
proc ::wmp::spare_group {path} {
  set cells {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4} { error "spare group line not understood: $line" }
    lappend cells $line
  }
  close $file
  if {![llength $cells]} { error "no cells in the spare group $path" }
  return $cells
}

# ---------------------------------------------------------------------
# Scan flip-flops by clock
# ---------------------------------------------------------------------

# The walk passes clock buffers and inverters of the tree, and clock
# gates from CLK to GCLK. Synchronizers are plain flip-flops and never
# reached as SDFH.
proc ::wmp::clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[::wmp::is_scan $master] && $pin eq "CLK"} {
        lappend sinks $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return $sinks
}

proc ::wmp::scan_by_clock {block} {
  set by_clock [dict create]
  foreach clock {ring_clk clk} {
    dict set by_clock $clock [::wmp::clock_sinks [[$block findBTerm $clock] getNet]]
  }
  return $by_clock
}

# Every scan flip-flop must be reached from clk or ring_clk, or a chain
# would leave it out. The spare flip-flops are left out of the count:
# their clock is tied low on purpose, and they join no chain until a
# metal-only change uses them. Returns "" or what is wrong.
proc ::wmp::scan_unreached {block by_clock} {
  set total  0
  set spares 0
  foreach inst [$block getInsts] {
    if {![::wmp::is_scan [[$inst getMaster] getName]]} continue
    if {[::wmp::is_spare [$inst getName]]} {
      incr spares
    } else {
      incr total
    }
  }
  set found 0
  foreach clock {ring_clk clk} {
    foreach inst [dict get $by_clock $clock] {
      if {[::wmp::is_spare [$inst getName]]} {
        return "spare flip-flop [$inst getName] is reached from $clock"
      }
      incr found
    }
  }
  puts "WMP scan: $found of $total scan flip-flops reached from clk and ring_clk, $spares spare flip-flops left out"
  if {$found != $total} {
    return "$total scan flip-flops, but only $found are reached from clk and ring_clk"
  }
  return ""
}

