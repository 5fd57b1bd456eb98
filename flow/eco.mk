# repair on the routed database, and the revision B ECO
# Both run flow/repair.tcl at a fixed four threads, since the router's wires depend on the count.
REPAIR_THREADS := 4
REPAIR_SHIFT_SDC ?= $(SDC_DIR)/shift.sdc
REVB_PATCH := eco/revb_constraints.patch

# the second stepping's constraints: copies of both modes' files with revision B's patch, in
# folder $(1)/constraints, made again when stamp $(2) changes
define second_stepping_constraints
$(1)/constraints/func.sdc $(1)/constraints/shift.sdc &: $(2)
	rm -rf $(1)/constraints
	mkdir -p $(1)/constraints
	cp $(3) $(1)/constraints/
	patch -s -p1 -d $(1) < $(REVB_PATCH)
endef

# The fast grade and revision D read such copies from the start. The stamps that hash them wait
# for them.
ifneq ($(filter fast revd,$(GRADE)),)
$(eval $(call stamp,fast_constraints,constraints/func.sdc constraints/shift.sdc $(REVB_PATCH)))
$(eval $(call second_stepping_constraints,$(BUILD),$(BUILD)/stamps/fast_constraints.sha,constraints/func.sdc constraints/shift.sdc))
$(foreach stage,synth_$(SLOTS) pnr_place pnr_stitch pnr_cts pnr_repair,$(BUILD)/stamps/$(stage).sha): | $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc
endif

$(eval $(call stamp,pnr_repair,flow/eco.mk flow/repair.tcl tools/pnr_hooks.tcl $(PNR_SDC) $(REPAIR_SHIFT_SDC)))

# revision A, stage 8: the finish stage starts from the repaired database
FINISH_INPUT := $(PNR_DIR)/8_repair.odb

$(PNR_DIR)/8_repair.odb $(PNR_DIR)/8_repair.def: PNR_ENV += REPAIR_THREADS=$(REPAIR_THREADS) \
	REPAIR_INPUT=$(PNR_DIR)/7_route.odb REPAIR_OUTPUT=$(PNR_DIR)/8_repair SHIFT_SDC_FILE=$(REPAIR_SHIFT_SDC) \
	REPAIR_SETUP_STYLE=full REPAIR_SETUP_MARGIN=2
$(PNR_DIR)/8_repair.odb $(PNR_DIR)/8_repair.def &: $(PNR_DIR)/7_route.odb $(BUILD)/stamps/pnr_settings.sha $(BUILD)/stamps/pnr_repair.sha
	$(call pnr_stage,repair)
	cat $(PNR_DIR)/reports/repair_timing.rpt $(PNR_DIR)/reports/repair_count.rpt

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(FINISH_INPUT)
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v: PNR_ENV += FINISH_INPUT=$(FINISH_INPUT)

.PHONY: repair
repair: $(PNR_DIR)/8_repair.odb

# revision B
# The ECO starts from revision A's final database and the sign-off extraction of it, and never
# rebuilds them: both must be there from a finished run of revision A.
.PHONY: revb revb-inputs
ifeq ($(GRADE),base)
REVB_DIR := $(BUILD)/revb
REVB_START := $(PNR_DIR)/final.odb
REVB_SPEF_DIR := $(BUILD)/signoff/$(TOP)/parasitics
REVB_SPEF := $(foreach corner,SS TT FF,$(REVB_SPEF_DIR)/$(corner).spef)

# The ECO's repairs aim 10% under the 100 ps limit, since the rerouted wires of a first try ended
# up to 5.5 ps over it, and 5 ps over the hold limit. A second round repairs on the rerouted
# wires, where two fragment input ends read -3.3 ps of hold after the first (run E2).
REVB_SLEW_MARGIN := 10
REVB_HOLD_MARGIN := 5
REVB_ROUNDS := 2
REVB_SDC_SOURCES := $(PNR_SDC) $(REPAIR_SHIFT_SDC)

revb-inputs:
	@for file in $(REVB_START) $(REVB_SPEF); do \
		test -s $$file || { echo "revb: $$file is missing; revision B needs revision A's final database and its sign-off extraction"; exit 1; }; \
	done

# The SPEFs are hashed without their *DATE line, since a release run of the sign-off extracts
# them again with only a new date, and that must not redo the ECO.
define stamp_undated
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { cat $(2); sed '/^\*DATE/d' $(3); } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call stamp_undated,revb,flow/eco.mk flow/repair.tcl flow/settings.tcl tools/pnr_hooks.tcl flow/gds.py $(REVB_PATCH) $(REVB_SDC_SOURCES) $(REVB_START),$(REVB_SPEF)))
$(BUILD)/stamps/revb.sha: | revb-inputs

$(eval $(call second_stepping_constraints,$(REVB_DIR),$(BUILD)/stamps/revb.sha,$(REVB_SDC_SOURCES)))

$(REVB_DIR)/final.odb $(REVB_DIR)/final.def $(REVB_DIR)/final.v: PNR_DIR := $(REVB_DIR)
$(REVB_DIR)/final.odb $(REVB_DIR)/final.def $(REVB_DIR)/final.v: PNR_SDC := $(REVB_DIR)/constraints/func.sdc
$(REVB_DIR)/final.odb $(REVB_DIR)/final.def $(REVB_DIR)/final.v: PNR_ENV += REPAIR_THREADS=$(REPAIR_THREADS) \
	REPAIR_INPUT=$(REVB_START) REPAIR_OUTPUT=$(REVB_DIR)/final REPAIR_REPORT=eco \
	REPAIR_SLEW_MARGIN=$(REVB_SLEW_MARGIN) REPAIR_HOLD_MARGIN=$(REVB_HOLD_MARGIN) REPAIR_ROUNDS=$(REVB_ROUNDS) \
	SHIFT_SDC_FILE=$(REVB_DIR)/constraints/shift.sdc SPEF_DIR=$(REVB_SPEF_DIR)
$(REVB_DIR)/final.odb $(REVB_DIR)/final.def $(REVB_DIR)/final.v &: $(REVB_DIR)/constraints/func.sdc $(REVB_DIR)/constraints/shift.sdc
	$(call pnr_stage,repair)
	cat $(REVB_DIR)/reports/eco_timing.rpt $(REVB_DIR)/reports/eco_count.rpt

$(REVB_DIR)/final.gds: $(REVB_DIR)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/gds.py $< $@ > $(REVB_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(REVB_DIR)/logs/gds.log; exit 1; }
	tail -n 3 $(REVB_DIR)/logs/gds.log

revb: $(REVB_DIR)/final.gds $(REVB_DIR)/final.v
else
revb:
	@echo "make revb is the ECO of the base grade; the fast grade takes the second stepping's figures from the start"; exit 1
endif
