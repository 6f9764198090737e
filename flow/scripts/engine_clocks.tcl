source [file join [file dirname [info script]] edge_registers.tcl]

# engine port latency at a clock slew
proc port_latency {table slew} {
  set previous {}
  foreach {point latency} $table {
    if {$slew <= $point} {
      if {$previous eq ""} {
        return $latency
      }
      lassign $previous low low_latency
      return [expr {$low_latency + ($latency - $low_latency) * ($slew - $low) / double($point - $low)}]
    }
    set previous [list $point $latency]
  }
  return $latency
}

proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

# lead of the engine's port registers over the facing top registers at the slow corner, negative when the
# engine is late
proc engine_clock_gap {engine table} {
  set pin [get_pins [$engine getName]/clk]
  set facing [mean_clock_arrival [facing_registers $engine $::env(ENGINE_EDGE_DEPTH)] slow]
  set slew [get_property $pin slew_max]
  return [expr {$facing - [pin_arrival $pin slow] - [port_latency $table $slew]}]
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [expr {[regexp {^BUF} [[$inst getMaster] getName]] ? $inst : "NULL"}]
    }
  }
  return NULL
}

proc add_delay_buffer {block engine name index} {
  set clock_pin [$engine findITerm clk]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $name] "clkbuf_[$engine getName]_delay_$index"]
  set delayed [odb::dbNet_create $block "clknet_[$engine getName]_delay_$index"]
  $delayed setSigType CLOCK
  reconnect $clock_pin $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y) + 1000}]
  $buffer setPlacementStatus PLACED
}

# candidate steps as make and undo scripts
proc engine_clock_steps {block engine gap index} {
  set clock_pin [$engine findITerm clk]
  set gate [tree_gate $clock_pin]
  set steps {}
  set master [[$gate getMaster] getName]
  foreach name $::env(ENGINE_CLOCK_GATE_CELLS) {
    if {$name ne $master} {
      lappend steps [list "$gate swapMaster \[\[ord::get_db\] findMaster $name\]" \
        "$gate swapMaster \[\[ord::get_db\] findMaster $master\]"]
    }
  }
  if {$gap < 0} {
    set driver [tree_driver [$clock_pin getNet]]
    if {$driver ne "NULL"} {
      lappend steps [list [list remove_delay_buffer $clock_pin] \
        [list add_delay_buffer $block $engine [[$driver getMaster] getName] $index]]
    } else {
      set gate_input [$gate findITerm CLK]
      set net [$gate_input getNet]
      set parent [tree_driver $net]
      if {$parent ne "NULL"} {
        lappend steps [list [list reconnect $gate_input [[$parent findITerm A] getNet]] [list reconnect $gate_input $net]]
      }
    }
  } else {
    foreach name $::env(ENGINE_CLOCK_DELAY_CELLS) {
      lappend steps [list [list add_delay_buffer $block $engine $name $index] [list remove_delay_buffer $clock_pin]]
    }
  }
  return $steps
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc remove_delay_buffer {clock_pin} {
  set delayed [$clock_pin getNet]
  set driver [tree_driver $delayed]
  reconnect $clock_pin [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $delayed
}

# make the step that best closes the estimated gap
proc engine_clock_step {block engine table gap index} {
  set before [engine_clock_gap $engine $table]
  set best ""
  set best_gap $gap
  foreach step [engine_clock_steps $block $engine $gap $index] {
    lassign $step make undo
    eval $make
    estimate_parasitics -placement
    set after [expr {$gap + [engine_clock_gap $engine $table] - $before}]
    eval $undo
    if {abs($after) < abs($best_gap)} {
      set best $make
      set best_gap $after
    }
  }
  if {$best ne ""} {
    eval $best
  }
  estimate_parasitics -placement
  return $best_gap
}

# engine clock gate, past delay buffers
proc tree_gate {clock_pin} {
  set net [$clock_pin getNet]
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc engine_clock_table {} {
  set clock_file [open $::env(ENGINE_CLOCK_FILE)]
  set table [lrange [read $clock_file] 1 end]
  close $clock_file
  return $table
}

# gaps of all engines
proc engine_clock_gaps {block table} {
  set gaps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set gaps $inst [engine_clock_gap $inst $table]
    }
  }
  return $gaps
}

# one step for each engine over the tolerance
# the caller must extract again before the next round, because step effects are only estimated
proc balance_engine_clocks {block table gaps round} {
  estimate_parasitics -placement
  set steps 0
  dict for {engine gap} $gaps {
    if {abs($gap) <= $::env(ENGINE_CLOCK_TOLERANCE)} {
      continue
    }
    set next [engine_clock_step $block $engine $table $gap $round]
    if {$next != $gap} {
      incr steps
    }
    utl::report [format "Engine %s: port registers %.1f ps before the top's facing registers, %s" \
      [$engine getName] $next [expr {$next == $gap ? "no step helps" : "as estimated after a step"}]]
  }
  return $steps
}
