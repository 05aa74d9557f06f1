# Directed test of the maps and estimator gates (Icarus)
GATING_WORK ?= build/checks/gating

.PHONY: check-gating check-gating-bad

check-gating:
	checks/gating.sh $(GATING_WORK)

# The same test on a copy of gate_ctrl.sv whose gates take only the enable register; it must fail
check-gating-bad:
	@mkdir -p $(GATING_WORK)_bad
	sed -f checks/gating_bad.sed rtl/top/gate_ctrl.sv > $(GATING_WORK)_bad/gate_ctrl.sv
	! cmp -s rtl/top/gate_ctrl.sv $(GATING_WORK)_bad/gate_ctrl.sv
	! checks/gating.sh $(GATING_WORK)_bad rtl/top/gate_ctrl.sv=$(GATING_WORK)_bad/gate_ctrl.sv
	@echo "check-gating-bad: the test failed on the bad copy, as it must"
