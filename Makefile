# Neman-CORR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
MAKEFLAGS += --no-builtin-rules

# Thread count of every OpenROAD run; the machine is shared
NUM_CORES ?= 8
export NUM_CORES

include flow/common/stages.mk

# Channel partition
include flow/corr_channel/corr_channel.mk

# Top level: targets top-* come from flow/neman_corr/neman_corr.mk
-include flow/neman_corr/neman_corr.mk

# CI: the main partition through global placement, then its floorplan check
.PHONY: ci-flow help
ci-flow: channel-place channel-check

# Own sign-off scripts (checks/*.mk)
-include $(sort $(wildcard checks/*.mk))

# Full sign-off (make signoff)
include signoff.mk

# Hand-off views of both levels (make views)
include handoff.mk

# Other CI checks (make ci)
-include ci.mk

help:
	@echo "channel-synth channel-floorplan channel-place channel-cts   corr_channel stages"
	@echo "channel-check channel-figures channel-image                 placed corr_channel"
	@echo "channel-views                                               corr_channel LEF and Liberty for the top"
	@echo "ci-flow                                                     flow through placement, with checks"
	@echo "top-*                                                       neman_corr (flow/neman_corr/neman_corr.mk)"
	@echo "signoff                                                     both levels to GDS, sign-off and every own check"
	@echo "views                                                       hand-off views of both levels, read back (handoff.mk)"
	@echo "trunk-report                                                core_clk trunk, gates and regions at slow and fast"
