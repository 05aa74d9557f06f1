# Hand-off views of both levels (make views), from the signed-off databases

VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 3
VIEWS_TIMEOUT ?= 1800
export VIEWS_THREADS VIEWS_TIMEOUT

# Signed-off databases and sign-off's extraction of each level
VIEWS_corr_channel_RESULTS ?= build/corr_channel/results/ihp-sg13g2/corr_channel/base
VIEWS_neman_corr_RESULTS ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base
VIEWS_corr_channel_PARASITICS ?= build/signoff/corr_channel/parasitics
VIEWS_neman_corr_PARASITICS ?= build/signoff/neman_corr/parasitics

# Constraints of each level, both modes
VIEWS_MODES := func shift
VIEWS_corr_channel_SDC := constraints/corr_channel.sdc
VIEWS_corr_channel_SDC_FILES := constraints/corr_channel.sdc
VIEWS_neman_corr_SDC := constraints/neman_corr.sdc
VIEWS_neman_corr_SDC_FILES := constraints/neman_corr.sdc constraints/neman_corr_scan.sdc

# Corners: the view's name, then the full name that sign-off's extraction and
# the standard cells' Liberty share, and the SRAMs' corner
VIEWS_CORNERS := slow typ fast
VIEWS_EXTRACTION_slow := slow_1p08V_125C
VIEWS_EXTRACTION_typ := typ_1p20V_25C
VIEWS_EXTRACTION_fast := fast_1p32V_m40C
VIEWS_SRAM_CORNER_slow := slow_1p08V_125C
VIEWS_SRAM_CORNER_typ := typ_1p20V_25C
VIEWS_SRAM_CORNER_fast := fast_1p32V_m55C
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEWS_STDCELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Libraries of each level at each corner; the top reads the partition's own
# hand-off Liberty
VIEWS_corr_channel_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_neman_corr_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist
views_libraries = $(VIEWS_STDCELL_LIBS)/sg13g2_stdcell_$(VIEWS_EXTRACTION_$(2)).lib \
	$(foreach macro,$(VIEWS_$(1)_MACROS),$(VIEWS_SRAM_LIBS)/$(macro)_$(VIEWS_SRAM_CORNER_$(2)).lib) \
	$(if $(filter neman_corr,$(1)),$(VIEWS_OUT)/corr_channel/corr_channel_$(2).lib)

VIEWS_SCRIPTS := flow/handoff/run.sh flow/handoff/corners.tcl
VIEWS_RUN := flow/handoff/run.sh
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_CHECKS := $(VIEWS_OUT)/checks

.PHONY: views views-channel views-top views-bad views-clean

# Session environment of one level: $(1) level, $(2) corners
views_session = VIEWS_DESIGN=$(1) VIEWS_DIR=$(VIEWS_OUT)/$(1) VIEWS_CORNERS="$(2)" VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	VIEWS_REPORTS=$(VIEWS_CHECKS) VIEWS_DB=$(VIEWS_$(1)_RESULTS)/6_final.odb VIEWS_SDC=$(VIEWS_$(1)_SDC) \
	VIEWS_NETLIST=$(VIEWS_OUT)/$(1)/$(1).v \
	$(foreach corner,$(2),VIEWS_LIBS_$(corner)="$(call views_libraries,$(1),$(corner))" \
		VIEWS_SPEF_$(corner)=$(VIEWS_OUT)/$(1)/$(1)_$(VIEWS_EXTRACTION_$(corner)).spef)

# One level's views and read-backs: $(1) level
define views_level
VIEWS_$(1)_VIEWS := $(VIEWS_OUT)/$(1)/$(1).gds $(VIEWS_OUT)/$(1)/$(1).lef \
	$(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_OUT)/$(1)/$(1)_logic.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).lib \
		$(VIEWS_OUT)/$(1)/$(1)_$(VIEWS_EXTRACTION_$(corner)).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(1)/$(1)_$(mode).sdc)
VIEWS_$(1)_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(VIEWS_EXTRACTION_$(corner)).spef)
VIEWS_$(1)_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(call views_libraries,$(1),$(corner)))
VIEWS_$(1)_READ_BACK := $(VIEWS_CHECKS)/$(1)_physical.pass $(VIEWS_CHECKS)/$(1)_netlist.pass \
	$(VIEWS_CHECKS)/$(1)_logic.pass $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECKS)/$(1)_$(mode).pass)

# Layout
$(VIEWS_OUT)/$(1)/$(1).gds: $(VIEWS_$(1)_RESULTS)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract and netlists
$(VIEWS_OUT)/$(1)/$(1).lef $(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_OUT)/$(1)/$(1)_logic.v &: \
		$(VIEWS_$(1)_RESULTS)/6_final.odb flow/handoff/physical.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_OUT)/$(1)
	$(call views_session,$(1),slow) $(VIEWS_RUN) $(VIEWS_LOGS)/$(1)_physical.log openroad flow/handoff/physical.tcl

# Sign-off's extraction
$(VIEWS_OUT)/$(1)/$(1)_%.spef: $(VIEWS_$(1)_PARASITICS)/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Stand-alone constraints, one mode a session
$(VIEWS_OUT)/$(1)/$(1)_%.sdc: $(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_$(1)_SPEF) $(VIEWS_$(1)_LIBS) \
		$(VIEWS_$(1)_SDC_FILES) flow/handoff/constraints.tcl $(VIEWS_SCRIPTS)
	$(call views_session,$(1),$(VIEWS_CORNERS)) VIEWS_MODE=$$* VIEWS_OUT_SDC=$$@ \
		VIEWS_FIGURES=$(VIEWS_CHECKS)/$(1)_$$*.figures \
		$(VIEWS_RUN) $(VIEWS_LOGS)/$(1)_constraints_$$*.log sta flow/handoff/constraints.tcl

# Read-backs: abstract and Liberty in OpenROAD
$(VIEWS_CHECKS)/$(1)_physical.pass: $(VIEWS_OUT)/$(1)/$(1).lef \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).lib) flow/handoff/read_physical.tcl $(VIEWS_SCRIPTS)
	@rm -f $$@
	$(call views_session,$(1),$(VIEWS_CORNERS)) $(VIEWS_RUN) $(VIEWS_LOGS)/$(1)_read_physical.log openroad flow/handoff/read_physical.tcl
	@touch $$@

# Read-backs: each netlist in OpenSTA, the full one with every corner's extraction
$(VIEWS_CHECKS)/$(1)_netlist.pass: $(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_$(1)_SPEF) $(VIEWS_$(1)_LIBS) \
		flow/handoff/read_netlist.tcl $(VIEWS_SCRIPTS)
	@rm -f $$@
	$(call views_session,$(1),$(VIEWS_CORNERS)) $(VIEWS_RUN) $(VIEWS_LOGS)/$(1)_read_netlist.log sta flow/handoff/read_netlist.tcl
	@touch $$@

$(VIEWS_CHECKS)/$(1)_logic.pass: $(VIEWS_OUT)/$(1)/$(1)_logic.v $(VIEWS_$(1)_LIBS) flow/handoff/read_netlist.tcl $(VIEWS_SCRIPTS)
	@rm -f $$@
	$(call views_session,$(1),slow) VIEWS_NETLIST=$$< VIEWS_ANNOTATE=0 \
		$(VIEWS_RUN) $(VIEWS_LOGS)/$(1)_read_logic.log sta flow/handoff/read_netlist.tcl
	@touch $$@

# Read-backs: each mode's constraints on the full netlist
$(VIEWS_CHECKS)/$(1)_%.pass: $(VIEWS_OUT)/$(1)/$(1)_%.sdc $(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_$(1)_SPEF) \
		flow/handoff/read_constraints.tcl $(VIEWS_SCRIPTS)
	@rm -f $$@
	$(call views_session,$(1),$(VIEWS_CORNERS)) VIEWS_READ_SDC=$$< VIEWS_FIGURES=$(VIEWS_CHECKS)/$(1)_$$*.figures \
		$(VIEWS_RUN) $(VIEWS_LOGS)/$(1)_read_$$*.log sta flow/handoff/read_constraints.tcl
	@touch $$@
endef

# Liberty views, one corner a session: $(1) level, $(2) corner
define views_liberty
$(VIEWS_OUT)/$(1)/$(1)_$(2).lib: $(VIEWS_$(1)_RESULTS)/6_final.odb $(VIEWS_OUT)/$(1)/$(1)_$(VIEWS_EXTRACTION_$(2)).spef \
		$(call views_libraries,$(1),$(2)) $(VIEWS_$(1)_SDC_FILES) flow/handoff/liberty.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $$(@D)
	$(call views_session,$(1),$(2)) $(VIEWS_RUN) $(VIEWS_LOGS)/$(1)_liberty_$(2).log openroad flow/handoff/liberty.tcl
endef

$(foreach level,corr_channel neman_corr,$(eval $(call views_level,$(level))))
$(foreach level,corr_channel neman_corr,$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(level),$(corner)))))

# The top's Liberty against its own netlist, one corner a session on each side
VIEWS_COMPARISON := $(VIEWS_OUT)/reports/neman_corr_liberty_against_netlist.txt
define views_comparison
$(VIEWS_CHECKS)/neman_corr_compare_$(1).txt: $(VIEWS_OUT)/neman_corr/neman_corr_$(1).lib $(VIEWS_OUT)/neman_corr/neman_corr.v \
		$(VIEWS_OUT)/neman_corr/neman_corr_$(VIEWS_EXTRACTION_$(1)).spef $(call views_libraries,neman_corr,$(1)) \
		flow/handoff/compare.tcl $(VIEWS_SCRIPTS)
	$(call views_session,neman_corr,$(1)) VIEWS_COMPARE_SIDE=netlist VIEWS_FIGURES=$(VIEWS_CHECKS)/neman_corr_compare_$(1).figures \
		$(VIEWS_RUN) $(VIEWS_LOGS)/neman_corr_compare_netlist_$(1).log sta flow/handoff/compare.tcl
	$(call views_session,neman_corr,$(1)) VIEWS_COMPARE_SIDE=liberty VIEWS_FIGURES=$(VIEWS_CHECKS)/neman_corr_compare_$(1).figures \
		VIEWS_MODEL=$(VIEWS_OUT)/neman_corr/neman_corr_$(1).lib VIEWS_TABLE=$$@ \
		$(VIEWS_RUN) $(VIEWS_LOGS)/neman_corr_compare_liberty_$(1).log sta flow/handoff/compare.tcl
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_comparison,$(corner))))

$(VIEWS_COMPARISON): $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKS)/neman_corr_compare_$(corner).txt)
	@mkdir -p $(@D)
	{ echo "neman_corr Liberty view against the top's netlist and sign-off extraction (ns)"; \
	  echo "Context: buffered inputs (sg13g2_buf_4), 10 fF outputs, no derate, no uncertainty"; \
	  echo; \
	  printf "%-6s %-14s %-14s %-9s %-20s %8s %8s %8s\n" corner group port clock quantity netlist Liberty diff; \
	  cat $^; } > $@
	cat $@

views-channel: $(VIEWS_corr_channel_VIEWS) $(VIEWS_corr_channel_READ_BACK)
views-top: $(VIEWS_neman_corr_VIEWS) $(VIEWS_neman_corr_READ_BACK) $(VIEWS_COMPARISON)

# One session at a time, whatever -j says
views:
	$(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST)) views-channel views-top
	@echo "views: both levels written to $(VIEWS_OUT) and read back"

# The constraints read-back on a copy of the partition's func SDC with one port
# misspelt; it must fail
VIEWS_BAD := $(VIEWS_OUT)/bad
views-bad: $(VIEWS_OUT)/corr_channel/corr_channel_func.sdc $(VIEWS_CHECKS)/corr_channel_func.pass
	@mkdir -p $(VIEWS_BAD)
	sed 's/ctl_addr\[0\]/ctl_adr[0]/g' $< > $(VIEWS_BAD)/corr_channel_func.sdc
	grep -q 'ctl_adr\[0\]' $(VIEWS_BAD)/corr_channel_func.sdc
	! $(call views_session,corr_channel,$(VIEWS_CORNERS)) VIEWS_READ_SDC=$(VIEWS_BAD)/corr_channel_func.sdc \
		VIEWS_FIGURES=$(VIEWS_CHECKS)/corr_channel_func.figures \
		$(VIEWS_RUN) $(VIEWS_LOGS)/corr_channel_read_bad.log sta flow/handoff/read_constraints.tcl
	grep -q "port 'ctl_adr\[0\]' not found" $(VIEWS_LOGS)/corr_channel_read_bad.log
	@echo "views-bad: the constraints read-back failed on a misspelt port, as it must"

views-clean:
	rm -rf $(VIEWS_OUT)
