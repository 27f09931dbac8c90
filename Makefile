# dryas-reasm build and checks

SHELL := /bin/bash
BUILD := build

.PHONY: ci lock signoff-function model clean

include flow/flow.mk
include tb/gate/gate.mk
include flow/checks.mk

ci: lock signoff-function ci-flow

lock:
	signoff lock

signoff-function:
	signoff run signoff/reasm_top.toml --only lock,design,bench,mutants --out $(BUILD)/ci/reasm_top

# Murphi models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/ci
