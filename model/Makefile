# Murphi models of the reassembly rules and the merge pipeline

OUT ?= /var/cache/dryas-reasm/scratch/model
MODELS := $(wildcard murphi/*.m)
RUNS := $(patsubst murphi/%.m,$(OUT)/%.log,$(MODELS))

.PHONY: all
all: $(RUNS)

# A model that runs past five minutes fails
$(OUT)/%.log: murphi/%.m
	mkdir -p $(OUT)
	rumur $< --output $(OUT)/$*.c
	cc -O2 -mcx16 -o $(OUT)/$* $(OUT)/$*.c -lpthread
	timeout 300 $(OUT)/$* > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
