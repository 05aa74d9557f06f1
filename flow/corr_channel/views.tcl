# corr_channel hand-off views, one corner a session
# With several corners loaded, the fast view gets the slow corner's
# clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(VIEWS_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

# Constraints without input drivers, which write_timing_model would count
# into every arc
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(CHANNEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
    source $::env(FLOW_COMMON)/parasitics.tcl
    read_corner_spef $::env(RESULTS_DIR)/$source.spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing view of this session's corner, and the abstract once
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEWS_DIR)/corr_channel_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/corr_channel.lef
}
