# Clock trunk report of the routed top at both corners and modes
# make trunk-report [TRUNK_ODB=... TRUNK_SLOW_SPEF=... TRUNK_FAST_SPEF=... TRUNK_CHANNEL_VIEWS=...
#     TRUNK_CHANNEL_ODB=... TRUNK_CHANNEL_SLOW_SPEF=... TRUNK_CHANNEL_FAST_SPEF=...]

CHECKS_WORK ?= build/checks
TRUNK_WORK = $(CHECKS_WORK)/trunk
TRUNK_ODB ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.odb
TRUNK_SLOW_SPEF ?= build/signoff/neman_corr/parasitics/slow_1p08V_125C.spef
TRUNK_FAST_SPEF ?= build/signoff/neman_corr/parasitics/fast_1p32V_m40C.spef
TRUNK_CHANNEL_VIEWS ?= build/corr_channel/views
TRUNK_CHANNEL_ODB ?= build/corr_channel/results/ihp-sg13g2/corr_channel/base/6_final.odb
TRUNK_CHANNEL_SLOW_SPEF ?= build/signoff/corr_channel/parasitics/slow_1p08V_125C.spef
TRUNK_CHANNEL_FAST_SPEF ?= build/signoff/corr_channel/parasitics/fast_1p32V_m40C.spef
TRUNK_SESSIONS ?= slow:func slow:shift fast:func fast:shift
TRUNK_OPENROAD = timeout 900 openroad -no_init -no_splash -exit -threads 3
TRUNK_RUN = $(TRUNK_OPENROAD) checks/trunk_report.tcl

# The partition's own tree at each corner comes from checks/clock_report.tcl, as make
# check-clock measures it. Its budgets are judged by that check, so only its figures are
# read here, and its logs stay apart from the sessions'. Then one session for each corner
# and mode, all of them run even when one fails.
# Arguments: file prefix, database, slow SPEF, tightened limits, sessions.
define trunk_sessions
	@mkdir -p $(TRUNK_WORK)
	@rm -f $(TRUNK_WORK)/$(1)_*.txt $(TRUNK_WORK)/$(1)_*.log $(TRUNK_WORK)/partition_$(1)_*
	@for corner in $(sort $(foreach session,$(5),$(firstword $(subst :, ,$(session))))); do \
		case $$corner in slow) spef=$(TRUNK_CHANNEL_SLOW_SPEF);; *) spef=$(TRUNK_CHANNEL_FAST_SPEF);; esac; \
		CLOCK_ODB=$(TRUNK_CHANNEL_ODB) CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner \
			CLOCK_FIGURES_OUT=$(TRUNK_WORK)/partition_$(1)_$$corner.txt \
			$(TRUNK_OPENROAD) checks/clock_report.tcl > $(TRUNK_WORK)/partition_$(1)_$$corner.log 2>&1 || true; \
	done
	@for session in $(5); do \
		corner=$${session%:*}; mode=$${session#*:}; \
		case $$corner in slow) spef=$(3);; *) spef=$(TRUNK_FAST_SPEF);; esac; \
		TRUNK_ODB=$(2) TRUNK_SPEF=$$spef TRUNK_CORNER=$$corner TRUNK_MODE=$$mode \
			TRUNK_CHANNEL_VIEW=$(TRUNK_CHANNEL_VIEWS)/corr_channel_$$corner.lib TRUNK_LIMITS="$(4)" \
			TRUNK_CHANNEL_FIGURES=$(TRUNK_WORK)/partition_$(1)_$$corner.txt \
			TRUNK_OUT=$(TRUNK_WORK)/$(1)_$${corner}_$$mode.txt \
			$(TRUNK_RUN) > $(TRUNK_WORK)/$(1)_$${corner}_$$mode.log 2>&1 || true; \
		grep -E '^(FAIL |trunk_report )' $(TRUNK_WORK)/$(1)_$${corner}_$$mode.log \
			|| echo "trunk-report: the $$corner $$mode session ended without a summary"; \
	done
endef

.PHONY: trunk-report trunk-report-bad

trunk-report:
	$(call trunk_sessions,check,$(TRUNK_ODB),$(TRUNK_SLOW_SPEF),,$(TRUNK_SESSIONS))
	@{ echo "Clock trunk report of neman_corr, written by make trunk-report (checks/trunk_report.tcl)"; \
	   echo "Database $(TRUNK_ODB)"; echo; \
	   for session in $(TRUNK_SESSIONS); do \
		section=$(TRUNK_WORK)/check_$${session/:/_}.txt; \
		if [ -s $$section ]; then cat $$section; else echo "No report from the $${session/:/ } session"; fi; echo; \
	   done; } > $(TRUNK_WORK)/trunk_report.txt
	@echo "trunk-report: $(TRUNK_WORK)/trunk_report.txt"
	! grep -q '^FAIL ' $(TRUNK_WORK)/check_*.log
	test $$(cat $(TRUNK_WORK)/check_*.log | grep -c '^trunk_report [a-z]* [a-z]*: [1-9][0-9]* passed, 0 failed$$') \
		-eq $(words $(TRUNK_SESSIONS))

# Four bad inputs, each of which must fail in the slow functional session: the gate
# spread limit tightened to zero, a copy of the database with an antenna diode beside
# the ch0 gate's clock pin on its clock net, the slow SPEF cut off cleanly after 20,000
# nets, and a database that is missing. A gate moved in a copy of the database is no bad
# input here, because the SPEF still holds its wires from the routed layout. The diode
# is named by the network rule, which is traced ahead of the parasitics.
trunk-report-bad:
	@mkdir -p $(TRUNK_WORK)
	awk '/^\*D_NET/ && ++nets > 20000 { exit } { print }' $(TRUNK_SLOW_SPEF) > $(TRUNK_WORK)/bad_cut.spef
	TRUNK_ODB=$(TRUNK_ODB) TRUNK_BAD_ODB=$(TRUNK_WORK)/bad_diode.odb \
		$(TRUNK_OPENROAD) checks/trunk_bad_diode.tcl > $(TRUNK_WORK)/bad_diode_make.log 2>&1
	$(call trunk_sessions,bad_limit,$(TRUNK_ODB),$(TRUNK_SLOW_SPEF),gate_spread 0.0,slow:func)
	$(call trunk_sessions,bad_diodes,$(TRUNK_WORK)/bad_diode.odb,$(TRUNK_SLOW_SPEF),,slow:func)
	$(call trunk_sessions,bad_spef,$(TRUNK_ODB),$(TRUNK_WORK)/bad_cut.spef,,slow:func)
	$(call trunk_sessions,bad_odb,$(TRUNK_WORK)/missing.odb,$(TRUNK_SLOW_SPEF),,slow:func)
	rm -f $(TRUNK_WORK)/bad_cut.spef $(TRUNK_WORK)/bad_diode.odb
	grep -Eq '^FAIL trunk slow func gate_spread: [0-9.]+ ns from .*, limit 0\.0$$' $(TRUNK_WORK)/bad_limit_slow_func.log
	grep -Eq '^FAIL trunk slow func network: [0-9]+ leaves .*, 0 other loads; [1-9][0-9]* antenna diodes on [1-9][0-9]* clock nets \(.*bad_clock_diode/A.*\), limit 0 a net$$' \
		$(TRUNK_WORK)/bad_diodes_slow_func.log
	grep -Eq '^FAIL trunk slow func inputs: [0-9]+ driven nets without parasitics from bad_cut\.spef' \
		$(TRUNK_WORK)/bad_spef_slow_func.log
	grep -Eq '^FAIL trunk slow func inputs: no database at .*missing\.odb' $(TRUNK_WORK)/bad_odb_slow_func.log
	for name in limit diodes spef odb; do \
		grep -Eq '^trunk_report slow func: [0-9]+ passed, [1-9][0-9]* failed$$' $(TRUNK_WORK)/bad_$${name}_slow_func.log || exit 1; \
	done
	@echo "trunk-report-bad: the report failed on each bad input, as it must"
