# corr_channel after the clock tree: fanout split, early branches padded into one window, then repair

namespace eval leaves {
    variable block [ord::get_db_block]
    variable count 0
    variable delays {sg13g2_dlygate4sd3_1 0.59 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.09}
    variable sinks {}
}

# Delay cells after the net's driver, ending in a buffer as strong as the tree's that
# takes over the given loads
proc leaves::pad {net loads need} {
    variable block
    variable count
    variable delays
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set chain {}
    set short [expr {$need - 0.10}]
    foreach {master delay} $delays {
        while {$short >= $delay} {
            lappend chain $master
            set short [expr {$short - $delay}]
        }
    }
    lappend chain sg13g2_buf_16
    set input $net
    foreach master $chain {
        incr count
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_leaf_pad_$count]
        set output [odb::dbNet_create $block clk_leaf_pad_net_$count]
        $output setSigType CLOCK
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getIoType] {
                INPUT {$iterm connect $input}
                OUTPUT {$iterm connect $output}
            }
        }
        $inst setOrient [[$driver getInst] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set input $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    return [llength $chain]
}

# Clock nets over the library's fanout limit of 8 get their loads split by place
# between buffers at the driver
proc leaves::split {} {
    variable block
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= 8} continue
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            pad $net [lmap entry [lrange $loads $first [expr {$first + $size - 1}]] {lindex $entry 2}] 0.0
        }
        incr split
    }
    utl::info FLW 975 "leaves: $split clock nets split for fanout"
}

# Clock pins of the flops and SRAMs: whether an SRAM's, and the latest arrival
proc leaves::measure {} {
    variable sinks
    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        set memory [get_property [get_cells -of_objects $pin] is_memory]
        dict set sinks [sta::sta_to_db_pin $pin] [list $memory [get_property $pin arrival_max_rise]]
    }
}

proc leaves::clock_cell {inst} {
    set cell [get_cells [$inst getName]]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]
        || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

# Earliest and latest flop below a clock net, and whether an SRAM hangs on it
proc leaves::span {net} {
    variable sinks
    set low 1e9
    set high -1e9
    set memory 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $sinks $iterm]} {
            lassign [dict get $sinks $iterm] is_memory value
            if {$is_memory} {
                set memory 1
            } else {
                set low [expr {min($low, $value)}]
                set high [expr {max($high, $value)}]
            }
            continue
        }
        if {![clock_cell $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [span [$output getNet]] below_low below_high below_memory
                set low [expr {min($low, $below_low)}]
                set high [expr {max($high, $below_high)}]
                set memory [expr {$memory || $below_memory}]
            }
        }
    }
    return [list $low $high $memory]
}

# From the pin down, each branch whose flops all land more than window ahead of the
# latest is padded once where it leaves the tree, as high up as it can be, so that
# few cells do it. SRAM pins are padded alone to lead that flop by about lead.
proc leaves::descend {net shift latest window lead cells} {
    variable sinks
    upvar $cells added
    lassign [span $net] low high memory
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    set need [expr {min($latest - $window + 0.05 - $low, $latest - $high)}]
    if {!$memory && $low < $latest - $window && $need >= 0.08 && [$net getFirstOutput] ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        incr added [pad $net $loads $need]
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $sinks $iterm]} {
            lassign [dict get $sinks $iterm] is_memory value
            set value [expr {$value + $shift}]
            if {$is_memory && $value < $latest - $lead - 0.08} {
                incr added [pad $net [list $iterm] [expr {$latest - $lead - $value}]]
            }
            continue
        }
        if {![clock_cell $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                descend [$output getNet] $shift $latest $window $lead added
            }
        }
    }
}

# The first pass sets the target, the latest flop as the tree left it, and later
# passes only make up what the first fell short by.
proc leaves::balance {window lead {latest ""}} {
    variable block
    measure
    set last -1e9
    set earliest 1e9
    foreach pin [all_registers -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} {
            set value [get_property $pin arrival_max_rise]
            set last [expr {max($last, $value)}]
            set earliest [expr {min($earliest, $value)}]
        }
    }
    utl::info FLW 976 [format "flops %.3f to %.3f ns" $earliest $last]
    if {$latest eq ""} {
        set latest $last
    }
    set cells 0
    set root [[$block findBTerm clk] getNet]
    descend $root 0.0 $latest $window $lead cells
    utl::info FLW 977 "$cells cells pad the early branches"
    return $latest
}

# The tree's long wires run on the upper layers, which the placement estimate does
# not see, so the branches are timed on a global route, which is routed again
# incrementally after each pass and then thrown away.
leaves::split
detailed_placement
set max_layer [[[ord::get_db_tech] findRoutingLayer [$leaves::block getMaxRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) $max_layer
source [file join [file dirname [info script]] .. common route.tcl]
global_route -congestion_iterations 30
set_propagated_clock [get_clocks clk]
set target ""
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set target [leaves::balance 0.20 0.40 $target]
    detailed_placement
    global_route -end_incremental
}
estimate_parasitics -global_routing
leaves::measure
utl::info FLW 978 [format "after padding: clock pins %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}[lmap {pin entry} $leaves::sinks {lindex $entry 1}]] \
    [tcl::mathfunc::max {*}[lmap {pin entry} $leaves::sinks {lindex $entry 1}]]]
unset_propagated_clock [get_clocks clk]

# Port budgets count from the mean register arrival, which exists only now:
# read the constraints again with the tree built, then repair and legalise.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
