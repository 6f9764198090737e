set ::detached_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CLOCK_DETACHED_MACROS)} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }

  # unhook the memory clocks until the tree is built, because the tree builder
  # would give them a tree of their own, clocked well before the flops
  lappend ::detached_memory_clocks [list $inst [$net getName]]
  $clock_pin disconnect
}
utl::report "Detached the clock pins of [llength $::detached_memory_clocks] memories"
