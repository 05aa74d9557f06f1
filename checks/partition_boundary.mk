# Top nets across the partitions' edges against the partition's port context
# (make check-partition-boundary [BOUNDARY_ODB=... BOUNDARY_SPEF=...])

CHECKS_WORK ?= build/checks
BOUNDARY_ODB ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.odb
# Sign-off's slow-corner extraction, which scales the wire capacitance
BOUNDARY_SPEF ?= build/signoff/neman_corr/parasitics/slow_1p08V_125C.spef
BOUNDARY_CHANNEL_LIB ?= build/corr_channel/views/corr_channel_slow.lib
BOUNDARY_WORK := $(CHECKS_WORK)/partition_boundary
# The context of constraints/corr_channel.sdc: 0.5 pF on functional outputs,
# 0.2 pF on scan outputs, and 0.6 pF on the sg13g2_buf_4 driver at inputs,
# which is 0.961 ns of transition at the slow corner (the partition's own
# report, runs/partition_boundary.rst); the check holds inputs to 0.95 ns.
BOUNDARY_LIMITS := BOUNDARY_OUT_PF=0.5 BOUNDARY_SCAN_OUT_PF=0.2 BOUNDARY_IN_NS=0.95
BOUNDARY_RUN = timeout 900 openroad -no_init -no_splash -exit -threads 2 checks/partition_boundary.tcl

.PHONY: check-partition-boundary check-partition-boundary-bad

check-partition-boundary:
	@mkdir -p $(BOUNDARY_WORK)
	env BOUNDARY_ODB=$(BOUNDARY_ODB) BOUNDARY_SPEF=$(BOUNDARY_SPEF) BOUNDARY_CHANNEL_LIB=$(BOUNDARY_CHANNEL_LIB) \
		BOUNDARY_TABLE=$(BOUNDARY_WORK)/table.txt $(BOUNDARY_LIMITS) $(BOUNDARY_RUN) > $(BOUNDARY_WORK)/check.log 2>&1 || true
	@grep -E '^(PASS|FAIL) |^over |^partition_boundary' $(BOUNDARY_WORK)/check.log | head -40 || true
	@cat $(BOUNDARY_WORK)/table.txt 2>/dev/null || true
	grep -q '^PASS partition_boundary: ' $(BOUNDARY_WORK)/check.log

# The same nets held to a context of 0.2 pF and 0.3 ns, below what the top's
# long nets carry; the check must fail
check-partition-boundary-bad:
	@mkdir -p $(BOUNDARY_WORK)
	! env BOUNDARY_ODB=$(BOUNDARY_ODB) BOUNDARY_SPEF=$(BOUNDARY_SPEF) BOUNDARY_CHANNEL_LIB=$(BOUNDARY_CHANNEL_LIB) \
		BOUNDARY_TABLE=$(BOUNDARY_WORK)/table_bad.txt BOUNDARY_OUT_PF=0.2 BOUNDARY_SCAN_OUT_PF=0.12 BOUNDARY_IN_NS=0.3 \
		$(BOUNDARY_RUN) > $(BOUNDARY_WORK)/bad.log 2>&1
	grep -Eq '^FAIL partition_boundary: [0-9]+ of [0-9]+ partition pins over' $(BOUNDARY_WORK)/bad.log
	@echo "check-partition-boundary-bad: the check failed on the tighter context, as it must"
