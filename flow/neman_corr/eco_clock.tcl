# neman_corr clock leaves balanced again from the extraction
# Leaves padded after the tree from placement estimates came out up to 0.6 ns
# earlier once routed, against the partitions' lines, so the early ones are
# padded once more here, ahead of hold repair. The SRAMs keep the early clocks
# that their read paths were given; padded to the floor, a map read missed setup
# by 0.12 ns on neman_corr-6.
source [file join [file dirname [info script]] balance.tcl]

# Clock nets over the fanout limit
# The tree builder left some roots with up to 16 children, where the library
# allows 8. Their loads go by place to buffers at the driver, eight at most each.
set balance::prefix clk_fanout
set split 0
foreach net [[ord::get_db_block] getNets] {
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
utl::info FLW 966 "eco: $split clock nets split for fanout"

set balance::prefix clk_eco_pad
set balance::memories 0
balance::run 1 0
