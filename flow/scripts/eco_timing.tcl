set corner $::env(TIMING_CORNER)
set scene [expr {$corner eq "SS" ? "slow" : "fast"}]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# one corner a session, named as the flow names it, because the engine clock check reads arrivals by scene
define_corners $scene
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $scene [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(TIMING_MACRO_LIBS) {
  read_liberty -corner $scene $lib
}
read_db $::env(TIMING_DB)
set block [ord::get_db_block]

# constraints after the parasitics, as in the final timing
read_spef -corner $scene $::env(TIMING_SPEF)
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $scene $::env(TIMING_SPEF)

# the least slack over every path group, since find_timing_paths gives one path a group
proc worst {way args} {
  set paths [find_timing_paths -path_delay $way -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return -
  }
  return [format %.2f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

set out [open $::env(TIMING_OUT) w]
puts $out "worst setup [worst max] hold [worst min]"

# the changed nets, where the layout holds them
set net_file [open $::env(TIMING_NETS)]
foreach name [split [read -nonewline $net_file] \n] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $out "net $name absent"
  } else {
    puts $out "net $name setup [worst max -through $net] hold [worst min -through $net]"
  }
}
close $net_file

# the revision's register, found as the ECO finds it
set found 0
foreach inst [$block getInsts] {
  if {[string match {u_ring.ring_out_data\[0\]*} [string map {\\ ""} [$inst getName]]]} {
    set pin [get_pins [$inst getName]/D]
    puts $out "endpoint [get_full_name $pin] setup [worst max -to $pin] hold [worst min -to $pin]"
    report_checks -path_delay max -to $pin -format full_clock_expanded > $::env(TIMING_OUT).paths
    report_checks -path_delay min -to $pin -format full_clock_expanded >> $::env(TIMING_OUT).paths
    incr found
  }
}
if {$found != 1} {
  error "$found registers u_ring.ring_out_data\[0\]"
}

# port registers of each engine against the top's facing registers, at the slow corner
if {$scene eq "slow"} {
  source [file join [file dirname [info script]] engine_clocks.tcl]
  set tables [engine_clock_table]
  foreach engine [engines $block] {
    set facing [lindex [arrival_spread [facing_registers $engine $::env(ENGINE_EDGE_DEPTH)] slow] 0]
    puts $out [format "engine %s gap %.2f" [$engine getName] [expr {$facing - [engine_port_arrival $engine slow $tables]}]]
  }
}
close $out
puts [exec cat $::env(TIMING_OUT)]
