set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$::env(HANDOFF_DB) holds [$block getName], not $design"
}

# Masters with no signal terminal (taps, fill and decaps) are physical only. Tie cells drive logic and stay.
set placed [dict create]
foreach inst [$block getInsts] {
  dict incr placed [[$inst getMaster] getName]
}
set physical {}
set listing [open $::env(HANDOFF_PHYSICAL_LIST) w]
puts $listing "master\tclass\tinstances"
foreach name [lsort [dict keys $placed]] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals && ![$master isBlock]} {
    lappend physical $name
    puts $listing "$name\t[$master getType]\t[dict get $placed $name]"
  }
}
close $listing

# logical netlist without them, physical netlist with every cell and the supplies
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v
puts "$design: [llength [$block getInsts]] instances, [llength $physical] physical-only masters left out of $design.v"
