# Flat timing reads some engine paths slower than the engine's own session does (runs, Spare cells), so a level
# may aim its routed setup past zero by ROUTED_SETUP_MARGIN. The repair swaps cells for twins of another threshold
# voltage with the same footprint, in place, so that every wire stays and the level's timing views change only
# where a swapped cell lies on a port's path. The timing-ECO round (ECO_SOURCE) makes no swaps.
proc setup_swaps {block} {
  if {![info exists ::env(ROUTED_SETUP_MARGIN)] || [info exists ::env(ECO_SOURCE)]} {
    return
  }
  set margin $::env(ROUTED_SETUP_MARGIN)
  set worst [worst_slack -max]
  if {$worst >= $margin} {
    utl::report [format "Setup swaps: worst setup %.1f ps meets the margin of %s ps" $worst $margin]
    return
  }
  set before [lindex [layout_state $block] 0]
  repair_timing -setup -setup_margin $margin {*}$::setup_swap_options
  set after [lindex [layout_state $block] 0]
  if {[dict size $after] != [dict size $before]} {
    error "setup swaps added or removed cells"
  }
  set swapped 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      error "setup swaps added $name"
    }
    set old [dict get $before $name]
    if {$state eq $old} {
      continue
    }
    set old_master [[ord::get_db] findMaster [lindex $old 0]]
    set new_master [[ord::get_db] findMaster [lindex $state 0]]
    if {[lrange $state 1 end] ne [lrange $old 1 end] || [$old_master getWidth] != [$new_master getWidth]
        || [$old_master getHeight] != [$new_master getHeight]} {
      error "setup swaps changed $name from [lindex $old 0] to [lindex $state 0] in place or footprint"
    }
    utl::report "Setup swaps: $name from [lindex $old 0] to [lindex $state 0]"
    incr swapped
  }
  utl::report [format "Setup swaps: %d cells swapped in place, worst setup %.1f ps" $swapped [worst_slack -max]]
}
