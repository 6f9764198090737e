# laypnr's hold repair also pads ends that already meet the margin, which took the top's repair after global
# routing on to 1,962 buffers after the worst end had met its margin at 229. The flow's repairs take only the
# ends that miss it.
set ::hold_repair_options {-hold_missed_only}

# on a routed layout a repair moves no cell that it does not change, so that only the changed nets are routed again
set ::routed_repair_options {-skip_cell_moves}

# After the tree, laypnr's setup repair aims 1 to 1.5% of the period past zero for the wires to come, and below
# that it sizes every cell together: an engine at +2.2 ps had 3,864 cells resized, 2,507 of them to SLVT. The
# repair after the tree changes only a few cells at a time, each step timed.
set ::tree_repair_options {-few_cells}

# A routed setup repair that keeps every wire: laypnr swaps cells only for twins of another threshold voltage and
# the same footprint.
set ::setup_swap_options {-sequence vt_swap -match_cell_footprint}
