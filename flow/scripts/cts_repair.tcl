set block [ord::get_db_block]

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# leaf nets that reach flops
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^SDF} [[$inst getMaster] getName]]} {
        set has_flops 1
      }
    }
    if {$has_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# each memory gets its own buffer beside the nearest leaf driver, fed from the
# same net, because its large clock pin on a leaf net lagged the flops by 35 ps
if {![info exists ::detached_memory_clocks]} {
  set ::detached_memory_clocks {}
}
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set index 0
set ::memory_clock_buffers {}
foreach entry $::detached_memory_clocks {
  lassign $entry inst net_name
  set root [$block findNet $net_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance -1
  foreach leaf [clock_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![is_tree_cell $driver]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    $pin connect $root
    utl::report "Clock of [$inst getName] taken from [$root getName], which has no tree"
    continue
  }
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  utl::report "Clock of [$inst getName] taken beside [$best getName]"
  lappend ::memory_clock_buffers [list $inst $buffer]
  incr index
}
global_connect

source [file join [file dirname [info script]] scan_order.tcl]

# read the constraints again, because port budgets follow the built tree
# The wires are estimated first, so that the register nearest the mean clock arrival is picked on them, as
# sign-off picks it on extracted wires. The loads that the constraints set need the estimate again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(HSE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[llength $::memory_clock_buffers]} {
  source [file join [file dirname [info script]] memory_clocks.tcl]
}

# engine branch: the band's target, the facing registers' balance, and the branch kept from repair
if {[info exists ::engine_branch_cells]} {
  source [file join [file dirname [info script]] engine_clocks.tcl]

  set tables [engine_clock_table]
  target_clocks $block $tables
  report_engine_branch $block $tables
  set rule [$block findNonDefaultRule $::env(ENGINE_BRANCH_RULE)]
  if {$rule eq "NULL"} {
    utl::error FLW 973 "no non-default rule $::env(ENGINE_BRANCH_RULE) for the engine branch"
  }
  foreach inst [concat $::engine_branch_cells $::engine_facing_drivers] {
    $inst setDoNotTouch 1
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    if {[lsearch -exact $::engine_branch_nets $net] < 0} {
      lappend ::engine_branch_nets $net
    }
  }
  foreach net $::engine_branch_nets {
    $net setNonDefaultRule $rule
    $net setDoNotTouch 1
  }
  hold_delay_chains $block
}

# repair with SLVT, allowed only here
unset_dont_use $::env(SLVT_CELLS)
source $::env(REPAIR_OPTIONS_TCL)
repair_timing_helper {*}$::hold_repair_options {*}$::tree_repair_options

source [file join [file dirname [info script]] strip_join.tcl]
detailed_placement
check_placement -verbose

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match $::env(SLVT_CELLS) [$master getName]]} {
    incr slvt
  }
}
set report [open $::env(REPORTS_DIR)/4_cts_repaired.rpt w]
puts $report [format "slvt_cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
puts $report "setup_worst_slack [worst_slack -max]"
puts $report "setup_tns [total_negative_slack -max]"
puts $report "hold_worst_slack [worst_slack -min]"
puts $report "hold_tns [total_negative_slack -min]"
close $report
if {$slvt > 0.25 * $cells} {
  utl::error FLW 931 "SLVT takes $slvt of $cells cells, over the quarter that the specification allows"
}
