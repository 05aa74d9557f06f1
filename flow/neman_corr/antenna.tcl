# neman_corr before global routing: clock layers, and diodes at the partitions' edges
source $::env(FLOW_COMMON)/route.tcl
source $::env(FLOW_COMMON)/macros.tcl
source $::env(FLOW_COMMON)/clock_antenna.tcl

# Clock nets from Metal3 up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal3-$::env(MAX_ROUTING_LAYER)

# The partition's abstract carries no antenna areas, so the router cannot see
# the gates behind its inputs or the driver behind its outputs, and the nets
# that cross its edge can break the antenna rule while check_antennas passes.
# A diode goes beside each partition input pin and beside each top gate that a
# partition output drives. Clock nets, the partitions' clk among them, get none.
set clock_nets [dict create]
foreach net [clock_network_nets] {
    dict set clock_nets [$net getName] 1
}

set block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode "edge_diode_$::diodes"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::diodes
}

foreach partition [macro_insts $::env(PARTITION_CELL)] {
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $partition} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
utl::info FLW 990 "$::diodes diodes at partition edges"

global_connect
detailed_placement
check_placement
