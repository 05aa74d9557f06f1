# Stand-alone constraints of one level in one mode
# The project SDC is read on the final netlist with the tree built and every
# corner's extraction, so that each mean-arrival reference resolves to its
# register's clock pin, and OpenSTA writes the result out with every object
# named.
source [file join [file dirname [info script]] corners.tcl]
set design $::env(VIEWS_DESIGN)
set mode $::env(VIEWS_MODE)
read_corner_libraries
read_verilog $::env(VIEWS_NETLIST)
link_design $design
read_corner_parasitics

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT_SDC)

# Slack under the project SDC, for the read-back to match
set figures [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
set file [open $::env(VIEWS_FIGURES) w]
puts $file $figures
close $file
puts "VIEWS DONE $design $mode constraints, [format {setup %.3f ns, hold %.3f ns, TNS %.3f and %.3f ns} {*}$figures]"
