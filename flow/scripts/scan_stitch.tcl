set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the spare flops are stitched by location like any other flop
source [file join [file dirname [info script]] spare_flops.tcl]

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flop driving a data pin
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# flops by clock domain
set domain_flops [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 921 "no clock port found behind [$inst getName]"
  }
  dict lappend domain_flops $clock $inst
  dict set domain_of $inst $clock
}

# synchronizer first stages
set first_stages [dict create]
foreach inst [dict keys $domain_of] {
  set source [data_source [$inst findITerm D]]
  if {$source ne "NULL" && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    dict set first_stages $inst 1
  }
}

# chains by clock
set chains [dict create]
foreach {clock bit} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $bit
}
dict for {clock flops} $domain_flops {
  if {![dict exists $chains $clock]} {
    utl::error FLW 922 "[llength $flops] flops on $clock, but no chain is listed for that clock"
  }
}

# each chain snakes through a strip of equal share in columns of about 6 um,
# so that it starts and ends at the north edge beside the scan ports
proc order_chains {flops count dbu} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set total [llength $by_x]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $by_x $first $last]
    set x1 [lindex [[lindex $strip 0] getLocation] 0]
    set x2 [lindex [[lindex $strip end] getLocation] 0]
    set columns [expr {max(2, 2 * round(($x2 - $x1) / (12.0 * $dbu)))}]
    set column_width [expr {max(1.0, ($x2 - $x1 + 1.0) / $columns)}]
    set column_flops [lrepeat $columns {}]
    foreach inst $strip {
      lassign [$inst getLocation] x y
      set column [expr {min($columns - 1, int(($x - $x1) / $column_width))}]
      lset column_flops $column [concat [lindex $column_flops $column] [list [list $y $inst]]]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
      foreach entry [lsort -integer -index 0 $direction [lindex $column_flops $column]] {
        lappend order [lindex $entry 1]
      }
    }
    lappend result $order
  }
  return $result
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 923 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
    $output connect $net
  }
  return $net
}

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {clock bits} $chains {
  if {![dict exists $domain_flops $clock]} {
    utl::error FLW 924 "chains listed for $clock, which clocks no flop"
  }
  set orders [order_chains [dict get $domain_flops $clock] [llength $bits] $dbu]
  foreach bit $bits order $orders {
    # falling-edge flops go first, so that no bit passes two stages in a cycle
    set falling {}
    set rising {}
    foreach inst $order {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set order [concat $falling $rising]

    # keep synchronizer first stages off the chain end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [lindex $order $index]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 925 "chain $bit holds only synchronizer stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [port_net $block "scan_in\[$bit\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    # scan output buffer in place of the tie cell
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    if {$out_port eq "NULL"} {
      utl::error FLW 926 "no port scan_out\[$bit\]"
    }
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$bit"]
    $out_port connect $out_net
    set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$bit"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    puts $report "chain $bit clock $clock length [llength $order] scan_in\[$bit\] to scan_out\[$bit\]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    utl::report "Scan chain $bit on $clock: [llength $order] flops"
  }
}
close $report
