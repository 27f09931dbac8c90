# Partition views against their layout, and port budgets between the levels,
# included by the root Makefile

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FINAL_DIR ?= build
BUDGET_DIR ?= build/budget
BUDGET_THREADS := 2
BUDGET_LEVELS := reasm_buf reasm_ctx
BUDGET_CORNERS := SS FF

# The top is timed on its final netlist and SPEF, or with TOP_STAGE=global_route
# on its global route before it has one
TOP_STAGE ?= final
BUDGET_TOP_FILES := $(FINAL_DIR)/reasm_top/$(TOP_STAGE).odb $(if $(filter final,$(TOP_STAGE)),$(FINAL_DIR)/reasm_top/final.spef)

BUDGET_STA = sta -no_init -no_splash -threads $(BUDGET_THREADS) -exit
BUDGET_OPENROAD = openroad -no_init -no_splash -threads $(BUDGET_THREADS) -exit

VIEW_CHECKS := $(addprefix view-check-,$(BUDGET_LEVELS))

.PHONY: budget-check $(VIEW_CHECKS)

# Each partition's views at SS and FF against its final netlist and SPEF.
# Both corners run even when one fails.
$(VIEW_CHECKS): view-check-%: $(FINAL_DIR)/%/final.v $(FINAL_DIR)/%/final.spef flow/budget_check.tcl
	mkdir -p $(BUDGET_DIR)
	status=0; \
	for corner in $(BUDGET_CORNERS); do \
	  STEP=view LEVEL=$* CORNER=$$corner FINAL_DIR=$(FINAL_DIR) BUDGET_DIR=$(BUDGET_DIR) \
	    $(BUDGET_STA) flow/budget_check.tcl > $(BUDGET_DIR)/$*_view_$$corner.log 2>&1 || status=1; \
	  grep -E "^(VIEW|Error|arcs|clock|setup|hold|early|missing)" $(BUDGET_DIR)/$*_view_$$corner.log \
	    || tail -n 5 $(BUDGET_DIR)/$*_view_$$corner.log; \
	done; \
	exit $$status

# Each corner: the partitions' own budgets, then the top's side of every
# partition pin against them. The tables of an earlier run are removed
# first, so that a partition session that fails leaves the top none to read.
budget-check: $(foreach level,$(BUDGET_LEVELS),$(FINAL_DIR)/$(level)/final.v $(FINAL_DIR)/$(level)/final.spef) \
    $(BUDGET_TOP_FILES) flow/budget_check.tcl
	mkdir -p $(BUDGET_DIR)
	status=0; \
	for corner in $(BUDGET_CORNERS); do \
	  for level in $(BUDGET_LEVELS); do \
	    rm -f $(BUDGET_DIR)/$${level}_$$corner.assumed.txt; \
	    STEP=partition LEVEL=$$level CORNER=$$corner FINAL_DIR=$(FINAL_DIR) BUDGET_DIR=$(BUDGET_DIR) \
	      $(BUDGET_STA) flow/budget_check.tcl > $(BUDGET_DIR)/$${level}_budget_$$corner.log 2>&1 || status=1; \
	    grep -E "^(Error|$$level)" $(BUDGET_DIR)/$${level}_budget_$$corner.log \
	      || tail -n 5 $(BUDGET_DIR)/$${level}_budget_$$corner.log; \
	  done; \
	  STEP=top TOP_STAGE=$(TOP_STAGE) CORNER=$$corner FINAL_DIR=$(FINAL_DIR) BUDGET_DIR=$(BUDGET_DIR) \
	    $(BUDGET_OPENROAD) flow/budget_check.tcl > $(BUDGET_DIR)/reasm_top_budget_$$corner.log 2>&1 || status=1; \
	  grep -E "^(BUDGET|Error|\[ERROR|check|input|output|untimed|no budget|[0-9]+ (pin|checks))" \
	    $(BUDGET_DIR)/reasm_top_budget_$$corner.log || tail -n 5 $(BUDGET_DIR)/reasm_top_budget_$$corner.log; \
	done; \
	exit $$status
