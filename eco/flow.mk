# Physical ECO of the context engine: the overlap rule patched into the
# frozen routed database, in a stage folder of its own

ECO_STAGE = $(ECO_DIR)/reasm_ctx
ECO_FROZEN ?= build/reasm_ctx
ECO_FROZEN_ODB ?= $(firstword $(wildcard $(ECO_FROZEN)/route_repair.odb) $(ECO_FROZEN)/route.odb)
ECO_RUN = LEVEL=reasm_ctx BUILD_DIR=$(ECO_STAGE) SDC_FILES="$(SDC_flow_reasm_ctx)"

.PHONY: eco eco-synth eco-patch eco-route eco-final eco-gds eco-views eco-ctx

eco-synth: $(ECO_STAGE)/synth/1_2_yosys.v
eco-patch: $(ECO_STAGE)/eco_patch.odb
eco-route: $(ECO_STAGE)/eco_route.odb
eco-final: $(ECO_STAGE)/final.odb
eco-gds: $(ECO_STAGE)/final.gds
eco-views: $(ECO_STAGE)/reasm_ctx.lef
eco-ctx: $(ECO_STAGE)/final.gds $(ECO_STAGE)/reasm_ctx.lef
eco: eco-ctx eco-top

# eco-src rebuilds its tree every time, so synthesis waits on a stamp. The
# bench patches leave the netlist alone and are left out.
$(ECO_DIR)/src.stamp: eco/rtl.patch $(RTL_reasm_ctx)
	$(MAKE) eco-src
	touch $@

# Synthesis with the frozen level's settings. The level's configuration adds
# rtl/ctx from ROOT on its own, so the file list is given whole, in the same
# order.
$(ECO_STAGE)/synth/1_2_yosys.v: $(ECO_DIR)/src.stamp $(wildcard flow/reasm_ctx/*.mk flow/reasm_ctx/blackboxes.tcl) flow/orfs.mk $(SDC_synth_reasm_ctx)
	mkdir -p $(ECO_STAGE)/synth
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/reasm_ctx/config.mk \
	  ROOT=$(CURDIR) \
	  RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_COMMON))" \
	  VERILOG_FILES="$(addprefix $(ECO_SRC)/,$(RTL_reasm_ctx))" \
	  NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  WORK_HOME=$(ECO_STAGE)/synth \
	  RESULTS_DIR=$(ECO_STAGE)/synth \
	  LOG_DIR=$(ECO_STAGE)/synth/logs \
	  REPORTS_DIR=$(ECO_STAGE)/synth/reports \
	  OBJECTS_DIR=$(ECO_STAGE)/synth/objects \
	  $(ECO_STAGE)/synth/1_2_yosys.v

# The frozen database and netlist are read, never made: as prerequisites
# they would pull in the frozen level's own rules
$(ECO_STAGE)/eco_patch.odb: $(ECO_STAGE)/synth/1_2_yosys.v flow/eco_patch.tcl flow/eco_cones.py $(SDC_flow_reasm_ctx) $(FLOW_COMMON)
	test -f $(ECO_FROZEN_ODB) && test -f $(ECO_FROZEN)/synth/1_2_yosys.v
	mkdir -p $(ECO_STAGE)/logs $(ECO_STAGE)/reports
	$(ECO_RUN) ECO_ODB=$(ECO_FROZEN_ODB) ECO_FROZEN_NETLIST=$(ECO_FROZEN)/synth/1_2_yosys.v \
	  ECO_NETLIST=$(ECO_STAGE)/synth/1_2_yosys.v \
	  $(OPENROAD_RUN) -log $(ECO_STAGE)/logs/eco_patch.log flow/eco_patch.tcl

# The patch's cells legalized, its nets' wires taken off, and the wires that
# stay extracted, in one session
ECO_SCRIPTS = flow/eco_common.tcl $(SDC_flow_reasm_ctx) $(FLOW_COMMON)
$(ECO_STAGE)/eco_place.odb $(ECO_STAGE)/eco_place.spef &: $(ECO_STAGE)/eco_patch.odb flow/eco_place.tcl $(ECO_SCRIPTS)
	$(ECO_RUN) $(OPENROAD_RUN) -log $(ECO_STAGE)/logs/eco_place.log flow/eco_place.tcl

# Three repair rounds (see flow/eco_route.tcl): the first routes every net
# but the clocks again, the second only the nets that its repair changed,
# and the third swaps threshold voltages on the second's wires, chosen in
# one session and made in another that runs no router. Each routed
# round's wires are extracted in a session of their own. The last round's
# output keeps the frozen flow's name, which the final stage reads.
ECO_ROUND = $(ECO_RUN) ROUTE_PASSES=$(ROUTE_PASSES_reasm_ctx) \
  openroad -no_init -no_splash -threads $(ROUTE_THREADS_reasm_ctx) -exit
$(ECO_STAGE)/eco_route.odb: $(ECO_STAGE)/eco_place.odb $(ECO_STAGE)/eco_place.spef flow/eco_route.tcl $(ECO_SCRIPTS)
	ECO_ROUND_FROM=eco_place ECO_ROUND_TO=eco_route ECO_ROUND_MODE=full \
	  $(ECO_ROUND) -log $(ECO_STAGE)/logs/eco_route.log flow/eco_route.tcl

$(ECO_STAGE)/eco_route.spef: $(ECO_STAGE)/eco_route.odb flow/eco_extract.tcl $(ECO_SCRIPTS)
	$(ECO_RUN) ECO_ROUND_STAGE=eco_route $(OPENROAD_RUN) -log $(ECO_STAGE)/logs/eco_route_extract.log flow/eco_extract.tcl

$(ECO_STAGE)/eco_repair.odb: $(ECO_STAGE)/eco_route.spef flow/eco_route.tcl $(ECO_SCRIPTS)
	ECO_ROUND_FROM=eco_route ECO_ROUND_TO=eco_repair ECO_ROUND_MODE=incremental \
	  $(ECO_ROUND) -log $(ECO_STAGE)/logs/eco_repair.log flow/eco_route.tcl

$(ECO_STAGE)/eco_repair.spef: $(ECO_STAGE)/eco_repair.odb flow/eco_extract.tcl $(ECO_SCRIPTS)
	$(ECO_RUN) ECO_ROUND_STAGE=eco_repair $(OPENROAD_RUN) -log $(ECO_STAGE)/logs/eco_repair_extract.log flow/eco_extract.tcl

$(ECO_STAGE)/route_repair.odb: $(ECO_STAGE)/eco_repair.spef flow/eco_route.tcl flow/eco_swap.tcl $(ECO_SCRIPTS)
	ECO_ROUND_FROM=eco_repair ECO_ROUND_TO=route_repair ECO_ROUND_MODE=swap \
	  $(ECO_ROUND) -log $(ECO_STAGE)/logs/route_repair.log flow/eco_route.tcl
	ECO_ROUND_FROM=eco_repair ECO_ROUND_TO=route_repair \
	  $(ECO_RUN) $(OPENROAD_RUN) -log $(ECO_STAGE)/logs/route_repair_swap.log flow/eco_swap.tcl

$(ECO_STAGE)/final.odb $(ECO_STAGE)/final.def $(ECO_STAGE)/final.v $(ECO_STAGE)/final.spef &: $(ECO_STAGE)/route_repair.odb flow/final.tcl $(FLOW_COMMON)
	$(ECO_RUN) $(OPENROAD_RUN) -log $(ECO_STAGE)/logs/final.log flow/final.tcl

# The technology file must sit beside the DEF, or the stream loses the
# signal vias with warnings only
$(ECO_STAGE)/final.gds: $(ECO_STAGE)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(ECO_STAGE)/klayout.lyt \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(LEFS_reasm_ctx) \
	  --reference-dir $(ECO_STAGE)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=reasm_ctx \
	  -rd in_def=$(ECO_STAGE)/final.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$(ECO_STAGE)/final.gds \
	  -rd tech_file=$(ECO_STAGE)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_STAGE)/logs/gds.log
	! grep -q ERROR $(ECO_STAGE)/logs/gds.log

$(ECO_STAGE)/reasm_ctx.lef $(ECO_STAGE)/reasm_ctx_SS.lib $(ECO_STAGE)/reasm_ctx_TT.lib $(ECO_STAGE)/reasm_ctx_FF.lib &: $(ECO_STAGE)/final.odb flow/abstract.tcl $(FLOW_COMMON)
	$(ECO_RUN) CORNER=SS $(OPENROAD_RUN) -log $(ECO_STAGE)/logs/abstract_SS.log flow/abstract.tcl
	$(ECO_RUN) CORNER=TT $(OPENROAD_RUN) -log $(ECO_STAGE)/logs/abstract_TT.log flow/abstract.tcl
	$(ECO_RUN) CORNER=FF $(OPENROAD_RUN) -log $(ECO_STAGE)/logs/abstract_FF.log flow/abstract.tcl

# The top on the ECO's engine (flow/eco_top.tcl): the frozen top's netlist,
# places and wires, read again against the ECO's abstract and timed on its
# views, and streamed with the ECO engine's GDS
ECO_TOP = $(ECO_DIR)/reasm_top
ECO_TOP_RUN = LEVEL=reasm_top BUILD_DIR=$(ECO_TOP) SDC_FILES="$(SDC_flow_reasm_top)" \
  VIEWS_reasm_ctx=$(ECO_STAGE) FROZEN_TOP=build/reasm_top

.PHONY: eco-top
eco-top: $(ECO_TOP)/final.gds

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef &: build/reasm_top/final.def build/reasm_top/final.spef \
    $(ECO_STAGE)/reasm_ctx.lef $(ECO_STAGE)/reasm_ctx_SS.lib $(ECO_STAGE)/reasm_ctx_FF.lib flow/eco_top.tcl $(FLOW_COMMON)
	mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(ECO_TOP_RUN) $(OPENROAD_RUN) -log $(ECO_TOP)/logs/final.log flow/eco_top.tcl

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def build/reasm_buf/final.gds $(ECO_STAGE)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(ECO_TOP)/klayout.lyt \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(CURDIR)/build/reasm_buf/reasm_buf.lef $(ECO_STAGE)/reasm_ctx.lef \
	  --reference-dir $(ECO_TOP)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=reasm_top \
	  -rd in_def=$(ECO_TOP)/final.def \
	  -rd in_files="$(CELL_GDS) build/reasm_buf/final.gds $(ECO_STAGE)/final.gds" \
	  -rd seal_file="" \
	  -rd out_file=$(ECO_TOP)/final.gds \
	  -rd tech_file=$(ECO_TOP)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_TOP)/logs/gds.log
	! grep -q ERROR $(ECO_TOP)/logs/gds.log

# The project's own checks on the ECO build: flat timing and the clock trees
# through both levels (the frozen bank with the ECO's engine and top), and the
# target check on the ECO's engine and top
.PHONY: eco-checks
$(ECO_DIR)/reasm_buf:
	mkdir -p $(ECO_DIR)
	ln -sfn ../reasm_buf $@

eco-checks: $(ECO_DIR)/reasm_buf $(ECO_STAGE)/final.odb $(ECO_TOP)/final.odb
	set -o pipefail; status=0; \
	$(MAKE) -k flat-timing clock-tree FINAL_DIR=$(ECO_DIR) FLAT_DIR=$(ECO_DIR)/flat || status=1; \
	for level in reasm_ctx reasm_top; do \
	  LEVEL=$$level ODB=$(ECO_DIR)/$$level/final.odb $(OPENROAD_RUN) -log $(ECO_DIR)/$$level/logs/check_final.log \
	    flow/check_targets.tcl || status=1; \
	done; \
	exit $$status
