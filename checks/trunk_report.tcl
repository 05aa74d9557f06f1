# Clock trunk report of the routed top, one corner and one mode a session

# limits (ns; diodes a net)
array set limit {
    insertion 5.1
    block_skew 0.8
    partition_skew 0.5
    gate_spread 0.150
    diodes_per_net 0
}
# Clock nets carry no antenna diode. Their routing keeps to the antenna ratio, and the
# flow's antenna repair leaves them alone (flow/common/clock_antenna.tcl). Diodes are
# counted and named apart from other loads, so that a stray one is seen as such.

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
set report ""
set session "trunk_report"

proc say {text} {
    puts $text
    if {$::report ne ""} {
        puts $::report $text
    }
}

proc verdict {ok item figure} {
    if {$ok} {
        puts "PASS trunk $::corner $::mode $item: $figure"
        incr ::passed
    } else {
        set text "FAIL trunk $::corner $::mode $item: $figure"
        puts $text
        if {$::report ne ""} {
            puts $::report $text
        }
        incr ::failed
    }
    return [expr {$ok ? "PASS" : "FAIL"}]
}

proc finish {} {
    say "$::session: $::passed passed, $::failed failed"
    if {$::report ne ""} {
        close $::report
    }
    exit [expr {$::failed > 0 || $::passed == 0}]
}

proc give_up {item message} {
    verdict 0 $item $message
    finish
}

proc env_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fmt {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return [format %.3f $value]
    }
    return "-"
}

# Late arrival of the rising edge, or empty where the pin has none.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# session
set corner [env_value TRUNK_CORNER ""]
set mode [env_value TRUNK_MODE ""]
if {$corner ni {slow fast} || $mode ni {func shift}} {
    set corner [expr {$corner eq "" ? "-" : $corner}]
    set mode [expr {$mode eq "" ? "-" : $mode}]
    give_up inputs "TRUNK_CORNER must be slow or fast and TRUNK_MODE func or shift"
}
set session "trunk_report $corner $mode"
set out [env_value TRUNK_OUT ""]
if {$out ne ""} {
    file mkdir [file dirname $out]
    set report [open $out w]
}

# The bad run tightens a limit, as in TRUNK_LIMITS="gate_spread 0.0". No limit can be relaxed.
foreach {name value} [env_value TRUNK_LIMITS ""] {
    if {![info exists limit($name)] || ![string is double -strict $value] || $value > $limit($name)} {
        give_up inputs "TRUNK_LIMITS '$name $value' does not tighten a limit"
    }
    set limit($name) $value
}

# corner files
if {$corner eq "slow"} {
    set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_corner slow_1p08V_125C
} else {
    set stdcell_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_corner fast_1p32V_m55C
}
set odb [file normalize [env_value TRUNK_ODB $root/build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.odb]]
set spef [env_value TRUNK_SPEF ""]
set view [file normalize [env_value TRUNK_CHANNEL_VIEW $root/build/corr_channel/views/corr_channel_$corner.lib]]
set figures [env_value TRUNK_CHANNEL_FIGURES ""]
foreach {item path} [list database $odb parasitics $spef "standard cells" $stdcell_lib "partition view" $view \
        "partition figures" $figures] {
    if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
        give_up inputs "no $item at '$path'"
    }
}
set spef [file normalize $spef]

say "$corner corner, $mode mode: [file tail $odb], [file tail $spef], [file tail $view]"

if {[catch {read_liberty $stdcell_lib} message]} {
    give_up inputs "read_liberty $stdcell_lib: $message"
}
if {[catch {read_db $odb} message]} {
    give_up inputs "read_db $odb: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne "neman_corr"} {
    give_up inputs "$odb holds [$block getName], not neman_corr"
}

# macro views
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $masters} {
        lappend masters [$master getName]
    }
}
foreach master $masters {
    if {$master eq "corr_channel"} {
        set lib $view
    } else {
        set lib $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    if {![file readable $lib]} {
        give_up inputs "no $corner Liberty for $master at $lib"
    }
    if {[catch {read_liberty $lib} message]} {
        give_up inputs "read_liberty $lib: $message"
    }
}

# Clock network from the core_clk port. A load is a leaf where it is a register or macro
# clock pin; buffers, inverters and clock gates pass the clock on, and a regional gate
# names the region of everything below it. It is traced ahead of the parasitics, so
# that a stray load is named even where the extraction does not hold it.
set regional {}
foreach region {ch0 ch1 ch2 ch3 maps est} {
    dict set regional u_gates/u_gate_$region/u_cell $region
}
set leaf_region [dict create]
set others {}
set diodes [dict create]
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up inputs "no core_clk port net"
}
set queue [list [list [get_nets [[$port getNet] getName]] free]]
set seen [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net region
    if {[dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
            dict set leaf_region [get_full_name $pin] $region
            continue
        }
        set cell [get_cells -of_objects $pin]
        set through $region
        if {[get_property $cell ref_name] eq "sg13g2_antennanp"} {
            dict lappend diodes [get_full_name $net] [get_full_name $pin]
            continue
        }
        if {[get_property $cell is_clock_gate]} {
            if {![get_property $pin is_clock]} {
                lappend others [get_full_name $pin]
                continue
            }
            if {[dict exists $regional [get_full_name $cell]]} {
                if {$region ne "free"} {
                    give_up network "[get_full_name $cell] is clocked behind the $region gate"
                }
                set through [dict get $regional [get_full_name $cell]]
            }
        } elseif {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            lappend others [get_full_name $pin]
            continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            set next [get_nets -quiet -of_objects $output]
            if {[llength $next] == 1 && $next ne "NULL"} {
                lappend queue [list $next $through]
            }
        }
    }
}
set diode_pins [concat {*}[dict values $diodes]]
set most 0
dict for {name pins} $diodes {
    set most [expr {max($most, [llength $pins])}]
}
verdict [expr {[llength $others] == 0 && $most <= $limit(diodes_per_net)}] network \
    "[dict size $leaf_region] leaves below the core_clk port, [llength $others] other loads[expr {[llength $others] ? ", such as [lrange $others 0 2]" : ""}]; [llength $diode_pins] antenna diodes on [dict size $diodes] clock nets[expr {[llength $diode_pins] ? " ([join $diode_pins {, }])" : ""}], limit $limit(diodes_per_net) a net"

# Parasitics must reach every net with a load. Only drivers of unloaded nets, such as
# the tree builder's dummy loads, may stay unannotated.
if {[catch {read_spef $spef} message]} {
    give_up inputs "read_spef $spef: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set counted 0
foreach text [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text -> count kind]} {
        incr counted
        continue
    }
    set name [string trim $text]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    set term [$block findBTerm $name]
    if {[llength $pin] == 1} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    } elseif {$term ne "NULL"} {
        set net [$term getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    } else {
        give_up inputs "unannotated driver '$name' is neither a pin nor a port of the design"
    }
    if {$loads > 0} {
        lappend unannotated $name
    }
}
if {$counted != 2} {
    give_up inputs "report_parasitic_annotation gave no driver counts"
}
if {[llength $unannotated] > 0} {
    give_up inputs "[llength $unannotated] driven nets without parasitics from [file tail $spef], such as [lrange $unannotated 0 2]"
}

# The partition's own tree at this corner, as make check-clock measures it
# (checks/clock_report.tcl): its routed netlist and extraction, with clk driven through
# sg13g2_buf_4 as the partition's constraints drive it, from the first cell on its clk
# net to its flops and SRAMs, with the late derate.
set file [open $figures]
set channel [dict create]
while {[gets $file line] >= 0} {
    if {[catch {dict set channel {*}$line}]} {
        give_up inputs "unread line in [file tail $figures]: $line"
    }
}
close $file
foreach key {corner insertion_min insertion_max odb} {
    if {![dict exists $channel $key]} {
        give_up inputs "[file tail $figures] has no $key"
    }
}
if {[dict get $channel corner] ne $corner} {
    give_up inputs "[file tail $figures] is from the [dict get $channel corner] corner"
}
foreach kind {min max} {
    set tree($kind) [dict get $channel insertion_$kind]
    if {![string is double -strict $tree($kind)]} {
        give_up inputs "[file tail $figures] gives no number for insertion_$kind"
    }
}

# constraints, as sign-off reads them
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc [file normalize [env_value TRUNK_SDC $root/constraints/neman_corr.sdc]]
if {[catch {read_sdc $sdc} message]} {
    give_up inputs "read_sdc $sdc: $message"
}
if {[llength [get_clocks -quiet core_clk]] != 1} {
    give_up inputs "$sdc defines no clock core_clk in $mode"
}
set_propagated_clock [all_clocks]

# Every core_clk sink the timer knows must be one of the traced leaves, with an arrival.
set sinks [all_registers -clock_pins -clock core_clk]
foreach cell [get_cells -quiet -filter "is_memory==1"] {
    lappend sinks {*}[get_pins -of_objects $cell -filter "is_register_clock==1"]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"]
    }
}
set missing {}
foreach pin $sinks {
    if {![dict exists $leaf_region [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
    }
}
verdict [expr {[llength $missing] == 0}] sinks \
    "[llength [lsort -unique [lmap pin $sinks {get_full_name $pin}]]] core_clk sinks, [llength $missing] not below the port[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]"

# regional gates and their enables
# The maps and estimator gates take their register's input as well as its output, so one
# logic cell may stand between GATE and the register, which then sits on one of its inputs.
proc enable_register {pin {logic 1}} {
    for {set step 0} {$step < 8} {incr step} {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]] > 0} {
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

say ""
say "Regional gates: late arrival of the rising core_clk edge at each clock pin, and the"
say "enable register that drives GATE, with its own clock arrival and the slack at GATE (ns)."
say ""
set rows [list [list gate "clock pin" arrival "enable register" arrival setup hold status]]
set gate_arrivals {}
foreach region {ch0 ch1 ch2 ch3 maps est} {
    set name u_gates/u_gate_$region/u_cell
    set cell [get_cells -quiet $name]
    set clock_pin [get_pins -quiet $name/CLK]
    set enable_pin [get_pins -quiet $name/GATE]
    if {[llength $cell] != 1 || ![get_property $cell is_clock_gate] || [llength $clock_pin] != 1
        || [llength $enable_pin] != 1} {
        verdict 0 gate_$region "no clock gate $name with pins CLK and GATE"
        continue
    }
    set gate_arrival [arrival $clock_pin]
    set register [enable_register $enable_pin]
    set register_name "-"
    set register_arrival ""
    if {$register ne ""} {
        set register_name [get_full_name $register]
        set register_arrival [arrival [lindex [get_pins -of_objects $register -filter "is_register_clock==1"] 0]]
    }
    set setup [get_property $enable_pin slack_max]
    set hold [get_property $enable_pin slack_min]
    set ok [expr {$gate_arrival ne "" && $register ne "" && $register_arrival ne ""
                  && [fmt $setup] ne "-" && [fmt $hold] ne "-" && $setup >= 0.0 && $hold >= 0.0}]
    set status [verdict $ok gate_$region \
        "$name/CLK at [fmt $gate_arrival], enable from $register_name at [fmt $register_arrival], setup [fmt $setup], hold [fmt $hold] ns"]
    lappend rows [list $region $name/CLK [fmt $gate_arrival] $register_name [fmt $register_arrival] \
        [fmt $setup] [fmt $hold] $status]
    if {$gate_arrival ne ""} {
        lappend gate_arrivals $gate_arrival
    }
}
set width(register) [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 3]}]]
set row "%-5s %-30s %7s  %-$width(register)s %7s %7s %7s  %s"
foreach fields $rows {
    say [format $row {*}$fields]
}
if {[llength $gate_arrivals] == 6} {
    set first [tcl::mathfunc::min {*}$gate_arrivals]
    set last [tcl::mathfunc::max {*}$gate_arrivals]
    set spread [expr {$last - $first}]
    set status [verdict [expr {$spread <= $limit(gate_spread)}] gate_spread \
        "[fmt $spread] ns from [fmt $first] to [fmt $last] ns, limit $limit(gate_spread)"]
    say ""
    say "Spread over the six clock pins: [fmt $spread] ns ([fmt $first] to [fmt $last]), limit $limit(gate_spread): $status"
} else {
    verdict 0 gate_spread "[llength $gate_arrivals] of 6 gate clock pins timed"
}

# Leaves by region. A partition's clock pin stands for its own leaves, which arrive
# after it by its own tree.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_channel"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort $partitions]
if {$partitions ne {u_ch0 u_ch1 u_ch2 u_ch3}} {
    verdict 0 partitions "corr_channel instances [list $partitions], u_ch0 to u_ch3 expected"
}
set leaves [dict create]
set unclocked {}
set pin_slews {}
dict for {name region} $leaf_region {
    set value [arrival [get_pins $name]]
    if {$value eq ""} {
        lappend unclocked $name
        continue
    }
    set instance [file dirname $name]
    if {$instance in $partitions} {
        if {$region ne "ch[string index $instance end]"} {
            verdict 0 $instance "$name is clocked behind the $region gate"
        }
        lappend pin_slews [get_property [get_pins $name] slew_max_rise]
        dict lappend leaves $instance [list "$name + min tree" [expr {$value + $tree(min)}]]
        dict lappend leaves $instance [list "$name + max tree" [expr {$value + $tree(max)}]]
    } else {
        dict lappend leaves $region [list $name $value]
    }
}
verdict [expr {[llength $unclocked] == 0}] arrivals \
    "[llength $unclocked] leaves without a core_clk arrival[expr {[llength $unclocked] ? ", such as [lrange $unclocked 0 2]" : ""}]"

say ""
say "Leaves by region: earliest and latest late arrival of the rising edge (ns). Every leaf"
say "must arrive by $limit(insertion) ns. A partition's leaves are its clk pin plus its own tree,"
say "[fmt $tree(min)] to [fmt $tree(max)] ns with the late derate, from [file tail [dict get $channel odb]] with clk"
say "driven through sg13g2_buf_4 as the partition's constraints drive it."
if {[llength $pin_slews] > 0} {
    say "The partitions' clk pins here see a rising transition of [fmt [tcl::mathfunc::min {*}$pin_slews]] to [fmt [tcl::mathfunc::max {*}$pin_slews]] ns."
}
say ""
set rows [list [list region leaves "earliest leaf" arrival "latest leaf" arrival skew limit status]]
set block_first ""
set block_last ""
foreach region [concat $partitions {maps est free ch0 ch1 ch2 ch3}] {
    if {![dict exists $leaves $region]} {
        if {$region in $partitions || $region in {maps est free}} {
            verdict 0 region_$region "no leaves"
        }
        continue
    }
    set sorted [lsort -real -index 1 [dict get $leaves $region]]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    set skew [expr {[lindex $last 1] - [lindex $first 1]}]
    set count [llength $sorted]
    set skew_limit "-"
    if {$region in $partitions} {
        set count "(tree)"
        set skew_limit $limit(partition_skew)
    }
    if {$block_first eq "" || [lindex $first 1] < [lindex $block_first 1]} {
        set block_first $first
    }
    if {$block_last eq "" || [lindex $last 1] > [lindex $block_last 1]} {
        set block_last $last
    }
    set ok [expr {[lindex $last 1] <= $limit(insertion)}]
    set figure "latest leaf [lindex $last 0] at [fmt [lindex $last 1]] ns, limit $limit(insertion)"
    if {$region in $partitions} {
        set ok [expr {$ok && $skew <= $limit(partition_skew)}]
        append figure ", skew [fmt $skew] ns, limit $limit(partition_skew)"
    }
    set status [verdict $ok region_$region $figure]
    lappend rows [list $region $count [lindex $first 0] [fmt [lindex $first 1]] \
        [lindex $last 0] [fmt [lindex $last 1]] [fmt $skew] $skew_limit $status]
}
if {$block_first ne ""} {
    set skew [expr {[lindex $block_last 1] - [lindex $block_first 1]}]
    set insertion_status [verdict [expr {[lindex $block_last 1] <= $limit(insertion)}] insertion \
        "[fmt [lindex $block_last 1]] ns at [lindex $block_last 0], limit $limit(insertion)"]
    set skew_status [verdict [expr {$skew <= $limit(block_skew)}] block_skew \
        "[fmt $skew] ns from [fmt [lindex $block_first 1]] to [fmt [lindex $block_last 1]] ns, limit $limit(block_skew)"]
    lappend rows [list block [dict size $leaf_region] [lindex $block_first 0] [fmt [lindex $block_first 1]] \
        [lindex $block_last 0] [fmt [lindex $block_last 1]] [fmt $skew] $limit(block_skew) \
        [expr {"FAIL" in [list $insertion_status $skew_status] ? "FAIL" : "PASS"}]]
}

set width(earliest) [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 2]}]]
set width(latest) [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 4]}]]
set row "%-6s %6s  %-$width(earliest)s %7s  %-$width(latest)s %7s %6s %5s  %s"
foreach fields $rows {
    say [format $row {*}$fields]
}
if {$block_first ne ""} {
    say ""
    say "Insertion [fmt [lindex $block_last 1]] ns, limit $limit(insertion): $insertion_status"
    say "Block skew [fmt $skew] ns, limit $limit(block_skew): $skew_status"
}
say ""
finish
