# Physical flow of every level, included by the root Makefile

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_THREADS := 4
LEVELS := reasm_buf reasm_ctx reasm_top
PARTITIONS := reasm_buf reasm_ctx
# Detailed routing passes by level, empty for the router's own end (see
# flow/detail_route.tcl). The context engine routes to the router's own
# end, 64 passes. The bank stops after 30: in run 52 it reached 126
# violations by pass 30 and 96 by its end at pass 64, an hour later. The top
# routes to the router's end too, now that its global route has no overflow
# (its first pass stopped after four, with 25,870 violations, run 50).
ROUTE_PASSES_reasm_buf := 30
ROUTE_PASSES_reasm_ctx :=
ROUTE_PASSES_reasm_top :=
# A level routes in segments, each a session of its own that saves its
# database (route_part1.odb and on), so that a run stopped between them goes
# on from the last one saved. The first entry is the detailed route from the
# global route, stopped after the pass named (counted from 0, as the router
# counts them) or at the router's end ("end"). Each later entry is a clean-up
# round on the segment before (flow/route_cleanup.tcl): the nets that its
# markers name are routed again with every other wire kept, to the pass
# named after "clean:" or to the router's end ("clean"). A plain detailed
# route from a saved one does not go on: its first pass changes a little,
# and later passes nothing (run 94, *Top detailed route*). The top routes
# four passes (41,835 markers after the first and 4,972 after the fourth
# in run 110) for the route repair stage's extraction; that stage then
# routes every net again from the guides to the router's end. The last
# segment writes route.odb.
ROUTE_SEGMENTS_reasm_buf := $(ROUTE_PASSES_reasm_buf)
ROUTE_SEGMENTS_reasm_ctx := end
ROUTE_SEGMENTS_reasm_top := 3
# Detailed routing is the one stage that scales with threads, and a route
# repeats exactly only at the same count. The top's 10 leave the machine's
# other cores to another level's stages (peak 10.4 GB in run 110).
ROUTE_THREADS_reasm_buf := 6
ROUTE_THREADS_reasm_ctx := 6
ROUTE_THREADS_reasm_top := 10

STAGES := floorplan pdn scan global_place place cts global_route route route_repair final

OPENROAD_RUN = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# RTL by level
RTL_COMMON := rtl/reasm_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_reasm_buf := $(RTL_COMMON) $(sort $(wildcard rtl/buf/*.sv))
RTL_reasm_ctx := $(RTL_COMMON) $(sort $(wildcard rtl/ctx/*.sv))
RTL_reasm_top := $(RTL_COMMON) $(sort $(wildcard rtl/buf/*.sv rtl/ctx/*.sv rtl/top/*.sv))

# Constraints of the flow's stages, one mode with scan_en free. Sign-off
# reads the func and shift files of each level instead.
SDC_flow_reasm_buf := constraints/partition.flow.sdc constraints/partition.sdc
SDC_flow_reasm_ctx := $(SDC_flow_reasm_buf)
SDC_flow_reasm_top := constraints/reasm_top.flow.sdc

# Files that the flow's SDC sources, for make's dependencies only
SDC_sourced_reasm_top := constraints/reasm_top.func.sdc

# Synthesis reads only the functional clock
SDC_synth_reasm_buf := constraints/partition.func.sdc
SDC_synth_reasm_ctx := constraints/partition.func.sdc
SDC_synth_reasm_top := constraints/reasm_top.func.sdc

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 is the only flop without a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_COMMON := flow/common.tcl flow/orfs.mk

# Layouts and abstracts for the GDS
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS_reasm_buf := $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_256x32.lef
LEFS_reasm_ctx := $(ASAP7)/lef/fakeram7_64x256.lef $(ASAP7)/lef/fakeram_256x64.lef
LEFS_reasm_top := $(foreach part,$(PARTITIONS),$(CURDIR)/build/$(part)/$(part).lef)

.PHONY: flow-help
flow-help:
	@echo "synth-LEVEL floorplan-LEVEL pdn-LEVEL scan-LEVEL global_place-LEVEL place-LEVEL"
	@echo "cts-LEVEL global_route-LEVEL route-LEVEL final-LEVEL gds-LEVEL"
	@echo "abstract-LEVEL check-LEVEL early-LEVEL picture-LEVEL route-probe-LEVEL, for LEVEL in $(LEVELS); place-all; gds-all; ci-flow"

# Stages of one level. The top's floorplan needs the partitions' abstracts.
define level_rules

.PHONY: synth-$(1) $(foreach stage,$(STAGES),$(stage)-$(1)) gds-$(1) abstract-$(1) check-$(1) early-$(1) picture-$(1) route-probe-$(1) clean-$(1)

synth-$(1): build/$(1)/synth/1_2_yosys.v
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
scan-$(1): build/$(1)/scan.odb
global_place-$(1): build/$(1)/global_place.odb
place-$(1): build/$(1)/place.odb
cts-$(1): build/$(1)/cts.odb
global_route-$(1): build/$(1)/global_route.odb
route-$(1): build/$(1)/route.odb
route_repair-$(1): build/$(1)/route_repair.odb
final-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds
abstract-$(1): build/$(1)/$(1).lef build/$(1)/$(1)_SS.lib

build/$(1)/synth/1_2_yosys.v: $(RTL_$(1)) $(wildcard flow/$(1)/*.mk flow/$(1)/blackboxes.tcl) flow/orfs.mk $(SDC_synth_$(1))
	mkdir -p build/$(1)/synth
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  ROOT=$(CURDIR) \
	  RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_COMMON))" \
	  NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  WORK_HOME=$(CURDIR)/build/$(1)/synth \
	  RESULTS_DIR=$(CURDIR)/build/$(1)/synth \
	  LOG_DIR=$(CURDIR)/build/$(1)/synth/logs \
	  REPORTS_DIR=$(CURDIR)/build/$(1)/synth/reports \
	  OBJECTS_DIR=$(CURDIR)/build/$(1)/synth/objects \
	  $(CURDIR)/build/$(1)/synth/1_2_yosys.v

build/$(1)/floorplan.odb: build/$(1)/synth/1_2_yosys.v flow/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $(SDC_flow_$(1)) $(SDC_sourced_$(1)) $(FLOW_COMMON) \
    $(if $(filter reasm_top,$(1)),$(foreach part,$(PARTITIONS),build/$(part)/$(part).lef build/$(part)/$(part)_SS.lib))
	mkdir -p build/$(1)/logs build/$(1)/reports
	LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" $(OPENROAD_RUN) -log build/$(1)/logs/floorplan.log flow/floorplan.tcl

build/$(1)/pdn.odb: build/$(1)/floorplan.odb $(if $(filter reasm_top,$(1)),flow/reasm_top/pdn.tcl,flow/pdn.tcl) $(FLOW_COMMON)
	LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" $(OPENROAD_RUN) -log build/$(1)/logs/pdn.log \
	  $(if $(filter reasm_top,$(1)),flow/reasm_top/pdn.tcl,flow/pdn.tcl)

build/$(1)/scan.odb: build/$(1)/pdn.odb flow/scan.tcl $(FLOW_COMMON)
	LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" $(OPENROAD_RUN) -log build/$(1)/logs/scan.log flow/scan.tcl

build/$(1)/global_place.odb: build/$(1)/scan.odb flow/global_place.tcl flow/scan_chains.tcl flow/$(1)/pins.tcl $(SDC_flow_$(1)) $(FLOW_COMMON)
	LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" $(OPENROAD_RUN) -log build/$(1)/logs/global_place.log flow/global_place.tcl

build/$(1)/place.odb: build/$(1)/global_place.odb flow/detail_place.tcl $(SDC_flow_$(1)) $(FLOW_COMMON)
	LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" $(OPENROAD_RUN) -log build/$(1)/logs/place.log flow/detail_place.tcl

build/$(1)/cts.odb: build/$(1)/place.odb flow/cts.tcl $(SDC_flow_$(1)) $(FLOW_COMMON) \
    flow/reasm_top/clock_trunk.tcl flow/level_tree.tcl \
    $(if $(filter reasm_top,$(1)),flow/hold_fast.tcl $(foreach part,$(PARTITIONS),build/$(part)/final.latency.txt))
	LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" $(OPENROAD_RUN) -log build/$(1)/logs/cts.log flow/cts.tcl
	$(if $(filter reasm_top,$(1)),LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" CORNER=FF HOLD_STAGE=cts $(OPENROAD_RUN) -log build/$(1)/logs/cts_hold_fast.log flow/hold_fast.tcl)

build/$(1)/global_route.odb: build/$(1)/cts.odb flow/global_route.tcl $(SDC_flow_$(1)) $(FLOW_COMMON) \
    $(if $(filter reasm_top,$(1)),flow/global_route_detours.tcl)
	$(if $(filter reasm_top,$(1)),LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" GLOBAL_ROUTE_FIRST=1 $(OPENROAD_RUN) -log build/$(1)/logs/global_route_first.log flow/global_route.tcl)
	LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" $(if $(filter reasm_top,$(1)),GLOBAL_ROUTE_REUSE=1) $(OPENROAD_RUN) -log build/$(1)/logs/global_route.log flow/global_route.tcl
	$(if $(filter reasm_top,$(1)),LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" $(OPENROAD_RUN) -log build/$(1)/logs/global_route_detours.log flow/global_route_detours.tcl)

# A saved segment newer than the database it went on from is kept
build/$(1)/route.odb: build/$(1)/global_route.odb flow/detail_route.tcl flow/route_cleanup.tcl $(FLOW_COMMON)
	set -e; from=global_route; n=0; segments=($(ROUTE_SEGMENTS_$(1))); \
	for entry in "$$$${segments[@]}"; do \
	  n=$$$$((n + 1)); to=route_part$$$$n; \
	  if [ $$$$n = $$$${#segments[@]} ]; then to=route; fi; \
	  case $$$$entry in \
	    clean) script=flow/route_cleanup.tcl; last= ;; \
	    clean:*) script=flow/route_cleanup.tcl; last=$$$${entry#clean:} ;; \
	    end) script=flow/detail_route.tcl; last= ;; \
	    *) script=flow/detail_route.tcl; last=$$$$entry ;; \
	  esac; \
	  if [ $$$$n -gt 1 ] && [ $$$$script = flow/detail_route.tcl ]; then \
	    echo "ROUTE_SEGMENTS_$(1): only the first segment is a plain detailed route"; exit 1; \
	  fi; \
	  if [ $$$$to != route ] && [ build/$(1)/$$$$to.odb -nt build/$(1)/$$$$from.odb ]; then \
	    echo "detailed route: $$$$to.odb kept"; \
	  else \
	    LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" ROUTE_FROM=$$$$from ROUTE_TO=$$$$to ROUTE_PASSES=$$$$last ROUTE_REPORT_STEP=1 \
	      ROUTE_CLEANUP_MARKERS=build/$(1)/reports/$$$${from}_drc.rpt \
	      openroad -no_init -no_splash -threads $(ROUTE_THREADS_$(1)) -exit -log build/$(1)/logs/$$$$to.log $$$$script; \
	  fi; \
	  from=$$$$to; \
	done

build/$(1)/route_repair.odb: build/$(1)/route.odb flow/route_repair.tcl $(SDC_flow_$(1)) $(FLOW_COMMON)
	LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" ROUTE_PASSES=$(ROUTE_PASSES_$(1)) \
	  openroad -no_init -no_splash -threads $(ROUTE_THREADS_$(1)) -exit -log build/$(1)/logs/route_repair.log flow/route_repair.tcl

build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.latency.txt &: build/$(1)/route_repair.odb flow/final.tcl $(FLOW_COMMON)
	LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" $(OPENROAD_RUN) -log build/$(1)/logs/final.log flow/final.tcl

# GDS: the DEF streamed with the cells' layouts, and at the top the
# partitions'. The kit ships the SRAMs as abstracts only.
build/$(1)/final.gds: build/$(1)/final.def $(if $(filter reasm_top,$(1)),$(foreach part,$(PARTITIONS),build/$(part)/final.gds))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(LEFS_$(1)) \
	  --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=$(1) \
	  -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $(if $(filter reasm_top,$(1)),$(foreach part,$(PARTITIONS),build/$(part)/final.gds))" \
	  -rd seal_file="" \
	  -rd out_file=build/$(1)/final.gds \
	  -rd tech_file=build/$(1)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/gds.log
	! grep -q ERROR build/$(1)/logs/gds.log

# Views of a routed partition, each corner in a session of its own
build/$(1)/$(1).lef build/$(1)/$(1)_SS.lib build/$(1)/$(1)_TT.lib build/$(1)/$(1)_FF.lib &: build/$(1)/final.odb flow/abstract.tcl $(FLOW_COMMON)
	LEVEL=$(1) CORNER=SS $(OPENROAD_RUN) -log build/$(1)/logs/abstract_SS.log flow/abstract.tcl
	LEVEL=$(1) CORNER=TT $(OPENROAD_RUN) -log build/$(1)/logs/abstract_TT.log flow/abstract.tcl
	LEVEL=$(1) CORNER=FF $(OPENROAD_RUN) -log build/$(1)/logs/abstract_FF.log flow/abstract.tcl

check-$(1): build/$(1)/place.odb
	LEVEL=$(1) ODB=build/$(1)/place.odb $(OPENROAD_RUN) -log build/$(1)/logs/check.log flow/check_targets.tcl

# Constraints and taps of the placed level, judged by sign-off
early-$(1): build/$(1)/place.odb
	signoff run signoff/$(1).toml --early build/$(1)/place.odb --out build/early/$(1)

# Route probe of the tree stage (three congestion passes, no repair), with
# its overflow markers drawn
route-probe-$(1): build/$(1)/cts.odb flow/route_probe.tcl flow/picture.tcl $(FLOW_COMMON)
	LEVEL=$(1) SDC_FILES="$(SDC_flow_$(1))" $(OPENROAD_RUN) -log build/$(1)/logs/route_probe.log flow/route_probe.tcl
	QT_QPA_PLATFORM=offscreen ODB=build/$(1)/probe/route_probe.odb MARKERS="Global route" \
	  PICTURE=$(CURDIR)/build/$(1)/probe/congestion.png timeout 600 openroad -no_init -no_splash -gui flow/picture.tcl

# Layout pictures for the record, reduced to 16 colours: the placed and the
# routed level, and the global routing with its overflow markers
picture-$(1): build/$(1)/place.odb build/$(1)/final.odb build/$(1)/global_route.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ODB=build/$(1)/place.odb PICTURE=$(CURDIR)/runs/$(1)_place.png \
	  timeout 300 openroad -no_init -no_splash -gui flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ODB=build/$(1)/final.odb PICTURE=$(CURDIR)/runs/$(1)_route.png \
	  timeout 600 openroad -no_init -no_splash -gui flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ODB=build/$(1)/global_route.odb MARKERS="Global route" \
	  PICTURE=$(CURDIR)/runs/$(1)_congestion.png timeout 600 openroad -no_init -no_splash -gui flow/picture.tcl
	for kind in place route congestion; do convert runs/$(1)_$$$${kind}.png -colors 16 PNG8:runs/$(1)_$$$${kind}.png; done

clean-$(1):
	rm -rf build/$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: place-all gds-all ci-flow

place-all: place-reasm_top
gds-all: gds-reasm_top

# CI: the context engine through global placement and its targets, then the
# early sign-off of every level, the others on their synthesized netlists.
# Each stage stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
ci-flow: build/reasm_ctx/global_place.odb build/reasm_buf/synth/1_2_yosys.v build/reasm_top/synth/1_2_yosys.v
	LEVEL=reasm_ctx ODB=build/reasm_ctx/global_place.odb $(OPENROAD_RUN) \
	  -log build/reasm_ctx/logs/check.log flow/check_targets.tcl
	signoff run signoff/reasm_ctx.toml --early build/reasm_ctx/global_place.odb --out build/early/reasm_ctx
	signoff run signoff/reasm_buf.toml --early build/reasm_buf/synth/1_2_yosys.v --out build/early/reasm_buf
	signoff run signoff/reasm_top.toml --early build/reasm_top/synth/1_2_yosys.v --out build/early/reasm_top
