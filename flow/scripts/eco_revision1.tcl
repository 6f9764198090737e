source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(ECO_OPTIONS_TCL)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/revision1_eco.rpt
set report [open $report_file w]

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# length, segments and extent of a net's wires
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# base state
# Every cell, fill included, is written out, so that the final database can be held to the base as well.
set base_cells [dict create]
set state_file [open $::env(REPORTS_DIR)/revision1_base_cells.txt w]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [inst_state $inst]
  puts $state_file [list [$inst getName] {*}[inst_state $inst]]
}
close $state_file
set wire_file [open $::env(REPORTS_DIR)/revision1_base_wires.txt w]
foreach net [$block getNets] {
  puts $wire_file [list [$net getName] {*}[wire_shape $net]]
}
close $wire_file
set base_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_nets [$net getName] [net_pins $net]
  }
}

proc distance {x1 y1 x2 y2} {
  return [expr {hypot($x1 - $x2, $y1 - $y2) / $::micron}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# the one register that the pattern names, and its QN net
# Names in the database keep the escapes of the netlist's brackets, which the pattern leaves out.
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [$inst findITerm QN] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc register_output {pattern} {
  return [[[register $pattern] findITerm QN] getNet]
}

# the output net of the one cell of this kind whose inputs are exactly these nets
proc gate_output {master_pattern nets} {
  set wanted [lsort $nets]
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {[regexp $master_pattern [[$inst getMaster] getName]] && [lsort [input_nets $inst]] eq $wanted} {
      lappend found [[output_iterm $inst] getNet]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "[llength $found] cells $master_pattern on [lmap net $nets {$net getName}]"
  }
  return [lindex $found 0]
}

# driven through input buffers from a port
proc port_signal {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[output_iterm $inst] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

# spare cells by group
# A spare is free while every input is on its group's tie-low net and its output drives nothing.
set kinds {NAND2 nand2 NOR2 nor2 INV inv AOI22 aoi22 OAI22 oai22 XOR2 xor2 BUF buf HB delay TIEHI tiehi TIELO tielo}
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set kind ""
  foreach {prefix name} $kinds {
    if {[string match ${prefix}x* [[$inst getMaster] getName]]} {
      set kind $name
    }
  }
  if {$kind ne ""} {
    dict lappend groups $group [list $kind $inst]
  }
}
if {![dict size $groups]} {
  error "no spare cells in [$block getName]"
}

proc is_free {inst low} {
  set output [[output_iterm $inst] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
    return 0
  }
  foreach net [input_nets $inst] {
    if {$net ne $low} {
      return 0
    }
  }
  return 1
}

proc group_low {cells} {
  foreach cell $cells {
    lassign $cell kind inst
    if {$kind eq "tielo"} {
      return [[output_iterm $inst] getNet]
    }
  }
  return NULL
}

proc free_cells {cells kind} {
  set low [group_low $cells]
  set free {}
  foreach cell $cells {
    lassign $cell cell_kind inst
    if {$cell_kind eq $kind && $low ne "NULL" && [is_free $inst $low]} {
      lappend free $inst
    }
  }
  return $free
}

proc group_centre {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign [[lindex $cell 1] getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# edits, recorded as instance, pin, old net and new net
# Spare cells and their tie nets are dont_touch, which also bars a new connection, so the mark is lifted for the
# edit alone.
set changes {}
proc with_touch {objects script} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  with_touch [list [$iterm getInst] $old $net] {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  lappend ::changes [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# revision 1 decode
# The ring's output data register takes bit 0 of the read value. Reads of address 0x07 must return 1 there, and
# on the base they return 0, so the new term is ORed into the register's D input:
#   payload and hit_read and hit_address[7:2] == 1 and hit_address[1:0] == 3
# Every hit_address register has only QN, so QN is the inverted bit. The terms that synthesis already formed are
# found by their inputs, and a missing one stops the script.
set flop [register {u_ring.ring_out_data\[0\]*}]
set flop_d [$flop findITerm D]
set old_d [$flop_d getNet]
foreach bit {0 1 2 3 4 5 6 7} {
  set address_n($bit) [register_output "u_ring.hit_address\\\[$bit\\\]*"]
}
set valid [port_signal ring_in_valid]
set valid_n [gate_output {^INV} [list $valid]]
set data_phase_n [register_output {u_ring.data_phase*}]
set hit_read_n [register_output {u_ring.hit_read*}]
# synthesis forms the inverted payload read either as an OR3 of the inverted terms or as an inverter after an AND3
if {[catch {gate_output {^OR3} [list $valid_n $data_phase_n $hit_read_n]} payload_read_n]} {
  set payload_read [gate_output {^AND3} [list $valid [gate_output {^INV} [list $data_phase_n]] \
    [gate_output {^INV} [list $hit_read_n]]]]
  set payload_read_n [gate_output {^INV} [list $payload_read]]
}
set upper_zero [gate_output {^AND4} [lmap bit {4 5 6 7} {set address_n($bit)}]]
set address_2 [gate_output {^INV} [list $address_n(2)]]
set bits_3_2 [gate_output {^AND2} [list $address_n(3) $address_2]]

# nearest complete group to the register
set needed {nand2 1 nor2 2 aoi22 1 inv 1}
lassign [$flop getLocation] flop_x flop_y
set chosen ""
set chosen_distance 0
set candidates {}
dict for {group cells} $groups {
  set complete 1
  foreach {kind count} $needed {
    if {[llength [free_cells $cells $kind]] < $count} {
      set complete 0
    }
  }
  set group_distance [distance {*}[group_centre $cells] $flop_x $flop_y]
  lappend candidates [list $group_distance $group $complete]
  if {$complete && ($chosen eq "" || $group_distance < $chosen_distance)} {
    set chosen $group
    set chosen_distance $group_distance
  }
}
if {$chosen eq ""} {
  error "no spare group holds [dict keys $needed] free"
}
set cells [dict get $groups $chosen]
lassign [free_cells $cells nand2] nand
lassign [free_cells $cells nor2] nor_upper nor_lower
lassign [free_cells $cells aoi22] aoi
lassign [free_cells $cells inv] inv
puts $report [format "Spare group %s, %.1f um from %s, of %d groups" $chosen $chosen_distance [$flop getName] \
  [dict size $groups]]
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
  lassign $candidate group_distance group complete
  puts $report [format "  group %s at %.1f um, %s" $group $group_distance [expr {$complete ? "complete" : "incomplete"}]]
}

set prefix revision1_ring_read
set upper_n [new_net ${prefix}_upper_n]
set upper_hit [new_net ${prefix}_upper_hit]
set low_bits [new_net ${prefix}_low_bits]
set value_n [new_net ${prefix}_value_n]
set value [new_net ${prefix}_value]

global_route -start_incremental

reconnect [$nand findITerm A] $upper_zero
reconnect [$nand findITerm B] $bits_3_2
reconnect [$nand findITerm Y] $upper_n
reconnect [$nor_upper findITerm A] $upper_n
reconnect [$nor_upper findITerm B] $payload_read_n
reconnect [$nor_upper findITerm Y] $upper_hit
reconnect [$nor_lower findITerm A] $address_n(0)
reconnect [$nor_lower findITerm B] $address_n(1)
reconnect [$nor_lower findITerm Y] $low_bits
reconnect [$aoi findITerm A1] $upper_hit
reconnect [$aoi findITerm A2] $low_bits
reconnect [$aoi findITerm B1] $old_d
reconnect [$aoi findITerm B2] $old_d
reconnect [$aoi findITerm Y] $value_n
reconnect [$inv findITerm A] $value_n
reconnect [$inv findITerm Y] $value
reconnect $flop_d $value

# CDF port IDs
# Bit 3 of both IDs is driven by the nearest free spare inverter from the tie-low cell that drove the port, so that
# every tie cell keeps a load and the netlist keeps the base's cells.
set taken {}
foreach port {{cdf_arid[3]} {cdf_awid[3]}} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties $iterm
    }
  }
  if {[llength $ties] != 1 || ![string match TIELO* [[[[lindex $ties 0] getInst] getMaster] getName]]} {
    error "$port is not driven by one tie-low cell"
  }
  set best ""
  set best_distance 0
  dict for {group group_cells} $groups {
    foreach spare [free_cells $group_cells inv] {
      set spare_distance [distance {*}[$spare getLocation] $port_x $port_y]
      if {$spare ne $inv && [lsearch -exact $taken $spare] < 0 && ($best eq "" || $spare_distance < $best_distance)} {
        set best $spare
        set best_distance $spare_distance
      }
    }
  }
  if {$best eq ""} {
    error "no free spare inverter for $port"
  }
  lappend taken $best
  set low [new_net revision1_[string map {[ _ ] ""} $port]_low]
  reconnect [lindex $ties 0] $low
  reconnect [$best findITerm A] $low
  reconnect [$best findITerm Y] $net
  puts $report [format "Port %s: inverter %s from tie-low %s, %.1f um from its pin" $port [$best getName] \
    [[[lindex $ties 0] getInst] getName] $best_distance]
}

# wires of every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental

# detailed route of the changed nets
# An untouched net whose pin the router can't reach (DRT-1231) loses its wires too, and the route runs once more.
set drc_file $::env(REPORTS_DIR)/revision1_drc.rpt
set route_args [list -output_drc $drc_file -verbose 1 {*}$::eco_route_options]
set freed {}
if {[catch {detailed_route {*}$route_args} message]} {
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  foreach name [regexp -all -inline {[^ ]+} [lindex [regexp -inline {net[s]? (.*)$} $message] 1]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend freed $name
    }
  }
  if {![llength $freed]} {
    error "DRT-1231 names no net: $message"
  }
  detailed_route {*}$route_args
}
set drc [open $drc_file]
set drc_text [read $drc]
close $drc
set drc_count [regexp -all -line {^\s*violation type} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
  error "$drc_file holds no violation that this script can count"
}
set opens [wiring_faults]

# cells against the base
# Only connections may differ: no cell is added, removed, moved, turned or resized, fill included.
set added 0
set removed 0
set differing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
  } elseif {[dict get $base_cells $name] ne [inst_state $inst]} {
    incr differing
  }
}
dict for {name state} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

puts $report "\nReconnected pins ([llength $changes])"
puts $report [format "%-40s %-4s %-34s %s" instance pin "old net" "new net"]
foreach change $changes {
  puts $report [format "%-40s %-4s %-34s %s" {*}$change]
}
puts $report "\nNets routed again ([llength $rerouted])"
foreach name $rerouted {
  puts $report "  $name"
}
if {[llength $freed]} {
  puts $report "\nUntouched nets routed again after DRT-1231 ([llength $freed])"
  foreach name $freed {
    puts $report "  $name"
  }
}
puts $report "\nrouter_drc_count $drc_count"
puts $report "wiring_faults $opens"
puts $report "cells_base [dict size $base_cells] cells_eco [llength [$block getInsts]]"
puts $report "cells_added $added cells_removed $removed cells_moved_or_resized $differing"
close $report
set net_list [open $::env(REPORTS_DIR)/revision1_nets.txt w]
puts $net_list [join $rerouted \n]
close $net_list

puts [exec cat $report_file]
if {$drc_count || $opens || $added || $removed || $differing} {
  error "revision 1: $drc_count router violations, $opens wiring faults, $added cells added, $removed removed,\
    $differing moved or resized"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
