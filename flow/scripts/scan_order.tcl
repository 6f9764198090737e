# the flow sources its hooks inside a procedure, so the tables that the procedures share are made global
global dbu scene skew_limit leaf_cost excess_cost flop_inst flop_leaf flop_early flop_late flop_x flop_y flop_si_x \
  flop_si_y flop_box flop_part tree_path pin_spread

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The skew that a link between two clock leaves can take at FF without a
# hold buffer is the scan flop's clock to QN less its SI hold, the hold
# uncertainty and the margin that repair keeps. The timer gives 37.9 ps
# (falling, with the early derate) and 7.8 ps on a link inside one leaf of
# SDFHx1_ASAP7_75t_R.
set clock_to_qn 37.9
set si_hold 7.8
set hold_uncertainty 10.0
set skew_limit [expr {$clock_to_qn - $si_hold - $hold_uncertainty - $::env(HOLD_SLACK_MARGIN)}]

# A link costs what it adds to the half perimeter of the net that drives it,
# because that net also carries the flop's functional loads and the router
# sees the whole net. Leaving the clock leaf adds 2 um, the mean link of the
# chains as stitched, and each ps over the limit adds 10 um.
set leaf_cost 2.0
set excess_cost 10.0
set scene fast

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# flop or port behind a scan input, through buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# early and late clock arrival at a pin, in ps
proc arrival {name} {
  with_output_to_variable text {report_arrival -scene $::scene -digits 3 [sta::find_pin $name]}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]
      && ![regexp {\(\S+ \^\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 951 "no clock arrival at $name"
  }
  return [list $early $late]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# box of a net's pins other than scan inputs, inside which a scan input adds no wire
proc functional_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
      continue
    }
    lassign [pin_position $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs [expr {double($x) / $::dbu}]
      lappend ys [expr {double($y) / $::dbu}]
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# chains as stitched, from the netlist
set successor [dict create]
set first_flop [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source eq "NULL"} {
    utl::error FLW 952 "no flop or port drives the scan input of [$inst getName]"
  }
  if {[string match *dbBTerm* $source]} {
    dict set first_flop [$source getName] $inst
  } else {
    dict set successor [$source getName] $inst
  }
}

set chains {}
foreach {clock bit} $::env(SCAN_CHAINS) {
  if {![dict exists $first_flop "scan_in\[$bit\]"]} {
    utl::error FLW 953 "no flop follows scan_in\[$bit\]"
  }
  set inst [dict get $first_flop "scan_in\[$bit\]"]
  set order {}
  while {1} {
    lappend order $inst
    if {![dict exists $successor [$inst getName]]} {
      break
    }
    set inst [dict get $successor [$inst getName]]
  }
  lappend chains [list $bit $clock $order]
}

# clock leaves and the tree above each
set flop_count 0
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    set id $flop_count
    incr flop_count
    set flop_inst($id) $inst
    set flop_id([$inst getName]) $id
    set leaf_net [[$inst findITerm CLK] getNet]
    set leaf_name [$leaf_net getName]
    set flop_leaf($id) $leaf_name
    lassign [arrival [$inst getName]/CLK] flop_early($id) flop_late($id)
    lassign [centre $inst] flop_x($id) flop_y($id)
    lassign [pin_position [$inst findITerm SI]] flop_si_x($id) flop_si_y($id)
    set flop_box($id) [functional_box [[$inst findITerm QN] getNet]]
    set flop_part($id) [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
    if {[info exists tree_path($leaf_name)]} {
      continue
    }
    set path {}
    set net $leaf_net
    while {$net ne "NULL" && [llength $path] < 64} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set pin [$cell getName]/[[$driver getMTerm] getName]
      if {![info exists pin_spread($pin)]} {
        lassign [arrival $pin] early late
        set pin_spread($pin) [expr {$late - $early}]
      }
      set path [linsert $path 0 $pin]
      set input [$cell findITerm CLK]
      if {$input eq "NULL"} {
        set input [$cell findITerm A]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    set tree_path($leaf_name) $path
  }
}

# hold skew of a link, as the timer takes it: late capture less early launch,
# less the early and late spread at the last pin that both clocks share
proc skew {from to} {
  set key $::flop_leaf($from),$::flop_leaf($to)
  if {![info exists ::common_credit($key)]} {
    set credit 0.0
    foreach a $::tree_path($::flop_leaf($from)) b $::tree_path($::flop_leaf($to)) {
      if {$a ne $b} {
        break
      }
      set credit $::pin_spread($a)
    }
    set ::common_credit($key) $credit
  }
  return [expr {$::flop_late($to) - $::flop_early($from) - $::common_credit($key)}]
}

proc link_cost {from to} {
  set key $from,$to
  if {[info exists ::cost_cache($key)]} {
    return $::cost_cache($key)
  }
  lassign $::flop_box($from) x1 y1 x2 y2
  set x $::flop_si_x($to)
  set y $::flop_si_y($to)
  set cost [expr {max(0.0, $x1 - $x, $x - $x2) + max(0.0, $y1 - $y, $y - $y2)}]
  if {$::flop_leaf($from) ne $::flop_leaf($to)} {
    set cost [expr {$cost + $::leaf_cost + $::excess_cost * max(0.0, [skew $from $to] - $::skew_limit)}]
  }
  set ::cost_cache($key) $cost
  return $cost
}

# nearest flops of the same chain, from a grid of 3 um bins
proc nearest {ids count} {
  array set bins {}
  foreach id $ids {
    lappend bins([expr {int($::flop_x($id) / 3.0)}],[expr {int($::flop_y($id) / 3.0)}]) $id
  }
  foreach id $ids {
    set bx [expr {int($::flop_x($id) / 3.0)}]
    set by [expr {int($::flop_y($id) / 3.0)}]
    for {set reach 1} {$reach <= 8} {incr reach} {
      set found {}
      for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
          set key [expr {$bx + $dx}],[expr {$by + $dy}]
          if {[info exists bins($key)]} {
            foreach other $bins($key) {
              if {$other != $id} {
                lappend found [list $other [expr {abs($::flop_x($id) - $::flop_x($other))
                  + abs($::flop_y($id) - $::flop_y($other))}]]
              }
            }
          }
        }
      }
      if {[llength $found] >= $count} {
        break
      }
    }
    set ::near($id) {}
    foreach entry [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]] {
      lappend ::near($id) [lindex $entry 0]
    }
  }
}

proc chain_figures {ids} {
  set wire 0.0
  set one_leaf 0
  set over 0
  foreach from [lrange $ids 0 end-1] to [lrange $ids 1 end] {
    set wire [expr {$wire + abs($::flop_x($from) - $::flop_x($to)) + abs($::flop_y($from) - $::flop_y($to))}]
    if {$::flop_leaf($from) eq $::flop_leaf($to)} {
      incr one_leaf
    } elseif {[skew $from $to] > $::skew_limit} {
      incr over
    }
  }
  return [list $wire $one_leaf $over]
}

# Segments of one to three flops, and each run of one leaf, move to the
# cheapest place beside a near flop, forward or reversed. The first and last
# flops stay, so the port links and the chain end keep their flops, and a
# segment moves only among flops of its own clock edge.
proc improve {ids} {
  set first [lindex $ids 0]
  set last [lindex $ids end]
  foreach from [lrange $ids 0 end-1] to [lrange $ids 1 end] {
    set ::next($from) $to
    set ::previous($to) $from
  }
  set ::previous($first) -1
  set ::next($last) -1
  set moves 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set pass_moves 0
    set sequence {}
    for {set id $first} {$id >= 0} {set id $::next($id)} {
      lappend sequence $id
    }
    foreach start $sequence {
      if {$start == $first || $start == $last} {
        continue
      }
      set run 1
      for {set id $::next($start)} {$id != $last && $::flop_leaf($id) eq $::flop_leaf($start)
          && $::flop_part($id) == $::flop_part($start)} {set id $::next($id)} {
        incr run
      }
      set lengths {1 2 3}
      if {$run > 3} {
        lappend lengths $run
      }
      foreach length $lengths {
        set members [list $start]
        set end $start
        set fits 1
        for {set index 1} {$index < $length} {incr index} {
          set end $::next($end)
          if {$end == $last || $::flop_part($end) != $::flop_part($start)} {
            set fits 0
            break
          }
          lappend members $end
        }
        if {!$fits} {
          break
        }
        array unset inside
        foreach id $members {
          set inside($id) 1
        }
        set before $::previous($start)
        set after $::next($end)
        set gain [expr {[link_cost $before $start] + [link_cost $end $after] - [link_cost $before $after]}]
        set reversal 0.0
        foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
          set reversal [expr {$reversal + [link_cost $to $from] - [link_cost $from $to]}]
        }
        set best -1e-6
        set choice {}
        foreach candidate [lsort -unique [concat $::near($start) $::near($end)]] {
          foreach {left right} [list $candidate $::next($candidate) $::previous($candidate) $candidate] {
            if {$left < 0 || $right < 0 || [info exists inside($left)] || [info exists inside($right)]
                || $left == $before || $::flop_part($left) != $::flop_part($start)
                || $::flop_part($right) != $::flop_part($start)} {
              continue
            }
            set base [link_cost $left $right]
            set delta [expr {[link_cost $left $start] + [link_cost $end $right] - $base - $gain}]
            if {$delta < $best} {
              set best $delta
              set choice [list $left $right 0]
            }
            if {$length > 1} {
              set delta [expr {[link_cost $left $end] + [link_cost $start $right] - $base + $reversal - $gain}]
              if {$delta < $best} {
                set best $delta
                set choice [list $left $right 1]
              }
            }
          }
        }
        if {![llength $choice]} {
          continue
        }
        lassign $choice left right reversed
        set ::next($before) $after
        set ::previous($after) $before
        if {$reversed} {
          set members [lreverse $members]
        }
        foreach from [concat $left $members] to [concat $members $right] {
          set ::next($from) $to
          set ::previous($to) $from
        }
        incr pass_moves
        break
      }
    }
    incr moves $pass_moves
    if {!$pass_moves} {
      break
    }
  }
  set result {}
  for {set id $first} {$id >= 0} {set id $::next($id)} {
    lappend result $id
  }
  if {[llength $result] != [llength $ids]} {
    utl::error FLW 954 "reordering lost flops: [llength $result] of [llength $ids]"
  }
  return [list $result $moves [expr {$pass + 1}]]
}

# half perimeter of the nets that carry the links
proc scan_net_length {ids} {
  set total 0.0
  foreach id [lrange $ids 0 end-1] {
    set net [[$::flop_inst($id) findITerm QN] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set total [expr {$total + double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
    }
  }
  return $total
}

# drop a buffer or inverter left driving nothing, and any before it
proc drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# order and reconnect each chain
set totals [dict create]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain bit clock order
  set ids {}
  foreach inst $order {
    lappend ids $flop_id([$inst getName])
  }
  nearest $ids 12
  set net_before [scan_net_length $ids]
  lassign [chain_figures $ids] wire_before leaf_before over_before
  lassign [improve $ids] new_ids moves passes
  lassign [chain_figures $new_ids] wire_after leaf_after over_after

  set dropped 0
  foreach from [lrange $new_ids 0 end-1] to [lrange $new_ids 1 end] {
    set input [$flop_inst($to) findITerm SI]
    set old_net [$input getNet]
    set new_net [[$flop_inst($from) findITerm QN] getNet]
    if {$old_net eq $new_net} {
      continue
    }
    $input disconnect
    $input connect $new_net
    drop_unloaded $old_net
  }
  set net_after [scan_net_length $new_ids]

  set links [expr {[llength $new_ids] - 1}]
  utl::report [format "Scan chain %s: %d moves in %d passes; flop to flop links on one clock leaf %d to %d of %d,\
    over the %.1f ps limit %d to %d; link wire %.0f to %.0f um; scan net HPWL %.0f to %.0f um" $bit $moves $passes \
    $leaf_before $leaf_after $links $skew_limit $over_before $over_after $wire_before $wire_after \
    $net_before $net_after]
  foreach {key value} [list links $links leaf_before $leaf_before leaf_after $leaf_after over_before $over_before \
      over_after $over_after wire_before $wire_before wire_after $wire_after net_before $net_before \
      net_after $net_after] {
    dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0) + $value}]
  }

  puts $report "chain $bit clock $clock length [llength $new_ids] scan_in\[$bit\] to scan_out\[$bit\]"
  foreach id $new_ids {
    puts $report "  [$flop_inst($id) getName]"
  }
}
close $report
dict with totals {
  utl::report [format "Scan chains: flop to flop links on one clock leaf %d to %d of %d, over the %.1f ps limit %d to\
    %d; link wire %.0f to %.0f um; scan net HPWL %.0f to %.0f um" $leaf_before $leaf_after $links $skew_limit \
    $over_before $over_after $wire_before $wire_after $net_before $net_after]
}
