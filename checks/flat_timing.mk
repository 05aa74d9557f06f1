# Flat timing across the hierarchy, from sign-off's final netlists and parasitics
FLAT_TOP_DIR ?= build/signoff/neman_corr
FLAT_CHANNEL_DIR ?= build/signoff/corr_channel
FLAT_WORK ?= build/checks/flat_timing
FLAT_PARTITIONS ?= u_ch0 u_ch1 u_ch2 u_ch3
FLAT_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_MODES ?= func shift
STDCELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
flat_libs = $(STDCELL_LIBS)/sg13g2_stdcell_$(1).lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_$(2).lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_$(2).lib
FLAT_LIBS_slow_1p08V_125C := $(call flat_libs,slow_1p08V_125C,slow_1p08V_125C)
FLAT_LIBS_typ_1p20V_25C := $(call flat_libs,typ_1p20V_25C,typ_1p20V_25C)
FLAT_LIBS_fast_1p32V_m40C := $(call flat_libs,fast_1p32V_m40C,fast_1p32V_m55C)

.PHONY: check-flat-timing check-flat-timing-bad

# One session for each mode and corner, all of them run even when one fails
check-flat-timing:
	@mkdir -p $(FLAT_WORK)
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		status=0; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_CHANNEL_DIR=$(FLAT_CHANNEL_DIR) \
		FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_SDC=constraints/neman_corr.sdc FLAT_OUT=$(FLAT_WORK) \
		FLAT_LIBS_slow_1p08V_125C="$(FLAT_LIBS_slow_1p08V_125C)" FLAT_LIBS_typ_1p20V_25C="$(FLAT_LIBS_typ_1p20V_25C)" \
		FLAT_LIBS_fast_1p32V_m40C="$(FLAT_LIBS_fast_1p32V_m40C)" \
		timeout 1800 sta -no_splash -exit -threads 4 checks/flat_timing.tcl > $(FLAT_WORK)/$${mode}_$$corner.log 2>&1 \
			|| status=$$?; grep -h "^PASS flat_timing\|^FAIL flat_timing" $(FLAT_WORK)/$${mode}_$$corner.log \
			|| echo "FAIL flat_timing $$mode $$corner: no verdict (exit $$status), see $(FLAT_WORK)/$${mode}_$$corner.log"; \
		grep -q "^PASS flat_timing" $(FLAT_WORK)/$${mode}_$$corner.log && [ $$status -eq 0 ] || failed=1; \
	done; done; \
	exit $$failed

# The same check with one partition's parasitics left out; it must fail
check-flat-timing-bad:
	! $(MAKE) --no-print-directory check-flat-timing FLAT_PARTITIONS="u_ch0 u_ch1 u_ch2" FLAT_WORK=$(FLAT_WORK)_bad \
		FLAT_MODES=func FLAT_CORNERS=slow_1p08V_125C
	@echo "check-flat-timing-bad: the check failed without u_ch3's parasitics, as it must"
