# revision D
# A full-layer stepping: a new layout, in build/revd, from copies of the released RTL, model,
# generator and testbench with revision C's patches and revision D's own (the memory clock gates
# and the bank assertion's disable), and revision B's constraint copies from the start. Its
# scenarios are revision C's: tests/cases with the files of tests/cases_revc in place of or beside
# them. The released sources and every other configuration's build stay as they are.
.PHONY: revd-sources
ifeq ($(GRADE),revd)
REVD_DIR := $(BUILD)
REVD_PATCHES := eco/revc_rtl.patch eco/revc_model.patch eco/revc_tb.patch eco/revd_rtl.patch
REVD_RELEASED_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REVD_SOURCES := $(REVD_RELEASED_RTL) model/cpr_ref.py tests/gen/gen_cases.py tests/gen/test_ref.py tb/cpr_tb.sv
REVD_CASES := $(REVD_DIR)/cases

$(eval $(call stamp,revd_sources,$(REVD_SOURCES) $(REVD_PATCHES)))

# patches must apply exactly, since the sources they change are frozen
$(REVD_DIR)/sources.done: $(BUILD)/stamps/revd_sources.sha
	rm -rf $(REVD_DIR)/rtl $(REVD_DIR)/model $(REVD_DIR)/tests $(REVD_DIR)/tb
	mkdir -p $(REVD_DIR)
	cp --parents $(REVD_SOURCES) $(REVD_DIR)/
	for patch in $(REVD_PATCHES); do patch -s -p1 -F0 -d $(REVD_DIR) < $$patch || exit 1; done
	touch $@

# The stamp takes the file names as well, so that a removed or renamed override assembles the
# folder again.
$(BUILD)/stamps/revd_cases.sha: FORCE
	@mkdir -p $(@D)
	@shopt -s nullglob; new=$$(mktemp $@.XXXXXX); { ls tests/cases tests/cases_revc; cat tests/cases/*.scn tests/cases_revc/*.scn; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REVD_DIR)/cases.done: $(BUILD)/stamps/revd_cases.sha
	rm -rf $(REVD_CASES)
	mkdir -p $(REVD_CASES)
	cp tests/cases/*.scn $(REVD_CASES)/
	shopt -s nullglob; for file in tests/cases_revc/*.scn; do cp $$file $(REVD_CASES)/ || exit 1; done
	touch $@

revd-sources: $(REVD_DIR)/sources.done $(REVD_DIR)/cases.done

# synthesis hashes the patched copies, so they are made first; the simulator reads the scenario folder
$(BUILD)/stamps/synth_$(SLOTS).sha: | $(REVD_DIR)/sources.done
$(RTL_FILES) $(BENCH): $(REVD_DIR)/sources.done
sim: $(REVD_DIR)/sources.done $(REVD_DIR)/cases.done
SIM_PLUSARGS := +cases=$(REVD_CASES)
SIM_STRICT := 1

# setup slack of every memory clock gate's enable at its clock pin, on the placed layout, ahead of
# the tree; GATE_LEAD is how much earlier than the registers the gate will be clocked
GATE_LEAD ?= 120
.PHONY: gate-enable-slack
gate-enable-slack: $(PNR_DIR)/4_place.def
	LAYOUT_DEF=$< GATE_LEAD=$(GATE_LEAD) $(OPENROAD) -no_init -threads 4 -exit scripts/gate_enable_slack.tcl \
		> $(PNR_DIR)/logs/gate_enable_slack.log 2>&1 || { tail -n 5 $(PNR_DIR)/logs/gate_enable_slack.log; exit 1; }
	grep -E '^(gate|g_|worst)' $(PNR_DIR)/logs/gate_enable_slack.log | tee $(PNR_DIR)/reports/gate_enable_slack.rpt
else
revd-sources:
	@echo "make revd-sources runs with GRADE=revd"; exit 1
endif
