SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

TOP := idrija_cpr
THREADS ?= 8
PYTHON ?= python3

MACRO_MODELS := rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram7_256x32.sv

# content stamps
# A stage depends on the stamp of its inputs, and the stamp is rewritten only when the
# inputs' content changes, so a fresh checkout or a touched file does not redo a stage.
# Each make call hashes into a file of its own, since make signoff runs its parts side by side.
define stamp
$(BUILD)/stamps/$(1).sha: FORCE | $(3)
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); cat $(2) $(3) | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:

# grades
# The fast grade runs gpu_clk at 0.9 ns and is held to the second stepping's hold uncertainty and
# transition from the start, so its constraints are copies with revision B's patch. It is built
# from the same RTL and scripts in a folder of its own. Every step reads the period from
# GPU_PERIOD (ps) and the grade's settings from GRADE.
GRADE ?= base
ifeq ($(GRADE),base)
BUILD := build
SDC_DIR := constraints
GPU_PERIOD := 1000
SIM_PERIOD_NS := 1
SIGNOFF_CONFIG := signoff/$(TOP).toml
else ifeq ($(GRADE),fast)
BUILD := build/fast
SDC_DIR := $(BUILD)/constraints
GPU_PERIOD := 900
SIM_PERIOD_NS := 0.9
SIGNOFF_CONFIG := signoff/$(TOP)_fast.toml
else ifeq ($(GRADE),revd)
BUILD := build/revd
SDC_DIR := $(BUILD)/constraints
GPU_PERIOD := 1000
SIM_PERIOD_NS := 1
SIGNOFF_CONFIG := signoff/$(TOP)_revd.toml
DESIGN_JSON := designs/$(TOP)_revd.json
else
$(error GRADE is base, fast or revd, not $(GRADE))
endif
export GRADE GPU_PERIOD

# sources
# Revision D builds from copies of the released sources with revision C's and its own patches,
# which its design description names (flow/revd.mk makes them); the other grades from the
# released sources.
DESIGN_JSON ?= design.json
RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(GRADE),revd)
BENCH := $(BUILD)/tb/cpr_tb.sv
else
BENCH := tb/cpr_tb.sv
endif

include tools/tools.mk
include flow/stages.mk
include flow/scan.mk

# the clock tree starts from the stitched chains
CTS_INPUT := $(PNR_DIR)/5_stitch.odb
include flow/route.mk
include flow/eco.mk
include flow/checks.mk
include flow/handoff.mk
include flow/revc.mk
include flow/revd.mk

.PHONY: help
help:
	@echo "make ci          what CI runs: model self-test, bench, flow to global placement, equivalence, early sign-off, floorplan check"
	@echo "make bench       sign-off checks lock, design and bench (Verilator)"
	@echo "make sim T=NAME  one scenario in the four-state simulator"
	@echo "make mutant-proof MUTANT=N  sequential equivalence of mutant 20 or 33 against the RTL"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make model       protocol models (outside CI)"
	@echo "make synth | floorplan | place | equiv | early | check-floorplan"
	@echo "make picture     layout picture of the placed design (make final-picture: the routed one)"
	@echo "make spare-list  writes doc/spares.csv, the planned spare cells, from the floorplan"
	@echo "make route-margin  the largest extra routing reserve at which the last global route still routes"
	@echo "make repair      transition, setup and hold repair on the routed database"
	@echo "make final       clock tree, routing, repair, fill and GDS"
	@echo "make revb        revision B: the constraint patch and the ECO on revision A's final database, to GDS"
	@echo "make signoff     everything to GDS, then the sign-off command and the own checks"
	@echo "make handoff     GDS, abstract, timing views, netlist, parasitics, constraints, pin and spare lists of revisions A and B, or of the fast grade"
	@echo "make handoff-revc  the same views of revision C, with the spare cells its ECO used marked, after its sign-off"
	@echo "make revc-sources | revc-sim T=NAME | revc-sim-b T=NAME | revc-cases-check  revision C's patched sources and scenarios"
	@echo "make revc-ready-slack  setup at SS from frag_rate into the ready group, revisions B and C, on their sign-off extractions"
	@echo "make worst-paths   the worst setup endpoints at SS of the finished layout, on its sign-off extraction"
	@echo "make equiv-revd-wrappers  revision D's memory wrappers against revision C's (EQUIV_REVD_BAD=1: the bad gate)"
	@echo "GRADE=fast       any flow target for the fast grade (gpu_clk 0.9 ns) in build/fast; make GRADE=fast final"
	@echo "GRADE=revd       any flow target for revision D in build/revd; make GRADE=revd revd-sources | final | gate-enable-slack | handoff"

# reference model and scenarios
.PHONY: cases model-test
cases:
	$(PYTHON) tests/gen/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) tests/gen/test_ref.py

.PHONY: model
model:
	bash model/run_models.sh $(BUILD)/model

# bench in the sign-off command
.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# sequential equivalence of one mutant against the RTL, in build/mutant_proof
MUTANT ?= 20

.PHONY: mutant-proof
mutant-proof:
	bash scripts/mutant_proof.sh $(MUTANT)

.PHONY: ci signoff handoff
ifeq ($(GRADE),base)
ci:
	@bash scripts/ci_steps.sh

# every result from a clean checkout to GDS, then the sign-off command and the own checks, the fast
# grade's part beside revision A's
signoff:
	@bash scripts/signoff_steps.sh

# views for the GPU top level, after the sign-off of each revision
handoff: handoff-reva handoff-revb
else
# CI and the release's sign-off steps cover every grade from the base grade
ci signoff:
	@echo "make $@ runs from the base grade, and covers the fast grade and revision D too"; exit 1

# views of the fast grade or revision D, after its sign-off and revision A's hand-off
handoff: handoff-$(GRADE)
endif
