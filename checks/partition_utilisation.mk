# Channel partition utilisation (make check-utilisation UTILISATION_ODB=...)

CHECKS_WORK ?= build/checks
UTILISATION_ODB ?= build/corr_channel/results/ihp-sg13g2/corr_channel/base/6_final.odb
UTILISATION_WORK := $(CHECKS_WORK)/utilisation
UTILISATION_RUN = timeout 600 openroad -no_init -exit -threads 2

.PHONY: check-utilisation check-utilisation-bad

check-utilisation:
	@mkdir -p $(UTILISATION_WORK)
	UTILISATION_ODB=$(UTILISATION_ODB) $(UTILISATION_RUN) checks/partition_utilisation.tcl \
		2>&1 | tee $(UTILISATION_WORK)/check.log
	grep -q '^PASS partition_utilisation: ' $(UTILISATION_WORK)/check.log

# The same database pushed to 55% with added flops; the check must fail on its figure
check-utilisation-bad:
	@mkdir -p $(UTILISATION_WORK)
	UTILISATION_ODB=$(UTILISATION_ODB) UTILISATION_BAD_ODB=$(UTILISATION_WORK)/bad.odb \
		$(UTILISATION_RUN) checks/partition_utilisation_bad.tcl > $(UTILISATION_WORK)/bad_make.log 2>&1
	! UTILISATION_ODB=$(UTILISATION_WORK)/bad.odb $(UTILISATION_RUN) checks/partition_utilisation.tcl \
		2>&1 | tee $(UTILISATION_WORK)/check_bad.log
	grep -Eq '^FAIL partition_utilisation: [0-9.]+% ' $(UTILISATION_WORK)/check_bad.log
	@echo "check-utilisation-bad: the check failed on the bad database, as it must"
