# laypnr's hold repair also pads ends that already meet the margin, which took the top's repair after global
# routing on to 1,962 buffers after the worst end had met its margin at 229. The flow's repairs take only the
# ends that miss it.
set ::hold_repair_options {-hold_missed_only}

# on a routed layout a repair moves no cell that it does not change, so that only the changed nets are routed again
set ::routed_repair_options {-skip_cell_moves}
