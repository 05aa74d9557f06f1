# Clock trunk report of the routed top at both corners and modes
# make trunk-report [TRUNK_ODB=... TRUNK_SLOW_SPEF=... TRUNK_FAST_SPEF=... TRUNK_CHANNEL_VIEWS=...]

CHECKS_WORK ?= build/checks
TRUNK_WORK = $(CHECKS_WORK)/trunk
TRUNK_ODB ?= build/neman_corr/results/ihp-sg13g2/neman_corr/base/6_final.odb
TRUNK_SLOW_SPEF ?= build/signoff/neman_corr/parasitics/slow_1p08V_125C.spef
TRUNK_FAST_SPEF ?= build/signoff/neman_corr/parasitics/fast_1p32V_m40C.spef
TRUNK_CHANNEL_VIEWS ?= build/corr_channel/views
TRUNK_SESSIONS ?= slow:func slow:shift fast:func fast:shift
TRUNK_RUN = timeout 900 openroad -no_init -no_splash -exit -threads 3 checks/trunk_report.tcl

# One session for each corner and mode, all of them run even when one fails.
# Arguments: file prefix, database, slow SPEF, tightened limits, sessions.
define trunk_sessions
	@mkdir -p $(TRUNK_WORK)
	@rm -f $(TRUNK_WORK)/$(1)_*.txt $(TRUNK_WORK)/$(1)_*.log
	@for session in $(5); do \
		corner=$${session%:*}; mode=$${session#*:}; \
		case $$corner in slow) spef=$(3);; *) spef=$(TRUNK_FAST_SPEF);; esac; \
		TRUNK_ODB=$(2) TRUNK_SPEF=$$spef TRUNK_CORNER=$$corner TRUNK_MODE=$$mode \
			TRUNK_CHANNEL_VIEW=$(TRUNK_CHANNEL_VIEWS)/corr_channel_$$corner.lib TRUNK_LIMITS="$(4)" \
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
# spread limit tightened to zero, the antenna diodes admitted on a clock net tightened to
# none (the routed top carries two, from the repair round's antenna repair), the slow SPEF
# cut off cleanly after 20,000 nets, and a database that is missing. A gate moved in a copy of the database is no bad input here,
# because the SPEF still holds its wires from the routed layout.
trunk-report-bad:
	@mkdir -p $(TRUNK_WORK)
	awk '/^\*D_NET/ && ++nets > 20000 { exit } { print }' $(TRUNK_SLOW_SPEF) > $(TRUNK_WORK)/bad_cut.spef
	$(call trunk_sessions,bad_limit,$(TRUNK_ODB),$(TRUNK_SLOW_SPEF),gate_spread 0.0,slow:func)
	$(call trunk_sessions,bad_diodes,$(TRUNK_ODB),$(TRUNK_SLOW_SPEF),diodes_per_net 0,slow:func)
	$(call trunk_sessions,bad_spef,$(TRUNK_ODB),$(TRUNK_WORK)/bad_cut.spef,,slow:func)
	$(call trunk_sessions,bad_odb,$(TRUNK_WORK)/missing.odb,$(TRUNK_SLOW_SPEF),,slow:func)
	rm -f $(TRUNK_WORK)/bad_cut.spef
	grep -Eq '^FAIL trunk slow func gate_spread: [0-9.]+ ns from .*, limit 0\.0$$' $(TRUNK_WORK)/bad_limit_slow_func.log
	grep -Eq '^FAIL trunk slow func network: [0-9]+ leaves .*, 0 other loads; [1-9][0-9]* antenna diodes on .*, limit 0$$' \
		$(TRUNK_WORK)/bad_diodes_slow_func.log
	grep -Eq '^FAIL trunk slow func inputs: [0-9]+ driven nets without parasitics from bad_cut\.spef' \
		$(TRUNK_WORK)/bad_spef_slow_func.log
	grep -Eq '^FAIL trunk slow func inputs: no database at .*missing\.odb' $(TRUNK_WORK)/bad_odb_slow_func.log
	for name in limit diodes spef odb; do \
		grep -Eq '^trunk_report slow func: [0-9]+ passed, [1-9][0-9]* failed$$' $(TRUNK_WORK)/bad_$${name}_slow_func.log || exit 1; \
	done
	@echo "trunk-report-bad: the report failed on each bad input, as it must"
