global engine_branch_cells engine_branch_nets

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] edge_registers.tcl]

# on the site and row grid, in the row's orientation
proc place_near {inst x y} {
  set rows [[ord::get_db_block] getRows]
  set site [[[lindex $rows 0] getSite] getWidth]
  lassign [[lindex $rows 0] getOrigin] origin_x origin_y
  set best [lindex $rows 0]
  foreach row $rows {
    if {abs([lindex [$row getOrigin] 1] - $y) < abs([lindex [$best getOrigin] 1] - $y)} {
      set best $row
    }
  }
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {$origin_x + int(($x - $origin_x) / $site) * $site}] [lindex [$best getOrigin] 1]
  $inst setPlacementStatus PLACED
}

# A branch cell held where it stands must not cover a tap cell, so one that lands on a fixed cell moves along its
# row, a site at a time, to the nearest free place.
proc step_off_fixed {inst} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set box [$inst getBBox]
  set blockers {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isFixed] || [[$other getMaster] getType] eq "BLOCK"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend blockers [list [$other_box xMin] [$other_box xMax]]
    }
  }
  lassign [$inst getLocation] x y
  set width [expr {[$box xMax] - [$box xMin]}]
  for {set step 0} {$step < 200} {incr step} {
    foreach offset [lsort -unique [list $step [expr {-$step}]]] {
      set left [expr {$x + $offset * $site}]
      set clear 1
      foreach blocker $blockers {
        if {[lindex $blocker 0] < $left + $width && [lindex $blocker 1] > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setLocation $left $y
        return
      }
    }
  }
  utl::error FLW 974 "no free place for [$inst getName] in its row"
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set port_net [[$block findBTerm clk] getNet]
set buffer_master [$db findMaster $::env(ENGINE_BRANCH_BUFFER)]
set gate_master [$db findMaster $::env(ENGINE_BRANCH_GATE)]

# engines west to east, with their gates
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend engines [list $x $y $inst]
  }
}
set engines [lsort -integer -index 0 $engines]
if {[llength $engines] % 2 != 0} {
  utl::error FLW 971 "the engine branch pairs the engines, but there are [llength $engines]"
}

# root beside the clock pin, the port net's only load, and the band's own buffer beside it
set root [odb::dbInst_create $block $buffer_master clkbuf_root]
set root_net [new_clock_net clknet_root]
set band [odb::dbInst_create $block $buffer_master clkbuf_band]
set band_net [new_clock_net clknet_band]
foreach iterm [$port_net getITerms] {
  move_pin $iterm $band_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
[$band findITerm A] connect $root_net
[$band findITerm Y] connect $band_net
lassign $::env(CLOCK_ROOT_LOCATION) root_x root_y
place_near $root [expr {$root_x * $dbu}] [expr {$root_y * $dbu}]
place_near $band [expr {$root_x * $dbu + [$buffer_master getWidth]}] [expr {$root_y * $dbu}]

# the branch runs on one row above the strips
set branch_y [expr {round($::env(ENGINE_BRANCH_Y) * $dbu)}]
set centre_x 0
foreach engine $engines {
  set centre_x [expr {$centre_x + [lindex $engine 0]}]
}
set centre_x [expr {$centre_x / [llength $engines]}]
# A single pair's buffer is itself centred on the engines' clock pins, so it takes the centre buffer's name and
# hangs on the root directly, without a centre buffer above it.
set pairs [expr {[llength $engines] / 2}]
if {$pairs > 1} {
  set centre [odb::dbInst_create $block $buffer_master clkbuf_engines]
  set centre_net [new_clock_net clknet_engines]
  [$centre findITerm A] connect $root_net
  [$centre findITerm Y] connect $centre_net
  place_near $centre $centre_x $branch_y
  set ::engine_branch_cells [list $root $band $centre]
  set ::engine_branch_nets [list $root_net $centre_net]
} else {
  set centre_net $root_net
  set ::engine_branch_cells [list $root $band]
  set ::engine_branch_nets [list $root_net]
}

# one buffer per pair of engines, driving their gates and their facing registers
set ::engine_pair_nets {}
set ::engine_facing_drivers {}
set ::engine_facing_nets {}
set pair_gates {}
set moved_registers 0
set moved_gates 0
for {set pair 0} {$pair < $pairs} {incr pair} {
  set members [lrange $engines [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set pair_x [expr {([lindex $members 0 0] + [lindex $members 1 0]) / 2}]
  set pair_name [expr {$pairs > 1 ? "engine_pair_$pair" : "engines"}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$pair_name]
  set pair_net [new_clock_net clknet_$pair_name]
  [$buffer findITerm A] connect $centre_net
  [$buffer findITerm Y] connect $pair_net
  place_near $buffer $pair_x $branch_y
  lappend ::engine_branch_cells $buffer
  lappend ::engine_branch_nets $pair_net
  lappend ::engine_pair_nets $pair_net

  foreach member $members {
    lassign $member pin_x pin_y engine
    set gate [clock_driver [[$engine findITerm clk] getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 972 "[$engine getName] has no clock gate of its own on its clock pin"
    }
    $gate swapMaster $gate_master
    move_pin [$gate findITerm CLK] $pair_net
    dict lappend pair_gates $pair_net [$gate findITerm CLK]
    place_near $gate [expr {$pin_x - [$gate_master getWidth] / 2}] [expr {$pin_y + 0.6 * $dbu}]
    step_off_fixed $gate
    lappend ::engine_branch_cells $gate

    # The facing registers, and the top gates whose every register faces the engine, hang on a driver of their own
    # beside the pair buffer, so that they share the pair buffer's clock path with the engine's gate.
    set index [llength $::engine_facing_drivers]
    set driver [odb::dbInst_create $block $buffer_master clkbuf_engine_facing_$index]
    set facing_net [new_clock_net clknet_engine_facing_$index]
    [$driver findITerm A] connect $pair_net
    [$driver findITerm Y] connect $facing_net
    lappend ::engine_facing_drivers $driver
    lappend ::engine_facing_nets $facing_net
    set facing [facing_registers $engine $::env(ENGINE_EDGE_DEPTH)]
    set gates {}
    foreach register $facing {
      if {[string match ICG* [[$register getMaster] getName]]} {
        continue
      }
      set pin [$register findITerm CLK]
      set net [$pin getNet]
      if {$net eq $band_net} {
        move_pin $pin $facing_net
        incr moved_registers
      } else {
        set gate_driver [clock_driver $net]
        if {$gate_driver ne "NULL" && [string match ICG* [[$gate_driver getMaster] getName]]} {
          dict lappend gates $gate_driver $register
        }
      }
    }
    dict for {top_gate registers} $gates {
      set loads 0
      foreach iterm [[[$top_gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set gate_pin [$top_gate findITerm CLK]
      if {$loads == [llength $registers] && [$gate_pin getNet] eq $band_net} {
        move_pin $gate_pin $facing_net
        incr moved_gates

        # the tree builder leaves the gated net as it is, so the gate goes beside its registers, whose enable may
        # come from across the band (an engine's configuration, taken at binding)
        set sum_x 0
        set sum_y 0
        foreach register $registers {
          lassign [$register getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        place_near $top_gate [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
      }
    }
  }

  # the facing drivers stand on either side of the pair buffer, in the same order as the engines
  lassign [$buffer getLocation] x y
  set width [$buffer_master getWidth]
  place_near [lindex $::engine_facing_drivers end-1] [expr {$x - 2 * $width}] $y
  place_near [lindex $::engine_facing_drivers end] [expr {$x + 2 * $width}] $y
}
# The halves mirror each other: each pair buffer's output stands midway between its gates' clock pins, and the
# centre buffer's midway between the pair buffers' inputs. The branch is held where it stands while others legalize.
proc centre_pin {inst pin_name left right} {
  lassign [$left getAvgXY] found left_x left_y
  lassign [$right getAvgXY] found right_x right_y
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  lassign [$inst getLocation] x y
  place_near $inst [expr {$x + ($left_x + $right_x) / 2 - $pin_x}] $y
}
set pair_buffers {}
foreach pair_net $::engine_pair_nets {
  set buffer [clock_driver $pair_net]
  centre_pin $buffer Y {*}[dict get $pair_gates $pair_net]
  lappend pair_buffers [$buffer findITerm A]
}
if {$pairs > 1} {
  centre_pin $centre Y {*}$pair_buffers
}
foreach inst $::engine_branch_cells {
  step_off_fixed $inst
  $inst setPlacementStatus FIRM
}

utl::report "Engine branch: [llength $::engine_branch_cells] cells, $moved_registers facing registers and\
  $moved_gates facing clock gates on [llength $::engine_facing_drivers] facing drivers"

# The tree builder sizes every clock gate on the nets that it is given, up to ICGx8DC when it may, which more than
# doubled the top's clock area and power; it may use only the sizes that 1.2's tree gave most gates.
set_dont_use $::env(TOP_CLOCK_GATES_UNUSED)

# The tree builder takes the band from its own buffer and the facing registers from their drivers. Delay ahead of
# the band's buffer and of each facing driver brings them to the engines' port registers after the tree.
set ring_net [[$block findBTerm ring_clk] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [lmap net [concat [list $band_net $ring_net] $::engine_facing_nets] {$net getName}]]
