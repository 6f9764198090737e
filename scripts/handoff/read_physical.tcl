set design $::env(HANDOFF_DESIGN)
set netlist $::env(HANDOFF_NETLIST)

proc stop {message} {
  puts "FAIL physical_$::design: $message"
  error $message
}

# the netlist with every cell and the supplies, linked to the abstracts alone
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $design

# every instance of the layout, fill and taps too
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set placed [exec grep -m 1 {^COMPONENTS [0-9]* ;} $::env(HANDOFF_DEF)]
if {![regexp {COMPONENTS (\d+)} $placed -> components]} {
  stop "no COMPONENTS count in $::env(HANDOFF_DEF)"
}
if {$instances != $components} {
  stop "[file tail $netlist] holds $instances instances and the DEF $components"
}

# every supply pin of every instance on VDD or VSS
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr loose
      }
    }
  }
}
if {$loose} {
  stop "$loose supply pins in [file tail $netlist] are not on VDD or VSS"
}
puts "PASS physical_$design: [file tail $netlist] links with $instances instances, as the DEF, every supply pin on VDD or VSS"
