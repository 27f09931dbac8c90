# Murphi models of the reassembly rules, checked with rumur

MODEL_BUILD ?= /var/cache/dryas-reasm/scratch/model
THREADS := 4
TIME_LIMIT := 300

MODELS := $(basename $(notdir $(wildcard murphi/*.m)))
RESULTS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

# Each switch of messages.m turned off on its own, with the error it must give
SWITCHES := FIX_FALSE_LAST FIX_TRIGGER_DROP FIX_QUEUED FIX_DROP_ROOM
EXPECT_FIX_FALSE_LAST := invariant "chain and holes tile every context" failed
EXPECT_FIX_TRIGGER_DROP := invariant "every cell has exactly one owner" failed
EXPECT_FIX_QUEUED := invariant "a queued context is queued once" failed
EXPECT_FIX_DROP_ROOM := drop queue overflow

# The verifiers use every thread they are given, so run one at a time.
.NOTPARALLEL:

.PHONY: all counterexamples tools clean

all: $(RESULTS)

$(MODEL_BUILD)/%.log: murphi/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(THREADS) $< --output $(MODEL_BUILD)/$*.c
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@rm -f $@
	@timeout $(TIME_LIMIT) $(MODEL_BUILD)/$* > $@.run 2>&1; status=$$?; \
	grep -E "^\s+(cover|[0-9]+ states)" $@.run; \
	if [ $$status -eq 124 ]; then \
	  grep "states explored" $@.run | tail -1; echo "$*: run over $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -A2 "error trace for" $@.run; echo "$*: FAILED, see $@.run"; exit 1; \
	fi
	mv $@.run $@
	@echo "$*: no error found"

counterexamples: $(addprefix $(MODEL_BUILD)/messages-,$(addsuffix .trace,$(SWITCHES)))

$(MODEL_BUILD)/messages-%.trace: murphi/messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $(MODEL_BUILD)/messages-$*.m
	grep -q '^  $*: false;' $(MODEL_BUILD)/messages-$*.m
	rumur --threads $(THREADS) $(MODEL_BUILD)/messages-$*.m --output $(MODEL_BUILD)/messages-$*.c
	cc -O2 -mcx16 -o $(MODEL_BUILD)/messages-$* $(MODEL_BUILD)/messages-$*.c -lpthread
	@rm -f $@
	@timeout $(TIME_LIMIT) $(MODEL_BUILD)/messages-$* > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(EXPECT_$*)' $@.run; then \
	  echo '$*: expected $(EXPECT_$*)'; exit 1; \
	fi
	mv $@.run $@
	@grep -E "^(Rule|Startstate)" $@
	@echo '$* off: $(EXPECT_$*)'

tools:
	apt-get update
	apt-get install -y rumur

clean:
	rm -rf $(MODEL_BUILD)
