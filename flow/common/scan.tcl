# Scan flops and test enables

# Instances whose master matches a pattern
proc insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The net behind an input port
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 911 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Move an input pin onto a net; a tie cell left driving nothing goes
proc move_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old eq "NULL"} return
    set loads 0
    set ties {}
    foreach other [$old getITerms] {
        if {[$other isOutputSignal]} {
            lappend ties [$other getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach tie $ties {
            if {[string match *tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $old
    }
}

# Swap every flop for its scan twin, and drive every scan and clock-gate test
# enable (SCE on both kinds of cell) from the scan enable port. Chains are
# stitched after placement, so the scan data inputs stay open until then.
proc insert_scan {enable_port gate_cell} {
    scan_replace
    set enable [port_net $enable_port]
    set count 0
    foreach inst [concat [insts_of sg13g2_sdf*] [insts_of $gate_cell]] {
        move_pin [$inst findITerm SCE] $enable
        incr count
    }
    utl::info FLW 910 "scan: [llength [insts_of sg13g2_sdf*]] scan flops,\
        [llength [insts_of sg13g2_df*]] plain flops, [llength [insts_of $gate_cell]] clock gates,\
        $count test enables on $enable_port"
    if {[llength [insts_of sg13g2_df*]]} {
        utl::error FLW 912 "flops left without scan: [llength [insts_of sg13g2_df*]]"
    }
}

# Flops of one clock, in serpentine order over bands of band_height um
proc serpentine {insts band_height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    # lsort is stable, so sorting by band keeps the order along each band
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $ordered {lindex $entry 2}]
}

# One chain from a scan_in port through the flops to a scan_out port
proc stitch_chain {chain insts} {
    set block [ord::get_db_block]

    # A chain must not end on a synchroniser's first stage, which would reach the port
    # unsynchronised. The stages of one synchroniser sit together, so the last flop
    # that is no first stage moves to the tail.
    set last [llength $insts]
    while {$last > 0 && [string match */stage1* [[lindex $insts [expr {$last - 1}]] getName]]} {
        incr last -1
    }
    if {$last == 0} {
        utl::error FLW 988 "scan chain $chain holds only synchroniser first stages"
    }
    if {$last < [llength $insts]} {
        set tail [lindex $insts [expr {$last - 1}]]
        set insts [concat [lreplace $insts [expr {$last - 1}] [expr {$last - 1}]] [list $tail]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $insts {
        move_pin [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
            [$inst findITerm Q] connect $previous
        }
    }

    # the tail replaces the tie that held scan_out in the RTL
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set old [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    utl::info FLW 985 "scan chain $chain: [llength $insts] flops"
}

# Ports were buffered before the chains existed, so theirs go in now. The
# stitching edited nets behind the estimator's back, so it runs again first.
proc buffer_chain_ports {chains} {
    estimate_parasitics -placement
    foreach chain $chains {
        buffer_port "scan_in\[$chain\]"
        buffer_port "scan_out\[$chain\]"
    }
}

# A buffer on a port's net, placed at the pin or the nearest point of the core
proc buffer_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    set buffer_name [string map {[ _ ] {}} $name]_buffer
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {[$bterm getIoType] eq "OUTPUT"} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_ports $name] -buffer_name $buffer_name \
            -location $location
    } else {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] -buffer_name $buffer_name \
            -location $location
    }
}
