# ECO build with the overlap rule, patched onto a copy of the frozen sources

ECO_DIR = $(abspath $(BUILD))/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/unit.patch $(wildcard eco/tb.patch)
ECO_THREADS := 2

ECO_CTX_FILES := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  rtl/reasm_pkg.sv rtl/common/reasm_sram_64x256.sv rtl/common/reasm_sram_256x64.sv \
  rtl/common/reasm_clock_gate.sv rtl/ctx/*.sv
ECO_TOP_FILES := tb/models/*.sv rtl/reasm_pkg.sv rtl/common/*.sv rtl/buf/*.sv rtl/ctx/*.sv rtl/top/*.sv

.PHONY: eco-src eco-lint eco-unit eco-function

# Every patch is tried whole before it is applied, and none may need fuzz
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb designs model $(ECO_SRC)/
	set -e; for patch_file in $(ECO_PATCHES); do \
	  echo "eco-src: $$patch_file"; \
	  patch -p1 -F0 -f --dry-run -d $(ECO_SRC) < $$patch_file > $(ECO_DIR)/dry_run.log \
	    || { cat $(ECO_DIR)/dry_run.log; exit 1; }; \
	  patch -p1 -F0 -f -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file; \
	done

eco-lint: eco-src
	cd $(ECO_SRC) && verilator --lint-only -Wall --Mdir $(ECO_DIR)/lint_ctx --top-module reasm_ctx $(ECO_CTX_FILES)
	cd $(ECO_SRC) && verilator --lint-only -Wall --Mdir $(ECO_DIR)/lint_top --top-module reasm_top $(ECO_TOP_FILES)
	@echo "ECO LINT PASS"

# Installed Verilator stops a bench build on lint warnings, hence -Wno-fatal
eco-unit: eco-src
	rm -rf $(ECO_DIR)/unit
	cd $(ECO_SRC) && verilator --binary --timing -Wno-fatal -j $(ECO_THREADS) --Mdir $(ECO_DIR)/unit \
	  --top reasm_ctx_tb $(ECO_CTX_FILES) tb/unit/reasm_ctx_tb.sv > $(ECO_DIR)/unit_build.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/unit_build.log; exit 1; }
	set -o pipefail; cd $(ECO_SRC) && $(ECO_DIR)/unit/Vreasm_ctx_tb | tee $(ECO_DIR)/unit.log
	grep -q '^BENCH PASS$$' $(ECO_DIR)/unit.log && ! grep -q 'BENCH FAIL' $(ECO_DIR)/unit.log

# Bench, mutants and coverage of the ECO build. The design file names the
# patched copy under build/eco/src, so this runs with the default BUILD.
eco-function: eco-src
	signoff run signoff/reasm_top_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/reasm_top_eco

include eco/flow.mk
