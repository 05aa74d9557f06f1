# Scan heads, tails and enables: the chains' structure, and the scan enables that
# the aiding inputs' shift-mode bound rests on

# Buffer-like cells pass a net on unchanged, through A to X. Antenna diodes
# only load a net and are passed over.
set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set diodes {sg13g2_antennanp}
set partition corr_channel
set shown 4

proc stop {message} {
    puts "FAIL scan_paths input: $message"
    puts "FAIL scan_paths: $message"
    exit 1
}

set failed 0
proc verdict {item problems message} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL scan_paths $item: $message, [llength $problems] failing: [join [lrange $problems 0 $::shown-1] {; }]"
    } else {
        puts "PASS scan_paths $item: $message"
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Input and level
set level [expr {[info exists ::env(SCAN_PATHS_LEVEL)] ? $::env(SCAN_PATHS_LEVEL) : ""}]
switch -- $level {
    channel { set design corr_channel; set chains 4 }
    top { set design neman_corr; set chains 23 }
    default { stop "unknown level '$level', expected channel or top" }
}
if {![info exists ::env(SCAN_PATHS_ODB)]} {
    stop "SCAN_PATHS_ODB is not set"
}
set odb $::env(SCAN_PATHS_ODB)
if {![file readable $odb]} {
    stop "cannot read $odb"
}
if {[catch {read_db $odb} message]} {
    stop "read_db $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
    stop "$odb holds no $design block"
}

# Loads reached from a port's net through buffer-like cells. Every other load,
# a second driver or another port goes to problems.
proc loads_from {port problems_var cells_var} {
    upvar $problems_var problems $cells_var cells
    set endpoints {}
    set queue [list [list [$port getNet] {}]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net from
        if {[dict exists $seen $net]} {
            lappend problems "loop at net [$net getName]"
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {$bterm ne $port} {
                lappend problems "port [$bterm getName] on net [$net getName]"
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$master in $::diodes} continue
            if {[$iterm isOutputSignal]} {
                if {$inst ne $from} {
                    lappend problems "net [$net getName] also driven by [pin_name $iterm] ($master)"
                }
            } elseif {$master in $::buffers && $pin eq "A"} {
                dict set cells $inst 1
                set next [[$inst findITerm X] getNet]
                if {$next eq "NULL"} {
                    lappend problems "[$inst getName] ($master) drives nothing"
                } else {
                    lappend queue [list $next $inst]
                }
            } elseif {([string match sg13g2_sdf* $master] && $pin eq "SCD")
                      || ($master eq $::partition && [string match {scan_in\[*\]} $pin])} {
                lappend endpoints [pin_name $iterm]
            } else {
                lappend problems "[pin_name $iterm] ($master)"
            }
        }
    }
    return $endpoints
}

# The one driver behind a net through buffer-like cells, as {port name},
# {pin name master} or {error message}
proc driver_of {net cells_var} {
    upvar $cells_var cells
    set seen {}
    while 1 {
        if {[dict exists $seen $net]} {
            return [list error "loop at net [$net getName]"]
        }
        dict set seen $net 1
        set ports {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} {
                lappend ports $bterm
            }
        }
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins $iterm
            }
        }
        set count [expr {[llength $ports] + [llength $pins]}]
        if {$count != 1} {
            return [list error "net [$net getName] has $count drivers"]
        }
        if {[llength $ports]} {
            return [list port [[lindex $ports 0] getName]]
        }
        set driver [lindex $pins 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {!($master in $::buffers && [[$driver getMTerm] getName] eq "X")} {
            return [list pin [pin_name $driver] $master]
        }
        dict set cells $inst 1
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list error "[$inst getName] ($master) has no input"]
        }
    }
}

# Scan ports and flops
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [$block findBTerm "scan_in\[$chain\]"]
    lappend tails [$block findBTerm "scan_out\[$chain\]"]
}
set ports {scan_in 0 scan_out 0}
foreach bterm [$block getBTerms] {
    foreach name {scan_in scan_out} {
        if {[string match "$name\\\[*\\\]" [$bterm getName]]} {
            dict incr ports $name
        }
    }
}
set flops {}
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend flops $inst
    } elseif {$master eq $partition} {
        lappend partitions $inst
    }
}
puts "$design: [dict get $ports scan_in] scan_in and [dict get $ports scan_out] scan_out ports,\
    [llength $flops] scan flops, [llength $partitions] partitions"

# At the top, chain k of 0 to 15 is chain k mod 4 of partition u_ch(k/4)
proc partition_pin {chain name} {
    if {$::level eq "top" && $chain < 16} {
        return "u_ch[expr {$chain / 4}]/$name\[[expr {$chain % 4}]\]"
    }
    return {}
}

# Heads
set problems {}
set reached {}
set cells {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [lindex $heads $chain]
    set name "scan_in\[$chain\]"
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "$name missing or unconnected"
        continue
    }
    set found {}
    set endpoints [loads_from $port found cells]
    foreach problem $found {
        lappend problems "$name reaches $problem"
    }
    set expected [partition_pin $chain scan_in]
    if {[llength $endpoints] != 1} {
        lappend problems "$name reaches [llength $endpoints] scan inputs ([join $endpoints {, }])"
    } elseif {$expected ne {} && [lindex $endpoints 0] ne $expected} {
        lappend problems "$name reaches [lindex $endpoints 0], not $expected"
    }
    puts "head $name: [join $endpoints {, }]"
    lappend reached {*}$endpoints
}
if {[llength [lsort -unique $reached]] != [llength $reached]} {
    lappend problems "heads share a scan input"
}
verdict heads $problems "$chains heads reach [llength $reached] scan data inputs\
    through [dict size $cells] buffer-like cells"

# Tails
set problems {}
set drivers {}
set cells {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [lindex $tails $chain]
    set name "scan_out\[$chain\]"
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "$name missing or unconnected"
        continue
    }
    lassign [driver_of [$port getNet] cells] kind driver master
    set expected [partition_pin $chain scan_out]
    if {$kind eq "error"} {
        lappend problems "$name: $driver"
    } elseif {$kind eq "port"} {
        lappend problems "$name driven by port $driver"
    } elseif {!(([string match sg13g2_sdf* $master] && [string match */Q $driver])
                || ($master eq $partition && [string match {*/scan_out\[*\]} $driver]))} {
        lappend problems "$name driven by $driver ($master)"
    } elseif {$expected ne {} && $driver ne $expected} {
        lappend problems "$name driven by $driver, not $expected"
    } else {
        lappend drivers $driver
    }
    puts "tail $name: $driver"
}
if {[llength [lsort -unique $drivers]] != [llength $drivers]} {
    lappend problems "tails share a driver"
}
verdict tails $problems "$chains tails driven by [llength $drivers] scan outputs\
    through [dict size $cells] buffer-like cells"

# Enables
# Many enables share a net, so each net is traced once.
set problems {}
set enables {}
foreach inst $flops {
    lappend enables [$inst findITerm SCE]
}
foreach inst $partitions {
    lappend enables [$inst findITerm scan_en]
}
set traced {}
set cells {}
foreach iterm $enables {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        lappend problems "[pin_name $iterm] unconnected"
        continue
    }
    if {![dict exists $traced $net]} {
        dict set traced $net [driver_of $net cells]
    }
    lassign [dict get $traced $net] kind driver master
    if {$kind eq "error"} {
        lappend problems "[pin_name $iterm]: $driver"
    } elseif {$kind ne "port" || $driver ne "scan_en"} {
        lappend problems "[pin_name $iterm] driven by $driver[expr {$master ne {} ? " ($master)" : {}}]"
    }
}
verdict enables $problems "[llength $enables] enables ([llength $flops] scan flop SCE,\
    [llength $partitions] partition scan_en) on [dict size $traced] nets,\
    [dict size $cells] buffer-like cells on the way"

# Counts
set problems {}
foreach name {scan_in scan_out} {
    if {[dict get $ports $name] != $chains} {
        lappend problems "[dict get $ports $name] $name ports"
    }
}
if {[llength $flops] == 0} {
    lappend problems "no scan flops"
}
if {$level eq "top" && [llength $partitions] != 4} {
    lappend problems "[llength $partitions] partitions"
}
verdict counts $problems "[dict get $ports scan_in] heads and [dict get $ports scan_out] tails for $chains chains,\
    [llength $flops] scan flops"

if {$failed} {
    puts "FAIL scan_paths: $failed of 4 items failed for $design in [file tail $odb]"
    exit 1
}
puts "PASS scan_paths: heads, tails, enables and counts hold for $design in [file tail $odb]"
