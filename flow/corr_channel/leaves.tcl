# corr_channel clock branches padded into one window, as high up the tree as each allows

namespace eval leaves {
    variable block [ord::get_db_block]
    variable count 0
    variable prefix clk_leaf_pad
    variable delays {sg13g2_dlygate4sd3_1 0.59 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.09}
    variable sinks {}
}

# Delay cells after the net's driver, ending in a buffer as strong as the tree's that
# takes over the given loads
proc leaves::pad {net loads need} {
    variable block
    variable count
    variable delays
    variable prefix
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
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$count]
        set output [odb::dbNet_create $block ${prefix}_net_$count]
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

# From the pin down, a branch whose flops all land more than window ahead of the
# latest is padded where it leaves the tree, as high up as it can be, so that few
# cells do it, and its parts below are then judged again with that delay added.
# SRAM pins are padded alone to lead the latest flop by about lead.
proc leaves::descend {net shift latest window lead cells} {
    variable sinks
    upvar $cells added
    lassign [span $net] low high memory
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    set need [expr {min($latest - $window + 0.05 - $low, $latest - $high)}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {!$memory && $low < $latest - $window && $need >= 0.08 && [$net getFirstOutput] ne "NULL"} {
        incr added [pad $net $loads $need]
        set shift [expr {$shift + $need}]
    }
    foreach iterm $loads {
        if {[dict exists $sinks $iterm]} {
            lassign [dict get $sinks $iterm] is_memory value
            set value [expr {$value + $shift}]
            if {$is_memory && $value < $latest - $lead - 0.08} {
                incr added [pad [$iterm getNet] [list $iterm] [expr {$latest - $lead - $value}]]
            }
            continue
        }
        set inst [$iterm getInst]
        if {![clock_cell $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                descend [$output getNet] $shift $latest $window $lead added
            }
        }
    }
}

# Flops more than window ahead of the latest are padded, as high up the tree as
# their branch allows, and SRAM pins to lead the latest flop by about lead
proc leaves::balance {window lead} {
    variable block
    measure
    set latest -1e9
    set earliest 1e9
    foreach pin [all_registers -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} {
            set value [get_property $pin arrival_max_rise]
            set latest [expr {max($latest, $value)}]
            set earliest [expr {min($earliest, $value)}]
        }
    }
    utl::info FLW 976 [format "flops %.3f to %.3f ns" $earliest $latest]
    set cells 0
    descend [[$block findBTerm clk] getNet] 0.0 $latest $window $lead cells
    utl::info FLW 977 "$cells cells pad the early branches"
}
