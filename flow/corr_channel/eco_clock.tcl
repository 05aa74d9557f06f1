# corr_channel clock branches balanced again from the extraction
# The tree step pads early branches from a global route, and some came out up to
# 0.15 ns past the latest flop once routed while others stayed early (flops 1.24
# to 1.74 ns at global route after repair). Early branches are padded once more
# here, from the extracted arrivals at the slow corner, ahead of hold repair. The
# SRAMs stay about 0.35 ns ahead of the latest flop, which keeps the partition's
# spread, SRAMs included, under its 0.5 ns.
source [file join [file dirname [info script]] leaves.tcl]

set leaves::prefix clk_eco_pad
leaves::balance 0.22 0.35
