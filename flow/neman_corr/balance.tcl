# neman_corr after the clock tree: early leaves and partitions padded into one window

# The tree builder builds the tree behind each clock gate on its own and ignores the
# partitions' inner latency, so its leaves spread over about 1 ns. Early leaves are
# padded with delay cells after a driver, as high in the tree as the window allows, so
# that one chain serves a whole early branch (a gate's subtree, or a partition's line).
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
    variable range
    variable children
    variable sinks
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

        # The clock tree from the core_clk port: each net's leaf pins with their earliest
        # and latest arrival, and the nets that buffers, inverters and gates drive from it
        set kinds [dict create]
        set leaves [dict create]
        set children [dict create]
        set sinks [dict create]
        set root [[$block findBTerm core_clk] getNet]
        set queue [list $root]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            dict set children $net {}
            dict set sinks $net {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {[get_property $pin is_register_clock]} {
                    if {[$inst isBlock] && $master ne $partition_master && !$balance::memories} continue
                    set arrival [get_property $pin arrival_max_rise]
                    if {$master eq $partition_master} {
                        dict set leaves $iterm [list [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]]
                    } else {
                        dict set leaves $iterm [list $arrival $arrival]
                    }
                    dict lappend sinks $net $iterm
                    continue
                }
                if {![dict exists $kinds $master]} {
                    set cell [get_cells [$inst getName]]
                    dict set kinds $master [expr {[get_property $cell is_clock_gate] ? "gate"
                        : [get_property $cell is_buffer] || [get_property $cell is_inverter] ? "buffer" : "other"}]
                }
                set kind [dict get $kinds $master]
                if {$kind eq "other" || ($kind eq "gate" && ![get_property $pin is_clock])} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        dict lappend children $net [$output getNet]
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        set range [dict create]
        balance::span $root $leaves
        lassign [dict get $range $root] earliest latest
        set floor [expr {$latest - $window}]
        utl::info FLW 996 [format "pass %d: leaves %.3f to %.3f ns, floor %.3f ns" $pass $earliest $latest $floor]

        set before $balance::count
        set padded [balance::descend $root $floor $latest $leaves]
        utl::info FLW 997 "pass $pass: $padded clock nets padded with [expr {$balance::count - $before}] cells"
        if {$padded == 0} {
            break
        }
    }
    if {$estimate} {
        unset_propagated_clock [get_clocks core_clk]
        detailed_placement
    }
}

# Earliest and latest leaf below each net
proc balance::span {net leaves} {
    variable range
    variable children
    variable sinks
    set low 1e9
    set high -1e9
    foreach iterm [dict get $sinks $net] {
        lassign [dict get $leaves $iterm] first last
        set low [expr {min($low, $first)}]
        set high [expr {max($high, $last)}]
    }
    foreach child [dict get $children $net] {
        lassign [balance::span $child $leaves] first last
        set low [expr {min($low, $first)}]
        set high [expr {max($high, $last)}]
    }
    dict set range $net [list $low $high]
    return [list $low $high]
}

# A net whose leaves all lie early is padded whole, once for all of them, where that
# keeps its latest leaf within the window. Otherwise its own sinks are padded as a
# group where they are early, and its branches are judged in turn.
proc balance::descend {net floor latest leaves} {
    variable range
    variable children
    variable sinks
    lassign [dict get $range $net] low high
    if {$low > 1e8} {
        return 0
    }
    set need [expr {$floor + 0.10 - $low}]
    if {$low < $floor && $need >= 0.10 && $need <= $latest - $high} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads $iterm
            }
        }
        balance::pad $net $loads $need
        return 1
    }
    set padded 0
    set own [dict get $sinks $net]
    if {[llength $own] > 0} {
        set first 1e9
        set last -1e9
        foreach iterm $own {
            lassign [dict get $leaves $iterm] low_sink high_sink
            set first [expr {min($first, $low_sink)}]
            set last [expr {max($last, $high_sink)}]
        }
        set need [expr {min($floor + 0.10 - $first, $latest - $last)}]
        if {$first < $floor && $need >= 0.10} {
            balance::pad $net $own $need
            incr padded
        }
    }
    foreach child [dict get $children $net] {
        incr padded [balance::descend $child $floor $latest $leaves]
    }
    return $padded
}
