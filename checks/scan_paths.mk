# Scan heads, tails and enables of both levels (make check-scan-paths)

SCAN_PATHS_CHANNEL_ODB ?= build/corr_channel/results/ihp-sg13g2/corr_channel/base/6_final.odb
SCAN_PATHS_TOP_ODB ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.odb
SCAN_PATHS_WORK ?= build/checks/scan_paths
SCAN_PATHS_RUN = timeout 600 openroad -no_init -exit -threads 2 checks/scan_paths.tcl

.PHONY: check-scan-paths check-scan-paths-bad

check-scan-paths:
	@mkdir -p $(SCAN_PATHS_WORK)
	SCAN_PATHS_LEVEL=channel SCAN_PATHS_ODB=$(SCAN_PATHS_CHANNEL_ODB) $(SCAN_PATHS_RUN) \
		2>&1 | tee $(SCAN_PATHS_WORK)/channel.log
	grep -q '^PASS scan_paths: ' $(SCAN_PATHS_WORK)/channel.log
	SCAN_PATHS_LEVEL=top SCAN_PATHS_ODB=$(SCAN_PATHS_TOP_ODB) $(SCAN_PATHS_RUN) \
		2>&1 | tee $(SCAN_PATHS_WORK)/top.log
	grep -q '^PASS scan_paths: ' $(SCAN_PATHS_WORK)/top.log

# Two broken copies of the top: an AND gate on the head of chain 16, and one
# scan flop's SCE on its own D net. The check must fail on each, naming the fault.
check-scan-paths-bad:
	@mkdir -p $(SCAN_PATHS_WORK)
	SCAN_PATHS_ODB=$(SCAN_PATHS_TOP_ODB) SCAN_PATHS_BAD_HEAD_ODB=$(SCAN_PATHS_WORK)/bad_head.odb \
		SCAN_PATHS_BAD_ENABLE_ODB=$(SCAN_PATHS_WORK)/bad_enable.odb \
		timeout 600 openroad -no_init -exit -threads 2 checks/scan_paths_bad.tcl > $(SCAN_PATHS_WORK)/bad_make.log 2>&1
	for fault in head enable; do \
		! SCAN_PATHS_LEVEL=top SCAN_PATHS_ODB=$(SCAN_PATHS_WORK)/bad_$$fault.odb $(SCAN_PATHS_RUN) \
			2>&1 | tee $(SCAN_PATHS_WORK)/bad_$$fault.log || exit 1; \
	done
	grep -q '^FAIL scan_paths heads: .*scan_in\[16\] reaches bad_head_load/A (sg13g2_and2_1)' $(SCAN_PATHS_WORK)/bad_head.log
	grep -Eq '^FAIL scan_paths enables: .* 1 failing: .*/SCE driven by ' $(SCAN_PATHS_WORK)/bad_enable.log
	grep -q '^FAIL scan_paths: ' $(SCAN_PATHS_WORK)/bad_head.log
	grep -q '^FAIL scan_paths: ' $(SCAN_PATHS_WORK)/bad_enable.log
	@echo "check-scan-paths-bad: the check failed on both bad databases, as it must"
