# Hand-off views of every level in one folder, included by the root Makefile

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= build
HANDOFF_ECO_SOURCE ?= $(ECO_STAGE)
HANDOFF_ECO_TOP ?= $(ECO_TOP)
HANDOFF_SIGNOFF ?= $(HANDOFF_SOURCE)/signoff
HANDOFF_LEVELS ?= $(LEVELS)
HANDOFF_CORNERS := SS TT FF

# The context engine and the top go out as the ECO build
HANDOFF_FROM_reasm_buf = $(HANDOFF_SOURCE)/reasm_buf
HANDOFF_FROM_reasm_ctx = $(HANDOFF_ECO_SOURCE)
HANDOFF_FROM_reasm_top = $(HANDOFF_ECO_TOP)

# Sign-off configurations. A run writes to $(HANDOFF_SIGNOFF)/NAME, where NAME
# is the configuration's name or file name, so the ECO's engine and top are
# judged in reasm_ctx_eco and reasm_top_eco, and the frozen levels' runs never
# stand in for them.
HANDOFF_CONFIG_reasm_buf := signoff/reasm_buf.toml
HANDOFF_CONFIG_reasm_ctx := signoff/reasm_ctx_eco.toml
HANDOFF_CONFIG_reasm_top := signoff/reasm_top_eco.toml

ifneq ($(filter-out $(LEVELS),$(HANDOFF_LEVELS)),)
$(error HANDOFF_LEVELS: no level $(filter-out $(LEVELS),$(HANDOFF_LEVELS)))
endif

# Partitions first, since the top is checked against their GDS
handoff_order = $(filter $(PARTITIONS),$(HANDOFF_LEVELS)) $(filter reasm_top,$(HANDOFF_LEVELS))

handoff_inputs = $(HANDOFF_CONFIG_$(1)) $(addprefix $(HANDOFF_FROM_$(1))/,final.gds final.v \
  $(if $(filter $(PARTITIONS),$(1)),$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)))

define handoff_level
	python3 -c "$$HANDOFF_SCRIPT" $(1) $(HANDOFF_FROM_$(1)) $(HANDOFF_SIGNOFF) $(HANDOFF_CONFIG_$(1)) $(HANDOFF_DIR) \
	  $(if $(filter reasm_top,$(1)),$(filter $(PARTITIONS),$(HANDOFF_LEVELS)))

endef

# Copy and check one level
define handoff_script
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

level, source, signoff_root, config, handoff, *partitions = sys.argv[1:]
corners = ("SS", "TT", "FF")


def fail(text):
    sys.exit(f"handoff {level}: {text}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def read_config(path):
    if not os.path.isfile(path):
        fail(f"no configuration {path}")
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    included = data.get("include", [])
    modes = []
    for name in [included] if isinstance(included, str) else included:
        modes += read_config(name)[1]
    return data, modes + data.get("mode", [])


# Sign-off run
data, modes = read_config(config)
name = data.get("name", os.path.splitext(os.path.basename(config))[0])
judged = os.path.join(signoff_root, name)
report_file = os.path.join(judged, "report.json")
if not os.path.isfile(report_file):
    fail(f"no sign-off report {report_file} (signoff run {config})")
with open(report_file) as handle:
    report = json.load(handle)
if report.get("name") != name:
    fail(f"{report_file} is a run of {report.get('name')}, not of {name}")
inputs = report.get("inputs", {})

# Files
copies = [(os.path.join(source, "final.gds"), f"{level}.gds"),
          (os.path.join(source, "final.v"), f"{level}.v")]
if level != "reasm_top":
    copies.append((os.path.join(source, f"{level}.lef"), f"{level}.lef"))
    copies += [(os.path.join(source, f"{level}_{corner}.lib"), f"{level}_{corner}.lib") for corner in corners]
# SPEF comes from sign-off's own extraction, one file a corner, because that
# is what sign-off timed and its report names the GDS that it judged. The
# flow's final.spef is the same extraction under one name (in run 61 the two
# differ only in the header's date and divider), with no such record.
copies += [(os.path.join(judged, "parasitics", f"{corner}.spef"), f"{level}_{corner}.spef") for corner in corners]
if not modes:
    fail(f"{config} has no [[mode]]")
for mode in modes:
    if not mode.get("sdc"):
        fail(f"mode {mode.get('name')} of {config} names no SDC")
    copies += [(sdc, os.path.join("sdc", mode["name"], os.path.basename(sdc))) for sdc in mode["sdc"]]
missing = [path for path, _ in copies if not os.path.isfile(path)]
if missing:
    fail("missing " + ", ".join(missing))

# Sign-off must have judged exactly these files
gds = copies[0][0]
if digest(gds) not in inputs.values():
    fail(f"the sign-off run in {judged} judged another GDS than {gds}")
for mode in modes:
    for sdc in mode["sdc"]:
        if inputs.get(sdc) != digest(sdc):
            fail(f"{sdc} differs from the one that the sign-off run in {judged} read")
for partition in partitions:
    if digest(os.path.join(handoff, partition, f"{partition}.gds")) not in inputs.values():
        fail(f"the sign-off run in {judged} read another {partition} GDS than the one handed off")

# Copies and their lines of the manifest
lines = [f"{level}: sign-off {report.get('verdict', 'without a verdict')} in {judged} ({config})"]
sourced = []
for path, target in copies:
    destination = os.path.join(handoff, level, target)
    os.makedirs(os.path.dirname(destination), exist_ok=True)
    shutil.copyfile(path, destination)
    lines.append(f"  {level}/{target}  {path}  {digest(destination)}")
    if target.endswith(".sdc"):
        with open(destination) as handle:
            for found in re.findall(r"^\s*source\s+(\S+)", handle.read(), re.M):
                if found not in sourced:
                    sourced.append(found)
for path in sourced:
    if not os.path.isfile(path):
        fail(f"the SDC sources {path}, which does not exist")
    lines.append(f"  sourced by the SDC, not copied: {path}  {digest(path)}")
with open(os.path.join(handoff, "MANIFEST.part"), "a") as handle:
    handle.write("\n".join(lines) + "\n\n")
endef

.PHONY: handoff

handoff: private export HANDOFF_SCRIPT = $(handoff_script)
handoff: $(foreach level,$(handoff_order),$(call handoff_inputs,$(level)))
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(foreach level,$(handoff_order),$(call handoff_level,$(level)))
	set -e; commit=$$(git describe --always --dirty); \
	{ echo "dryas-reasm hand-off views, commit $$commit"; echo; \
	  cat $(HANDOFF_DIR)/MANIFEST.part; } > $(HANDOFF_DIR)/MANIFEST
	rm $(HANDOFF_DIR)/MANIFEST.part
