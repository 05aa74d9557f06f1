# neman_corr clock leaves balanced again from the extraction
# Leaves padded after the tree from placement estimates came out up to 0.6 ns
# earlier once routed, against the partitions' lines, so the early ones are
# padded once more here, ahead of hold repair.
source [file join [file dirname [info script]] balance.tcl]
set balance::prefix clk_eco_pad
balance::run 1 0
