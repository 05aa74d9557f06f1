# ORFS stages of one level, redone when the content of their inputs changes

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk

.PHONY: FORCE
FORCE:

# Tool builds count as inputs of every stage
TOOL_VERSIONS := $(shell { openroad -version; yosys -V; } 2>/dev/null | tr '\n' ' ')

# One stage: a hash file rewritten only when its content changes, and a
# done file that runs the ORFS steps whenever the hash file is newer.
# ORFS itself decides by dates, so we call its do- steps, which skip that.
# A lock keeps two make runs out of one build folder.
#   $(1) level   $(2) stage   $(3) stage before, or empty
#   $(4) input files   $(5) ORFS steps
define orfs_stage
build/$(1)/stamps/$(2).hash: FORCE $(if $(3),build/$(1)/stamps/$(3).done)
	@mkdir -p $$(@D)
	@{ $(if $(3),cat build/$(1)/stamps/$(3).hash;) \
	   for file in $(sort $(4)); do echo "$$$$file"; cat "$$$$file" || exit 1; done; \
	   echo '$(TOOL_VERSIONS) $(ORFS_VARS_$(1))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

build/$(1)/stamps/$(2).done: build/$(1)/stamps/$(2).hash
	@rm -f $$@
	flock build/$(1)/stamps/.lock $$(ORFS_$(1)) $(5)
	@touch $$@
endef
