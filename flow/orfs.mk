# ORFS synthesis settings shared by every level
export PLATFORM = asap7
export CORNER = WC

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and the coarse ABC pass gave slow carry chains at 1.0 GHz
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
