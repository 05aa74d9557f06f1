# Four-state reset simulation (Icarus)
FOUR_STATE_WORK ?= build/checks/four_state

.PHONY: check-four-state check-four-state-bad

check-four-state:
	checks/four_state_reset_sim.sh $(FOUR_STATE_WORK)

# The same check on a copy of ch_ctrl.sv whose run register has lost its reset; it must fail
check-four-state-bad:
	@mkdir -p $(FOUR_STATE_WORK)_bad
	sed "/^ *run <= 1'b0;$$/d" rtl/channel/ch_ctrl.sv > $(FOUR_STATE_WORK)_bad/ch_ctrl.sv
	! cmp -s rtl/channel/ch_ctrl.sv $(FOUR_STATE_WORK)_bad/ch_ctrl.sv
	! checks/four_state_reset_sim.sh $(FOUR_STATE_WORK)_bad rtl/channel/ch_ctrl.sv=$(FOUR_STATE_WORK)_bad/ch_ctrl.sv
	@echo "check-four-state-bad: the check failed on the bad copy, as it must"
