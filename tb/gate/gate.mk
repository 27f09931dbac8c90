# Gate-level checks of the final netlists: four-state reset and scan shift

FLOW_HOME ?= /opt/orfs/flow
NETLIST_DIR ?= build

GATE_LEVELS := reasm_buf reasm_ctx reasm_top
GATE_BUILD := build/gate
GATE_CELLS := $(GATE_BUILD)/cells.v
GATE_MODELS := $(sort $(wildcard tb/models/*.sv))
IVERILOG := iverilog -g2012

# The top is simulated flat with its partitions' own netlists
GATE_NETLISTS_reasm_buf := $(NETLIST_DIR)/reasm_buf/final.v
GATE_NETLISTS_reasm_ctx := $(NETLIST_DIR)/reasm_ctx/final.v
GATE_NETLISTS_reasm_top := $(NETLIST_DIR)/reasm_top/final.v $(GATE_NETLISTS_reasm_buf) $(GATE_NETLISTS_reasm_ctx)

GATE_RESET_TB_reasm_buf := gate_reset_buf_tb
GATE_RESET_TB_reasm_ctx := gate_reset_ctx_tb
GATE_RESET_TB_reasm_top := gate_reset_top_tb

GATE_SCAN_DEFINES_reasm_buf := -DGATE_SCAN_WIDTH=3
GATE_SCAN_DEFINES_reasm_ctx := -DGATE_SCAN_WIDTH=6
GATE_SCAN_DEFINES_reasm_top := -DGATE_SCAN_WIDTH=26 -DGATE_TOP

.PHONY: gate $(foreach level,$(GATE_LEVELS),gate-reset-$(level) gate-scan-$(level))

gate: $(foreach level,$(GATE_LEVELS),gate-reset-$(level) gate-scan-$(level))

$(GATE_CELLS): tb/gate/cells.tcl
	mkdir -p $(GATE_BUILD)
	tclsh tb/gate/cells.tcl $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Icarus warns once per cell that it skips an ifnone timing path, which is
# harmless because timing is not simulated, so compiler output goes to a log.
# A run passes only on a zero exit and its PASS line.
define gate_rules

gate-reset-$(1): $(GATE_NETLISTS_$(1)) $(GATE_CELLS) tb/gate/$(GATE_RESET_TB_$(1)).sv tb/gate/gate_output_check.sv
	mkdir -p $(GATE_BUILD)/$(1)
	$(IVERILOG) -s $(GATE_RESET_TB_$(1)) -o $(GATE_BUILD)/$(1)/reset.vvp \
	  tb/gate/$(GATE_RESET_TB_$(1)).sv tb/gate/gate_output_check.sv $(GATE_CELLS) $(GATE_MODELS) \
	  $(GATE_NETLISTS_$(1)) > $(GATE_BUILD)/$(1)/reset_compile.log 2>&1 || { cat $(GATE_BUILD)/$(1)/reset_compile.log; exit 1; }
	vvp -n $(GATE_BUILD)/$(1)/reset.vvp > $(GATE_BUILD)/$(1)/reset.log 2>&1; status=$$$$?; \
	  cat $(GATE_BUILD)/$(1)/reset.log; test $$$$status -eq 0 && grep -q '^GATE RESET PASS' $(GATE_BUILD)/$(1)/reset.log

gate-scan-$(1): $(GATE_NETLISTS_$(1)) $(GATE_CELLS) tb/gate/gate_scan_tb.sv tb/gate/chains.tcl
	mkdir -p $(GATE_BUILD)/$(1)
	rm -f $(GATE_BUILD)/$(1)/chains.txt
	tclsh tb/gate/chains.tcl $(1) $(GATE_NETLISTS_$(1)) $(GATE_BUILD)/$(1)/chains.txt
	$(IVERILOG) -s gate_scan_tb -DGATE_LEVEL=$(1) $(GATE_SCAN_DEFINES_$(1)) -o $(GATE_BUILD)/$(1)/scan.vvp \
	  tb/gate/gate_scan_tb.sv $(GATE_CELLS) $(GATE_MODELS) \
	  $(GATE_NETLISTS_$(1)) > $(GATE_BUILD)/$(1)/scan_compile.log 2>&1 || { cat $(GATE_BUILD)/$(1)/scan_compile.log; exit 1; }
	vvp -n $(GATE_BUILD)/$(1)/scan.vvp +chains=$(GATE_BUILD)/$(1)/chains.txt > $(GATE_BUILD)/$(1)/scan.log 2>&1; status=$$$$?; \
	  cat $(GATE_BUILD)/$(1)/scan.log; test $$$$status -eq 0 && grep -q '^GATE SCAN PASS' $(GATE_BUILD)/$(1)/scan.log

endef

$(foreach level,$(GATE_LEVELS),$(eval $(call gate_rules,$(level))))
