# Standard-cell power of the flat design by group and region, for checks/power_breakdown.py

# design, parasitics and the run's activity, loaded as the idle-power check loads them
set ::env(POWER_STEP) power
source [file join [file dirname [info script]] idle_power.tcl]
set scene [sta::cmd_scene]

# regional gates
set gate_region [dict create]
foreach region {ch0 ch1 ch2 ch3 maps est} {
    set found [get_cells -quiet -filter "is_clock_gate==1" u_gates/u_gate_$region/*]
    if {[llength $found] != 1} {
        error "[llength $found] clock gates under u_gates/u_gate_$region, expected 1"
    }
    dict set gate_region [get_full_name $found] [expr {[string match ch* $region] ? "u_$region" : $region}]
}

set registers [dict create]
foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory]} {
        dict set registers [get_full_name $cell] 1
    }
}

# Clock network
# Each clock's nets are followed from its port through buffers, inverters and gates.
# Every cell passed records the region of the last regional gate above it (ungated
# before one) and the cell that drives its clock.
set clock_cell [dict create]
set clock_sink [dict create]
set clock_other [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $port]]
        if {[llength $net] != 1} {
            error "no net at clock port [get_full_name $port]"
        }
        lappend queue [list $net ungated [get_name $clock] ""]
    }
}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net region root parent
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {[llength $inner] != 1} {
                error "no net inside [get_full_name $pin]"
            }
            lappend queue [list $inner $region $root $parent]
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[get_property $cell is_memory] || [dict exists $registers $name]} {
            if {![get_property $pin is_register_clock]} {
                error "$root reaches [get_full_name $pin], which is not a clock pin"
            }
            dict set clock_sink $name [list $region $root]
            continue
        }
        if {[dict exists $gate_region $name]} {
            set below [dict get $gate_region $name]
        } elseif {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set below $region
        } else {
            dict set clock_other $name [list $region $root]
            continue
        }
        if {[dict exists $clock_cell $name]} {
            error "$name is reached twice on the clock network"
        }
        dict set clock_cell $name [list $below $root $parent]
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            set next [get_nets -quiet -of_objects $output]
            if {[llength $next]} {
                lappend queue [list $next $below $root $name]
            }
        }
    }
}

# Trunk: core_clk cells that lead to a regional gate
set feeds_gate [dict create]
dict for {gate region} $gate_region {
    set name [lindex [dict get $clock_cell $gate] 2]
    while {$name ne ""} {
        dict set feeds_gate $name 1
        set name [lindex [dict get $clock_cell $name] 2]
    }
}

# Group of every leaf cell
# Padding cells carry the names that the top's clock scripts give them; the last
# buffer of each padding chain drives the padded leaves and is listed apart.
set partitions [get_cells -filter "ref_name==corr_channel" *]
set leaf_cells [get_cells -quiet -filter "is_hierarchical==0" *]
foreach partition $partitions {
    lappend leaf_cells {*}[get_cells -quiet -filter "is_hierarchical==0" [get_full_name $partition]/*]
}
set group [dict create]
set region [dict create]
foreach cell $leaf_cells {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set level [expr {[regexp {^(u_ch[0-9])/} $name -> partition] ? "partition" : "top"}]
    if {[get_property $cell is_memory]} {
        set kind sram
    } elseif {[dict exists $gate_region $name]} {
        set kind gate_regional
    } elseif {[dict exists $clock_cell $name]} {
        lassign [dict get $clock_cell $name] below root
        if {[get_property $cell is_clock_gate]} {
            set kind gate_leaf_$level
        } elseif {[regexp {^clk_(eco_)?pad_[0-9]+$} $name]} {
            set kind [expr {$master eq "sg13g2_buf_8" ? "padding_end" : "padding_delay"}]
        } elseif {[string match sg13g2_dlygate* $master]
                  || ([string match clk_trunk_buf_* $name] && $master ne "sg13g2_buf_16")} {
            set kind padding_delay
        } elseif {[dict exists $feeds_gate $name]
                  || ([string match clk_trunk_buf_* $name] && $below eq "ungated")} {
            set kind trunk
        } elseif {$level eq "partition"} {
            set kind tree_partition
        } elseif {$root ne "core_clk"} {
            set kind tree_other_clocks
        } elseif {$below eq "ungated"} {
            set kind tree_ungated
        } elseif {[string match u_ch* $below]} {
            set kind tree_partition_lines
        } else {
            set kind tree_$below
        }
    } elseif {[dict exists $registers $name]} {
        set kind register
    } else {
        set kind combinational
    }
    dict set group $name $kind

    # region, where the clock network or the hierarchy decides it
    if {$level eq "partition"} {
        dict set region $name $partition
    } elseif {[dict exists $clock_cell $name]} {
        dict set region $name [lindex [dict get $clock_cell $name] 0]
    } elseif {[dict exists $clock_sink $name]} {
        dict set region $name [lindex [dict get $clock_sink $name] 0]
    }
}

# Region of the rest of the top
# Logic takes the region of the nearest register or SRAM that it feeds, and logic
# that feeds a partition's port belongs to the ungated top. What feeds neither
# (output buffers, antenna diodes) takes its driver's region.
set queue {}
dict for {name value} $clock_sink {
    if {![string match u_ch?/* $name]} {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
            if {![get_property $pin is_register_clock]} {
                lappend queue [list [get_nets -quiet -of_objects $pin] [lindex $value 0]]
            }
        }
    }
}
foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition -filter "direction==input"] {
        lappend queue [list [get_nets -quiet -of_objects $pin] ungated]
    }
}
while {[llength $queue]} {
    set next {}
    foreach entry $queue {
        lassign $entry net here
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[get_property $driver is_hierarchical]} {
                continue
            }
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $region $name]} {
                continue
            }
            dict set region $name $here
            foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
                lappend next [list [get_nets -quiet -of_objects $input] $here]
            }
        }
    }
    set queue $next
}

set queue {}
foreach port [get_ports -filter "direction==input"] {
    lappend queue [list [get_nets -quiet [get_full_name $port]] ungated]
}
foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition -filter "direction==output"] {
        lappend queue [list [get_nets -quiet -of_objects $pin] ungated]
    }
}
foreach cell [get_cells -filter "is_hierarchical==0" *] {
    set name [get_full_name $cell]
    if {[dict exists $region $name]} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            lappend queue [list [get_nets -quiet -of_objects $output] [dict get $region $name]]
        }
    }
}
while {[llength $queue]} {
    set next {}
    foreach entry $queue {
        lassign $entry net here
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[get_property $load is_hierarchical]} {
                continue
            }
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {[dict exists $region $name]} {
                continue
            }
            dict set region $name $here
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                lappend next [list [get_nets -quiet -of_objects $output] $here]
            }
        }
    }
    set queue $next
}

set unplaced {}
foreach cell $leaf_cells {
    if {![dict exists $region [get_full_name $cell]]} {
        lappend unplaced [get_full_name $cell]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] cells in no region: [lrange $unplaced 0 9]"
}

# Power of every cell with the run's activity
set power [dict create]
foreach cell $leaf_cells {
    dict set power [get_full_name $cell] [sta::instance_power $cell $scene]
}
set design [sta::design_power $scene]

# Clock-pin share of the registers
# A second pass holds every net off the clock network at its duty with no
# transitions. A register's internal power is then what its clock pin takes at the
# same slew and state probabilities, since its other pins no longer switch.
set clock_drivers [dict create]
dict for {name value} $clock_cell {
    foreach output [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"] {
        dict set clock_drivers [get_full_name $output] 1
    }
}
# Every duty is read before the first is set, since each change makes the next
# read propagate the whole design's activity again.
# Clock nets keep their own activity, set again because a leaf gate's output
# would otherwise follow its held enable.
set held {}
set kept {}
foreach cell $leaf_cells {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {[dict exists $clock_cell [get_full_name $cell]]} {
        foreach output $outputs {
            lappend kept $output {*}[lrange [get_property $output activity] 0 1]
        }
        continue
    }
    foreach output $outputs {
        lappend held $output [lindex [get_property $output activity] 1]
    }
}
set held_ports {}
foreach port [get_ports -filter "direction==input"] {
    lassign [get_property $port activity] density duty origin
    if {$origin ne "clock"} {
        lappend held_ports $port $duty
    }
}
foreach {pin duty} $held {
    set_power_activity -pins $pin -density 0 -duty $duty
}
# the activity property reads per second, while set_power_activity takes per ns
foreach {pin density duty} $kept {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
foreach {port duty} $held_ports {
    set_power_activity -input_ports $port -density 0 -duty $duty
}

# Report
set out [open $::env(POWER_BREAKDOWN) w]
puts $out "design [join $design]"
puts $out "held [expr {[llength $held] / 2}] pins [expr {[llength $held_ports] / 2}] ports"
foreach cell $leaf_cells {
    set name [get_full_name $cell]
    set clock_pin 0.0
    if {[dict get $group $name] eq "register"} {
        set clock_pin [lindex [sta::instance_power $cell $scene] 0]
    }
    set after {}
    if {[dict exists $clock_cell $name]} {
        set after [lindex [sta::instance_power $cell $scene] 3]
    }
    puts $out "cell $name [get_property $cell ref_name] [dict get $group $name] [dict get $region $name] [join [dict get $power $name]] $clock_pin $after"
}
puts $out "end [llength $leaf_cells]"
close $out
