set platform [lindex $argv 0]

# withdrawn by the memory release
set withdrawn {fakeram7_256x256}

set names {}
foreach lef [lsort [glob -nocomplain $platform/lef/fake*.lef]] {
  set name [file rootname [file tail $lef]]
  set lib $platform/lib/NLDM/$name.lib
  if {$name in $withdrawn || ![file exists $lib]} {
    continue
  }
  lappend names $name
  puts "MACRO_LEF.$name := $lef"
  puts "MACRO_LIB.$name := $lib"
}

if {![llength $names]} {
  puts stderr "no memory views found under $platform"
  exit 1
}
puts "KIT_MACROS := $names"
