# Flat timing of neman_corr with its four corr_channel partitions, one corner and mode a session
# Reads the final netlists and extracted parasitics that sign-off wrote for each level.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_dir $::env(FLAT_TOP_DIR)
set channel_dir $::env(FLAT_CHANNEL_DIR)
set partitions $::env(FLAT_PARTITIONS)
set failed 0

proc fail {message} {
    puts "FAIL flat_timing $::mode $::corner: $message"
    exit 1
}

# Libraries of the corner
if {![info exists ::env(FLAT_LIBS_$corner)] || [llength $::env(FLAT_LIBS_$corner)] == 0} {
    fail "no libraries given for $corner"
}
foreach lib $::env(FLAT_LIBS_$corner) {
    if {![file readable $lib]} {
        fail "no library $lib"
    }
    read_liberty $lib
}

# Netlists, the top's last so that it links against the channel's module
foreach netlist [list $channel_dir/layout/final.v $top_dir/layout/final.v] {
    if {![file readable $netlist]} {
        fail "no netlist $netlist"
    }
    read_verilog $netlist
}
link_design neman_corr

# Parasitics of the top, then of each partition under its instance
set top_spef $top_dir/parasitics/$corner.spef
set channel_spef $channel_dir/parasitics/$corner.spef
foreach spef [list $top_spef $channel_spef] {
    if {![file readable $spef]} {
        fail "no parasitics $spef"
    }
}
read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $channel_spef
}

# Constraints of the top in this mode, with the trees built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Every driver with a load must carry parasitics. Dummy clock loads and
# unread inputs drive nothing and are left out.
set report $::env(FLAT_OUT)/unannotated_${mode}_$corner.rpt
report_parasitic_annotation -report_unannotated > $report
set unannotated 0
set listed 0
set file [open $report]
set text [read $file]
close $file
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr listed
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
    }
}
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> found] || $found != $listed} {
    fail "could not read $report"
}

# Setup at the slow and typical corners, hold at every corner
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLAT_OUT)/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLAT_OUT)/hold_${mode}_$corner.rpt

set line [format "%s %s setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f), %s unannotated nets" \
    $mode $corner $setup $setup_tns $hold $hold_tns $unannotated]
set problems {}
if {$unannotated > 0} {
    lappend problems "nets without parasitics"
}
if {![string match fast* $corner] && $setup < 0} {
    lappend problems "setup missed"
}
if {$hold < 0} {
    lappend problems "hold missed"
}
if {[llength $problems]} {
    puts "FAIL flat_timing $line: [join $problems {, }]"
    exit 1
}
puts "PASS flat_timing $line"
