# neman_corr repair on the routed database, in two rounds
# The first round (flow/common/eco.tcl) reads the clock nets it pads, and the
# cells it adds, without their wires. In a trial on neman_corr-7 an aiding input
# whose capture leaf had been padded came out at -0.018 ns of hold at the fast
# corner after a round at 0.12 ns. So the routed result is extracted again, and
# hold and setup are repaired a second time with every clock net routed.
source $::env(FLOW_COMMON)/eco.tcl

# Second round
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco2.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $::env(RESULTS_DIR)/5_4_eco2.spef
eco_figures "second round before"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -skip_gate_cloning \
    -match_cell_footprint -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning \
    -match_cell_footprint -verbose
eco_figures "second round repaired"

# New and resized cells legalised, every other cell held
set moved {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } else {
        lappend moved $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Every signal wire routed again, as in the first round (DRT-1010)
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 971 "eco second round: [llength $moved] cells new, resized or moved, $destroyed nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco2_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log
if {![design_is_routed]} {
    error "eco second round: design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
