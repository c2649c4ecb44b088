# =====================================================================
# post_cts.tcl  SRAM clock gates, scan chains, then repair
# =====================================================================

source $::env(WMP_ROOT)/flow/wmp_util.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# SRAM clock gates
# ---------------------------------------------------------------------

# Each SRAM clock gate joins the tree one buffer level above the leaf
# buffer nearest the SRAM clock pin, so that the gate's delay takes the
# place of a buffer and of the leaf wire. It stands beside the clock pin,
# below the SRAM row, so that its output wire is short.
proc ::wmp::leaf_drivers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      set registers 0
      foreach sink [$out getITerms] {
        if {[::wmp::is_register [[[$sink getInst] getMaster] getName]]} { incr registers }
      }
      if {$registers} { lappend leaves $inst }
      lappend pending $out
    }
  }
  return $leaves
}

# The net one buffer above a leaf buffer, or the leaf's own input net
# where that is the root.
proc ::wmp::tap_net {leaf} {
  set net [[$leaf findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
      return [[$driver findITerm A] getNet]
    }
  }
  return $net
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $::wmp::sram_clocks {
  lassign $entry name gate_name root
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
  set pin  [[$inst findITerm clk] getBBox]
  set best ""
  foreach leaf [::wmp::leaf_drivers [$block findNet $root]] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
  }
  if {$best eq ""} { error "no leaf buffer below $root for $name" }
  set leaf [lindex $best 1]
  set tap  [::wmp::tap_net $leaf]

  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $tap
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[[$inst getBBox] yMin] - 2 * [$gate_master getHeight]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "WMP clock: $name gated by $gate_name on [$tap getName], above [$leaf getName]"
}

# ---------------------------------------------------------------------
# Registers off the leaf buffers
# ---------------------------------------------------------------------

# The tree builder hangs a few registers on trunk nets, next to the
# buffers that those nets drive, and leaves some ring_clk leaf buffers up
# to 80 um from their registers. Such pins see the trunk's slew (84 ps
# at TT in run R07, where the SRAM clock buffers also load the trunk)
# and arrive 20 to 40 ps before the leaves, which sets the low end of the
# skew. Every register on a net that also drives a clock buffer, and
# every register more than 30 um from its leaf buffer, therefore gets a
# buffer of its own, one for each group within 30 um in x, placed at the
# group's centre.
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set sink_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

foreach clock {clk ring_clk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  set clock_nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      set output ""
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
      } elseif {[regexp {^ICG} [$master getName]]} {
        set output [[$iterm getInst] findITerm GCLK]
      }
      if {$output ne "" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }

  set added 0
  foreach net $clock_nets {
    set driver ""
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        # The tree's dummy loads are inverters with no output net.
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set trunk 1 }
        }
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y

    set moved {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![::wmp::is_register [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      if {$trunk || abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend moved [list $x $y $iterm]
      }
    }

    set groups {}
    foreach entry [lsort -integer -index 0 $moved] {
      if {[llength $groups] && [lindex $entry 0] - [lindex $groups end 0 0] <= $reach} {
        lset groups end [concat [lindex $groups end] [list $entry]]
      } else {
        lappend groups [list $entry]
      }
    }

    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 0]
        incr sum_y [lindex $entry 1]
      }
      set buffer [odb::dbInst_create $block $sink_buffer "${clock}_sinkbuf_$added"]
      set branch [odb::dbNet_create $block "${clock}_sink_$added"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      puts "WMP clock: [llength $group] $clock registers of [$net getName] on ${clock}_sinkbuf_$added"
      incr added
    }
  }
}
global_connect

# ---------------------------------------------------------------------
# Gated subtree balance
# ---------------------------------------------------------------------

# The tree builder hangs the clock gates on a tree of their own and
# balances it against the register tree from its own estimate of the
# gated subtrees, which left the flip-flops of one gate between 25 ps
# early and 35 ps late against the ungated registers (run R17). Each
# gate whose flip-flops arrive more than WMP_GATE_BALANCE_PS early gets
# BUFx4 delay buffers in front of its clock pin, and each that arrives
# that much late moves one buffer level up the tree where that brings
# it nearer. The SRAM gates keep the tap chosen for them above.
proc ::wmp::late_arrival {pin} {
  set best ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} continue
    set value [expr {[$path arrival] * 1e12}]
    if {$best eq "" || $value > $best} { set best $value }
  }
  return $best
}

# The clock gate above a register's clock pin, or an empty string.
proc ::wmp::gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc ::wmp::gate_arrivals {block} {
  set sums [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [::wmp::late_arrival $pin]
    if {$arrival eq ""} continue
    set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set gate  [::wmp::gate_above [$inst findITerm [get_property $pin lib_pin_name]]]
    dict lappend sums $gate $arrival
  }
  set means [dict create]
  foreach gate [dict keys $sums] {
    set values [dict get $sums $gate]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    dict set means $gate [expr {$total / [llength $values]}]
  }
  return $means
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::find_timing_cmd 1

set sram_gates {}
foreach entry $::wmp::sram_clocks { lappend sram_gates [lindex $entry 1] }
set tolerance    $::env(WMP_GATE_BALANCE_PS)
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_step   $::env(WMP_GATE_DELAY_PS)
set delays 0
set raised 0

# A second pass corrects what the first one's fixed delay step missed.
for {set pass 0} {$pass < 2} {incr pass} {
  set means [::wmp::gate_arrivals $block]
  if {![dict exists $means ""] || [dict size $means] < 2} {
    error "clock arrivals of the gated groups could not be read"
  }
  if {$pass == 0} { set first $means }
  set target [dict get $means ""]

  foreach name [lsort [dict keys $means]] {
    if {$name eq "" || $name in $sram_gates} continue
    set gate  [$block findInst $name]
    set clock [$gate findITerm CLK]
    set error [expr {[dict get $means $name] - $target}]

    if {$error < -$tolerance} {
      set count [expr {int(round(-$error / $delay_step))}]
      set net   [$clock getNet]
      $clock disconnect
      lassign [$gate getLocation] x y
      for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_master "clkgate_delay_$delays"]
        set output [odb::dbNet_create $block "clkgate_delay_net_$delays"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
        incr delays
      }
      $clock connect $net
    } elseif {$error > $tolerance} {
      set net    [$clock getNet]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set above [[$driver findITerm A] getNet]
      set step  [expr {[::wmp::late_arrival [get_pins "[$gate getName]/CLK"]]
                       - [::wmp::late_arrival [get_pins "[$driver getName]/A"]]}]
      if {abs($error - $step) >= abs($error)} continue
      $clock disconnect
      $clock connect $above
      incr raised
    }
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1
}

set after [::wmp::gate_arrivals $block]
if {![dict exists $after ""] || [dict size $after] != [dict size $first]} {
  error "clock arrivals of the gated groups could not be read after the balance"
}
set spread_before [list]
set spread_after  [list]
foreach name [dict keys $after] {
  if {$name in $sram_gates} continue
  lappend spread_before [dict get $first $name]
  lappend spread_after  [dict get $after $name]
}
set spread_before [lsort -real $spread_before]
set spread_after  [lsort -real $spread_after]
puts [format "WMP clock: gated groups balanced, %d delay buffers, %d gates raised, group means %.1f to %.1f ps before, %.1f to %.1f ps after" \
  $delays $raised [lindex $spread_before 0] [lindex $spread_before end] [lindex $spread_after 0] [lindex $spread_after end]]

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------

source $::env(WMP_ROOT)/flow/scan_stitch.tcl
global_connect

# ---------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------

# ORFS has already dropped SDC_FILE here, so the path comes from
# WMP_ROOT. With the tree built, at_mean_arrival gives each port delay
# a reference pin at the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(WMP_ROOT)/constraints/func.sdc

# After routing and extraction the SRAM clock pins came out about 15 ps
# later against their inputs than this estimate shows, so hold at the
# SRAM inputs is repaired with 12 ps more uncertainty than the SDC's
# 8 ps. This stays in the flow's own constraints only.
set sram_clock_pins {}
foreach entry $::wmp::sram_clocks {
  lappend sram_clock_pins [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "name == clk"]
}
set_clock_uncertainty -hold 20 $sram_clock_pins

# The first flip-flop of a chain can sit behind a gated clone whose clock
# arrives late, and the input path from its scan_in pin has no cell that
# the routed ECO could swap. In R17 such a path met the flow's 10 ps
# margin and missed sign-off hold by 3.9 ps at FF, so these flip-flops
# are repaired with 17 ps more hold uncertainty than the SDC's 8 ps.
set chain_heads {}
foreach term [$block getBTerms] {
  if {![string match "scan_in*" [$term getName]]} continue
  set pending [list [$term getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend chain_heads [get_pins "[$inst getName]/CLK"]
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
if {[llength $chain_heads] != 16} {
  error "found [llength $chain_heads] chain heads on the scan_in pins, expected 16"
}
set_clock_uncertainty -hold 25 $chain_heads
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
