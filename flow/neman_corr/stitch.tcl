# neman_corr scan chains, stitched by location after global placement
# Chains 16 to 19 take the top's core_clk flops, 20 to 22 those on l1_clk, l5_clk and
# host_clk; the partitions' chains 0 to 15 are wired in the RTL. Each chain runs
# through its flops row band by row band, alternating direction, so neighbours in the
# chain are neighbours on the die.
source $::env(FLOW_COMMON)/scan.tcl

# flops of each clock, found through the clock network
set taken {}
foreach clock {l1_clk l5_clk host_clk core_clk} {
    set flops($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[dict exists $taken [$inst getName]]} {
            utl::error FLW 986 "[$inst getName] is clocked by two clocks"
        }
        dict set taken [$inst getName] $clock
        lappend flops($clock) $inst
    }
}
set scan_flops [llength [insts_of sg13g2_sdf*]]
if {[dict size $taken] != $scan_flops} {
    utl::error FLW 987 "[expr {$scan_flops - [dict size $taken]}] scan flops on none of the four clocks"
}

stitch_chain 20 [serpentine $flops(l1_clk) 50.0]
stitch_chain 21 [serpentine $flops(l5_clk) 50.0]
stitch_chain 22 [serpentine $flops(host_clk) 50.0]

# core_clk: one serpentine cut into four chains of nearly equal length
set core [serpentine $flops(core_clk) 50.0]
set count [llength $core]
for {set part 0} {$part < 4} {incr part} {
    set first [expr {$part * $count / 4}]
    set last [expr {($part + 1) * $count / 4 - 1}]
    stitch_chain [expr {16 + $part}] [lrange $core $first $last]
}
buffer_chain_ports {16 17 18 19 20 21 22}
