# Flat timing and clock tree of the whole hierarchy, included by the root Makefile

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FINAL_DIR ?= build
FLAT_DIR := build/flat
FLAT_THREADS := 4
FLAT_LEVELS := reasm_buf reasm_ctx reasm_top
FLAT_FILES := $(foreach level,$(FLAT_LEVELS),$(FINAL_DIR)/$(level)/final.v $(FINAL_DIR)/$(level)/final.spef)

# Netlists written before clock tree synthesis are timed with ideal clocks
FLAT_CLOCKS ?= propagated

STA_RUN = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

.PHONY: flat-timing clock-tree

# Setup and hold at both corners in both modes. Every run goes ahead even
# when one fails, so that one call gives every figure.
flat-timing: $(FLAT_FILES) flow/flat_timing.tcl
	mkdir -p $(FLAT_DIR)
	status=0; \
	for run in func_SS func_FF shift_SS shift_FF; do \
	  MODE=$${run%_*} CORNER=$${run#*_} FINAL_DIR=$(FINAL_DIR) FLAT_DIR=$(FLAT_DIR) CLOCKS=$(FLAT_CLOCKS) \
	    $(STA_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 || status=1; \
	  grep -E "^(FLAT|Error)" $(FLAT_DIR)/$$run.log || tail -n 5 $(FLAT_DIR)/$$run.log; \
	done; \
	exit $$status

# Insertion and skew are judged at SS, and FF is reported
clock-tree: $(FLAT_FILES) flow/clock_tree.tcl
	mkdir -p $(FLAT_DIR)
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner FINAL_DIR=$(FINAL_DIR) FLAT_DIR=$(FLAT_DIR) \
	    $(STA_RUN) flow/clock_tree.tcl > $(FLAT_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E "^(CLOCK TREE|Error|clk|axi_clk)" $(FLAT_DIR)/clock_tree_$$corner.log || tail -n 5 $(FLAT_DIR)/clock_tree_$$corner.log; \
	done; \
	exit $$status

# Insertion inside each partition, against the plan's 290 ps at SS (a
# pattern rule, so not phony)
clock-tree-%: $(FINAL_DIR)/%/final.v $(FINAL_DIR)/%/final.spef flow/partition_clock_tree.tcl
	mkdir -p $(FLAT_DIR)
	status=0; \
	for corner in SS FF; do \
	  LEVEL=$* CORNER=$$corner FINAL_DIR=$(FINAL_DIR) FLAT_DIR=$(FLAT_DIR) \
	    $(STA_RUN) flow/partition_clock_tree.tcl > $(FLAT_DIR)/$*_clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E "^(CLOCK TREE|Error|reasm_)" $(FLAT_DIR)/$*_clock_tree_$$corner.log || tail -n 5 $(FLAT_DIR)/$*_clock_tree_$$corner.log; \
	done; \
	exit $$status
