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

# the sign-off command's own cell power, beside ours, if its table matches the layout
if {[file exists $::env(OWN_CELL_POWER)]} {
  set stream [open $::env(OWN_CELL_POWER)]
  if {[gets $stream] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$::env(OWN_CELL_POWER): header not understood"
  }
  set table_watts [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$::env(OWN_CELL_POWER): line not understood: [string range $line 0 80]"
    }
    dict set table_watts [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
  }
  close $stream
  set stale {}
  set command_watts 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $fixed [$inst getName]]} {
      continue
    }
    if {![dict exists $table_watts $name]
        || [lindex [dict get $table_watts $name] 0] ne [[$inst getMaster] getName]} {
      lappend stale $name
    } else {
      set command_watts [expr {$command_watts + [lindex [dict get $table_watts $name] 1]}]
    }
  }
  if {[llength $stale]} {
    puts $figures "stale_table [llength $stale] [lindex $stale 0]"
  } else {
    puts $figures "command_cell_power_w $command_watts"
  }
}

# workload activity
foreach variable {OWN_VCD OWN_VCD_SCOPE OWN_VCD_WINDOW} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    error "no activity is given ($variable)"
  }
}
lassign $::env(OWN_VCD_WINDOW) begin end
set stream [open $::env(OWN_VCD)]
set path {}
set scopes {}
while {[gets $stream line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  if {[regexp {^\s*\$scope\s+\S+\s+(\S+)\s+\$end} $line -> name]} {
    lappend path $name
    lappend scopes [join $path /]
  } elseif {[regexp {^\s*\$upscope\s} $line]} {
    set path [lrange $path 0 end-1]
  }
}
close $stream
if {$::env(OWN_VCD_SCOPE) ni $scopes} {
  error "the activity file $::env(OWN_VCD) has no scope $::env(OWN_VCD_SCOPE)"
}
read_vcd -scope $::env(OWN_VCD_SCOPE) -begin_time $begin -end_time $end -nets $::env(OWN_VCD)

# annotated share, overall and of the registers and ports
with_output_to_variable text {report_activity_annotation -report_annotated -report_unannotated}
set annotated 0
set pins [dict create]
set listing ""
foreach line [split $text \n] {
  if {$listing eq "" && [regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
    if {$origin ne "unannotated"} {
      incr annotated $count
    }
  } elseif {$line eq "Annotated pins:"} {
    set listing annotated
  } elseif {$line eq "Unannotated pins:"} {
    set listing unannotated
  } elseif {$listing eq "annotated" && [regexp {^\s+\w+\s+(\S+)$} $line -> pin]} {
    dict set pins [string map {\\ {}} $pin] 1
  } elseif {$listing eq "unannotated" && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict set pins [string map {\\ {}} $pin] 0
  } elseif {[string trim $line] ne ""} {
    error "activity annotation report: line not understood: [string range $line 0 80]"
  }
}
if {$annotated == 0} {
  error "no pin takes its activity from $::env(OWN_VCD) under $::env(OWN_VCD_SCOPE)"
}
set listed 0
dict for {pin matched} $pins {
  incr listed $matched
}
if {$listed != $annotated} {
  error "activity annotation report: $annotated pins are counted but $listed are listed"
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $inst]] 1
}
set counts [dict create pins {0 0} registers {0 0} ports {0 0}]
set example ""
dict for {pin matched} $pins {
  set slash [string last / $pin]
  if {$slash < 0} {
    set kinds {pins ports}
  } elseif {[dict exists $registers [string range $pin 0 [expr {$slash - 1}]]]} {
    set kinds {pins registers}
  } else {
    set kinds {pins}
  }
  foreach kind $kinds {
    lassign [dict get $counts $kind] hits total
    dict set counts $kind [list [expr {$hits + $matched}] [expr {$total + 1}]]
  }
  if {!$matched && $example eq ""} {
    set example $pin
  }
}
puts $figures "activity_scope $::env(OWN_VCD_SCOPE)"
puts $figures "activity_window_ps $begin $end"
puts $figures "annotated_pins [dict get $counts pins]"
puts $figures "annotated_register_pins [dict get $counts registers]"
puts $figures "annotated_ports [dict get $counts ports]"
if {$example ne ""} {
  puts $figures "unannotated_example $example"
}

# cell power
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
puts $figures "cell_power_source activity"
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
