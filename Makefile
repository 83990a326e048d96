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

.PHONY: all test model-test bench early grade-early ci-flow signoff pin-table placement-picture clean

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
# layout, its views, its sign-off run and its checks. The speed grade's synthesis, layout, views
# and sign-off run go beside them, and its checks follow at the end. The views are built before
# each sign-off run, which compares them with the committed ones, and read back after it, against
# its timing. The command's verdicts are in build/signoff/NAME/report.json for razgrad_uoc,
# razgrad_uoc_eco and razgrad_uoc_1000. SIGNOFF_FLAGS=--record writes the runs' figures to
# runs/signoff.csv, and --release applies the release bars. At most two sign-off runs go at once,
# because each needs about a third of the machine's memory.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) synth
	$(MAKE) layout-handoff
	$(MAKE) handoff-views
	$(MAKE) eco-kit
	{ $(MAKE) grade-layout && $(MAKE) grade-handoff-views \
	  && $(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); \
	  echo $$? > build/grade_signoff.status; } > build/grade_signoff.log 2>&1 & \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) handoff-check || status=1; \
	  $(MAKE) layout-check FLOORPLAN_ROUTED_DEF=build/layout/final/6_final.def || status=1; \
	  $(MAKE) placement-picture || status=1; \
	  $(MAKE) checks || status=1; \
	  $(MAKE) eco-check || status=1; \
	  $(MAKE) eco-handoff-views || status=1; \
	  $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) eco-handoff-check || status=1; \
	  $(MAKE) eco-checks || status=1; \
	  wait; tail -n 3 build/grade_signoff.log; \
	  test "$$(cat build/grade_signoff.status)" = 0 || status=1; \
	  $(MAKE) grade-handoff-check grade-outline || status=1; \
	  $(MAKE) grade-check || status=1; \
	  $(MAKE) grade-checks || status=1; exit $$status

# Pin list of the routed block for the integration notes. Both files are committed; run this
# after the outline or the pins change. The ECO keeps every pin where it was.
PIN_DEF ?= build/layout/final/6_final.def

pin-table:
	$(PYTHON) scripts/pin_table.py $(PIN_DEF) --csv doc/razgrad_uoc_pins.csv --rst doc/pins.rst \
	  --source "make pin-table"

# Placement picture: cells coloured by unit, macros and channels named, no routing. The README's
# copy in doc/images is committed, and is written with PLACEMENT_PICTURE set to that file and
# PLACEMENT_TITLE naming the run.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PLACEMENT_DEF ?= $(layout_results)/3_5_place_dp.def
PLACEMENT_PICTURE ?= build/layout/placement.png
PLACEMENT_TITLE ?= razgrad_uoc placement

placement-picture: layout-place
	$(KLAYOUT_PYTHON) scripts/placement_picture.py --def $(PLACEMENT_DEF) --lef $(layout_lefs) \
	  --out $(PLACEMENT_PICTURE) --title "$(PLACEMENT_TITLE)"

clean:
	rm -rf build/*
