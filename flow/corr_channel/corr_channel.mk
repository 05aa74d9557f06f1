# corr_channel make targets, included by the top Makefile

CHANNEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHANNEL_CONFIG ?= flow/corr_channel/config.mk
CHANNEL_WORK := build/corr_channel
CHANNEL_RESULTS := $(CHANNEL_WORK)/results/ihp-sg13g2/corr_channel/base

# Stand-in sources can be named on the command line (CHANNEL_RTL=...)
CHANNEL_RTL ?= $(sort $(wildcard rtl/channel/*.sv))
ORFS_VARS_corr_channel := CHANNEL_RTL=$(CHANNEL_RTL)

# ORFS steps of one stage depend on each other by order alone, so they run one at a time.
# The thread count is fixed, so that a run repeats whatever the machine's core count.
ORFS_corr_channel = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CHANNEL_ROOT)/$(CHANNEL_CONFIG) WORK_HOME=$(CHANNEL_ROOT)/$(CHANNEL_WORK) \
	NUM_CORES=8 CHANNEL_RTL="$(addprefix $(CHANNEL_ROOT)/,$(CHANNEL_RTL))"

# Inputs of each stage
CHANNEL_SETTINGS := $(CHANNEL_CONFIG) flow/common/settings.mk
CHANNEL_SYNTH_IN := $(CHANNEL_SETTINGS) $(CHANNEL_RTL) rtl/lib/neman_pkg.sv rtl/lib/sram_256x32.sv \
	constraints/corr_channel.sdc $(wildcard flow/yosys/*.tcl)
CHANNEL_FLOORPLAN_IN := $(CHANNEL_SETTINGS) \
	$(addprefix flow/common/,make_tracks.tcl fastroute.tcl tapcell.tcl grid_check.tcl) \
	$(addprefix flow/common/,scan.tcl pins.tcl macros.tcl power.tcl checks.tcl) \
	flow/corr_channel/floorplan.tcl flow/corr_channel/macros.tcl flow/corr_channel/pdn.tcl
CHANNEL_PLACE_IN := $(CHANNEL_SETTINGS) flow/common/scan.tcl flow/corr_channel/ports.tcl flow/corr_channel/stitch.tcl \
	flow/common/resize.tcl flow/corr_channel/place.tcl
CHANNEL_CTS_IN := $(CHANNEL_SETTINGS) flow/corr_channel/spine.tcl flow/corr_channel/clock.tcl
CHANNEL_GRT_IN := $(CHANNEL_SETTINGS) flow/common/route.tcl
CHANNEL_ROUTE_IN := $(CHANNEL_SETTINGS)
CHANNEL_ECO_IN := $(CHANNEL_SETTINGS) flow/common/eco.tcl flow/common/eco.mk flow/common/parasitics.tcl \
	flow/corr_channel/leaves.tcl flow/corr_channel/eco_clock.tcl
CHANNEL_FINAL_IN := $(CHANNEL_SETTINGS)

$(eval $(call orfs_stage,corr_channel,synth,,$(CHANNEL_SYNTH_IN),do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call orfs_stage,corr_channel,floorplan,synth,$(CHANNEL_FLOORPLAN_IN),do-floorplan))
$(eval $(call orfs_stage,corr_channel,place,floorplan,$(CHANNEL_PLACE_IN),do-place))
$(eval $(call orfs_stage,corr_channel,cts,place,$(CHANNEL_CTS_IN),do-cts))
$(eval $(call orfs_stage,corr_channel,grt,cts,$(CHANNEL_GRT_IN),do-5_1_grt))
$(eval $(call orfs_stage,corr_channel,route,grt,$(CHANNEL_ROUTE_IN),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call orfs_stage,corr_channel,eco,route,$(CHANNEL_ECO_IN),run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_VARS) \
	ECO_PRE_REPAIR_TCL=$(CHANNEL_ROOT)/flow/corr_channel/eco_clock.tcl))
$(eval $(call orfs_stage,corr_channel,final,eco,$(CHANNEL_FINAL_IN),do-finish do-gds))

.PHONY: channel-synth channel-floorplan channel-place channel-cts channel-grt channel-route channel-eco channel-final channel-check channel-check-bad channel-figures channel-views channel-image channel-clean

channel-synth: build/corr_channel/stamps/synth.done
channel-floorplan: build/corr_channel/stamps/floorplan.done
channel-place: build/corr_channel/stamps/place.done
channel-cts: build/corr_channel/stamps/cts.done
channel-grt: build/corr_channel/stamps/grt.done
channel-route: build/corr_channel/stamps/route.done
channel-eco: build/corr_channel/stamps/eco.done
channel-final: build/corr_channel/stamps/final.done

# Floorplan and scan targets, held against the placed database
channel-check: channel-place
	$(ORFS_corr_channel) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The same check held to a copy of the settings with the pins on the west edge;
# it must fail
channel-check-bad: channel-place
	@mkdir -p $(CHANNEL_WORK)/check_bad
	sed -e 's|^include .*settings.mk)$$|include $(CHANNEL_ROOT)/flow/common/settings.mk|' \
		-e 's|^export PIN_EDGE = .*|export PIN_EDGE = west|' $(CHANNEL_CONFIG) > $(CHANNEL_WORK)/check_bad/config.mk
	$(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CHANNEL_ROOT)/$(CHANNEL_WORK)/check_bad/config.mk \
		WORK_HOME=$(CHANNEL_ROOT)/$(CHANNEL_WORK) NUM_CORES=8 \
		CHANNEL_RTL="$(addprefix $(CHANNEL_ROOT)/,$(CHANNEL_RTL))" \
		run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad

# Cell counts, area and slack of the placed channel (FIGURES_STAGE=4_cts after channel-cts)
FIGURES_STAGE ?= 3_place
channel-figures: channel-place
	$(ORFS_corr_channel) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/figures.tcl RUN_LOG_NAME_STEM=figures \
		FIGURES_STAGE=$(FIGURES_STAGE)

# Hand-off views for the top: abstract and one Liberty view a corner, each
# corner in a session of its own. They come from the routed database, or from
# the clock tree database with VIEWS_SOURCE=4_cts so that CI can reach the top's
# synthesis without routing the partition.
VIEWS_SOURCE ?= 6_final
VIEWS_STAGE := $(if $(filter 4_cts,$(VIEWS_SOURCE)),cts,final)
CHANNEL_VIEWS_DIR := $(CHANNEL_WORK)/views
channel-views: $(CHANNEL_VIEWS_DIR)/corr_channel.lef

$(CHANNEL_VIEWS_DIR)/source.hash: FORCE build/corr_channel/stamps/$(VIEWS_STAGE).done
	@mkdir -p $(@D)
	@{ cat build/corr_channel/stamps/$(VIEWS_STAGE).hash; echo $(VIEWS_SOURCE); cat flow/corr_channel/views.tcl flow/common/parasitics.tcl flow/common/eco.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHANNEL_VIEWS_DIR)/corr_channel.lef: $(CHANNEL_VIEWS_DIR)/source.hash
	rm -f $@
	for corner in fast typ slow; do \
		$(ORFS_corr_channel) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/corr_channel/views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_SOURCE=$(VIEWS_SOURCE) $(ECO_VARS) \
			VIEWS_DIR=$(CHANNEL_ROOT)/$(CHANNEL_VIEWS_DIR); \
	done
	test -s $(CHANNEL_VIEWS_DIR)/corr_channel_fast.lib -a -s $(CHANNEL_VIEWS_DIR)/corr_channel_typ.lib \
		-a -s $(CHANNEL_VIEWS_DIR)/corr_channel_slow.lib -a -s $@
	rm -f $(CHANNEL_VIEWS_DIR)/corr_channel.gds
	$(if $(filter 6_final,$(VIEWS_SOURCE)),cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_VIEWS_DIR)/corr_channel.gds)

# Pictures of the placed and the routed channel (IMAGE_STAGE=6_final)
IMAGE_STAGE ?= 3_place
channel-image: channel-place
	$(ORFS_corr_channel) run RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/image.tcl RUN_LOG_NAME_STEM=image \
		IMAGE_STAGE=$(IMAGE_STAGE)

channel-clean:
	rm -rf $(CHANNEL_WORK)/results $(CHANNEL_WORK)/logs $(CHANNEL_WORK)/objects $(CHANNEL_WORK)/reports $(CHANNEL_WORK)/stamps
