set folder $::env(HANDOFF_DIR)
set corners [list $::env(HANDOFF_CORNER)]
set failed 0

proc fail {check message} {
  global failed
  puts "FAIL $check: $message"
  incr failed
}

# kit views, then the blocks' own abstracts and timing models
foreach lef $::env(HANDOFF_KIT_LEFS) {
  read_lef $lef
}
foreach design $::env(HANDOFF_BLOCKS) {
  read_lef $folder/$design.lef
  foreach corner $corners {
    read_liberty $folder/${design}_$corner.lib
  }
}

# every block's signal pins, alike in its abstract and in each timing model
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach design $::env(HANDOFF_BLOCKS) {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail lef_$design "$design.lef defines no macro $design"
    continue
  }
  set abstract [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  if {![dict size $abstract]} {
    fail lef_$design "$design.lef gives $design no signal pin"
    continue
  }

  foreach corner $corners {
    set check lib_${design}_$corner
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
      fail $check "${design}_$corner.lib has no cell $design in a library ${design}_$corner"
      continue
    }
    set model [dict create]
    foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
      dict set model [get_name $pin] [get_property $pin direction]
    }
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $abstract {
      if {![dict exists $model $name]} {
        lappend missing $name
      } elseif {[dict get $model $name] ne $direction} {
        lappend turned $name
      }
    }
    dict for {name direction} $model {
      if {![dict exists $abstract $name]} {
        lappend extra $name
      }
    }
    if {[llength $missing] || [llength $extra] || [llength $turned]} {
      fail $check "pins against $design.lef: [llength $missing] missing ([lrange $missing 0 4]),\
        [llength $extra] extra ([lrange $extra 0 4]), [llength $turned] with another direction ([lrange $turned 0 4])"
      continue
    }
    if {![get_property [get_lib_pins ${design}_$corner/$design/clk] is_clock]} {
      fail $check "clk is no clock pin"
      continue
    }
    puts "PASS $check: [dict size $model] signal pins, as in $design.lef"
  }
  # the abstract is read in every corner's session, and reported in the first
  if {[lindex $corners 0] eq "ss"} {
    puts "PASS lef_$design: [format %.3f [expr {[$master getWidth] / double($dbu)}]] x\
      [format %.3f [expr {[$master getHeight] / double($dbu)}]] um, [dict size $abstract] signal pins"
  }
}

if {$failed} {
  error "$failed view checks failed"
}
