# revision C
# The released RTL, model, generator and testbench stay as they are, so revisions A and B and the
# fast grade build from them. Revision C is their copy in $(REVC_DIR) with the eco/ patches. Its
# scenarios are those of tests/cases, with the files of tests/cases_revc in place of or beside them.
REVC_DIR := $(BUILD)/revc
REVC_PATCHES := eco/revc_rtl.patch eco/revc_model.patch eco/revc_tb.patch
REVC_SOURCES := $(RTL) model/cpr_ref.py tests/gen/gen_cases.py tests/gen/test_ref.py $(BENCH)
REVC_RTL := $(addprefix $(REVC_DIR)/,$(RTL))
REVC_BENCH := $(REVC_DIR)/$(BENCH)
REVC_OVERRIDES := tests/cases_revc
REVC_CASES := $(REVC_DIR)/cases
REVC_GENERATED := $(REVC_DIR)/generated

.PHONY: revc revc-ready-slack revc-sources revc-case-folder revc-model-test revc-cases revc-cases-check revc-sim revc-sim-b revc-sim-released
ifeq ($(GRADE),base)
$(eval $(call stamp,revc_sources,$(REVC_SOURCES) $(REVC_PATCHES)))

# patches must apply exactly, since the sources they change are frozen
$(REVC_DIR)/sources.done: $(BUILD)/stamps/revc_sources.sha
	rm -rf $(REVC_DIR)/rtl $(REVC_DIR)/model $(REVC_DIR)/tests $(REVC_DIR)/tb
	mkdir -p $(REVC_DIR)
	cp --parents $(REVC_SOURCES) $(REVC_DIR)/
	for patch in $(REVC_PATCHES); do patch -s -p1 -F0 -d $(REVC_DIR) < $$patch || exit 1; done
	touch $@

# scenario folder
# The stamp takes the file names as well, so that a removed or renamed override assembles the
# folder again.
$(BUILD)/stamps/revc_cases.sha: FORCE
	@mkdir -p $(@D)
	@shopt -s nullglob; new=$$(mktemp $@.XXXXXX); { ls tests/cases $(REVC_OVERRIDES); cat tests/cases/*.scn $(REVC_OVERRIDES)/*.scn; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(REVC_DIR)/cases.done: $(BUILD)/stamps/revc_cases.sha
	rm -rf $(REVC_CASES)
	mkdir -p $(REVC_CASES)
	cp tests/cases/*.scn $(REVC_CASES)/
	shopt -s nullglob; for file in $(REVC_OVERRIDES)/*.scn; do cp $$file $(REVC_CASES)/ || exit 1; done
	touch $@

revc-sources: $(REVC_DIR)/sources.done $(REVC_DIR)/cases.done

revc-case-folder: $(REVC_DIR)/cases.done

revc-model-test: $(REVC_DIR)/sources.done
	$(PYTHON) $(REVC_DIR)/tests/gen/test_ref.py

# overrides
# tests/cases_revc holds only the scenarios that the patched generator writes differently from
# tests/cases, and the new ones.
revc-cases: $(REVC_DIR)/sources.done
	rm -rf $(REVC_GENERATED)
	$(PYTHON) $(REVC_DIR)/tests/gen/gen_cases.py --out $(REVC_GENERATED)
	mkdir -p $(REVC_OVERRIDES)
	rm -f $(REVC_OVERRIDES)/*.scn
	for file in $(REVC_GENERATED)/*.scn; do \
		cmp -s $$file tests/cases/$$(basename $$file) || cp $$file $(REVC_OVERRIDES)/ || exit 1; \
	done
	ls $(REVC_OVERRIDES)

revc-cases-check: $(REVC_DIR)/sources.done
	rm -rf $(REVC_GENERATED)
	$(PYTHON) $(REVC_DIR)/tests/gen/gen_cases.py --out $(REVC_GENERATED) > /dev/null
	@shopt -s nullglob; status=0; \
	for file in $(REVC_GENERATED)/*.scn; do \
		name=$$(basename $$file); \
		if [ -f $(REVC_OVERRIDES)/$$name ]; then \
			cmp -s $$file $(REVC_OVERRIDES)/$$name || { echo "$(REVC_OVERRIDES)/$$name differs from the generator's"; status=1; }; \
		elif ! cmp -s $$file tests/cases/$$name; then \
			echo "$$name differs from tests/cases but is not in $(REVC_OVERRIDES)"; status=1; \
		fi; \
	done; \
	for file in $(REVC_OVERRIDES)/*.scn tests/cases/*.scn; do \
		[ -f $(REVC_GENERATED)/$$(basename $$file) ] || { echo "$$file is not written by the generator"; status=1; }; \
	done; \
	for file in $(REVC_OVERRIDES)/*.scn; do \
		cmp -s $$file tests/cases/$$(basename $$file) && { echo "$$file equals the released scenario"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "$(REVC_OVERRIDES): $$(ls $(REVC_OVERRIDES)/*.scn | wc -l) overrides, as the generator writes them"; fi; \
	exit $$status

# a scenario of revision C's folder on revision C's RTL, and on the released RTL
revc-sim: $(REVC_DIR)/sources.done $(REVC_DIR)/cases.done
	$(call sim_scenario,$(REVC_RTL),$(REVC_BENCH),$(REVC_DIR)/sim/revc,+cases=$(REVC_CASES))

revc-sim-b: $(REVC_DIR)/sources.done $(REVC_DIR)/cases.done
	$(call sim_scenario,$(RTL),$(REVC_BENCH),$(REVC_DIR)/sim/revb,+cases=$(REVC_CASES))

# a released scenario of tests/cases, with the released testbench, on revision C's RTL
revc-sim-released: $(REVC_DIR)/sources.done
	$(call sim_scenario,$(REVC_RTL),$(BENCH),$(REVC_DIR)/sim/released)

# revision C's layout
# The metal-only ECO on revision B's final database: spare cells rewired, no cell added, removed,
# moved or resized, the changed nets routed on M2 to M4. The mask comparison fails if a component
# or a wire or via on M6 to M9 differs from revision B's.
# spares_used.txt names the spare cells that the ECO took, one a line.
REVC_LAYOUT := $(REVC_DIR)/pnr
$(eval $(call stamp,revc_eco,flow/revc_eco.tcl flow/settings.tcl tools/pnr_hooks.tcl doc/spares.csv $(REVB_DIR)/constraints/func.sdc))

$(REVC_LAYOUT)/final.odb $(REVC_LAYOUT)/final.def $(REVC_LAYOUT)/final.v $(REVC_LAYOUT)/spares_used.txt &: $(REVB_DIR)/final.odb $(BUILD)/stamps/revc_eco.sha
	mkdir -p $(REVC_LAYOUT)/logs
	$(PNR_ENV) RESULTS_DIR=$(REVC_LAYOUT) SDC_FILE=$(REVB_DIR)/constraints/func.sdc REVC_INPUT=$(REVB_DIR)/final.odb \
		$(PNR) -exit flow/revc_eco.tcl > $(REVC_LAYOUT)/logs/revc_eco.log 2>&1 || { tail -n 30 $(REVC_LAYOUT)/logs/revc_eco.log; exit 1; }

$(REVC_LAYOUT)/final.gds: $(REVC_LAYOUT)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/gds.py $< $@ > $(REVC_LAYOUT)/logs/gds.log 2>&1 || { tail -n 20 $(REVC_LAYOUT)/logs/gds.log; exit 1; }
	tail -n 3 $(REVC_LAYOUT)/logs/gds.log

$(REVC_LAYOUT)/reports/masks.rpt: $(REVB_DIR)/final.def $(REVC_LAYOUT)/final.def scripts/mask_compare.py
	$(PYTHON) scripts/mask_compare.py $(REVB_DIR)/final.def $(REVC_LAYOUT)/final.def > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

revc: $(REVC_LAYOUT)/final.gds $(REVC_LAYOUT)/final.v $(REVC_LAYOUT)/reports/masks.rpt
	cat $(REVC_LAYOUT)/reports/revc_eco.rpt $(REVC_LAYOUT)/reports/masks.rpt

# setup at SS from frag_rate into the ready group, revision B against C, on their sign-off extractions
revc-ready-slack:
	for revision in revb revc; do \
		layout=$(REVB_DIR)/final.def; [ $$revision = revc ] && layout=$(REVC_LAYOUT)/final.def; \
		echo "$$revision:"; \
		LAYOUT_DEF=$$layout SDC_FILE=$(REVB_DIR)/constraints/func.sdc SPEF=$(BUILD)/signoff/$(TOP)-$$revision/parasitics/SS.spef \
			$(OPENROAD) -no_init -threads 4 -exit scripts/ready_slack.tcl > $(REVC_DIR)/ready_slack_$$revision.log 2>&1 \
			|| { tail -n 5 $(REVC_DIR)/ready_slack_$$revision.log; exit 1; }; \
		grep '^frag_rate' $(REVC_DIR)/ready_slack_$$revision.log; \
	done
else
revc:
	@echo "make revc is the third stepping of the base grade"; exit 1

revc-sources revc-case-folder revc-model-test revc-cases revc-cases-check revc-sim revc-sim-b revc-sim-released revc-ready-slack:
	@echo "make $@ runs from the base grade, since the fast grade keeps release 1.3's function"; exit 1
endif
