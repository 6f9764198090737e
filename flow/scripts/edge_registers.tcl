proc is_register {inst} {
  return [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]
}

proc signal_nets {inst output} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend nets $net
    }
  }
  return $nets
}

# first registers within depth cells back or forward of a net, outside skip
proc edge_registers {net way depth {skip NULL}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {$way eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach next [signal_nets $inst [expr {$way ne "back"}]] {
        lappend found {*}[edge_registers $next $way [expr {$depth - 1}] $skip]
      }
    }
  }
  return [lsort -unique $found]
}

# top registers facing a block
proc facing_registers {block_inst depth} {
  set registers {}
  foreach iterm [$block_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
      continue
    }
    set way [expr {[$iterm isInputSignal] ? "back" : "forward"}]
    lappend registers {*}[edge_registers $net $way $depth $block_inst]
  }
  return [lsort -unique $registers]
}

# mean of early and late clock arrival
proc clock_arrival {inst {scene ""}} {
  set pin [get_pins [$inst getName]/CLK]
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_clock_arrival {registers {scene ""}} {
  set total 0.0
  set count 0
  foreach inst $registers {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [clock_arrival $inst $scene]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}
