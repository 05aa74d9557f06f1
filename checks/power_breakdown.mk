# Standard-cell power by group and region on the idle-power check's basis (make power-breakdown)
# It reads the activity that check-idle-power left in its work folder.

BREAKDOWN_WORK := $(CHECKS_WORK)/power_breakdown
BREAKDOWN = timeout 7200 python3 checks/power_breakdown.py --threads 4 \
	--top-netlist $(POWER_TOP_NETLIST) --channel-netlist $(POWER_CHANNEL_NETLIST) \
	--top-spef $(POWER_TOP_SPEF) --channel-spef $(POWER_CHANNEL_SPEF) \
	--sdc constraints/neman_corr.sdc --liberty $(POWER_LIBERTY) \
	--run workload $(POWER_WORK)/workload_activity.tcl --run idle $(POWER_WORK)/idle_activity.tcl

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@mkdir -p $(BREAKDOWN_WORK)
	$(BREAKDOWN) --work $(BREAKDOWN_WORK) 2>&1 | tee $(BREAKDOWN_WORK)/breakdown.log
	grep -q '^PASS power_breakdown: ' $(BREAKDOWN_WORK)/breakdown.log

# The workload's cell report cut short; the breakdown must refuse it
power-breakdown-bad:
	@mkdir -p $(BREAKDOWN_WORK)_bad
	test -s $(BREAKDOWN_WORK)/workload_breakdown.txt
	cp $(BREAKDOWN_WORK)/workload_breakdown.log $(BREAKDOWN_WORK)/idle_breakdown.log $(BREAKDOWN_WORK)/idle_breakdown.txt $(BREAKDOWN_WORK)_bad/
	head -n 200000 $(BREAKDOWN_WORK)/workload_breakdown.txt > $(BREAKDOWN_WORK)_bad/workload_breakdown.txt
	! $(BREAKDOWN) --work $(BREAKDOWN_WORK)_bad --reports 2>&1 | tee $(BREAKDOWN_WORK)_bad/breakdown.log
	grep -q '^FAIL power_breakdown: .*no end line' $(BREAKDOWN_WORK)_bad/breakdown.log
	@echo "power-breakdown-bad: the breakdown failed on a cut report, as it must"
