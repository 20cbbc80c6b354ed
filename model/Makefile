# ============================================================================
# Makefile : Murphi model checks and reference model tests
# ============================================================================

HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT    := $(abspath $(HERE)/..)
BUILD   ?= $(ROOT)/build/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 4
PYTHON  ?= python3

MODELS  := messages pipeline pipeline_eco

.PHONY: model seeded pytest clean
.SECONDARY:

# ----------------------------------------------------------------------------
# Model checks
# ----------------------------------------------------------------------------
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: $(HERE)/murphi/%.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

# Revision B's pipeline is the same model with ECO set
$(BUILD)/pipeline_eco.m: $(HERE)/murphi/pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  ECO        : false;$$/  ECO        : true;/' $< > $@
	! cmp -s $< $@

$(BUILD)/pipeline_eco.c: $(BUILD)/pipeline_eco.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any violation, which stops make.
$(BUILD)/%.log: $(BUILD)/%.verifier
	/usr/bin/time -f "%e s elapsed, %M KB" $< > $@.running 2>&1 || { tail -n 60 $@.running; exit 1; }
	mv $@.running $@
	@echo "$*: $$(grep -E 'states, .* rules fired' $@ | tr -s ' \t' ' ') $$(tail -n 1 $@)"

# ----------------------------------------------------------------------------
# Seeded bugs
# ----------------------------------------------------------------------------
seeded:
	BUILD=$(BUILD) RUMUR=$(RUMUR) CC=$(CC) $(HERE)/seeded.sh

# ----------------------------------------------------------------------------
# Reference model tests
# ----------------------------------------------------------------------------
pytest:
	cd $(ROOT) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

clean:
	rm -rf $(BUILD)
