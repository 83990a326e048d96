# Model checking of the lookup protocol and the S to Q pipeline

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 2
MURPHI_TIME_LIMIT ?= 300

# Sizes of the pipeline model. "scaled" keeps the constants written in uoc_pipeline.m (two
# micro-ops a line, queues of four) and runs in a few minutes. "design" takes the design's own
# line, pick, drain and QUEUE_DEPTH 12 with a fourth line so that three full lines can fill a
# queue. It needs MURPHI_TIME_LIMIT=1500 or more.
PIPELINE_SIZE ?= scaled
pipeline_constants_scaled :=
pipeline_constants_design := LINES=4 LINE_UOPS=4 QUEUE_DEPTH=12 PICK_UOPS=8 RENAME_WIDTH=6
ifeq ($(origin pipeline_constants_$(PIPELINE_SIZE)),undefined)
$(error PIPELINE_SIZE must be scaled or design)
endif
pipeline_constants := $(pipeline_constants_$(PIPELINE_SIZE))
pipeline_name = $(word 1,$(subst =, ,$(1)))
pipeline_value = $(word 2,$(subst =, ,$(1)))

MURPHI_MODELS := uoc_protocol uoc_pipeline_$(PIPELINE_SIZE)

.PHONY: model
.PRECIOUS: $(MURPHI_BUILD)/%.m $(MURPHI_BUILD)/%.c $(MURPHI_BUILD)/%.checker
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

$(MURPHI_BUILD)/uoc_protocol.m: $(MURPHI_DIR)/uoc_protocol.m
	@mkdir -p $(@D)
	cp $< $@

# Each constant must be replaced exactly once, or the copy is refused.
$(MURPHI_BUILD)/uoc_pipeline_$(PIPELINE_SIZE).m: $(MURPHI_DIR)/uoc_pipeline.m $(MAKEFILE_LIST)
	@mkdir -p $(@D)
	$(if $(pipeline_constants),sed $(foreach c,$(pipeline_constants),-e 's/^  $(call pipeline_name,$c): [0-9]*;$$/  $(call pipeline_name,$c): $(call pipeline_value,$c);/'),cat) $< > $@.partial
	$(foreach c,$(pipeline_constants),test "$$(grep -c '^  $(call pipeline_name,$c): $(call pipeline_value,$c);$$' $@.partial)" = 1 &&) true
	mv $@.partial $@

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	rumur --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.checker: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A checker that finds an error, or runs past the time limit, fails the target.
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.checker
	timeout $(MURPHI_TIME_LIMIT) $< > $@.partial 2>&1 || { tail -60 $@.partial; exit 1; }
	mv $@.partial $@
	@grep -A2 'State Space Explored' $@
