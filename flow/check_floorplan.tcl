# corr_channel placed database and flow settings against the floorplan and scan targets
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set passed 0
set failed 0
proc judge {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Flow settings
judge routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
judge pin_edge_setting [expr {$::env(PIN_EDGE) eq "east"}] "PIN_EDGE is $::env(PIN_EDGE)"
judge sram_orient_setting [expr {$::env(SRAM_ORIENT) eq "R0"}] "SRAM_ORIENT is $::env(SRAM_ORIENT)"
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
judge halo_setting [expr {$halo_x >= 40 && $halo_y >= 40}] "MACRO_PLACE_HALO is $halo_x $halo_y"
judge scan_chain_setting [expr {$::env(SCAN_CHAINS) == 4}] "SCAN_CHAINS is $::env(SCAN_CHAINS)"

# Outline: sized by utilisation, with the pins on a short edge and the plan's
# aspect ratio (1.25 x 0.86 mm) so that two partitions stack in each arm
set aspect [expr {double([$die dx]) / [$die dy]}]
judge outline [expr {$aspect >= 1.35 && $aspect <= 1.55}] [format "%s x %s um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]

# Utilisation: cells and macros over the core, fill, decap and taps aside.
# Placement leaves room for what the tree and repair add.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(UTILISATION_TARGET)
judge utilisation [expr {$utilisation <= $target && $utilisation >= $target - 10}] \
    [format "%.1f%% placed, target %s%% after the tree and repair" $utilisation $target]

# Macros: two partial-sum SRAMs, R0, flush with the north core edge
set srams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] in $::env(SRAM_CELLS)} {
        lappend srams $inst
    }
}
judge sram_count [expr {[llength $srams] == 2 && [llength $macros] == 2}] "[llength $srams] SRAMs of [llength $macros] macros"
foreach inst $srams {
    set box [$inst getBBox]
    judge orient/[$inst getName] [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], pins on the south edge facing the logic"
    judge north_edge/[$inst getName] [expr {[$box yMax] == [$core yMax]}] "top at [um [$box yMax]], core top at [um [$core yMax]]"
    judge fixed/[$inst getName] [$inst isFixed] [$inst getPlacementStatus]
}

# Keep-outs: no cell within the halo of a macro, and no row under it
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x * $dbu}]
    set y0 [expr {[$box yMin] - $halo_y * $dbu}]
    set x1 [expr {[$box xMax] + $halo_x * $dbu}]
    set y1 [expr {[$box yMax] + $halo_y * $dbu}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders [$inst getName]
        }
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
            lappend intruders "row [$row getName]"
        }
    }
}
judge keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells or rows within $halo_x um of a macro [lrange $intruders 0 4]"

# Pins: every signal pin on the east die edge, on a layer no higher than Metal5,
# each interface in one run along the edge
set side {}
set order {}
set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers [[$box getTechLayer] getName] 1
                continue
            }
            if {[$box xMax] != [$die xMax] || $level > $top_layer} {
                lappend side [$bterm getName]
            }
            lappend order [list [$box yMin] [$bterm getName]]
        }
    }
}
judge pin_side [expr {[llength $side] == 0 && [llength $order] > 0}] \
    "[llength $order] signal pins, [llength $side] off the east edge or above $::env(MAX_ROUTING_LAYER) [lrange $side 0 4]"
judge supply_pins [expr {[dict keys $supply_layers] eq "TopMetal1"}] "supply pins on [dict keys $supply_layers]"

proc interface {name} {
    foreach prefix {smp_ ctl_ dft_ sts_} {
        if {[string match $prefix* $name]} {
            return $prefix
        }
    }
    return test
}
set runs {}
set last ""
foreach pin [lsort -integer -index 0 $order] {
    set group [interface [lindex $pin 1]]
    if {$group ne $last} {
        lappend runs $group
        set last $group
    }
}
judge pin_groups [expr {[llength $runs] == [llength [lsort -unique $runs]]}] "south to north: $runs"

# Scan: every flop a scan flop, every scan and gate test enable fed from
# scan_en, and the chain ports of the plan
proc driver_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_buf_* [[[$other getInst] getMaster] getName]]} {
                set next [[[$other getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}
set plain 0
set scan 0
set gates 0
set loose {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $name]} {
        incr plain
    } elseif {[string match sg13g2_sdf* $name] || $name eq $::env(CLOCK_GATE_CELL)} {
        if {[string match sg13g2_sdf* $name]} { incr scan } else { incr gates }
        if {[driver_port [$inst findITerm SCE]] ne "scan_en"} {
            lappend loose [$inst getName]
        }
    }
}
judge scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"
judge test_enables [expr {[llength $loose] == 0}] "[expr {$scan + $gates}] test enables, [llength $loose] not fed from scan_en [lrange $loose 0 4]"
set chain_ports 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $port] ne "NULL"} {
            incr chain_ports
        }
    }
}
judge chain_ports [expr {$chain_ports == 2 * $::env(SCAN_CHAINS)}] "$chain_ports of [expr {2 * $::env(SCAN_CHAINS)}] scan_in and scan_out ports"

# Chains: traced from each scan_out back through buffers and scan flops to its
# own scan_in, together holding every scan flop, lengths within one flop
proc chain_length {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_in\[$chain\]"} {
                return $length
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return -1
        }
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_sdf* [$master getName]] && [[$driver getMTerm] getName] eq "Q"} {
            incr length
            set net [[[$driver getInst] findITerm SCD] getNet]
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return -1
        }
        if {$length > $::scan} {
            return -1
        }
    }
    return -1
}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend lengths [chain_length $chain]
}
set chained [tcl::mathop::+ {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
judge chains [expr {$shortest >= 0 && $chained == $scan && $longest - $shortest <= 1}] \
    "lengths $lengths, $chained of $scan scan flops chained"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
