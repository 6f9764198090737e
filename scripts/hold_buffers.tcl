read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# hold repair names its buffers hold<N> after the clock tree, after global and detailed routing and in the ECO,
# with one counter that runs on across the stages, so a name is never used twice
set name_pattern {^hold[0-9]+$}
if {[info exists ::env(HOLD_NAME_PATTERN)]} {
  set name_pattern $::env(HOLD_NAME_PATTERN)
}

proc fail {message} {
  utl::error FLW 941 "hold buffers of $::level: $message"
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^(BUFx|HB[0-9])} [$master getName]] && [$master findMTerm A] ne "NULL"
    && [$master findMTerm Y] ne "NULL"}]
}

proc is_hold {inst} {
  return [regexp $::name_pattern [$inst getName]]
}

proc net_ports {net direction} {
  if {$net eq "NULL"} {
    return {}
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $direction} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc reaches_input_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [net_ports $net INPUT]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      return [reaches_input_port [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return 0
}

proc reaches_output_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [net_ports $net OUTPUT]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]
        && [reaches_output_port [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# port buffers are found by their connection, through any hold buffers between them and the port, because the
# scan outputs' drivers carry names of their own
proc is_port_buffer {inst} {
  if {![is_buffer $inst] || [is_hold $inst]} {
    return 0
  }
  return [expr {[reaches_input_port [[$inst findITerm A] getNet]]
    || [reaches_output_port [[$inst findITerm Y] getNet]]}]
}

proc is_followed {inst} {
  return [expr {[is_hold $inst] || [is_port_buffer $inst]}]
}

proc cell_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# endpoint kinds
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    if {[string match fakeram* $name]} {
      return memory
    }
    return [expr {[string match scan_in* $pin] ? "scan_block" : "block"}]
  }
  if {[$master getType] ne "CORE"} {
    fail "[$inst getName]/$pin ends a hold buffer chain on a cell of type [$master getType] ($name)"
  }
  if {[string match SDF* $name] && $pin eq "SI"} {
    return scan
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[regexp {^(ASYNC_)?(S?DFF|SDF|DHL|DLL)} $name]} {
    return flop
  }
  return logic
}

# endpoints past a buffer, as a dict of pin and kind
proc chain_ends {inst {seen {}}} {
  if {$inst in $seen} {
    fail "a loop of buffers through [$inst getName]"
  }
  lappend seen $inst
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] drives nothing"
  }
  set ends [dict create]
  foreach bterm [net_ports $net OUTPUT] {
    set port [$bterm getName]
    dict set ends port:$port [expr {[string match scan_out* $port] ? "scan_out" : "output_port"}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[is_followed $sink]} {
      set ends [dict merge $ends [chain_ends $sink $seen]]
    } else {
      dict set ends [$sink getName]/[[$iterm getMTerm] getName] [sink_kind $iterm]
    }
  }
  if {![dict size $ends]} {
    fail "[$inst getName] reaches no endpoint"
  }
  return $ends
}

# start before a buffer: an input port, or the pin that drives the chain
proc chain_start {inst} {
  set seen {}
  while {1} {
    lappend seen $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName] has no input"
    }
    set ports [net_ports $net INPUT]
    if {[llength $ports]} {
      return [list port [[lindex $ports 0] getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      fail "[$inst getName] has an undriven input"
    }
    set source [$driver getInst]
    if {![is_followed $source]} {
      return [list pin [$source getName]/[[$driver getMTerm] getName]]
    }
    if {$source in $seen} {
      fail "a loop of buffers through [$source getName]"
    }
    set inst $source
  }
}

# buffers named in earlier databases, oldest first
set stages {}
set stage_of [dict create]
if {[info exists ::env(HOLD_EARLIER)]} {
  foreach {stage file} $::env(HOLD_EARLIER) {
    lappend stages $stage
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      set name [lindex $line 0]
      if {$name ne "" && ![dict exists $stage_of $name]} {
        dict set stage_of $name $stage
      }
    }
    close $channel
  }
}
set this_stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "here"}]
lappend stages $this_stage

# classify
# a buffer that reaches a scan input among other endpoints counts as scan path, and a functional one goes by the
# first of its endpoint kinds in this order
set functional_order {memory memory_input block block_input output_port output_port clock_gate clock_gate
  flop flop logic logic}
set names {}
set class_of [dict create]
set ends_of [dict create]
set mixed 0
set port_cells 0
set port_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    if {[is_port_buffer $inst] && [string match HB* [[$inst getMaster] getName]]} {
      incr port_cells
      set port_area [expr {$port_area + [cell_area [$inst getMaster]]}]
    }
    continue
  }
  set name [$inst getName]
  if {![is_buffer $inst]} {
    fail "$name has the name of a hold buffer on [[$inst getMaster] getName], which is no buffer"
  }
  set ends [chain_ends $inst]
  set kinds [lsort -unique [dict values $ends]]
  set scan_kinds [lsearch -all -inline -regexp $kinds {^scan}]
  if {[llength $scan_kinds]} {
    set class scan_path
    if {[llength $scan_kinds] < [llength $kinds]} {
      incr mixed
    }
  } elseif {[lindex [chain_start $inst] 0] eq "port"} {
    set class input_port
  } else {
    set class ""
    foreach {kind functional_class} $functional_order {
      if {$kind in $kinds} {
        set class $functional_class
        break
      }
    }
    if {$class eq ""} {
      fail "$name ends at $kinds, which no class takes"
    }
  }
  lappend names $name
  dict set class_of $name $class
  dict set ends_of $name $ends
}

# none found is a fault once the clock tree is built, because every layout of either level has needed
# hundreds from there on, so the naming must have changed, and an earlier stage's buffers cannot all be gone
if {![llength $names]} {
  set tree_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        incr tree_buffers
      }
    }
  }
  if {$tree_buffers} {
    fail "no instance matches $name_pattern, though $tree_buffers clock nets are driven by the clock tree"
  }
  if {[dict size $stage_of]} {
    fail "no instance matches $name_pattern, though the earlier stages had [dict size $stage_of]"
  }
}

# each buffer with its class, for the next stage's comparison
if {[info exists ::env(HOLD_NAMES)]} {
  set channel [open $::env(HOLD_NAMES) w]
  foreach name [lsort -dictionary $names] {
    puts $channel "$name [dict get $class_of $name]"
  }
  close $channel
}

# table by class and stage
set classes {scan_path input_port memory_input block_input output_port clock_gate flop logic total}
set labels {
  scan_path "scan path" input_port "input port" memory_input "functional, memory" block_input "functional, block"
  output_port "functional, output port" clock_gate "functional, clock gate" flop "functional, flop"
  logic "functional, logic" total total
}
foreach class $classes {
  set class_count($class) 0
  set class_area($class) 0.0
  set class_endpoints($class) [dict create]
  foreach stage $stages {
    set class_stage($class,$stage) 0
  }
}
foreach name $names {
  set cell [cell_area [[$block findInst $name] getMaster]]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $this_stage}]
  foreach class [list [dict get $class_of $name] total] {
    incr class_count($class)
    set class_area($class) [expr {$class_area($class) + $cell}]
    incr class_stage($class,$stage)
    foreach end [dict keys [dict get $ends_of $name]] {
      dict set class_endpoints($class) $end 1
    }
  }
}

set lines [list "hold buffers of $level in $::env(HOLD_DB)" ""]
set header [format "%-24s %8s %10s %10s" class buffers "area um2" endpoints]
foreach stage $stages {
  append header [format " %*s" [expr {max(8, [string length $stage])}] $stage]
}
lappend lines $header
foreach class $classes {
  set line [format "%-24s %8d %10.2f %10d" [dict get $labels $class] $class_count($class) $class_area($class) \
    [dict size $class_endpoints($class)]]
  foreach stage $stages {
    append line [format " %*d" [expr {max(8, [string length $stage])}] $class_stage($class,$stage)]
  }
  lappend lines $line
}
lappend lines "" "scan path buffers that also reach other endpoints: $mixed" \
  "port buffers on hold cells, not counted above: $port_cells, [format %.2f $port_area] um2"

# clock arrivals, where libraries are given, for the skew across each scan link
set timed [expr {[info exists ::env(HOLD_LIBS)] && $::env(HOLD_LIBS) ne ""}]
if {$timed} {
  foreach library $::env(HOLD_LIBS) {
    read_liberty $library
  }
  set ::clock_tree_built 1
  source $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HOLD_SPEF)
  set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "the corner of the libraries read"}]
}

# buffers that end at logic, by the endpoint of their worst hold path
if {$timed} {
  set headed [dict create]
  foreach name $names {
    if {[dict get $class_of $name] ne "logic"} {
      continue
    }
    set path_ends [find_timing_paths -path_delay min -through [get_pins $name/Y]]
    if {![llength $path_ends]} {
      dict incr headed "no timed path"
      continue
    }
    set pin [[lindex $path_ends 0] pin]
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0} {
      set kind [expr {[string match scan_out* $pin_name] ? "scan output" : "output port"}]
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $cell]} {
        set kind memory
      } elseif {[string match SDF* $cell] && [get_property $pin lib_pin_name] eq "SI"} {
        set kind "scan input"
      } elseif {[string match ICG* $cell]} {
        set kind "clock gate"
      } elseif {[string match *_ASAP7_* $cell]} {
        set kind flop
      } else {
        set kind block
      }
    }
    dict incr headed $kind
  }
  if {[dict size $headed]} {
    set counts {}
    dict for {kind count} $headed {
      lappend counts "$kind $count"
    }
    lappend lines "functional, logic, by the endpoint of the worst hold path through each, at $corner:\
      [join $counts {, }]"
  }
}

# early and late arrival of the clock's rising edge at a pin, in ps
proc pin_arrival {name} {
  if {[info exists ::arrival_cache($name)]} {
    return $::arrival_cache($name)
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "timing has no pin $name"
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]
      && ![regexp {\(\S+ \^\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    fail "no clock arrival at $name"
  }
  set ::arrival_cache($name) [list $early $late]
  return $::arrival_cache($name)
}

proc clock_arrival {inst} {
  return [pin_arrival [$inst getName]/CLK]
}

proc middle {range} {
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# driver pins of the clock tree from its root to a flop
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists ::clock_path_cache($key)]} {
    return $::clock_path_cache($key)
  }
  set path {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]/[[$driver getMTerm] getName]]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL" || [llength $path] > 64} {
      break
    }
    set net [$input getNet]
  }
  set ::clock_path_cache($key) $path
  return $path
}

# skew as a hold check takes it, with the early and late spread at the last shared pin taken back
proc hold_skew {from to} {
  set launch [clock_arrival $from]
  set capture [clock_arrival $to]
  set common ""
  foreach a [clock_path $from] b [clock_path $to] {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  set credit 0.0
  if {$common ne ""} {
    lassign [pin_arrival $common] early late
    set credit [expr {$late - $early}]
  }
  return [expr {[lindex $capture 1] - [lindex $launch 0] - $credit}]
}

proc centre {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# position 0 is the scan input port, and length + 1 the scan output port
proc chain_member {chain position} {
  if {$position == 0} {
    return [$::block findBTerm $::chain_in($chain)]
  }
  if {$position > $::chain_length($chain)} {
    return [$::block findBTerm $::chain_out($chain)]
  }
  return [$::block findInst [lindex $::chain_flops($chain) [expr {$position - 1}]]]
}

# scan chains
if {[info exists ::env(HOLD_CHAINS)] && $::env(HOLD_CHAINS) ne ""} {
  set chain_order {}
  set channel [open $::env(HOLD_CHAINS)]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^chain (\S+) clock (\S+) length ([0-9]+) (\S+) to (\S+)$} $line -> chain clock length in out]} {
      lappend chain_order $chain
      set chain_clock($chain) $clock
      set chain_length($chain) $length
      set chain_in($chain) $in
      set chain_out($chain) $out
      set chain_flops($chain) {}
      set chain_of_port($out) $chain
    } elseif {[regexp {^  (\S+)$} $line -> flop] && [llength $chain_order]} {
      set chain [lindex $chain_order end]
      lappend chain_flops($chain) $flop
      set position_of($flop) [list $chain [llength $chain_flops($chain)]]
    } elseif {$line ne ""} {
      fail "line $number of $::env(HOLD_CHAINS) is not understood: $line"
    }
  }
  close $channel
  if {![llength $chain_order]} {
    fail "$::env(HOLD_CHAINS) lists no chain"
  }
  foreach chain $chain_order {
    if {[llength $chain_flops($chain)] != $chain_length($chain)} {
      fail "chain $chain lists [llength $chain_flops($chain)] flops for a length of $chain_length($chain)"
    }
    foreach flop $chain_flops($chain) {
      if {[$block findInst $flop] eq "NULL"} {
        fail "flop $flop of chain $chain is not in the database"
      }
    }
    foreach port [list $chain_in($chain) $chain_out($chain)] {
      if {[$block findBTerm $port] eq "NULL"} {
        fail "port $port of chain $chain is not in the database"
      }
    }
    set link_buffers($chain) [dict create]
  }

  # buffers by link, and those on the scan paths of blocks
  set block_scan [dict create]
  foreach name $names {
    if {[dict get $class_of $name] ne "scan_path"} {
      continue
    }
    dict for {end kind} [dict get $ends_of $name] {
      if {$kind eq "scan"} {
        set flop [string range $end 0 [expr {[string last / $end] - 1}]]
        if {![info exists position_of($flop)]} {
          fail "$name ends at $end, on a flop that no chain lists"
        }
        lassign $position_of($flop) chain link
      } elseif {$kind eq "scan_out"} {
        set port [string range $end 5 end]
        if {![info exists chain_of_port($port)]} {
          # a chain of a block, which the block's own report lists
          lassign [chain_start [$block findInst $name]] start_kind start
          set source [$block findInst [string range $start 0 [expr {[string last / $start] - 1}]]]
          if {$start_kind ne "pin" || $source eq "NULL" || [[$source getMaster] getType] ne "BLOCK"} {
            fail "$name ends at $port, which no chain lists and no block drives"
          }
          dict lappend block_scan "$start -> $port" $name
          continue
        }
        set chain $chain_of_port($port)
        set link [expr {$chain_length($chain) + 1}]
      } elseif {$kind eq "scan_block"} {
        lassign [chain_start [$block findInst $name]] start_kind start
        dict lappend block_scan "$start -> $end" $name
        continue
      } else {
        continue
      }
      dict lappend link_buffers($chain) $link $name
    }
  }

  lappend lines "" "scan chains: link k runs from position k - 1 to position k, where 0 is scan_in and length + 1\
    is scan_out"
  if {$timed} {
    lappend lines "skew: late clock arrival at the capturing flop less the early one at the launching flop, less\
      the pessimism of their common clock path, at $corner"
  }
  set most 5
  foreach chain $chain_order {
    set last [expr {$chain_length($chain) + 1}]
    set buffers [lsort -unique [concat {*}[dict values $link_buffers($chain)]]]
    set port_in [expr {[dict exists $link_buffers($chain) 1] ? [llength [dict get $link_buffers($chain) 1]] : 0}]
    set port_out [expr {[dict exists $link_buffers($chain) $last] ?
      [llength [dict get $link_buffers($chain) $last]] : 0}]
    lappend lines [format "chain %s (%s, %d flops): %d buffers on %d of %d links, %d at scan_in, %d at scan_out" \
      $chain $chain_clock($chain) $chain_length($chain) [llength $buffers] [dict size $link_buffers($chain)] $last \
      $port_in $port_out]

    # flop to flop links with buffers against those without
    set arrival_sum 0.0
    foreach group {with without} {
      set group_links($group) 0
      set group_length($group) 0.0
      set group_skew($group) 0.0
      set group_one_leaf($group) 0
    }
    for {set link 1} {$link <= $last} {incr link} {
      set from [chain_member $chain [expr {$link - 1}]]
      set to [chain_member $chain $link]
      lassign [centre $from] x0 y0
      lassign [centre $to] x1 y1
      set span($link) [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      if {$timed && $link < $last} {
        set arrival($link) [clock_arrival $to]
        set arrival_sum [expr {$arrival_sum + [middle $arrival($link)]}]
      }
      if {$link == 1 || $link == $last} {
        continue
      }
      set group [expr {[dict exists $link_buffers($chain) $link] ? "with" : "without"}]
      incr group_links($group)
      set group_length($group) [expr {$group_length($group) + $span($link)}]
      set leaf($link) [expr {[clock_leaf $from] eq [clock_leaf $to] ? "one clock leaf" : "two clock leaves"}]
      if {$leaf($link) eq "one clock leaf"} {
        incr group_one_leaf($group)
      }
      if {$timed} {
        set link_skew($link) [hold_skew $from $to]
        set group_skew($group) [expr {$group_skew($group) + $link_skew($link)}]
      }
    }
    foreach group {with without} {
      if {!$group_links($group)} {
        lappend lines "  flop to flop links $group buffers: none"
        continue
      }
      set links $group_links($group)
      set line [format "  flop to flop links %s buffers: %d, mean %.1f um, %d on one clock leaf" $group \
        $group_links($group) [expr {$group_length($group) / $links}] $group_one_leaf($group)]
      if {$timed} {
        append line [format ", mean skew %+.1f ps" [expr {$group_skew($group) / $links}]]
      }
      lappend lines $line
    }
    if {$timed} {
      lappend lines [format "  mean clock arrival: %.1f ps at the flops, %.1f ps at the first, %.1f ps at the last" \
        [expr {$arrival_sum / $chain_length($chain)}] [middle $arrival(1)] [middle $arrival($chain_length($chain))]]
    }

    # links with the most buffers
    set rows {}
    dict for {link held} $link_buffers($chain) {
      set row [format "    link %4d %3d buffers %7.1f um" $link [llength $held] $span($link)]
      if {[info exists leaf($link)]} {
        append row "  $leaf($link)"
      }
      if {[info exists link_skew($link)]} {
        append row [format "  skew %+6.1f ps" $link_skew($link)]
      }
      set from [chain_member $chain [expr {$link - 1}]]
      set to [chain_member $chain $link]
      append row "  [$from getName] -> [$to getName]"
      lappend rows [list [llength $held] $link $row]
    }
    foreach row [lrange [lsort -decreasing -integer -index 0 [lsort -integer -index 1 $rows]] 0 [expr {$most - 1}]] {
      lappend lines [lindex $row 2]
    }
    array unset span
    array unset leaf
    array unset arrival
    array unset link_skew
  }
  if {[dict size $block_scan]} {
    lappend lines "" "scan paths to and from blocks"
  }
  dict for {path held} $block_scan {
    lappend lines [format "  %3d buffers  %s" [llength $held] $path]
  }
}

set report [open $::env(HOLD_REPORT) w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
