# Razgrad-UOC block build
# Tool invocations live in tools/*.mk; this file holds the project's targets.

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/razgrad_uoc.toml
ECO_CONFIG := signoff/razgrad_uoc_eco.toml
GRADE_CONFIG := signoff/razgrad_uoc_1000.toml

include tools/tools.mk
include tools/layout.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco.mk
include tools/grade.mk
include model/murphi/model.mk

.PHONY: all test model-test bench early grade-early ci-flow signoff pin-table clean

all: layout-place

# Unit tests of the reference model and the project's own checks
model-test:
	$(PYTHON) -m pytest -q tests

# Testbench runs on the RTL, with coverage and mutants, through the sign-off command
SIGNOFF_THREADS ?= 8

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out build/signoff/function

test: bench model-test

# Constraints and taps on the placed design
early: layout-place
	$(SIGNOFF) run $(CONFIG) --early $(layout_results)/3_5_place_dp.def --out build/signoff/early

# The speed grade's constraints on its synthesized netlist
grade-early: grade-synth
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(grade_netlist) -j 2 --out build/signoff/grade_early

# What CI runs after the bench: the flow through placement, its checks and equivalence. CI runs
# grade-early beside it.
ci-flow: layout-check eq-placed early

# The whole sign-off from a clean checkout: synthesis, layout to GDS and its hand-off views, the
# sign-off command and the project's own checks, then the ECO of the late kit update on that
# layout, its views, its sign-off run and its checks, and last the speed grade's build, views,
# sign-off run and checks. The grade's synthesis and layout run beside the frozen build's sign-off
# run. The views are built before each sign-off run, which compares them with the committed ones,
# and read back after it, against its timing. The command's verdicts are in
# build/signoff/NAME/report.json for razgrad_uoc, razgrad_uoc_eco and razgrad_uoc_1000.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, and --release applies the
# release bars. The sign-off runs follow one another, because each needs most of the machine's
# memory.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) synth
	$(MAKE) layout-handoff
	$(MAKE) handoff-views
	{ $(MAKE) grade-layout > build/grade_layout.log 2>&1; echo $$? > build/grade_layout.status; } & \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) handoff-check || status=1; \
	  $(MAKE) layout-check || status=1; \
	  $(MAKE) checks || status=1; \
	  $(MAKE) eco-check || status=1; \
	  $(MAKE) eco-handoff-views || status=1; \
	  wait; \
	  $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) eco-handoff-check || status=1; \
	  $(MAKE) eco-checks || status=1; \
	  test "$$(cat build/grade_layout.status)" = 0 || { tail -n 20 build/grade_layout.log; status=1; }; \
	  $(MAKE) grade-handoff-views || status=1; \
	  $(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) grade-handoff-check grade-outline || status=1; \
	  $(MAKE) grade-check || status=1; \
	  $(MAKE) grade-checks || status=1; exit $$status

# Pin list of the routed block for the integration notes. Both files are committed; run this
# after the outline or the pins change. The ECO keeps every pin where it was.
PIN_DEF ?= build/layout/final/6_final.def

pin-table:
	$(PYTHON) scripts/pin_table.py $(PIN_DEF) --csv doc/razgrad_uoc_pins.csv --rst doc/pins.rst \
	  --source "make pin-table"

clean:
	rm -rf build/*
