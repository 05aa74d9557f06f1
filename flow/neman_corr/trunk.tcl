# neman_corr before the clock tree: core_clk trunk, clock hub and regional lines

# Hooks are sourced inside a procedure, so what the procedures below share is kept in
# the namespace trunk.
namespace eval trunk {
    variable block [ord::get_db_block]
    variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
    variable count 0
    variable pad_delay [dict create]
}

proc trunk::um {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
}

proc trunk::snap_place {inst x y} {
    variable block
    variable dbu
    set master [$inst getMaster]
    set x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set site [[$row getSite] getWidth]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus PLACED
            return
        }
    }
    error "trunk: no row at ([format %.2f $x] um, [format %.2f $y] um) for [$inst getName]"
}

# A buffer right after the net's driver, taking all the net's loads, or those given.
proc trunk::buffer_after {net master x y {loads all}} {
    variable block
    variable count
    incr count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_trunk_buf_$count]
    set output [odb::dbNet_create $block clk_trunk_net_$count]
    $output setSigType CLOCK
    if {$loads eq "all"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            INPUT {$iterm connect $net}
            OUTPUT {$iterm connect $output}
        }
    }
    snap_place $inst $x $y
    return $output
}

proc trunk::arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        error "trunk: $pin has no core_clk arrival"
    }
    return $value
}

# Delay cells after each request's driver until its pin is reached at the target, within
# tol. A request is {net pin target tol x y}. Every pass fills what is still short with the
# delays last seen for each master, starting from upper estimates, and times the result.
proc trunk::pad {requests} {
    variable pad_delay
    set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_4}
    foreach master $masters guess {0.7 0.3 0.2 0.16} {
        if {![dict exists $pad_delay $master]} {
            dict set pad_delay $master $guess
        }
    }
    set reached {}
    for {set pass 0} {$pass < 5} {incr pass} {
        estimate_parasitics -placement
        set added {}
        set index 0
        foreach request $requests {
            lassign $request net pin target tol x y
            set now [arrival $pin]
            dict set reached $pin $now
            set short [expr {$target - $now}]
            set chain {}
            foreach master $masters {
                set delay [dict get $pad_delay $master]
                while {$delay <= $short + $tol && $short > $tol} {
                    lappend chain $master
                    set short [expr {$short - $delay}]
                }
            }
            foreach master $chain {
                set net [buffer_after $net $master $x $y]
            }
            if {[llength $chain]} {
                lappend added [list $pin $now $chain]
            }
            lset requests $index 0 $net
            incr index
        }
        if {[llength $added] == 0} {
            break
        }
        estimate_parasitics -placement
        foreach entry $added {
            lassign $entry pin before chain
            if {[llength [lsort -unique $chain]] == 1} {
                dict set pad_delay [lindex $chain 0] \
                    [expr {max(0.01, ([arrival $pin] - $before) / [llength $chain])}]
            }
        }
    }
    return $reached
}

# Buffers every spacing um along an L (vertical, then horizontal) from (x, y) towards
# (to_x, to_y), the first beside the driver and, with at_end, the last at the far end.
# Returns the last net.
proc trunk::line {net master spacing x y to_x to_y {at_end 0}} {
    set length [expr {abs($to_y - $y) + abs($to_x - $x)}]
    set stages [expr {max(1, int(ceil($length / $spacing)))}]
    set step [expr {$length / $stages}]
    for {set stage 0} {$stage < $stages + $at_end} {incr stage} {
        set along [expr {$stage * $step}]
        set vertical [expr {abs($to_y - $y)}]
        if {$along <= $vertical} {
            set here_x $x
            set here_y [expr {$y + ($to_y > $y ? $along : -$along)}]
        } else {
            set here_x [expr {$x + ($to_x > $x ? 1 : -1) * ($along - $vertical)}]
            set here_y $to_y
        }
        set net [buffer_after $net $master $here_x $here_y]
    }
    return $net
}

proc trunk::clock_nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [get_cells [[$iterm getInst] getName]]
        if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[clock_nets_below [$output getNet]]
                }
            }
        }
    }
    return $nets
}

# Clock wires as they are routed, from Metal3 up. Against global routing, the
# platform's clock estimate (2.49 ohm/um) put the leaves 0.100 ns rms off their place
# relative to the latest leaf, and Metal3 with Metal4 0.043 ns (runs/top_tree.rst).
set_wire_rc -clock -layers {Metal3 Metal4}

set block $trunk::block
set spacing 250.0
set trunk_master sg13g2_buf_16

# port, partitions and hub
set port [$block findBTerm core_clk]
set box [$port getBBox]
set port_x [trunk::um [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_y [trunk::um [expr {([$box yMin] + [$box yMax]) / 2}]]
set die [$block getDieArea]
set middle [trunk::um [expr {([$die xMin] + [$die xMax]) / 2}]]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 4} {
    error "trunk: [llength $partitions] partitions with a clk pin, 4 expected"
}

# The bend column lies between the west partitions' pin edge and the east ones'. The hub
# sits at its foot, just south of the lower west partition, where it meets the southwest
# region.
set west_edge 0.0
set east_edge [trunk::um [$die xMax]]
set foot [trunk::um [$die yMax]]
foreach inst $partitions {
    set box [$inst getBBox]
    if {[trunk::um [$box xMax]] <= $middle} {
        set west_edge [expr {max($west_edge, [trunk::um [$box xMax]])}]
        set foot [expr {min($foot, [trunk::um [$box yMin]])}]
    } else {
        set east_edge [expr {min($east_edge, [trunk::um [$box xMin]])}]
    }
}
set hub_x [expr {($west_edge + $east_edge) / 2.0}]
set hub_y [expr {$foot - 30.0}]
utl::info FLW 990 [format "clock hub at (%.1f, %.1f) um, %.0f um from core_clk at (%.1f, %.1f)" \
    $hub_x $hub_y [expr {abs($hub_x - $port_x) + abs($hub_y - $port_y)}] $port_x $port_y]

# regional gates and their enable registers
set registers [all_registers -cells]
set gates {}
foreach region {ch0 ch1 ch2 ch3 maps est} {
    set found {}
    foreach cell [get_cells -quiet u_gates/u_gate_$region/*] {
        if {[get_property $cell is_clock_gate]} {
            lappend found [$block findInst [get_full_name $cell]]
        }
    }
    if {[llength $found] != 1} {
        error "trunk: [llength $found] clock gates under u_gates/u_gate_$region"
    }
    dict set gates $region [lindex $found 0]
}

# Each gate's enable path back to its register, through buffers and inverters. The maps and
# estimator gates take their register's input as well as its output, so one logic cell may
# stand between GATE and the register, which then sits on one of its inputs.
proc trunk::enable_cells {gate registers} {
    set cells [trunk::enable_path [$gate findITerm GATE] $registers 1]
    if {[llength $cells] == 0} {
        error "trunk: no enable register found for [$gate getName]"
    }
    return $cells
}

proc trunk::enable_path {iterm registers logic} {
    set cells {}
    for {set step 0} {$step < 8} {incr step} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set cell [get_cells [$inst getName]]
        lappend cells $inst
        if {[lsearch -exact $registers $cell] >= 0} {
            return $cells
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            if {!$logic} {
                return {}
            }
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    set rest [trunk::enable_path $candidate $registers 0]
                    if {[llength $rest] > 0 && [string match u_gates/* [[lindex $rest end] getName]]} {
                        return [concat $cells $rest]
                    }
                }
            }
            return {}
        }
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                set iterm $candidate
            }
        }
    }
    return {}
}

# Gates in one row at the hub, west partitions' gates to the west, each with its enable
# path in the rows above.
set gate_pitch 12.0
set row_height [trunk::um [[[lindex [$block getRows] 0] getSite] getHeight]]
set slot 0
set placed {}
foreach region {ch0 ch1 maps est ch2 ch3} {
    set gate [dict get $gates $region]
    set x [expr {$hub_x + ($slot - 2.5) * $gate_pitch}]
    trunk::snap_place $gate $x $hub_y
    set level 1
    foreach inst [trunk::enable_cells $gate $registers] {
        if {[lsearch -exact $placed $inst] < 0} {
            trunk::snap_place $inst $x [expr {$hub_y + $level * $row_height}]
            lappend placed $inst
        }
        incr level
    }
    incr slot
}

# Trunk: core_clk's loads go to the hub's net, a buffer every spacing um on the way
set port_net [$port getNet]
set hub_net [trunk::line $port_net $trunk_master $spacing $port_x [expr {$port_y + 10.0}] \
    $hub_x [expr {$hub_y - $row_height}] 1]

# At the hub, the gates hang on the trunk's end and the ungated leaves on a buffer of
# their own, so that the gates see one short net.
set gate_clocks {}
foreach region [dict keys $gates] {
    lappend gate_clocks [[dict get $gates $region] findITerm CLK]
}
set ungated {}
foreach iterm [$hub_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $gate_clocks $iterm] < 0} {
        lappend ungated $iterm
    }
}
set free_net [trunk::buffer_after $hub_net $trunk_master $hub_x [expr {$hub_y - $row_height}] $ungated]
estimate_parasitics -placement
set_propagated_clock [get_clocks core_clk]

# Regional lines to the partitions' clk pins, padded at the hub to the latest of them
set lines {}
foreach region {ch0 ch1 ch2 ch3} {
    set gate [dict get $gates $region]
    set net [[$gate findITerm GCLK] getNet]
    set partition ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set partition [$iterm getInst]
        }
    }
    if {$partition eq "" || [llength [$net getITerms]] != 2} {
        error "trunk: [$gate getName] does not drive one partition alone"
    }
    set box [[$partition findITerm clk] getBBox]
    set pin_x [trunk::um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [trunk::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [$gate getLocation] gate_x gate_y
    set start_x [trunk::um $gate_x]
    set start_y [expr {[trunk::um $gate_y] - $row_height}]
    trunk::line $net $trunk_master $spacing $start_x $start_y $pin_x $pin_y
    dict set lines $region [list $net [$partition getName]/clk $start_x $start_y]
}
estimate_parasitics -placement
set partition_arrival 0.0
dict for {region line} $lines {
    set partition_arrival [expr {max($partition_arrival, [trunk::arrival [lindex $line 1]])}]
}
set requests {}
dict for {region line} $lines {
    lassign $line net pin x y
    lappend requests [list $net $pin $partition_arrival 0.010 $x $y]
}
trunk::pad $requests

# The partitions' own trees, from their slow views
set view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */corr_channel_slow.lib]
set file [open $view]
set text [read $file]
close $file
set inner {}
foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\S\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
        error "trunk: no ${kind}_clock_tree_path in $view"
    }
    lappend inner $value
}
set leaf_arrival [expr {$partition_arrival + 1.05 * [lindex $inner 1]}]
utl::info FLW 992 [format "partition clk pins at %.3f ns, their latest leaves at %.3f ns" $partition_arrival $leaf_arrival]

# Top trees start late enough for their latest leaves to land with the partitions'
# latest. The allowances are each tree's latest leaf after its root, as the tree builder
# made them at this floorplan; balance.tcl pads the early leaves after the tree.
set allowance [dict create free 1.95 maps 2.2 est 1.7]
set roots [dict create free $free_net]
foreach region {maps est} {
    dict set roots $region [[[dict get $gates $region] findITerm GCLK] getNet]
}
set requests {}
set tree_roots {}
dict for {region net} $roots {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set x [trunk::um $x]
    set y [expr {[trunk::um $y] - $row_height}]
    set root [trunk::buffer_after $net $trunk_master $x $y]
    set pin [[[$root getFirstOutput] getInst] getName]/X
    lappend requests [list $net $pin [expr {$leaf_arrival - [dict get $allowance $region]}] 0.020 $x $y]
    lappend tree_roots $root
}
set reached [trunk::pad $requests]
foreach region [dict keys $roots] request $requests {
    set pin [lindex $request 1]
    utl::info FLW 993 [format "%s tree root %s at %.3f ns for %.3f" $region $pin [dict get $reached $pin] [lindex $request 2]]
}
set clock_nets {}
foreach root $tree_roots {
    lappend clock_nets {*}[trunk::clock_nets_below $root]
}

# The sample and host clocks get trees of their own, or their ports drive every
# register of the domain directly
foreach name {l1_clk l5_clk host_clk} {
    lappend clock_nets {*}[trunk::clock_nets_below [[$block findBTerm $name] getNet]]
}

# The trunk is legalised here and then held, since the tree builder would otherwise move
# the roots' buffers to the middle of their sinks, away from the pads at the hub.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_trunk_buf_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
global_connect
estimate_parasitics -placement
set hub_arrival {}
foreach iterm $gate_clocks {
    lappend hub_arrival [trunk::arrival [[$iterm getInst] getName]/CLK]
}
utl::info FLW 995 [format "gate clock pins at %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$hub_arrival] [tcl::mathfunc::max {*}$hub_arrival]]
dict for {region line} $lines {
    utl::info FLW 991 [format "%s at %.3f ns" [lindex $line 1] [trunk::arrival [lindex $line 1]]]
}
unset_propagated_clock [get_clocks core_clk]

# Only the nets below the roots get a tree. CTS_ARGS replaces the stage's own flags, so
# they are repeated. The top's branches reach 1.5 mm from the hub, and a buffer every
# 300 um (against the stage's 100) took 0.4 ns off their latest leaves.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers 300 -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -clk_nets [lmap net $clock_nets {$net getName}]]
utl::info FLW 994 "trunk of $trunk::count cells, [llength $clock_nets] nets left to the tree builder"
