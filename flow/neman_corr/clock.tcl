# neman_corr after the clock tree: leaves balanced, constraints again with the tree built, then repair
source [file join [file dirname [info script]] balance.tcl]
balance::run 3 1

# The aiding budget counts from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
repair_timing_helper
detailed_placement
