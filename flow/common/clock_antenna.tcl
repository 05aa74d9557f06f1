# Antenna repair that leaves clock nets alone
# A diode on a clock net loads one branch of a balanced tree, and once its loads are
# moved to padding it stays behind on the old wire (ANTENNA_36 on neman_corr-11 hung
# 450 um from the net's only remaining load). Clock nets therefore get no diode. They
# route from Metal3 up (antenna.tcl), which keeps their long runs off the lowest layers,
# and in global routing they take jumpers to a higher layer like any other net.

# Every net of the clock networks, from each clock's source through buffers, inverters
# and the clock pins of clock gates
proc ::clock_network_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set term [$block findBTerm [get_full_name $source]]
            if {$term ne "NULL"} {
                lappend queue [$term getNet]
            } else {
                lappend queue [[sta::sta_to_db_pin $source] getNet]
            }
        }
    }
    set nets [dict create]
    set kinds [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![dict exists $kinds $master]} {
                set cell [get_cells [$inst getName]]
                if {[get_property $cell is_clock_gate]} {
                    dict set kinds $master gate
                } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    dict set kinds $master buffer
                } else {
                    dict set kinds $master leaf
                }
            }
            switch [dict get $kinds $master] {
                leaf {
                    continue
                }
                gate {
                    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    if {![get_property $pin is_clock]} {
                        continue
                    }
                }
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $nets]
}

# Diodes that a repair put on clock nets are taken off again, with the wires of their
# nets, which the incremental global route and the next detailed route make anew.
proc ::remove_clock_diodes {} {
    set diodes {}
    foreach net [::clock_network_nets] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes [list [$iterm getInst] $net]
            }
        }
    }
    if {[llength $diodes] == 0} {
        return 0
    }
    global_route -start_incremental
    foreach entry $diodes {
        lassign $entry inst net
        utl::warn FLW 981 "antenna diode [$inst getName] taken off clock net [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbInst_destroy $inst
    }
    global_route -end_incremental
    return [llength $diodes]
}

# In global routing, jumpers go on every net first, clock nets included. The repair
# itself knows no exception, so whatever diodes it puts on clock nets come off after it.
if {[info commands ::grt_repair_antennas] eq ""} {
    rename ::repair_antennas ::grt_repair_antennas
    proc ::repair_antennas {args} {
        if {![grt::have_detailed_routes] && "-diode_only" ni $args && "-jumper_only" ni $args} {
            ::grt_repair_antennas {*}$args -jumper_only
        }
        set result [::grt_repair_antennas {*}$args]
        set removed [::remove_clock_diodes]
        utl::info FLW 980 "antenna repair: $removed diodes taken off clock nets"
        return $result
    }
}
