source [file join [file dirname [info script]] edge_registers.tcl]

# engine port register latency at a clock slew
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

# latency tables of the engine's timing views, slow and fast
proc engine_clock_table {} {
  set tables [dict create]
  foreach {scene corner} {slow ss fast ff} {
    set file [open [string map [list _ss. _$corner.] $::env(ENGINE_CLOCK_FILE)]]
    dict set tables $scene [lrange [read $file] 1 end]
    close $file
  }
  if {[info exists ::env(TIMING_CORNER)]} {
    dict set tables "" [dict get $tables [expr {$::env(TIMING_CORNER) eq "FF" ? "fast" : "slow"}]]
  }
  return $tables
}

# a scene of "" is the only corner of a session that loads one
proc scene_option {scene} {
  return [expr {$scene eq "" ? {} : [list -scene $scene]}]
}

proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival {*}[scene_option $scene] -digits 3 $pin}
  regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}

proc engine_port_arrival {engine scene tables} {
  set pin [get_pins [$engine getName]/clk]
  set fast [expr {$scene eq "fast" || ($scene eq "" && $::env(TIMING_CORNER) eq "FF")}]
  set slew [get_property $pin [expr {$fast ? "slew_min" : "slew_max"}]]
  return [expr {[pin_arrival $pin $scene] + [port_latency [dict get $tables $scene] $slew]}]
}

# mean, least and most arrival of the core clock at registers
proc arrival_spread {registers scene} {
  set values {}
  foreach inst $registers {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    with_output_to_variable text {report_arrival {*}[scene_option $scene] -digits 3 [get_pins [$inst getName]/CLK]}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend values [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $values]} {
    return {}
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [expr {$total / [llength $values]}] [lindex $values 0] [lindex $values end] [llength $values]]
}

proc engines {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend found $inst
    }
  }
  return $found
}

# lag of the top's facing registers behind the engine's port registers, at each corner
proc engine_clock_gap {engine tables} {
  set facing [facing_registers $engine $::env(ENGINE_EDGE_DEPTH)]
  set gap {}
  foreach scene {slow fast} {
    lassign [arrival_spread $facing $scene] mean low high
    dict set gap $scene [expr {$mean - [engine_port_arrival $engine $scene $tables]}]
    dict set gap ${scene}_spread [expr {$high - $low}]
  }
  return $gap
}

proc engine_clock_gaps {block tables} {
  set gaps [dict create]
  foreach engine [engines $block] {
    dict set gaps $engine [engine_clock_gap $engine $tables]
  }
  return $gaps
}

proc gap_excess {gap} {
  return [expr {max(abs([dict get $gap slow]), abs([dict get $gap fast]))}]
}

proc format_gap {gap} {
  return [format "%.1f ps at SS, %.1f ps at FF" [dict get $gap slow] [dict get $gap fast]]
}

# the branch, the engines' port registers, and the facing and other top registers at both corners
proc report_engine_branch {block tables} {
  foreach {scene corner} {slow SS fast FF} {
    set port_total 0.0
    foreach engine [engines $block] {
      set pin [pin_arrival [get_pins [$engine getName]/clk] $scene]
      set port [engine_port_arrival $engine $scene $tables]
      set port_total [expr {$port_total + $port}]
      lassign [arrival_spread [facing_registers $engine $::env(ENGINE_EDGE_DEPTH)] $scene] mean low high count
      utl::report [format "Engine branch %s %s: clock pin %.1f ps, port registers %.1f ps, %d facing registers at\
        %.1f ps (%.1f to %.1f), gap %.1f ps" $corner [$engine getName] $pin $port $count $mean $low $high \
        [expr {$mean - $port}]]
    }
    lassign [arrival_spread [band_registers $block] $scene] mean low high count
    utl::report [format "Engine branch %s: engines' port registers at %.1f ps, %d other top registers at %.1f ps\
      (%.1f to %.1f)" $corner [expr {$port_total / [llength [engines $block]]}] $count $mean $low $high]
  }
}

# top registers that face no engine
proc band_registers {block} {
  set facing {}
  foreach engine [engines $block] {
    foreach inst [facing_registers $engine $::env(ENGINE_EDGE_DEPTH)] {
      dict set facing $inst 1
    }
  }
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $facing $inst] \
      && ![string match spare_* [$inst getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a buffer ahead of a clock cell's input, beside it
proc add_clock_buffer {block inst master name {location {}} {orient {}}} {
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  reconnect $input $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  if {[llength $location]} {
    $buffer setOrient $orient
    $buffer setLocation {*}$location
  } else {
    $buffer setLocation {*}[$inst getLocation]
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_clock_buffer {buffer} {
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      reconnect $iterm $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# engines west to east, as the branch numbers their facing drivers
proc engines_in_order {block} {
  set placed {}
  foreach engine [engines $block] {
    lappend placed [list [lindex [$engine getLocation] 0] $engine]
  }
  return [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
}

proc facing_driver {block engine} {
  return [$block findInst clkbuf_engine_facing_[lsearch -exact [engines_in_order $block] $engine]]
}

proc port_mean {block tables scene} {
  set total 0.0
  foreach engine [engines $block] {
    set total [expr {$total + [engine_port_arrival $engine $scene $tables]}]
  }
  return [expr {$total / [llength [engines $block]]}]
}

# lag of the band's registers behind the engines' mean port registers, at each corner
proc band_clock_gap {block tables} {
  set registers [band_registers $block]
  set gap {}
  foreach scene {slow fast} {
    dict set gap $scene [expr {[lindex [arrival_spread $registers $scene] 0] - [port_mean $block $tables $scene]}]
  }
  return $gap
}

# cells of a delay chain ahead of a clock buffer, nearest first
proc delay_chain {block anchor prefix} {
  set chain {}
  set inst $anchor
  while {1} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match ${prefix}_* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set inst $driver
  }
}

proc chain_load {cell} {
  foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
}

# One change to a delay chain ahead of a clock buffer: a cell added, swapped or taken out, whichever leaves the
# larger corner's gap least. The registers behind the buffer move with its output, so each try reads only that.
proc tune_delay {block anchor prefix gap} {
  # the branch's nets and cells are dont_touch, which stops a connection to them, so they are freed meanwhile
  set held {}
  set source [[$anchor findITerm A] getNet]
  foreach cell [concat [list $anchor] [delay_chain $block $anchor $prefix]] {
    set source [[$cell findITerm A] getNet]
    lappend held $cell [[$cell findITerm Y] getNet]
  }
  lappend held $source
  foreach object $held {
    $object setDoNotTouch 0
  }
  # the chains and the branch's nets are held again only once they are legalized and routed (hold_delay_chains)
  set result [tune_delay_step $block $anchor $prefix $gap]
  $anchor setDoNotTouch 1
  return $result
}

proc hold_delay_chains {block} {
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_delay_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^clknet_(root|engines|engine_pair_\d+)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc tune_delay_step {block anchor prefix gap} {
  set output [get_pins [$anchor getName]/Y]
  estimate_parasitics -placement
  set before {}
  foreach scene {slow fast} {
    dict set before $scene [pin_arrival $output $scene]
  }
  set chain [delay_chain $block $anchor $prefix]
  set next 0
  foreach cell [$block getInsts] {
    if {[regexp "^${prefix}_(\\d+)$" [$cell getName] -> number]} {
      set next [expr {max($next, $number + 1)}]
    }
  }
  # steps name their cells, since a cell taken out and put back is a new object
  set steps {}
  set anchor_name [$anchor getName]
  foreach master $::env(CLOCK_DELAY_CELLS) {
    lappend steps [list "add_clock_buffer $block \[\$::block findInst $anchor_name\] $master ${prefix}_$next" \
      "remove_clock_buffer \[\$::block findInst ${prefix}_$next\]" "add $master"]
  }
  foreach cell $chain {
    set name [$cell getName]
    set master [[$cell getMaster] getName]
    set load [[chain_load $cell] getName]
    foreach other $::env(CLOCK_DELAY_CELLS) {
      if {$other ne $master} {
        lappend steps [list "\[\$::block findInst $name\] swapMaster \[\[ord::get_db\] findMaster $other\]" \
          "\[\$::block findInst $name\] swapMaster \[\[ord::get_db\] findMaster $master\]" "$name to $other"]
      }
    }
    lappend steps [list "remove_clock_buffer \[\$::block findInst $name\]" \
      "add_clock_buffer $block \[\$::block findInst $load\] $master $name {[$cell getLocation]} [$cell getOrient]" \
      "$name out"]
  }
  set ::block $block
  set best ""
  set best_gap $gap
  foreach step $steps {
    lassign $step make undo
    eval $make
    estimate_parasitics -placement
    set after {}
    foreach scene {slow fast} {
      dict set after $scene [expr {[dict get $gap $scene] + [pin_arrival $output $scene] - [dict get $before $scene]}]
    }
    eval $undo
    if {[gap_excess $after] < [gap_excess $best_gap] - 0.5} {
      set best $step
      set best_gap $after
    }
  }
  if {$best ne ""} {
    lassign $best make undo label
    eval $make
    utl::report [format "Delay ahead of %s: %s, gap %s as estimated" [$anchor getName] $label [format_gap $best_gap]]
  }
  estimate_parasitics -placement
  return [list [expr {$best ne ""}] $best_gap]
}

# Each engine's facing registers, and the band's registers, are brought to the engines' port registers by delay
# ahead of their drivers, a step at a time while a step helps.
proc target_clocks {block tables} {
  foreach engine [engines_in_order $block] {
    set driver [facing_driver $block $engine]
    set gap [engine_clock_gap $engine $tables]
    for {set step 0} {$step < 8} {incr step} {
      lassign [tune_delay $block $driver [$driver getName]_delay $gap] changed gap
      if {!$changed} {
        break
      }
    }
  }
  set band [$block findInst clkbuf_band]
  set gap [band_clock_gap $block $tables]
  for {set step 0} {$step < 8} {incr step} {
    lassign [tune_delay $block $band clkbuf_band_delay $gap] changed gap
    if {!$changed} {
      break
    }
  }
}

# one step for each engine over the tolerance, on its facing driver's delay, never on the branch
# the caller must extract again before the next round, because the steps' effects are only estimated
proc balance_engine_clocks {block tables gaps round} {
  set steps 0
  dict for {engine gap} $gaps {
    if {[gap_excess $gap] <= $::env(ENGINE_CLOCK_TOLERANCE)} {
      continue
    }
    set driver [facing_driver $block $engine]
    lassign [tune_delay $block $driver [$driver getName]_delay $gap] changed after
    incr steps $changed
    utl::report [format "Engine %s: facing registers %s after the port registers, %s" [$engine getName] \
      [format_gap $after] [expr {$changed ? "as estimated after a step" : "no step helps"}]]
  }
  set gap [band_clock_gap $block $tables]
  if {[gap_excess $gap] > $::env(BAND_CLOCK_TOLERANCE)} {
    lassign [tune_delay $block [$block findInst clkbuf_band] clkbuf_band_delay $gap] changed after
    incr steps $changed
    utl::report [format "Band: registers %s after the engines' port registers, %s" [format_gap $after] \
      [expr {$changed ? "as estimated after a step" : "no step helps"}]]
  }
  return $steps
}

# the branch's cells and routed wire, and the engines against their facing registers, at the session's corner
proc report_branch_corner {block tables file} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_(root|band|engines|engine_pair_|engine_facing_)} $name] || [string match *u_clock_gate.u_icg $name]} {
      lassign [$inst getLocation] x y
      set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
      set wire [$output getWire]
      set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
      puts $file [format "branch %s %s at %.2f %.2f um, output %s %.1f um, arrival %.1f ps" $name \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$output getName] $length \
        [pin_arrival [get_pins [string map {\\ ""} $name]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] ""]]
    }
  }
  set total 0.0
  foreach engine [engines $block] {
    set pin [pin_arrival [get_pins [$engine getName]/clk] ""]
    set port [engine_port_arrival $engine "" $tables]
    set total [expr {$total + $port}]
    lassign [arrival_spread [facing_registers $engine $::env(ENGINE_EDGE_DEPTH)] ""] mean low high count
    puts $file [format "engine %s clock_pin %.1f port_registers %.1f facing %d mean %.1f low %.1f high %.1f gap %.1f" \
      [$engine getName] $pin $port $count $mean $low $high [expr {$mean - $port}]]
  }
  lassign [arrival_spread [band_registers $block] ""] mean low high count
  puts $file [format "band registers %d mean %.1f low %.1f high %.1f against the port registers' %.1f" $count $mean $low \
    $high [expr {$total / [llength [engines $block]]}]]
}
