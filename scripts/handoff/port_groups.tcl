# Port groups of the block: a bus, or a scalar port, with the scan ports split by the clock of their chain.
# Where the block has a ring clock, its last scan chain is the ring's.
proc port_groups {} {
  set ring_bit -1
  if {[llength [get_ports -quiet ring_clk]]} {
    set ring_bit [expr {[llength [get_ports scan_in*]] - 1}]
  }
  set groups {}
  foreach direction {input output} {
    foreach port [get_ports -filter "direction == $direction" *] {
      set name [get_full_name $port]
      if {$name in {clk ring_clk}} {
        continue
      }
      regexp {^([^\[]+)(\[(\d+)\])?$} $name whole base bus bit
      if {$base in {scan_in scan_out} && $ring_bit >= 0} {
        set base [expr {$bit == $ring_bit ? "$base\[$ring_bit\]" : "$base\[0:[expr {$ring_bit - 1}]\]"}]
      }
      dict lappend groups "$base $direction" $port
    }
  }
  return $groups
}

# the worst slack at each port group, one line a group and check, "-" for a group without a constrained path
proc write_port_slacks {file_name checks} {
  set file [open $file_name w]
  puts $file "group\tdirection\tcheck\tports\tslack_ps\tendpoint"
  dict for {key ports} [port_groups] {
    lassign $key base direction
    foreach check $checks {
      set delay [dict get {setup max hold min} $check]
      set where [expr {$direction eq "input" ? "-from" : "-to"}]
      set ends [find_timing_paths $where $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      set endpoint ""
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $end endpoint]]
        }
      }
      set shown [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
      puts $file "$base\t$direction\t$check\t[llength $ports]\t$shown\t$endpoint"
    }
  }
  close $file
}
