# gates with spread registers are split first, so that the branch finds each facing gate's own registers
source [file join [file dirname [info script]] clock_gate_split.tcl]
source [file join [file dirname [info script]] engine_branch.tcl]
