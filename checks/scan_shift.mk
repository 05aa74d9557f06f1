# Scan shift simulation of the layout netlists (checks/scan_shift)

# Databases (.odb) or netlists (.v) to check; a missing one fails the check
SCAN_CHANNEL_DB ?= build/corr_channel/results/ihp-sg13g2/corr_channel/base/6_final.odb
SCAN_TOP_DB ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.odb
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 3600

SCAN_WORK := build/checks/scan_shift
SCAN_SCRIPTS := checks/scan_shift
SCAN_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MEMORIES := $(foreach size,256x32 512x32,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# Shift mode: scan_en and test_mode high, resets released, one clock for every domain
SCAN_CHANNEL_PORTS := --top corr_channel --clock-port clk \
	$(foreach port,rst_n scan_en test_mode,--high-port $(port)) --chain-clock 0-3=clk
SCAN_TOP_PORTS := --top neman_corr $(foreach port,core_clk l1_clk l5_clk host_clk,--clock-port $(port)) \
	$(foreach port,core_rst_n l1_rst_n l5_rst_n host_rst_n scan_en test_mode,--high-port $(port)) \
	--chain-clock 0-19=core_clk --chain-clock 20=l1_clk --chain-clock 21=l5_clk --chain-clock 22=host_clk

.PHONY: check-scan-shift check-scan-shift-channel check-scan-shift-top check-scan-shift-bad scan-shift-run

check-scan-shift: check-scan-shift-channel check-scan-shift-top

# Netlist of a database, written into a level folder
#   $(1) database or netlist   $(2) netlist to write
define scan_netlist
	@test -f $(1) || { echo "scan shift: no $(1)"; exit 1; }
	@echo "$(1) $$(date -u -r $(1) +%FT%TZ)" > $(dir $(2))source.txt
	case $(1) in \
	*.odb) cp $(1) $(2:.v=.odb) && SCAN_DB=$(2:.v=.odb) SCAN_NETLIST=$(2) \
		openroad -exit -no_init -threads 1 $(SCAN_SCRIPTS)/netlist.tcl > $(2:.v=.log) ;; \
	*.v) cp $(1) $(2) ;; \
	*) echo "scan shift: $(1) is neither a database nor a netlist"; exit 1 ;; \
	esac
endef

check-scan-shift-channel:
	@rm -rf $(SCAN_WORK)/corr_channel && mkdir -p $(SCAN_WORK)/corr_channel
	$(call scan_netlist,$(SCAN_CHANNEL_DB),$(SCAN_WORK)/corr_channel/corr_channel.v)
	$(MAKE) --no-print-directory scan-shift-run SCAN_DIR=$(SCAN_WORK)/corr_channel \
		SCAN_NETLISTS=$(SCAN_WORK)/corr_channel/corr_channel.v SCAN_PORTS="$(SCAN_CHANNEL_PORTS)"

# The top runs flat, with the channel netlist checked just before in every partition
check-scan-shift-top: check-scan-shift-channel
	@rm -rf $(SCAN_WORK)/neman_corr && mkdir -p $(SCAN_WORK)/neman_corr
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_WORK)/neman_corr/neman_corr.v)
	$(MAKE) --no-print-directory scan-shift-run SCAN_DIR=$(SCAN_WORK)/neman_corr \
		SCAN_NETLISTS="$(SCAN_WORK)/neman_corr/neman_corr.v $(SCAN_WORK)/corr_channel/corr_channel.v" \
		SCAN_PORTS="$(SCAN_TOP_PORTS)"

# Trace, then shift a pattern through every chain (SCAN_DIR, SCAN_NETLISTS, SCAN_PORTS)
scan-shift-run:
	python3 $(SCAN_SCRIPTS)/cells.py --liberty $(SCAN_LIBERTY) $(addprefix --memory ,$(SCAN_MEMORIES)) \
		--out $(SCAN_DIR)/cells.v
	python3 $(SCAN_SCRIPTS)/chains.py --cells $(SCAN_DIR)/cells.v $(addprefix --netlist ,$(SCAN_NETLISTS)) \
		$(SCAN_PORTS) --out $(SCAN_DIR) | tee $(SCAN_DIR)/trace.log
	iverilog -g2012 -s scan_tb -I $(SCAN_DIR) -o $(SCAN_DIR)/shift.vvp \
		$(SCAN_DIR)/cells.v $(SCAN_NETLISTS) $(SCAN_DIR)/scan_dut.sv $(SCAN_SCRIPTS)/scan_tb.sv
	timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_DIR)/shift.vvp +seed=$(SCAN_SEED) | tee $(SCAN_DIR)/shift.log
	grep -q '^SHIFT PASS$$' $(SCAN_DIR)/shift.log

# Two broken copies of the channel netlist must fail: a chain cut at one flop's
# scan input fails the trace, and a flop whose scan enable is tied low fails the shift.
check-scan-shift-bad: check-scan-shift-channel
	for pin in SCD SCE; do \
		rm -rf $(SCAN_WORK)/bad_$$pin && mkdir -p $(SCAN_WORK)/bad_$$pin; \
		python3 $(SCAN_SCRIPTS)/break_chain.py --netlist $(SCAN_WORK)/corr_channel/corr_channel.v \
			--chains $(SCAN_WORK)/corr_channel/chains.json --pin $$pin --out $(SCAN_WORK)/bad_$$pin/corr_channel.v; \
		if $(MAKE) --no-print-directory scan-shift-run SCAN_DIR=$(SCAN_WORK)/bad_$$pin \
			SCAN_NETLISTS=$(SCAN_WORK)/bad_$$pin/corr_channel.v SCAN_PORTS="$(SCAN_CHANNEL_PORTS)"; then \
			echo "scan shift: the copy with $$pin tied low passed"; exit 1; \
		fi; \
	done
	grep -q '^TRACE FAIL' $(SCAN_WORK)/bad_SCD/trace.log
	grep -q '^TRACE PASS' $(SCAN_WORK)/bad_SCE/trace.log
	grep -q '^SHIFT FAIL' $(SCAN_WORK)/bad_SCE/shift.log
	@echo "scan shift: both broken copies failed as expected"
