# Liberty view of one level at one corner
# One corner a session: with several corners loaded, every view gets the slow
# corner's clock-to-output.
source [file join [file dirname [info script]] corners.tcl]
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNERS)
read_corner_libraries
read_db $::env(VIEWS_DB)

# Constraints without input drivers
# write_timing_model counts a port's driving cell into every arc of that port.
# The partition's SDC leaves its drivers out under ::views_without_drivers. The
# top's has no such switch, so set_driving_cell does nothing while it is read.
set ::clock_tree_built 1
set ::views_without_drivers 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Sign-off's extraction of this corner
read_corner_parasitics
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib
puts "VIEWS DONE $design Liberty at $corner"
