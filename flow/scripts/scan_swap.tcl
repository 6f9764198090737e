set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# swap flops for scan flops
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    if {[regexp {^DFF} $master]} {
      utl::error FLW 912 "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 913 "no scan twin of $master"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# clock gate test enables to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable_net} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    set tie_cells {}
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend tie_cells [$driver getInst]
      }
    }
    if {[llength [$net getITerms]] == [llength $tie_cells]} {
      foreach tie $tie_cells {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $scan_enable_net
  incr gates
}

utl::report "Swapped $swapped flops for scan flops; $gates clock gates now take scan_en"
