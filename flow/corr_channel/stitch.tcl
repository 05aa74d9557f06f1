# corr_channel scan chains, stitched by location after global placement
# Every flop is on clk, so one serpentine through the partition is cut into
# four chains of nearly equal length.
source $::env(FLOW_COMMON)/scan.tcl

set flops [serpentine [insts_of sg13g2_sdf*] 50.0]
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
set stitched {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    stitch_chain $chain [lrange $flops $first $last]
    lappend stitched $chain
}
buffer_chain_ports $stitched
