# core_clk insertion, skew and regional gate spread, and the partition's own tree
# make check-clock [CLOCK_ODB=... CLOCK_SPEF=... CLOCK_CHANNEL_ODB=... CLOCK_CHANNEL_SPEF=...]

CHECKS_WORK ?= build/checks
CLOCK_ODB ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.odb
# Sign-off's slow-corner extraction, which scales the wire capacitance
CLOCK_SPEF ?= build/signoff/neman_corr/parasitics/slow_1p08V_125C.spef
CLOCK_CHANNEL_ODB ?= build/corr_channel/results/ihp-sg13g2/corr_channel/base/6_final.odb
CLOCK_CHANNEL_SPEF ?= build/signoff/corr_channel/parasitics/slow_1p08V_125C.spef
CLOCK_WORK := $(CHECKS_WORK)/clock
CLOCK_OPENROAD = timeout 900 openroad -no_init -no_splash -exit -threads 3
CLOCK_RUN = $(CLOCK_OPENROAD) checks/clock_report.tcl

# The partition first, then the top with the partition's figures. Both are measured
# before the verdict, so a failing partition still shows the top's figures. Each run
# must end on its own summary line.
# Arguments: run name, top database, top SPEF, partition database, partition SPEF
define clock_check
	@mkdir -p $(CLOCK_WORK)
	@rm -f $(CLOCK_WORK)/$(1)_channel.txt
	{ CLOCK_ODB=$(4) CLOCK_SPEF=$(5) CLOCK_FIGURES_OUT=$(CLOCK_WORK)/$(1)_channel.txt $(CLOCK_RUN); \
	  CLOCK_ODB=$(2) CLOCK_SPEF=$(3) CLOCK_CHANNEL_FIGURES=$(CLOCK_WORK)/$(1)_channel.txt $(CLOCK_RUN); \
	} > $(CLOCK_WORK)/$(1).log 2>&1 || true
	@grep -E '^(PASS|FAIL) |^clock_report|^registers|^first|^flops|^clock gates|^sram|^partition|^macro|^gate|^(ch[0-3]|maps|est) ' \
		$(CLOCK_WORK)/$(1).log || true
endef

.PHONY: check-clock check-clock-bad

check-clock:
	$(call clock_check,check,$(CLOCK_ODB),$(CLOCK_SPEF),$(CLOCK_CHANNEL_ODB),$(CLOCK_CHANNEL_SPEF))
	! grep -q '^FAIL ' $(CLOCK_WORK)/check.log
	test $$(grep -c '^clock_report: [1-9][0-9]* passed, 0 failed$$' $(CLOCK_WORK)/check.log) -eq 2

# Two bad inputs, each in a copy of a database: the estimator's gate moved 1 mm in x and
# 1 mm in y at the top, where the gate spread must fail, and the L1 SRAM's clock pin taken
# onto the partition's clk net, where its lead must fail. Both copies are timed from
# placement, since their extraction no longer holds the moved pins.
check-clock-bad:
	@mkdir -p $(CLOCK_WORK)
	CLOCK_BAD=gate CLOCK_ODB=$(CLOCK_ODB) CLOCK_BAD_ODB=$(CLOCK_WORK)/bad_gate.odb \
		$(CLOCK_OPENROAD) checks/clock_bad.tcl > $(CLOCK_WORK)/bad_gate_make.log 2>&1
	CLOCK_BAD=sram CLOCK_ODB=$(CLOCK_CHANNEL_ODB) CLOCK_BAD_ODB=$(CLOCK_WORK)/bad_sram.odb \
		$(CLOCK_OPENROAD) checks/clock_bad.tcl > $(CLOCK_WORK)/bad_sram_make.log 2>&1
	$(call clock_check,bad_gate,$(CLOCK_WORK)/bad_gate.odb,,$(CLOCK_CHANNEL_ODB),$(CLOCK_CHANNEL_SPEF))
	CLOCK_ODB=$(CLOCK_WORK)/bad_sram.odb $(CLOCK_RUN) > $(CLOCK_WORK)/bad_sram.log 2>&1 || true
	grep -E '^(PASS|FAIL) |^clock_report|^sram' $(CLOCK_WORK)/bad_sram.log || true
	grep -Eq '^FAIL clock gate_spread: [0-9.]+ ns ' $(CLOCK_WORK)/bad_gate.log
	grep -Eq '^FAIL clock sram_lead: u_l1_mem/u_macro/A_CLK \+[0-9.]+ ns ahead of the earliest flop' $(CLOCK_WORK)/bad_sram.log
	grep -Eq '^clock_report: [0-9]+ passed, [1-9][0-9]* failed$$' $(CLOCK_WORK)/bad_sram.log
	@rm -f $(CLOCK_WORK)/bad_gate.odb $(CLOCK_WORK)/bad_sram.odb
	@echo "check-clock-bad: the check failed on the moved gate and on the SRAM's moved clock pin, as it must"
