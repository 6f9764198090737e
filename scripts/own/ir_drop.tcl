# layout, libraries and wire RC
foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $::env(OWN_DEF)
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}
source $::env(OWN_RC)

# constraints and parasitics
set ::env(SIGNOFF_MODE) $::env(OWN_MODE)
source $::env(OWN_SDC)
read_spef $::env(OWN_SPEF)

set out $::env(OWN_OUT)
file mkdir $out
set figures [open $out/figures.txt w]
set block [ord::get_db_block]

# fixed memory and block power
set fixed [dict create]
set memory_watts 0.0
set block_watts 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master in $::env(OWN_MEMORIES)} {
    set watts ""
    foreach {pattern value} $::env(OWN_MEMORY_POWER) {
      if {[string match $pattern [string map {\\ {}} $name]]} {
        set watts $value
        break
      }
    }
    if {$watts eq ""} {
      error "no power is specified for memory $name"
    }
    dict set fixed $name $watts
    set memory_watts [expr {$memory_watts + $watts}]
  } elseif {[dict exists $::env(OWN_BLOCK_POWER) $master]} {
    set watts [dict get $::env(OWN_BLOCK_POWER) $master]
    dict set fixed $name $watts
    set block_watts [expr {$block_watts + $watts}]
  } elseif {[[$inst getMaster] isBlock]} {
    error "no power is given for block $name ($master)"
  }
}

# cell power table, if it matches the layout
set table_watts [dict create]
set source vectorless
if {[file exists $::env(OWN_CELL_POWER)]} {
  set stream [open $::env(OWN_CELL_POWER)]
  if {[gets $stream] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$::env(OWN_CELL_POWER): header not understood"
  }
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$::env(OWN_CELL_POWER): line not understood: [string range $line 0 80]"
    }
    dict set table_watts [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
  }
  close $stream
  set stale {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $fixed [$inst getName]]} {
      continue
    }
    if {![dict exists $table_watts $name]
        || [lindex [dict get $table_watts $name] 0] ne [[$inst getMaster] getName]} {
      lappend stale $name
    }
  }
  if {[llength $stale]} {
    puts $figures "stale_table [llength $stale] [lindex $stale 0]"
  } else {
    set source table
  }
}

# without a matching table, cell power is a vectorless estimate from the input activity
set cell_watts 0.0
if {$source eq "table"} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $fixed $name]} {
      continue
    }
    set watts [lindex [dict get $table_watts [string map {\\ {}} $name]] 1]
    set_pdnsim_inst_power -inst $name -power $watts
    set cell_watts [expr {$cell_watts + $watts}]
  }
} else {
  set_power_activity -input -activity $::env(OWN_ACTIVITY) -duty 0.5
  puts $figures "input_activity $::env(OWN_ACTIVITY)"
  with_output_to_variable text {report_power -digits 9}
  set groups [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      error "the power report has no $group row"
    }
  }
  set cell_watts [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
}
puts $figures "cell_power_source $source"
puts $figures "cell_power_w $cell_watts"
puts $figures "memory_power_w $memory_watts"
puts $figures "block_power_w $block_watts"
puts $figures "total_power_w [expr {$cell_watts + $memory_watts + $block_watts}]"

dict for {name watts} $fixed {
  set_pdnsim_inst_power -inst $name -power $watts
}

# supplies
foreach {net volts} $::env(OWN_SUPPLIES) {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach {net volts} $::env(OWN_SUPPLIES) {
  set options {}
  if {[dict exists $::env(OWN_SOURCES) $net]} {
    lappend options -vsrc [dict get $::env(OWN_SOURCES) $net]
  }
  analyze_power_grid -net $net {*}$options -voltage_file $out/$net.voltage.csv
  puts $figures "supply $net $volts"
}
close $figures
