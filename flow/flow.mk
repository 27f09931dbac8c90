# Physical flow of every level, included by the root Makefile

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_THREADS := 4
LEVELS := reasm_buf reasm_ctx reasm_top
PARTITIONS := reasm_buf reasm_ctx
STAGES := floorplan pdn scan global_place place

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

.PHONY: flow-help
flow-help:
	@echo "synth-LEVEL floorplan-LEVEL pdn-LEVEL scan-LEVEL global_place-LEVEL place-LEVEL"
	@echo "abstract-LEVEL check-LEVEL early-LEVEL picture-LEVEL, for LEVEL in $(LEVELS); place-all; ci-flow"

# Stages of one level. The top's floorplan needs the partitions' abstracts.
define level_rules

.PHONY: synth-$(1) $(foreach stage,$(STAGES),$(stage)-$(1)) abstract-$(1) check-$(1) early-$(1) picture-$(1) clean-$(1)

synth-$(1): build/$(1)/synth/1_2_yosys.v
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
scan-$(1): build/$(1)/scan.odb
global_place-$(1): build/$(1)/global_place.odb
place-$(1): build/$(1)/place.odb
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

# Views of a partition, each corner in a session of its own
build/$(1)/$(1).lef build/$(1)/$(1)_SS.lib build/$(1)/$(1)_TT.lib build/$(1)/$(1)_FF.lib &: build/$(1)/place.odb flow/abstract.tcl $(FLOW_COMMON)
	LEVEL=$(1) CORNER=SS $(OPENROAD_RUN) -log build/$(1)/logs/abstract_SS.log flow/abstract.tcl
	LEVEL=$(1) CORNER=TT $(OPENROAD_RUN) -log build/$(1)/logs/abstract_TT.log flow/abstract.tcl
	LEVEL=$(1) CORNER=FF $(OPENROAD_RUN) -log build/$(1)/logs/abstract_FF.log flow/abstract.tcl

check-$(1): build/$(1)/place.odb
	LEVEL=$(1) ODB=build/$(1)/place.odb $(OPENROAD_RUN) -log build/$(1)/logs/check.log flow/check_targets.tcl

# Constraints and taps of the placed level, judged by sign-off
early-$(1): build/$(1)/place.odb
	signoff run signoff/$(1).toml --early build/$(1)/place.odb --out build/early/$(1)

# Layout picture of the placed level, reduced to 16 colours for the record
picture-$(1): build/$(1)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ODB=build/$(1)/place.odb PICTURE=$(CURDIR)/runs/$(1)_place.png \
	  timeout 300 openroad -no_init -no_splash -gui flow/picture.tcl
	convert runs/$(1)_place.png -colors 16 PNG8:runs/$(1)_place.png

clean-$(1):
	rm -rf build/$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: place-all ci-flow

place-all: place-reasm_top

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
