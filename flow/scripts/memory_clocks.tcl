# Hold at the memories is met by when their clock arrives, rather than by hold buffers. A memory needs 50 ps of
# hold at every corner, and at the leaves' level of the tree its inputs fell about 30 ps short at FF. Each
# memory's clock buffer is moved up the tree, and delay stages are then put back below it, until the worst hold
# slack of its inputs reaches the repair's margin with the least advance. Its read paths gain what its input
# setup loses.
set block [ord::get_db_block]
# The target is the routed repair's margin where that is the wider, since an input met at the tree's margin can fall
# under it once routed and take a buffer there.
set ::hold_target [expr {max($::env(HOLD_SLACK_MARGIN), [info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 0)}]
set ::delay_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_DELAY_CELL)]

proc pins_slack {pins side} {
  tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_$side}]
}

# hold and setup at the memory's inputs, and setup of its read paths
proc memory_state {inst} {
  set cell [sta::db_inst_to_sta $inst]
  set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != clk"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  list [get_property $clock arrival_min_rise] [pins_slack $inputs min] [pins_slack $inputs max] \
    [pins_slack $outputs max]
}

proc clock_buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return $inst
      }
      return NULL
    }
  }
  return NULL
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# one delay stage between the memory's clock buffer and its feed
proc add_stage {block buffer name} {
  set pin [$buffer findITerm A]
  set stage [odb::dbInst_create $block $::delay_master $name]
  set stage_net [odb::dbNet_create $block "${name}_net"]
  $stage_net setSigType CLOCK
  $stage setLocation {*}[$buffer getLocation]
  $stage setPlacementStatus PLACED
  set feed [$pin getNet]
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $stage_net
  reconnect $pin $stage_net
  global_connect
  estimate_parasitics -placement
  return [list $stage $stage_net $feed]
}

proc remove_stage {buffer added} {
  lassign $added stage stage_net feed
  reconnect [$buffer findITerm A] $feed
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
  estimate_parasitics -placement
}

# Up the tree until hold is met. A level that fails setup at the inputs is kept only if delay stages below the
# buffer take back enough of it for setup to pass with hold still better than one level down: bank 3 of one
# layout stopped 1 ps short of the margin a level below its tree's root, with 47 ps of input setup.
proc move_up {block inst buffer} {
  set pin [$buffer findITerm A]
  set levels 0
  set ::setup_stages 0
  while {[lindex [memory_state $inst] 1] < $::hold_target} {
    set driver [clock_buffer_driver [$pin getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set feed [$pin getNet]
    set hold_below [lindex [memory_state $inst] 1]
    reconnect $pin [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    if {[lindex [memory_state $inst] 2] >= 0} {
      incr levels
      continue
    }
    set added {}
    while {[lindex [memory_state $inst] 2] < 0 && [llength $added] < 8} {
      lappend added [add_stage $block $buffer "[$buffer getName]_setup_[llength $added]"]
    }
    lassign [memory_state $inst] clock hold setup
    if {$setup >= 0 && $hold > $hold_below} {
      incr levels
      set ::setup_stages [llength $added]
      break
    }
    foreach stage [lreverse $added] {
      remove_stage $buffer $stage
    }
    reconnect $pin $feed
    estimate_parasitics -placement
    break
  }
  return $levels
}

# delay stages back down while hold stays met
proc add_stages {block inst buffer} {
  set stages 0
  while {1} {
    set added [add_stage $block $buffer "[$buffer getName]_delay_$stages"]
    if {[lindex [memory_state $inst] 1] < $::hold_target} {
      remove_stage $buffer $added
      return $stages
    }
    incr stages
  }
}

set report [open $::env(REPORTS_DIR)/memory_clocks.rpt w]
puts $report [format "%-34s %6s %6s %8s %8s %8s %8s %8s %8s %8s %8s" memory levels stages \
  clock_ps hold_ps setup_ps read_ps clock_ps hold_ps setup_ps read_ps]
estimate_parasitics -placement
foreach entry $::memory_clock_buffers {
  lassign $entry inst buffer
  set before [memory_state $inst]
  set levels [move_up $block $inst $buffer]
  set stages [expr {$levels > 0 && !$::setup_stages ? [add_stages $block $inst $buffer] : $::setup_stages}]
  set after [memory_state $inst]
  puts $report [format "%-34s %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [$inst getName] $levels \
    $stages {*}$before {*}$after]
  utl::report [format "Clock of %s moved up %d levels with %d delay stages: hold %.1f to %.1f ps" \
    [$inst getName] $levels $stages [lindex $before 1] [lindex $after 1]]
}
close $report
