# Plain channels between partitions and the partitions' places at the top
# (make check-channel-widths CHANNEL_WIDTHS_ODB=...)

CHECKS_WORK ?= build/checks
CHANNEL_WIDTHS_ODB ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.odb
CHANNEL_WIDTHS_WORK := $(CHECKS_WORK)/channel_widths
CHANNEL_WIDTHS_RUN = timeout 600 openroad -no_init -exit -threads 2

.PHONY: check-channel-widths check-channel-widths-bad check-partition-placement check-partition-placement-bad \
	channel-widths-input

# The top database is rewritten while its flow runs, so the checks read a copy
channel-widths-input:
	@mkdir -p $(CHANNEL_WIDTHS_WORK)
	cp $(CHANNEL_WIDTHS_ODB) $(CHANNEL_WIDTHS_WORK)/input.odb || { echo "FAIL: cannot copy $(CHANNEL_WIDTHS_ODB)"; exit 1; }

check-channel-widths: channel-widths-input
	CHANNEL_WIDTHS_ODB=$(CHANNEL_WIDTHS_WORK)/input.odb $(CHANNEL_WIDTHS_RUN) checks/channel_widths.tcl 2>&1 | tee $(CHANNEL_WIDTHS_WORK)/widths.log
	grep -q '^PASS channel_widths: ' $(CHANNEL_WIDTHS_WORK)/widths.log

check-partition-placement: channel-widths-input
	CHANNEL_WIDTHS_ODB=$(CHANNEL_WIDTHS_WORK)/input.odb $(CHANNEL_WIDTHS_RUN) checks/partition_placement.tcl 2>&1 | tee $(CHANNEL_WIDTHS_WORK)/placement.log
	grep -q '^PASS partition_placement: ' $(CHANNEL_WIDTHS_WORK)/placement.log

# u_ch1 moved down to leave 45 um under u_ch0; the widths check must fail on its figure
check-channel-widths-bad: channel-widths-input
	CHANNEL_WIDTHS_ODB=$(CHANNEL_WIDTHS_WORK)/input.odb CHANNEL_BAD=widths CHANNEL_BAD_ODB=$(CHANNEL_WIDTHS_WORK)/bad_widths.odb \
		$(CHANNEL_WIDTHS_RUN) checks/channel_widths_bad.tcl > $(CHANNEL_WIDTHS_WORK)/bad_widths_make.log 2>&1
	! CHANNEL_WIDTHS_ODB=$(CHANNEL_WIDTHS_WORK)/bad_widths.odb $(CHANNEL_WIDTHS_RUN) checks/channel_widths.tcl \
		2>&1 | tee $(CHANNEL_WIDTHS_WORK)/widths_bad.log
	grep -Eq '^FAIL channel_widths: widest plain channel [0-9.]+ um' $(CHANNEL_WIDTHS_WORK)/widths_bad.log
	@echo "check-channel-widths-bad: the check failed on the bad database, as it must"

# u_ch2 turned to R0, pins away from the bend; the placement check must fail
check-partition-placement-bad: channel-widths-input
	CHANNEL_WIDTHS_ODB=$(CHANNEL_WIDTHS_WORK)/input.odb CHANNEL_BAD=placement CHANNEL_BAD_ODB=$(CHANNEL_WIDTHS_WORK)/bad_placement.odb \
		$(CHANNEL_WIDTHS_RUN) checks/channel_widths_bad.tcl > $(CHANNEL_WIDTHS_WORK)/bad_placement_make.log 2>&1
	! CHANNEL_WIDTHS_ODB=$(CHANNEL_WIDTHS_WORK)/bad_placement.odb $(CHANNEL_WIDTHS_RUN) checks/partition_placement.tcl \
		2>&1 | tee $(CHANNEL_WIDTHS_WORK)/placement_bad.log
	grep -q '^FAIL orient/u_ch2: ' $(CHANNEL_WIDTHS_WORK)/placement_bad.log
	@echo "check-partition-placement-bad: the check failed on the bad database, as it must"
