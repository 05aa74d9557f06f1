# Nets across the partitions' edges on the routed top, against the port context
# the partition is signed off with (constraints/corr_channel.sdc): the load on
# each partition output and the transition at each partition input, slow corner,
# with sign-off's extraction. Every net that crosses an edge is judged.
#   BOUNDARY_ODB, BOUNDARY_SPEF            top database and its slow extraction
#   BOUNDARY_CHANNEL_LIB                   the partition's slow view
#   BOUNDARY_OUT_PF, BOUNDARY_SCAN_OUT_PF  loads of functional and scan outputs (pF)
#   BOUNDARY_IN_NS                         transition at inputs but the clock (ns)
#   BOUNDARY_TABLE                         where the table by port group goes

proc fail {message} {
    puts "FAIL partition_boundary: $message"
    exit 1
}
foreach name {BOUNDARY_ODB BOUNDARY_SPEF BOUNDARY_CHANNEL_LIB BOUNDARY_OUT_PF BOUNDARY_SCAN_OUT_PF BOUNDARY_IN_NS BOUNDARY_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib $::env(BOUNDARY_CHANNEL_LIB)] {
    if {![file readable $lib] || [catch {read_liberty $lib} message]} {
        fail "cannot read Liberty $lib"
    }
}
if {![file readable $::env(BOUNDARY_ODB)] || [catch {read_db $::env(BOUNDARY_ODB)} message]} {
    fail "cannot read $::env(BOUNDARY_ODB)"
}
set block [ord::get_db_block]
if {[$block getName] ne "neman_corr"} {
    fail "$::env(BOUNDARY_ODB) holds no neman_corr block"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set root [file normalize [file join [file dirname [info script]] ..]]
if {[catch {read_sdc $root/constraints/neman_corr.sdc} message]} {
    fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]
if {![file readable $::env(BOUNDARY_SPEF)] || [catch {read_spef $::env(BOUNDARY_SPEF)} message]} {
    fail "cannot read $::env(BOUNDARY_SPEF)"
}

set scene [sta::cmd_scene]
set judged 0
set over 0
set groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_channel"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set port [[$iterm getMTerm] getName]
        if {$port eq "clk"} continue
        set name "[$inst getName]/$port"
        set group [regsub {\[[0-9]+\]$} $port {}]
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            fail "no timing net for $name"
        }
        switch [[$iterm getMTerm] getIoType] {
            OUTPUT {
                set figure [expr {1e12 * [$sta_net capacitance $scene max]}]
                set limit [expr {$group eq "scan_out" ? $::env(BOUNDARY_SCAN_OUT_PF) : $::env(BOUNDARY_OUT_PF)}]
                set unit pF
            }
            INPUT {
                set pin [sta::find_pin $name]
                if {$pin eq "NULL" || $pin eq ""} {
                    fail "no timing pin $name"
                }
                set figure [get_property $pin slew_max]
                set limit $::env(BOUNDARY_IN_NS)
                set unit ns
            }
            default continue
        }
        if {![string is double -strict $figure]} {
            fail "unread figure '$figure' at $name"
        }
        incr judged
        if {$figure > $limit} {
            incr over
            puts [format "over %s %.3f %s against %.3f" $name $figure $unit $limit]
        }
        set key "[[$iterm getMTerm] getIoType] $group"
        if {![dict exists $groups $key] || [lindex [dict get $groups $key] 1] < $figure} {
            set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 0] : 0}]
            dict set groups $key [list $count $figure $name $limit $unit]
        }
        dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
    }
}
set table [open $::env(BOUNDARY_TABLE) w]
puts $table [format "%-7s %-14s %5s %9s %9s  %s" direction group nets worst limit "worst pin"]
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count figure name limit unit
    puts $table [format "%-7s %-14s %5d %6.3f %2s %6.3f %2s  %s" {*}$key $count $figure $unit $limit $unit $name]
}
close $table
puts "partition_boundary: $judged partition pins judged, table in $::env(BOUNDARY_TABLE)"
if {$judged == 0} {
    fail "no partition pin found"
}
if {$over > 0} {
    fail "$over of $judged partition pins over the partition's port context"
}
puts "PASS partition_boundary: $judged partition pins within the partition's port context"
