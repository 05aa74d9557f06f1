# ORFS settings shared by both levels, by stage

export FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export NEMAN_ROOT := $(abspath $(FLOW_COMMON)/../..)

export PLATFORM = ihp-sg13g2
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Corners
# The stock flow repairs one corner only, so placement and repair see slow and
# fast, with each macro's own view in both.
export CORNERS = slow fast
# Hold inside a partition reads a few ps worse in flat timing than alone, and
# 30 ps of margin left nothing at sign-off.
export HOLD_SLACK_MARGIN = 0.06
# Sign-off's extraction read up to 0.3 ns worse than the flow's on the
# channel's worst paths, and its slew limit is the library's own.
export SETUP_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Synthesis
# Mapping against the slow corner, where setup is judged. ABC's area script
# (which maps for delay) gave the channel 36,300 cells and 0.64 mm2, where the
# speed script gave 51,800 and 0.81 mm2. The buffers ABC leaves go at the
# floorplan, and cells are counted without them.
export LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(NEMAN_ROOT)/flow/yosys/synth.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1

# Floorplan
# Tracks on the cells' own grid (0.48 across, 0.42 along the rows)
export MAKE_TRACKS = $(FLOW_COMMON)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export MACRO_PLACE_HALO = 40 40
export POST_PDN_TCL = $(FLOW_COMMON)/grid_check.tcl

# Placement
# The stock timing-driven pass strips every buffer first and reruns the
# resizer inside placement. Placement here follows wirelength and routing,
# and setup is repaired once it is done.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_COMMON)/resize.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too. Repair waits for the
# hook, which reads the constraints again with the tree built.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
export MIN_ROUTING_LAYER = Metal2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route.tcl

# Fill cells only; decap cells in the fill step break Metal1 rules on IHP
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
