# Top level, with the partitions as black boxes
export DESIGN_NAME = reasm_top
# The SRAM wrappers are read with the rest of the RTL, so their macros must be known
export RAMS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram_256x64
export VERILOG_FILES = $(RTL_FILES) $(sort $(wildcard $(ROOT)/rtl/buf/*.sv $(ROOT)/rtl/ctx/*.sv $(ROOT)/rtl/top/*.sv))
export SDC_FILE = $(ROOT)/constraints/reasm_top.func.sdc
export SYNTH_BLACKBOXES = reasm_buf reasm_ctx
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/reasm_top/blackboxes.tcl

include $(ROOT)/flow/orfs.mk
