# Context engine
export DESIGN_NAME = reasm_ctx
export RAMS = fakeram7_64x256 fakeram_256x64
export VERILOG_FILES = $(RTL_FILES) $(sort $(wildcard $(ROOT)/rtl/ctx/*.sv))
export SDC_FILE = $(ROOT)/constraints/partition.func.sdc

include $(ROOT)/flow/orfs.mk
