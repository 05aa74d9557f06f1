# neman_corr clock leaves balanced again from the extraction
# Leaves padded after the tree from placement estimates came out up to 0.6 ns
# earlier once routed, against the partitions' lines, so the early ones are
# padded once more here, ahead of hold repair. The SRAMs keep the early clocks
# that their read paths were given; padded to the floor, a map read missed setup
# by 0.12 ns on neman_corr-6.
#
# Clock nets over the fanout limit are split in the tree step (clock.tcl), so
# that their wires are routed and extracted before the arrivals are read here.
# Split here, on neman_corr-7, the new nets carried no extraction, the balancing
# read their leaves early, and block skew came out at 0.816 ns against 0.8. The
# split runs once more as a guard and reports what it finds, and each padded
# net takes its share of its old net's wire capacitance (balance::pad).
source [file join [file dirname [info script]] balance.tcl]

set balance::wire_share 1
set balance::prefix clk_eco_pad
set split [balance::split]
if {$split > 0} {
    utl::warn FLW 967 "eco: $split clock nets over the fanout limit after the tree step"
}
set balance::memories 0
balance::run 1 0
