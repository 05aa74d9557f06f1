# corr_channel: the channel partition, hardened once and placed four times

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../common/settings.mk)
CHANNEL_FLOW := $(NEMAN_ROOT)/flow/corr_channel

export DESIGN_NAME = corr_channel
export DESIGN_NICKNAME = corr_channel
# Thread count pinned, so that a run repeats on any machine. The make fragment
# passes the same count on the flow's command line, which takes precedence.
export NUM_CORES = 8

# Sources
CHANNEL_RTL ?= $(sort $(wildcard $(NEMAN_ROOT)/rtl/channel/*.sv))
export VERILOG_FILES = $(NEMAN_ROOT)/rtl/lib/neman_pkg.sv $(NEMAN_ROOT)/rtl/lib/sram_256x32.sv $(CHANNEL_RTL)
export SDC_FILE = $(NEMAN_ROOT)/constraints/corr_channel.sdc
export CHANNEL_SDC = $(SDC_FILE)
export ECO_SDC = $(CHANNEL_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Partial-sum SRAMs
SRAM_CELL = RM_IHPSG13_1P_256x32_c2_bm_bist
export SRAM_CELLS = $(SRAM_CELL)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_CELL).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_CELL).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Floorplan
# Outline on the site grid (0.48 x 3.78), with a core inset of one row and ten
# sites. The routed channel of run corr_channel-7 holds 0.742 mm2 of cells beside
# 0.099 mm2 of SRAM, 52.65% of a 3,168-site core; 52% needs 1.615 mm2, so the core
# grows by 34 sites in width to 3,202 sites by 278 rows. Width rather than height,
# since the top's outline is set by the partition's height (doc/floorplan.rst).
export DIE_AREA = 0 0 1546.56 1058.40
export CORE_AREA = 4.80 3.78 1541.76 1054.62
export PIN_EDGE = east
export PIN_LAYER = Metal3
export SRAM_ORIENT = R0
export SCAN_CHAINS = 4
export UTILISATION_TARGET = 52
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CHANNEL_FLOW)/macros.tcl
export PDN_TCL = $(CHANNEL_FLOW)/pdn.tcl

# Placement
# Port buffers by hook: sg13g2_buf_8 at each output (ports.tcl)
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/ports.tcl
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CHANNEL_FLOW)/place.tcl

# Clock tree
# A spine of placed buffers from the clk pin, built before the tree builder, which
# then builds only the leaf clusters below its taps (doc/floorplan.rst)
export PRE_CTS_TCL = $(CHANNEL_FLOW)/spine.tcl
export POST_CTS_TCL = $(CHANNEL_FLOW)/clock.tcl

# Routing: signals up to Metal5, grid on Metal5 and TopMetal1
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
