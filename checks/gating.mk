# Directed test of the maps and estimator gates (Icarus)
GATING_WORK ?= build/checks/gating

.PHONY: check-gating check-gating-bad

check-gating:
	checks/gating.sh $(GATING_WORK)

# The same test on two bad copies, each of which must fail: gate_ctrl.sv with gates that take
# only the enable register, and neman_corr.sv with u_ch0's top stage blind to that register
check-gating-bad:
	@mkdir -p $(GATING_WORK)_bad $(GATING_WORK)_bad_stage
	sed -f checks/gating_bad.sed rtl/top/gate_ctrl.sv > $(GATING_WORK)_bad/gate_ctrl.sv
	! cmp -s rtl/top/gate_ctrl.sv $(GATING_WORK)_bad/gate_ctrl.sv
	! checks/gating.sh $(GATING_WORK)_bad rtl/top/gate_ctrl.sv=$(GATING_WORK)_bad/gate_ctrl.sv
	sed -f checks/gating_bad_stage.sed rtl/top/neman_corr.sv > $(GATING_WORK)_bad_stage/neman_corr.sv
	! cmp -s rtl/top/neman_corr.sv $(GATING_WORK)_bad_stage/neman_corr.sv
	! checks/gating.sh $(GATING_WORK)_bad_stage rtl/top/neman_corr.sv=$(GATING_WORK)_bad_stage/neman_corr.sv
	@echo "check-gating-bad: the test failed on both bad copies, as it must"
