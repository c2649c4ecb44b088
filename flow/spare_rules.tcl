# =====================================================================
# spare_rules.tcl  free and used spares in the checks
# =====================================================================
# Sourced after flow/wmp_util.tcl by the checks alone, never by a stage
# of the flow.

# ---------------------------------------------------------------------
# Free spares
# ---------------------------------------------------------------------

# A spare is free while no output drives another pin. A metal-only
# change that uses a spare gives it a load, and from then on the checks
# judge it as any other cell. A tie cell's own tie net is not a load.
proc ::wmp::free_spare {inst} {
  set name [::wmp::plain_name $inst]
  if {![regexp {^(spare_c\d+_r\d+)_(\w+)$} $name -> group cell]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {$cell eq "tiehi_0" && [$net getName] eq "${group}_hi"} continue
    if {$cell eq "tielo_0" && [$net getName] eq "${group}_lo"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { return 0 }
  }
  return 1
}

# The same for a finding of the timer, which names a pin or an instance.
proc ::wmp::free_spare_named {block name} {
  set name [string map {\\ ""} $name]
  if {![::wmp::is_spare $name]} { return 0 }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [file dirname $name]] }
  if {$inst eq "NULL"} { return 0 }
  return [::wmp::free_spare $inst]
}

# ---------------------------------------------------------------------
# Scan flip-flops by clock
# ---------------------------------------------------------------------

# Every scan flip-flop must be reached from clk or ring_clk, a used spare
# among them. A free spare flip-flop has its clock tied low and must not
# be reached. Returns a list of what is wrong.
proc ::wmp::scan_reach {block by_clock} {
  set wanted [dict create]
  set used 0
  set free 0
  foreach inst [$block getInsts] {
    if {![::wmp::is_scan [[$inst getMaster] getName]]} continue
    if {[::wmp::is_spare [$inst getName]]} {
      if {[::wmp::free_spare $inst]} {
        incr free
        continue
      }
      incr used
    }
    dict set wanted [::wmp::plain_name $inst] 1
  }
  set total [dict size $wanted]

  set faults {}
  set found 0
  foreach clock {ring_clk clk} {
    foreach inst [dict get $by_clock $clock] {
      set name [::wmp::plain_name $inst]
      if {[::wmp::is_spare $name] && [::wmp::free_spare $inst]} {
        lappend faults "free spare flip-flop $name is reached from $clock"
      } elseif {[dict exists $wanted $name]} {
        dict unset wanted $name
        incr found
      }
    }
  }
  puts "WMP scan: $found of $total scan flip-flops reached from clk and ring_clk (used spares among them: $used), $free free spare flip-flops left out"
  if {$found != $total} {
    set missed [lsort [dict keys $wanted]]
    lappend faults "$total scan flip-flops, but only $found are reached from clk and ring_clk: [join [lrange $missed 0 4] {, }]"
  }
  return $faults
}
