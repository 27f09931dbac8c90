# Cell buffer bank
export DESIGN_NAME = reasm_buf
export RAMS = fakeram_256x128 fakeram7_256x32
export VERILOG_FILES = $(RTL_FILES) $(sort $(wildcard $(ROOT)/rtl/buf/*.sv))
export SDC_FILE = $(ROOT)/constraints/partition.func.sdc

include $(ROOT)/flow/orfs.mk
