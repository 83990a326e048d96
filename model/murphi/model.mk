# Model checking of the lookup protocol and the S to Q pipeline

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := uoc_protocol uoc_pipeline
MURPHI_THREADS ?= 2
MURPHI_TIME_LIMIT ?= 300

.PHONY: model
.PRECIOUS: $(MURPHI_BUILD)/%.c $(MURPHI_BUILD)/%.checker
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@mkdir -p $(@D)
	rumur --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.checker: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A checker that finds an error, or runs past the time limit, fails the target.
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.checker
	timeout $(MURPHI_TIME_LIMIT) $< > $@.partial 2>&1 || { tail -60 $@.partial; exit 1; }
	mv $@.partial $@
	@grep -A2 'State Space Explored' $@
