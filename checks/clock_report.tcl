# core_clk insertion, skew and regional gate spread; the partition's own tree

# limits (ns)
set limit(insertion) 5.1
set limit(block_skew) 0.8
set limit(partition_skew) 0.5
set limit(gate_spread) 0.150
# The partition's planned tree keeps its flops and clock gates within 0.35 ns,
# while its SRAMs' clock pins may lead them by up to 0.4 ns within the 0.5 ns of
# partition skew, which helps their read paths and input hold at once.
set limit(register_skew) 0.35
set limit(sram_lead) 0.4

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set pdk_root /opt/pdk
if {[info exists ::env(PDK_ROOT)]} {
    set pdk_root $::env(PDK_ROOT)
}
set platform $flow_home/platforms/ihp-sg13g2

set passed 0
set failed 0

proc verdict {ok item figure} {
    if {$ok} {
        puts "PASS clock $item: $figure"
        incr ::passed
    } else {
        puts "FAIL clock $item: $figure"
        incr ::failed
    }
}

proc finish {} {
    puts "clock_report: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

proc give_up {item message} {
    verdict 0 $item $message
    finish
}

proc env_path {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return $default
}

proc fmt {value} {
    return [format %.3f $value]
}

proc show {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return [fmt $value]
    }
    return "-"
}

# corner, database and libraries
set corner slow
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
    set corner $::env(CLOCK_CORNER)
}
if {$corner eq "slow"} {
    set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_corner slow_1p08V_125C
} elseif {$corner eq "fast"} {
    set stdcell_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_corner fast_1p32V_m55C
} else {
    give_up inputs "CLOCK_CORNER '$corner' is neither slow nor fast"
}
set odb [env_path CLOCK_ODB ""]
if {$odb eq "" || ![file readable $odb]} {
    give_up inputs "database '$odb' cannot be read (CLOCK_ODB)"
}
if {![file readable $stdcell_lib]} {
    give_up inputs "no $corner Liberty at $stdcell_lib"
}
read_liberty $stdcell_lib
if {[catch {read_db $odb} message]} {
    give_up inputs "read_db $odb: $message"
}
set block [ord::get_db_block]
set design [$block getName]
if {$design ni {neman_corr corr_channel}} {
    give_up inputs "$odb holds $design, neither neman_corr nor corr_channel"
}

# Macro views: the kit's SRAMs, and the partition's own view from its build.
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
foreach master $macro_masters {
    if {$master eq "corr_channel"} {
        set lib [env_path CLOCK_CHANNEL_LIB $root/build/corr_channel/views/corr_channel_$corner.lib]
    } else {
        set lib $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    if {![file readable $lib]} {
        give_up inputs "no $corner Liberty for $master at $lib"
    }
    read_liberty $lib
}

# constraints, functional mode, tree built
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set sdc [env_path CLOCK_SDC $root/constraints/$design.sdc]
if {[catch {read_sdc $sdc} message]} {
    give_up inputs "read_sdc $sdc: $message"
}
set clock_name [expr {$design eq "corr_channel" ? "clk" : "core_clk"}]
if {[llength [get_clocks -quiet $clock_name]] != 1} {
    give_up inputs "$sdc defines no clock $clock_name"
}
set_propagated_clock [all_clocks]

# parasitics
set spef [env_path CLOCK_SPEF ""]
if {$spef ne ""} {
    if {![file readable $spef] || [catch {read_spef $spef} message]} {
        give_up inputs "read_spef $spef failed"
    }
    set parasitics "SPEF [file tail $spef]"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "clock_report: $design from [file tail $odb], $corner corner, $parasitics"

# sinks: register clock pins, and macro clock pins
set sinks [all_registers -clock_pins -clock $clock_name]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_register_clock] && [lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
}
if {[llength $sinks] == 0} {
    give_up inputs "no $clock_name sinks in $design"
}

# Late (setup) arrivals of the rising edge, with the constraints' derate at both ends
# of every skew figure. Mixing early and late arrivals would count the derate as skew.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set unclocked {}
set register_arrivals {}
set macro_pins {}
foreach pin $sinks {
    set value [arrival $pin]
    if {$value eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        lappend macro_pins [list [get_full_name $pin] $value [get_property $cell ref_name]]
    } else {
        lappend register_arrivals $value
    }
}
verdict [expr {[llength $unclocked] == 0}] sinks \
    "[llength $sinks] sinks, [llength $unclocked] without a $clock_name arrival[expr {[llength $unclocked] ? ", such as [lrange $unclocked 0 2]" : ""}]"
if {[llength $register_arrivals] == 0} {
    give_up inputs "no clocked registers in $design"
}
set register_min [tcl::mathfunc::min {*}$register_arrivals]
set register_max [tcl::mathfunc::max {*}$register_arrivals]
puts "registers: [llength $register_arrivals], arrival [fmt $register_min] to [fmt $register_max] ns"

# Partition level: its own tree, handed to the top and to the trunk report through a
# figures file. The partition's constraints drive clk through sg13g2_buf_4 with no load,
# and arrivals count from the first cell on the clk port's net, where the top's arrival
# at the pin stands in for that driver. Flops and SRAMs are the leaves that the top
# counts. The flops and the clock gates are held to the planned tree's skew, and each
# SRAM to its lead on the earliest flop.
if {$design eq "corr_channel"} {
    set port_arrival ""
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        give_up inputs "no $clock_name port net in $design"
    }
    foreach pin [get_pins -quiet -of_objects [get_nets [[$port getNet] getName]] -filter "direction==input"] {
        set value [arrival $pin]
        if {$value ne "" && ($port_arrival eq "" || $value < $port_arrival)} {
            set port_arrival $value
        }
    }
    if {$port_arrival eq ""} {
        give_up inputs "no timed load on the $clock_name port"
    }
    puts "first cell after the $clock_name port at [fmt $port_arrival] ns"

    # clock gates' clock pins
    set gate_arrivals {}
    foreach cell [get_cells -hierarchical *] {
        if {![get_property $cell is_clock_gate]} {
            continue
        }
        set pin [get_pins -of_objects $cell -filter "is_clock==1"]
        if {[llength $pin] != 1} {
            give_up inputs "clock gate [get_full_name $cell] has [llength $pin] clock pins"
        }
        set value [arrival $pin]
        if {$value eq ""} {
            verdict 0 gates "[get_full_name $pin] has no $clock_name arrival"
            continue
        }
        lappend gate_arrivals [expr {$value - $port_arrival}]
    }
    if {[llength $gate_arrivals] == 0} {
        give_up inputs "no clock gates in $design"
    }

    set flops [lmap value $register_arrivals {expr {$value - $port_arrival}}]
    set flop_min [tcl::mathfunc::min {*}$flops]
    set flop_max [tcl::mathfunc::max {*}$flops]
    set gate_min [tcl::mathfunc::min {*}$gate_arrivals]
    set gate_max [tcl::mathfunc::max {*}$gate_arrivals]
    puts "flops: [llength $flops], [fmt $flop_min] to [fmt $flop_max] ns after clk"
    puts "clock gates: [llength $gate_arrivals], [fmt $gate_min] to [fmt $gate_max] ns after clk"
    set first [expr {min($flop_min, $gate_min)}]
    set last [expr {max($flop_max, $gate_max)}]
    verdict [expr {$last - $first <= $limit(register_skew)}] register_skew \
        "[fmt [expr {$last - $first}]] ns over flops and clock gates, [fmt $first] to [fmt $last] ns after clk, limit $limit(register_skew)"

    set low $flop_min
    set high $flop_max
    foreach entry $macro_pins {
        lassign $entry name value
        set value [expr {$value - $port_arrival}]
        set lead [expr {$flop_min - $value}]
        puts "sram $name [fmt $value] ns after clk, [format %+.3f $lead] ns ahead of the earliest flop"
        verdict [expr {$lead <= $limit(sram_lead)}] sram_lead \
            "$name [format %+.3f $lead] ns ahead of the earliest flop, limit $limit(sram_lead)"
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
    }
    if {[llength $macro_pins] != 2} {
        verdict 0 srams "[llength $macro_pins] SRAM clock pins in $design, 2 expected"
    }
    verdict [expr {$high - $low <= $limit(partition_skew)}] partition_skew \
        "[fmt [expr {$high - $low}]] ns over flops and SRAMs, [fmt $low] to [fmt $high] ns after clk, limit $limit(partition_skew)"
    set out [env_path CLOCK_FIGURES_OUT ""]
    if {$out ne ""} {
        set file [open $out w]
        puts $file [list odb $odb]
        puts $file [list parasitics $parasitics]
        puts $file [list corner $corner]
        puts $file [list insertion_min $low]
        puts $file [list insertion_max $high]
        close $file
    }
    finish
}

# Top level. Each partition's leaves arrive at its clk pin plus the range of its own tree.
set figures [env_path CLOCK_CHANNEL_FIGURES ""]
if {$figures eq "" || ![file readable $figures]} {
    give_up inputs "no partition figures '$figures' (CLOCK_CHANNEL_FIGURES, from the channel's run)"
}
set file [open $figures]
set channel [dict create]
while {[gets $file line] >= 0} {
    dict set channel {*}$line
}
close $file
foreach key {insertion_min insertion_max} {
    if {![dict exists $channel $key] || ![string is double -strict [dict get $channel $key]]} {
        give_up inputs "$figures has no $key"
    }
}
set inner_min [dict get $channel insertion_min]
set inner_max [dict get $channel insertion_max]
if {![dict exists $channel corner] || [dict get $channel corner] ne $corner} {
    give_up inputs "$figures is not from the $corner corner"
}
puts "partition tree: [fmt $inner_min] to [fmt $inner_max] ns after clk ([file tail [dict get $channel odb]])"

set low $register_min
set high $register_max
set partitions 0
foreach entry $macro_pins {
    lassign $entry name value master
    if {$master eq "corr_channel"} {
        incr partitions
        set first [expr {$value + $inner_min}]
        set last [expr {$value + $inner_max}]
        puts "partition $name [fmt $value] ns, leaves [fmt $first] to [fmt $last] ns"
    } else {
        set first $value
        set last $value
        puts "macro $name [fmt $value] ns ([format %+.3f [expr {$value - $register_min}]] ns from the first register)"
    }
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
}
if {$partitions != 4} {
    verdict 0 partitions "$partitions corr_channel clk pins on $clock_name, 4 expected"
}
verdict [expr {$high <= $limit(insertion)}] insertion \
    "[fmt $high] ns at the latest leaf, partitions' own trees included, limit $limit(insertion)"
verdict [expr {$high - $low <= $limit(block_skew)}] block_skew \
    "[fmt [expr {$high - $low}]] ns from [fmt $low] to [fmt $high] ns, limit $limit(block_skew)"

# regional gates and their enables
set gate_names {}
foreach region {ch0 ch1 ch2 ch3 maps est} {
    set cells [get_cells -quiet u_gates/u_gate_$region/*]
    set found {}
    foreach cell $cells {
        if {[get_property $cell is_clock_gate]} {
            lappend found $cell
        }
    }
    if {[llength $found] != 1} {
        verdict 0 gates "[llength $found] clock gates in u_gates/u_gate_$region, 1 expected"
        continue
    }
    lappend gate_names [list $region [get_full_name [lindex $found 0]]]
}

# The maps and estimator gates take their register's input as well as its output, so one
# logic cell may stand between GATE and the register, which then sits on one of its inputs.
proc enable_register {pin {logic 1}} {
    set registers [all_registers -cells]
    for {set step 0} {$step < 8} {incr step} {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[lsearch -exact $registers $cell] >= 0} {
            return $cell
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            if {!$logic} {
                return ""
            }
            foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                set register [enable_register $input 0]
                if {$register ne "" && [string match u_gates/* [get_full_name $register]]} {
                    return $register
                }
            }
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    return ""
}

set gate_arrivals {}
puts [format "%-6s %-32s %9s  %-40s %9s %9s" gate cell "CLK (ns)" "enable register" "CK (ns)" "slack"]
foreach entry $gate_names {
    lassign $entry region name
    set clock_pin [get_pins $name/CLK]
    set enable_pin [get_pins $name/GATE]
    set value [arrival $clock_pin]
    if {$value eq ""} {
        verdict 0 gate_$region "$name/CLK has no $clock_name arrival"
        continue
    }
    lappend gate_arrivals $value
    set register [enable_register $enable_pin]
    set register_name "-"
    set register_arrival ""
    if {$register ne ""} {
        set register_name [get_full_name $register]
        set ck [lindex [get_pins -of_objects $register -filter "is_register_clock==1"] 0]
        set register_arrival [arrival $ck]
    }
    set slack [get_property $enable_pin slack_max]
    puts [format "%-6s %-32s %9.3f  %-40s %9s %9s" $region $name $value $register_name \
        [show $register_arrival] [show $slack]]
    set ok [expr {$register ne "" && [string is double -strict $slack] && $slack >= 0.0 && abs($slack) < 1e6}]
    verdict $ok enable_$region "setup slack [show $slack] ns at $name/GATE from $register_name"
}
if {[llength $gate_arrivals] == 6} {
    set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
    verdict [expr {$spread <= $limit(gate_spread)}] gate_spread \
        "[fmt $spread] ns over the six gates' clock pins ([fmt [tcl::mathfunc::min {*}$gate_arrivals]] to [fmt [tcl::mathfunc::max {*}$gate_arrivals]] ns), limit $limit(gate_spread)"
} else {
    verdict 0 gate_spread "[llength $gate_arrivals] of 6 gate clock pins timed"
}
finish
