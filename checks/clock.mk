# core_clk insertion, skew, regional gate spread and trunk report
# make check-clock [CLOCK_ODB=... CLOCK_SPEF=... CLOCK_CHANNEL_ODB=... CLOCK_CHANNEL_SPEF=...]

CHECKS_WORK ?= build/checks
CLOCK_ODB ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.odb
# Sign-off's slow-corner extraction, which scales the wire capacitance
CLOCK_SPEF ?= build/signoff/neman_corr/parasitics/slow_1p08V_125C.spef
CLOCK_CHANNEL_ODB ?= build/corr_channel/results/ihp-sg13g2/corr_channel/base/6_final.odb
CLOCK_CHANNEL_SPEF ?= build/signoff/corr_channel/parasitics/slow_1p08V_125C.spef
CLOCK_WORK := $(CHECKS_WORK)/clock
CLOCK_RUN = timeout 900 openroad -no_init -no_splash -exit -threads 3 checks/clock_report.tcl

# Both levels are measured before the verdict, so a failing partition still shows the top's
# figures. Each run must end on its own summary line.
define clock_check
	@mkdir -p $(CLOCK_WORK)
	@rm -f $(CLOCK_WORK)/$(1)_channel.txt
	{ CLOCK_ODB=$(CLOCK_CHANNEL_ODB) CLOCK_SPEF=$(CLOCK_CHANNEL_SPEF) \
		CLOCK_FIGURES_OUT=$(CLOCK_WORK)/$(1)_channel.txt $(CLOCK_RUN); \
	  CLOCK_ODB=$(2) CLOCK_SPEF=$(3) CLOCK_CHANNEL_FIGURES=$(CLOCK_WORK)/$(1)_channel.txt $(CLOCK_RUN); \
	} > $(CLOCK_WORK)/$(1).log 2>&1 || true
	@grep -E '^(PASS|FAIL) |^clock_report|^registers|^partition|^macro|^gate|^(ch[0-3]|maps|est) ' $(CLOCK_WORK)/$(1).log || true
endef

.PHONY: check-clock check-clock-bad

check-clock:
	$(call clock_check,check,$(CLOCK_ODB),$(CLOCK_SPEF))
	! grep -q '^FAIL ' $(CLOCK_WORK)/check.log
	test $$(grep -c '^clock_report: [1-9][0-9]* passed, 0 failed$$' $(CLOCK_WORK)/check.log) -eq 2

# A copy with the estimator's gate moved 1 mm in x and 1 mm in y; the gate spread must fail
check-clock-bad:
	@mkdir -p $(CLOCK_WORK)
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_BAD_ODB=$(CLOCK_WORK)/bad.odb \
		timeout 900 openroad -no_init -no_splash -exit -threads 3 checks/clock_bad.tcl > $(CLOCK_WORK)/bad_make.log 2>&1
	$(call clock_check,bad,$(CLOCK_WORK)/bad.odb,)
	grep -Eq '^FAIL clock gate_spread: [0-9.]+ ns ' $(CLOCK_WORK)/bad.log
	@echo "check-clock-bad: the check failed on the moved gate, as it must"
