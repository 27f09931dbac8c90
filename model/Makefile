# Murphi models of the reassembly rules, checked with rumur

MODEL_BUILD ?= /var/cache/dryas-reasm/scratch/model
THREADS ?= 2
TIME_LIMIT := 300

MODELS := $(basename $(notdir $(wildcard murphi/*.m)))

# Each model once with today's overlap rule and once with the ECO build's
RESULTS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS) $(addsuffix -eco,$(MODELS))))

# Each rule switch turned off on its own, with the error it must give
MESSAGE_SWITCHES := FIX_FALSE_LAST FIX_TRIGGER_DROP FIX_QUEUED FIX_DROP_ROOM
PIPELINE_SWITCHES := FIX_FORWARD FIX_JOB_WAIT FIX_OTHER_QUARTER FIX_DROP_ROOM
EXPECT_messages-FIX_FALSE_LAST := invariant "chain and holes tile every context" failed
EXPECT_messages-FIX_TRIGGER_DROP := invariant "every cell has exactly one owner" failed
EXPECT_messages-FIX_QUEUED := invariant "a queued context is queued once" failed
EXPECT_messages-FIX_DROP_ROOM := drop queue overflow
EXPECT_pipeline-FIX_FORWARD := lookup differs from the sequential table
EXPECT_pipeline-FIX_JOB_WAIT := two accesses to one context SRAM in a cycle
EXPECT_pipeline-FIX_OTHER_QUARTER := two accesses to one descriptor SRAM in a cycle
EXPECT_pipeline-FIX_DROP_ROOM := drop queue overflow

MESSAGE_TRACES := $(addprefix $(MODEL_BUILD)/messages-,$(addsuffix .trace,$(MESSAGE_SWITCHES)))
PIPELINE_TRACES := $(addprefix $(MODEL_BUILD)/pipeline-,$(addsuffix .trace,$(PIPELINE_SWITCHES)))

# The verifiers use every thread they are given, so run one at a time.
.NOTPARALLEL:

.PHONY: all counterexamples tools clean

all: $(RESULTS)

# One recipe for a model file ($(1)) and the name of its run ($(2))
define verify
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(THREADS) $(1) --output $(MODEL_BUILD)/$(2).c
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@rm -f $@
	@timeout $(TIME_LIMIT) $(MODEL_BUILD)/$(2) > $@.run 2>&1; status=$$?; \
	grep -E "^\s+(cover|[0-9]+ states)" $@.run; \
	if [ $$status -eq 124 ]; then \
	  grep "states explored" $@.run | tail -1; echo "$(2): run over $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -A2 "error trace for" $@.run; echo "$(2): FAILED, see $@.run"; exit 1; \
	fi
	mv $@.run $@
	@echo "$(2): no error found"
endef

$(MODEL_BUILD)/%.log: murphi/%.m
	$(call verify,$<,$*)

$(MODEL_BUILD)/%-eco.log: murphi/%.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  ECO_OVERLAP: false;/  ECO_OVERLAP: true;/' $< > $(MODEL_BUILD)/$*-eco.m
	grep -q '^  ECO_OVERLAP: true;' $(MODEL_BUILD)/$*-eco.m
	$(call verify,$(MODEL_BUILD)/$*-eco.m,$*-eco)

counterexamples: $(MESSAGE_TRACES) $(PIPELINE_TRACES)

# One recipe for both models, which are told apart by the target's name
define counterexample
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $(MODEL_BUILD)/$(@F:.trace=.m)
	grep -q '^  $*: false;' $(MODEL_BUILD)/$(@F:.trace=.m)
	rumur --threads $(THREADS) $(MODEL_BUILD)/$(@F:.trace=.m) --output $(MODEL_BUILD)/$(@F:.trace=.c)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(@F:.trace=) $(MODEL_BUILD)/$(@F:.trace=.c) -lpthread
	@rm -f $@
	@timeout $(TIME_LIMIT) $(MODEL_BUILD)/$(@F:.trace=) > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(EXPECT_$(@F:.trace=))' $@.run; then \
	  echo '$(@F:.trace=): expected $(EXPECT_$(@F:.trace=))'; exit 1; \
	fi
	mv $@.run $@
	@grep -E "^(Rule|Startstate)" $@
	@echo '$(@F:.trace=) off: $(EXPECT_$(@F:.trace=))'
endef

$(MESSAGE_TRACES): $(MODEL_BUILD)/messages-%.trace: murphi/messages.m
	$(counterexample)

$(PIPELINE_TRACES): $(MODEL_BUILD)/pipeline-%.trace: murphi/pipeline.m
	$(counterexample)

tools:
	apt-get update
	apt-get install -y rumur

clean:
	rm -rf $(MODEL_BUILD)
