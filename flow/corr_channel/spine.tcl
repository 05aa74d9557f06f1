# corr_channel before the clock tree: clk spine along the long axis, taps, lag bank branches

# Hooks are sourced inside a procedure, so what the procedures below share is kept in
# the namespace spine.
namespace eval spine {
    variable block [ord::get_db_block]
    variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
    variable count 0
    variable master sg13g2_buf_16
}

proc spine::um {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
}

proc spine::centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc spine::snap_place {inst x y} {
    variable block
    variable dbu
    set x [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2.0)}]
    set y [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            set site [[$row getSite] getWidth]
            set x [expr {max([$box xMin], min($x, [$box xMax] - [[$inst getMaster] getWidth]))}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus PLACED
            return
        }
    }
    error "spine: no row at y [format %.2f [um $y]] um for [$inst getName]"
}

# A buffer on the net that takes the given loads over
proc spine::buffer {net x y loads} {
    variable block
    variable count
    variable master
    incr count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_spine_buf_$count]
    set output [odb::dbNet_create $block clk_spine_net_$count]
    $output setSigType CLOCK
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

proc spine::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc spine::location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    return [centre $box]
}

# Loads split into groups of about equal count, in columns and then rows, each
# given to a buffer at its centroid
proc spine::groups {net loads groups} {
    set points {}
    foreach iterm $loads {
        lappend points [list {*}[location $iterm] $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set columns [expr {max(1, min($groups, round(sqrt($groups * $width / $height))))}]
    set rows [expr {max(1, $groups / $columns)}]
    set nets {}
    set points [lsort -real -index 0 $points]
    set per_column [expr {int(ceil(double([llength $points]) / $columns))}]
    for {set first 0} {$first < [llength $points]} {incr first $per_column} {
        set column [lsort -real -index 1 [lrange $points $first [expr {$first + $per_column - 1}]]]
        set per_row [expr {int(ceil(double([llength $column]) / $rows))}]
        for {set low 0} {$low < [llength $column]} {incr low $per_row} {
            set group [lrange $column $low [expr {$low + $per_row - 1}]]
            set gx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
            set gy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
            lappend nets [buffer $net $gx $gy [lmap point $group {lindex $point 2}]]
        }
    }
    return $nets
}

set block $spine::block
set tap_pitch 200.0
set branch_sinks 144
set cluster 64

# outline, logic rows below the SRAMs and their halo, and the pin
set core [$block getCoreArea]
set core_x0 [spine::um [$core xMin]]
set core_x1 [spine::um [$core xMax]]
set logic_y0 [spine::um [$core yMin]]
set logic_y1 [spine::um [$core yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bottom [[$inst getBBox] yMin]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set bottom [expr {$bottom - [$halo yMin]}]
        }
        set logic_y1 [expr {min($logic_y1, [spine::um $bottom])}]
    }
}
set spine_y [expr {($logic_y0 + $logic_y1) / 2.0}]
set port [$block findBTerm clk]
set port_net [$port getNet]
lassign [spine::centre [$port getBBox]] pin_x pin_y
set inward [expr {$pin_x > ($core_x0 + $core_x1) / 2 ? -1.0 : 1.0}]

# Taps about every tap_pitch um along the axis. A buffer in the middle of each half
# drives its half's taps, each a pair of buffers that serve the sinks north and south
# of the spine, so that every sink's tap is three buffers from the pin and no buffer
# drives more than the library's 8 loads.
set slots [expr {min(4, max(1, int(round(($core_x1 - $core_x0) / 2.0 / $tap_pitch))))}]
set pitch [expr {($core_x1 - $core_x0) / (2.0 * $slots)}]
set quarter [expr {($logic_y1 - $logic_y0) / 4.0}]
utl::info FLW 971 [format "clk spine at y %.1f um, %d taps %.1f um apart, pin at (%.1f, %.1f) um" \
    $spine_y [expr {2 * $slots}] $pitch $pin_x $pin_y]

# Sinks of the pin: flops, leaf clock gates and SRAMs. The root buffer at the pin
# drives the two half buffers and the gates of the lag banks, whose branches are
# deepest, so that their flops are not later than the rest.
set sinks [spine::loads $port_net]
set root_net [spine::buffer $port_net [expr {$pin_x + $inward * 8.0}] $pin_y $sinks]
set tapped {}
foreach iterm $sinks {
    set gclk [[$iterm getInst] findITerm GCLK]
    if {$gclk eq "NULL" || [llength [spine::loads [$gclk getNet]]] <= $branch_sinks} {
        lappend tapped $iterm
    }
}

# Each tap drives its part of the slot's gates and SRAM pins itself, and its flops
# through buffers whose nets the tree builder takes, cluster flops at most on each
set tap_nets {}
set flop_nets {}
for {set side 0} {$side < 2} {incr side} {
    set loads {}
    foreach iterm $tapped {
        set x [lindex [spine::location $iterm] 0]
        if {($x >= ($core_x0 + $core_x1) / 2.0) == $side} {
            lappend loads $iterm
        }
    }
    set half_x [expr {$core_x0 + ($side + 0.5) * $slots * $pitch}]
    set half_net [spine::buffer $root_net $half_x $spine_y $loads]
    for {set slot 0} {$slot < $slots} {incr slot} {
        set index [expr {$side * $slots + $slot}]
        set low [expr {$core_x0 + $index * $pitch}]
        set parts [dict create]
        foreach iterm $loads {
            lassign [spine::location $iterm] x y
            if {($x >= $low || $slot == 0) && ($x < $low + $pitch || $slot == $slots - 1)} {
                dict lappend parts [expr {$y >= $spine_y}] $iterm
            }
        }
        dict for {north part} $parts {
            set tap_x [expr {$low + 0.5 * $pitch}]
            set tap_y [expr {$spine_y + ($north ? $quarter : -$quarter)}]
            set tap_net [spine::buffer $half_net $tap_x $tap_y $part]
            lappend tap_nets $tap_net
            set flops {}
            foreach iterm $part {
                if {[[$iterm getInst] findITerm GCLK] eq "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
                    lappend flops $iterm
                }
            }
            if {[llength $flops]} {
                lappend flop_nets {*}[spine::groups $tap_net $flops [expr {([llength $flops] + $cluster - 1) / $cluster}]]
            }
        }
    }
}

# Lag bank branches: a buffer beside each gate feeds up to eight buffers over parts
# of its bank, and each of those up to eight taps of at most cluster flops
set branch_nets {}
foreach iterm [spine::loads $root_net] {
    set gate [$iterm getInst]
    set gclk [$gate findITerm GCLK]
    if {$gclk eq "NULL"} continue
    lassign [$gate getLocation] gate_x gate_y
    set loads [spine::loads [$gclk getNet]]
    set feed_net [spine::buffer [$gclk getNet] [spine::um $gate_x] [expr {[spine::um $gate_y] + 4.0}] $loads]
    set parts [expr {([llength $loads] + 8 * $cluster - 1) / (8 * $cluster)}]
    foreach part_net [spine::groups $feed_net $loads $parts] {
        set part_loads [spine::loads $part_net]
        lappend branch_nets {*}[spine::groups $part_net $part_loads [expr {([llength $part_loads] + $cluster - 1) / $cluster}]]
    }
    utl::info FLW 972 "[$gate getName]: [llength $loads] flops in $parts parts"
}

# Legalised, then held, since the tree builder would move them to the middle of their
# sinks
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_spine_buf_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# The tree builder builds only below the taps and below the other leaf clock gates.
# CTS_ARGS replaces the stage's own flags, so they are repeated.
set clock_nets [concat $flop_nets $branch_nets]
foreach net $tap_nets {
    foreach iterm [spine::loads $net] {
        set gclk [[$iterm getInst] findITerm GCLK]
        if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
            lappend clock_nets [$gclk getNet]
        }
    }
}
set leaf_spacing 400
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
    -distance_between_buffers $leaf_spacing -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -clk_nets [lmap net $clock_nets {$net getName}]]
utl::info FLW 973 "spine of $spine::count buffers, [llength $clock_nets] nets left to the tree builder"
