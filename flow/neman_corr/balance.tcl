# neman_corr after the clock tree: early leaves and partitions padded into one window

# The tree builder balances gated branches coarsely and ignores the partitions' inner
# latency, so its leaves spread over about 1 ns. Every leaf net that lands early is padded
# with delay cells after its driver, and so is a partition's line if its flops are early.
# Nothing can be made later than the latest leaf, which sets the window.
namespace eval balance {
    variable block [ord::get_db_block]
    variable count 0
    variable delays {sg13g2_dlygate4sd3_1 0.59 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.09}
    variable prefix clk_pad
    variable memories 1
    variable wire_share 0
    variable window 0.60
}

# Delay cells after the net's driver, ending in a buffer that takes over the given loads
proc balance::pad {net loads need} {
    variable block
    variable count
    variable delays
    variable prefix
    variable wire_share
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y

    # On the routed database the new nets have no extraction, so each padded
    # net's loads would read the clock early by their old net's wire. The net
    # that takes them over carries their share of that wire's capacitance.
    if {$wire_share} {
        set sta_net [sta::find_net [$net getName]]
        set wire [expr {[$sta_net capacitance [sta::cmd_scene] max] - [$sta_net pin_capacitance [sta::cmd_scene] max]}]
        set share [expr {1e12 * $wire * [llength $loads] / max(1, [llength [$net getITerms]] - 1)}]
    }
    set chain {}
    set short [expr {$need - 0.10}]
    foreach {master delay} $delays {
        while {$short >= $delay} {
            lappend chain $master
            set short [expr {$short - $delay}]
        }
    }
    lappend chain sg13g2_buf_8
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
    if {$wire_share} {
        set_load [format %.4f $share] [get_nets [$input getName]]
    }
    return [llength $chain]
}

# Clock nets over the fanout limit
# The tree builder leaves some roots with up to 16 children, where the library
# allows 8. Their loads go by place to buffers at the driver, eight at most each.
proc balance::split {} {
    variable block
    variable prefix
    set saved $prefix
    set prefix ${saved}_fanout
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= 8} continue
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            balance::pad $net [lmap entry [lrange $loads $first [expr {$first + $size - 1}]] {lindex $entry 2}] 0.0
        }
        incr split
    }
    set prefix $saved
    utl::info FLW 966 "balance: $split clock nets split for fanout"
    return $split
}

# Leaves more than the window ahead of the latest are padded. Estimated from
# placement after the tree; from the extraction on the routed database, where
# one pass serves.
proc balance::run {passes estimate} {
    variable block
    variable window
    set partition_master corr_channel

    # the partitions' own trees, from their slow views, with the constraints' late derate
    set view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */${partition_master}_slow.lib]
    set file [open $view]
    set text [read $file]
    close $file
    set inner {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\S\s*values\("([0-9.]+)"\)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "balance: no ${kind}_clock_tree_path in $view"
        }
        lappend inner [expr {1.05 * $value}]
    }
    lassign $inner inner_min inner_max

    set_propagated_clock [get_clocks core_clk]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        if {$estimate} {
            estimate_parasitics -placement
        }

        # Leaf nets: each sink's net, with its sinks and their earliest and latest arrival.
        # Where a net also feeds a gate or a buffer, only its sinks move to the padded net.
        set nets [dict create]
        set sinks [all_registers -clock_pins -clock core_clk]
        foreach cell [get_cells -quiet -filter "is_memory==1"] {
            lappend sinks {*}[get_pins -of_objects $cell -filter "is_register_clock==1"]
        }
        foreach pin $sinks {
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            set master [[[$iterm getInst] getMaster] getName]
            if {!$balance::memories && [[$iterm getInst] isBlock] && $master ne $partition_master} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$master eq $partition_master} {
                set first [expr {$arrival + $inner_min}]
                set last [expr {$arrival + $inner_max}]
            } else {
                set first $arrival
                set last $arrival
            }
            set loads [list $iterm]
            if {[dict exists $nets $net]} {
                lassign [dict get $nets $net] low high others
                set first [expr {min($first, $low)}]
                set last [expr {max($last, $high)}]
                lappend loads {*}$others
            }
            dict set nets $net [list $first $last $loads]
        }
        set latest 0.0
        set earliest 1e9
        dict for {net range} $nets {
            set latest [expr {max($latest, [lindex $range 1])}]
            set earliest [expr {min($earliest, [lindex $range 0])}]
        }
        set floor [expr {$latest - $window}]
        utl::info FLW 996 [format "pass %d: leaves %.3f to %.3f ns, floor %.3f ns" $pass $earliest $latest $floor]

        set padded 0
        set cells 0
        dict for {net range} $nets {
            lassign $range first last loads
            if {$first >= $floor} {
                continue
            }
            set need [expr {min($floor + 0.10 - $first, $latest - $last)}]
            if {$need < 0.10} {
                continue
            }
            incr cells [balance::pad $net $loads $need]
            incr padded
        }
        utl::info FLW 997 "pass $pass: $padded leaf nets padded with $cells cells"
        if {$padded == 0} {
            break
        }
    }
    if {$estimate} {
        unset_propagated_clock [get_clocks core_clk]
        detailed_placement
    }
}
