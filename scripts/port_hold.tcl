# Hold at an engine's input ports, port by port, on a routed database at one corner.
#
# For each functional input port (the clock and the scan ports left out) it takes the worst hold path from the
# port and writes its endpoint, the endpoint's clock arrival less the port budget's reference arrival, the hold
# buffers on the path and the path's slack. The port budget sets the ports' minimum input delay at 0 against the
# reference register's clock (at_mean_arrival in the sign-off SDC helper), so a capture register clocked later
# than that reference needs that much more data delay, which repair gives as hold buffers.
#
# Inputs (environment): PORT_HOLD_DB, PORT_HOLD_LIBS, PORT_HOLD_SDC, PORT_HOLD_SPEF, PORT_HOLD_OUT
# Output: a table of every port (PORT_HOLD_OUT.ports) and a summary (PORT_HOLD_OUT), each stating the database read.

proc fail {message} {
  puts stderr "port_hold: $message"
  exit 1
}

foreach name {PORT_HOLD_DB PORT_HOLD_LIBS PORT_HOLD_SDC PORT_HOLD_SPEF PORT_HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach library $::env(PORT_HOLD_LIBS) {
  if {![file exists $library]} {
    fail "no library $library"
  }
  read_liberty $library
}
read_db $::env(PORT_HOLD_DB)
set block [ord::get_db_block]
# parasitics first, so that the SDC's port budgets measure the routed tree
read_spef $::env(PORT_HOLD_SPEF)
set ::clock_tree_built 1
source $::env(PORT_HOLD_SDC)
set_propagated_clock [all_clocks]

# the reference pin that the input delays name, chosen again in the same session
set words [at_mean_arrival clk]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  fail "the SDC's helper names no reference register for the port budgets: $words"
}
set reference_name [get_full_name [lindex $words [expr {$at + 1}]]]

proc rise_arrival {pin_name} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin_name]}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at $pin_name"
  }
  return [list $early $late]
}
lassign [rise_arrival $reference_name] reference_early reference_late

set hold_pattern {^hold[0-9]+$}
set rows {}
set unreached 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || [regexp {^(clk|scan_)} $name]} {
    continue
  }
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    incr unreached
    continue
  }
  set path [lindex $paths 0]
  set end_pin [get_full_name [$path pin]]
  set slack [expr {[$path slack] * 1e12}]
  set buffers 0
  foreach point [$path points] {
    set pin [$point pin]
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    set inst [string range $pin_name 0 [expr {$slash - 1}]]
    if {[regexp $hold_pattern $inst] && [string range $pin_name [expr {$slash + 1}] end] eq "Y"} {
      incr buffers
    }
  }
  set end_inst [string range $end_pin 0 [expr {[string last / $end_pin] - 1}]]
  set clock_pin "$end_inst/CLK"
  if {[llength [get_pins -quiet $clock_pin]]} {
    lassign [rise_arrival $clock_pin] early late
    set offset [expr {$early - $reference_early}]
  } else {
    set offset ""
  }
  # the port's distance to its capture register, Manhattan, from the pin's centre to the cell's centre
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set cell_box [[$block findInst $end_inst] getBBox]
  set cx [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
  set cy [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
  set distance [expr {(abs($px - $cx) + abs($py - $cy)) / [$block getDbUnitsPerMicron]}]
  lappend rows [list $name $end_pin $offset $buffers $slack $distance]
}
if {![llength $rows]} {
  fail "no input port has a timed hold path"
}

set out [open $::env(PORT_HOLD_OUT).ports w]
puts $out "# input ports of [$block getName] in $::env(PORT_HOLD_DB): port, endpoint, endpoint clock arrival less\
  the reference's (ps, early), hold buffers on the worst hold path, hold slack (ps), port to register distance (um)"
foreach row $rows {
  lassign $row name end offset buffers slack distance
  puts $out [format "%-28s %-48s %8s %3d %8.1f %8.1f" $name $end \
    [expr {$offset eq "" ? "-" : [format %.1f $offset]}] $buffers $slack $distance]
}
close $out

# summary: buffers on the ports' worst paths, by the capture clock's offset from the reference
set bins {-1000 -10 -5 0 5 10 15 20 1000}
set total 0
set with 0
set offsets {}
foreach row $rows {
  lassign $row name end offset buffers slack distance
  incr total $buffers
  if {$buffers} {
    incr with
  }
  if {$offset ne ""} {
    lappend offsets $offset
  }
}
set sorted [lsort -real $offsets]
set count [llength $sorted]
set mean [expr {$count ? [tcl::mathop::+ {*}$sorted] / $count : 0}]
set out [open $::env(PORT_HOLD_OUT) w]
puts $out "hold at the input ports of [$block getName] in $::env(PORT_HOLD_DB)"
puts $out "reference register $reference_name, clock arrival $reference_early ps (early)"
puts $out "ports timed [llength $rows], with no timed hold path $unreached"
puts $out "hold buffers on the ports' worst hold paths $total, ports with any $with"
puts $out [format "capture clock less the reference (ps): mean %.1f, min %.1f, median %.1f, max %.1f" $mean \
  [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
puts $out [format "%-18s %6s %8s %12s" "offset (ps)" ports buffers "worst slack"]
for {set i 0} {$i < [llength $bins] - 1} {incr i} {
  set low [lindex $bins $i]
  set high [lindex $bins [expr {$i + 1}]]
  set ports 0
  set buffers_in 0
  set worst ""
  foreach row $rows {
    lassign $row name end offset buffers slack distance
    if {$offset eq "" || $offset < $low || $offset >= $high} {
      continue
    }
    incr ports
    incr buffers_in $buffers
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set label [format "%s to %s" [expr {$low == -1000 ? "below" : $low}] [expr {$high == 1000 ? "above" : $high}]]
  puts $out [format "%-18s %6d %8d %12s" $label $ports $buffers_in \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
}

# the same by the port's distance to its capture register
set bins {0 5 10 20 40 80 1000}
puts $out [format "%-18s %6s %8s %12s" "distance (um)" ports buffers "worst slack"]
for {set i 0} {$i < [llength $bins] - 1} {incr i} {
  set low [lindex $bins $i]
  set high [lindex $bins [expr {$i + 1}]]
  set ports 0
  set buffers_in 0
  set worst ""
  foreach row $rows {
    lassign $row name end offset buffers slack distance
    if {$distance < $low || $distance >= $high} {
      continue
    }
    incr ports
    incr buffers_in $buffers
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $out [format "%-18s %6d %8d %12s" [format "%s to %s" $low [expr {$high == 1000 ? "above" : $high}]] $ports \
    $buffers_in [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
}
close $out
