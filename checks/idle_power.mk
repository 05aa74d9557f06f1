# Idle standard-cell power against the workload's (make check-idle-power)

CHECKS_WORK ?= build/checks
POWER_WORK := $(CHECKS_WORK)/idle_power
POWER_TOP_NETLIST ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.v
POWER_CHANNEL_NETLIST ?= build/corr_channel/results/ihp-sg13g2/corr_channel/base/6_final.v
POWER_TOP_SPEF ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.spef
POWER_CHANNEL_SPEF ?= build/corr_channel/results/ihp-sg13g2/corr_channel/base/6_final.spef
POWER_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(POWER_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(POWER_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_SRAM_MODELS = $(addprefix $(POWER_SRAM)/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# Windows in ns: two whole map intervals (226.8 us) of the workload once every
# channel runs, and the idle run's quiet stretch after its register and aiding tests
POWER_WORKLOAD_WINDOW ?= 300000 753600
POWER_IDLE_WINDOW ?= 150000 210000

POWER_CHECK = timeout 3600 python3 checks/idle_power.py --threads 2 \
	--top-netlist $(POWER_TOP_NETLIST) --channel-netlist $(POWER_CHANNEL_NETLIST) \
	--top-spef=$(POWER_TOP_SPEF) --channel-spef=$(POWER_CHANNEL_SPEF) \
	--sdc constraints/neman_corr.sdc --liberty $(POWER_LIBERTY) --sram-models $(POWER_SRAM_MODELS) \
	--partitions u_ch0 u_ch1 u_ch2 u_ch3 --limit-pct 18 --min-registers-pct 90

.PHONY: check-idle-power check-idle-power-bad

check-idle-power:
	@mkdir -p $(POWER_WORK)
	$(POWER_CHECK) --work $(POWER_WORK) --workload workload $(POWER_WORKLOAD_WINDOW) \
		--idle idle $(POWER_IDLE_WINDOW) 2>&1 | tee $(POWER_WORK)/check.log
	grep -q '^PASS idle_power_ratio: ' $(POWER_WORK)/check.log

# The workload run's activity stands in for the idle run's; the check must fail on its figure
check-idle-power-bad:
	@mkdir -p $(POWER_WORK)_bad
	! $(POWER_CHECK) --work $(POWER_WORK)_bad --workload workload $(POWER_WORKLOAD_WINDOW) \
		--idle workload $(POWER_WORKLOAD_WINDOW) 2>&1 | tee $(POWER_WORK)_bad/check.log
	grep -Eq '^FAIL idle_power_ratio: idle [0-9.]+ mW is [0-9.]+% ' $(POWER_WORK)_bad/check.log
	@echo "check-idle-power-bad: the check failed with the workload's activity as idle, as it must"
