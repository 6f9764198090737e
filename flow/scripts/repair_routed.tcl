set block [ord::get_db_block]
if {![info exists ::routed_hold_margin]} {
  set ::routed_hold_margin $::env(ROUTED_HOLD_MARGIN)
}

source $::env(LAYER_PARASITICS_FILE)
source $::env(REPAIR_OPTIONS_TCL)
source [file join [file dirname [info script]] layout_state.tcl]
source [file join [file dirname [info script]] setup_swaps.tcl]

proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

# parasitics of the routed layout, with the platform's rules
extract_routed routed_repair

# The constraints come after the parasitics, because port budgets count from the register nearest the mean clock
# arrival, and sign-off picks that register on extracted wires. The loads that they set need the parasitics again.
set ::clock_tree_built 1
source $::env(HSE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/routed_repair.spef
read_spef -corner fast $::env(RESULTS_DIR)/routed_repair.spef

set ::routed_slew_margin [expr {[info exists ::env(ROUTED_SLEW_MARGIN)] ? $::env(ROUTED_SLEW_MARGIN) : 0}]

proc routed_misses {} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew_room [expr {100.0 * [sta::max_slew_check_slack_limit]}]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  utl::report [format "Routed: setup %.1f ps, hold %.1f ps, slew %.1f%% under its limit, over the limits:\
    capacitance %d, fanout %d" $setup $hold $slew_room $capacitance $fanout]
  return [expr {$setup < 0 || $hold < $::routed_hold_margin || $slew_room < $::routed_slew_margin
    || $capacitance + $fanout > 0}]
}

# Only new and resized cells may move: the others are locked while the new ones are legalized.
proc legalize_changed {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# The wires of every net whose pins changed or moved are removed, and those nets alone are routed again.
proc reroute_changed {block before} {
  lassign $before cells_before nets_before
  lassign [layout_state $block] cells_after nets_after
  set moved [dict create]
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    # a repair may also take the wires off a net that it tried and left as it was
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set touched 1
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  utl::report "[dict size $moved] cells new, resized or moved; $rerouted nets routed again"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/routed_repair_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
}

# engines
set unbalanced 0
if {[info exists ::env(ENGINE_CLOCK_FILE)]} {
  source [file join [file dirname [info script]] engine_clocks.tcl]
  set table [engine_clock_table]
  set gaps [engine_clock_gaps $block $table]
  dict for {engine gap} $gaps {
    utl::report [format "Engine %s: facing registers %s after the port registers" [$engine getName] [format_gap $gap]]
    if {[gap_excess $gap] > $::env(ENGINE_CLOCK_TOLERANCE)} {
      set unbalanced 1
    }
  }
  set band_gap [band_clock_gap $block $table]
  utl::report [format "Band: registers %s after the engines' port registers" [format_gap $band_gap]]
  if {[gap_excess $band_gap] > $::env(BAND_CLOCK_TOLERANCE)} {
    set unbalanced 1
  }
}

set misses [routed_misses]
if {!$misses && !$unbalanced} {
  utl::report "Nothing to repair after routing"
  setup_swaps $block
  return
}

# Fillers come out only where a repair is made, so that a layout with nothing to repair keeps them.
set ::fillers_removed 0
proc make_room {block} {
  if {!$::fillers_removed} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set ::fillers_removed 1
        break
      }
    }
    remove_fillers
  }
}

# engine clocks
# The engines' clocks move first, since the hold and setup repair that follows depends on them. Each round is
# judged on a fresh extraction, because the estimates that choose the steps differ from it by up to 10 ps.
# Buffer names carry the round, so that a buffer taken out and one added never share a name.
for {set round 1} {$unbalanced && $round <= 4} {incr round} {
  set before [layout_state $block]
  global_route -start_incremental
  if {![balance_engine_clocks $block $table $gaps $round]} {
    # steps that were tried and taken back still took the wires off the nets that they touched
    reroute_changed $block $before
    hold_delay_chains $block
    break
  }
  make_room $block
  legalize_changed $block [lindex $before 0]
  reroute_changed $block $before
  hold_delay_chains $block
  extract_routed routed_balanced
  set gaps [engine_clock_gaps $block $table]
  set unbalanced 0
  dict for {engine gap} $gaps {
    utl::report [format "Engine %s: facing registers %s after the port registers, extracted in round %d" \
      [$engine getName] [format_gap $gap] $round]
    if {[gap_excess $gap] > $::env(ENGINE_CLOCK_TOLERANCE)} {
      set unbalanced 1
    }
  }
  set band_gap [band_clock_gap $block $table]
  utl::report [format "Band: registers %s after the engines' port registers, extracted in round %d" \
    [format_gap $band_gap] $round]
  if {[gap_excess $band_gap] > $::env(BAND_CLOCK_TOLERANCE)} {
    set unbalanced 1
  }
  set misses [routed_misses]
}

# The band's delay moves the register that the port budgets count from, so the constraints are read again after
# a balancing step, as at the start, before setup and hold are repaired.
if {$round > 1} {
  source $::env(HSE_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(RESULTS_DIR)/routed_balanced.spef
  read_spef -corner fast $::env(RESULTS_DIR)/routed_balanced.spef
  set misses [routed_misses]
}

# setup, hold and limits
# The nets routed again after a repair read up to 2 ps apart from the estimate that chose it, so each round is
# judged on a fresh extraction.
for {set round 1} {$misses && $round <= 3} {incr round} {
  set before [layout_state $block]
  global_route -start_incremental
  repair_design -slew_margin $::routed_slew_margin
  # Setup repair runs only where setup fails, since on a routed layout it would size cells on paths that meet too.
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 {*}$::routed_repair_options
  }
  if {[worst_slack -min] < $::routed_hold_margin} {
    repair_timing -hold -hold_margin $::routed_hold_margin {*}$::hold_repair_options {*}$::routed_repair_options
  }
  # a round that changed nothing leaves the fillers and wires alone
  if {[layout_state $block] eq $before} {
    global_route -end_incremental
    utl::report "Routed repair round $round changed nothing"
    break
  }
  make_room $block
  legalize_changed $block [lindex $before 0]
  reroute_changed $block $before
  extract_routed routed_repair_$round
  set misses [routed_misses]
}

if {$::fillers_removed} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

setup_swaps $block
