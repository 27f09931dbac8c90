# dryas-reasm build and checks

SHELL := /bin/bash
BUILD := build

.PHONY: ci lock signoff-function signoff model clean

include flow/flow.mk
include tb/gate/gate.mk
include flow/checks.mk
include eco/eco.mk
include flow/budget.mk
include flow/handoff.mk

ci: lock signoff-function ci-flow eco-lint eco-unit eco-function

lock:
	signoff lock

signoff-function:
	signoff run signoff/reasm_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/reasm_top

# Every level to GDS, then the whole sign-off of each level in order (a
# partition's run is read by the top's), the ECO of the frozen engine and
# top with their own sign-off runs and checks, and the project's own checks,
# the partitions' views and the budgets between the levels among them. Every
# step runs even when an earlier one fails, and the target fails if any did.
signoff: gds-all
	set -o pipefail; status=0; \
	for level in reasm_buf reasm_ctx reasm_top; do \
	  signoff run signoff/$$level.toml | tee $(BUILD)/signoff_$$level.log || status=1; \
	  LEVEL=$$level ODB=$(BUILD)/$$level/final.odb $(OPENROAD_RUN) -log $(BUILD)/$$level/logs/check_final.log \
	    flow/check_targets.tcl || status=1; \
	done; \
	$(MAKE) eco || status=1; \
	signoff run signoff/reasm_ctx_eco.toml | tee $(BUILD)/signoff_reasm_ctx_eco.log || status=1; \
	signoff run signoff/reasm_top_eco.toml | tee $(BUILD)/signoff_reasm_top_eco.log || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) -k gate flat-timing clock-tree $(VIEW_CHECKS) budget-check || status=1; \
	exit $$status

# Murphi models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/ci
