# hand-off views of revisions A, B and C, or of the fast grade or revision D
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# inputs by revision
# Revision A is the routed layout of this flow. Revision B is the ECO on it, with its own
# layout, sign-off extraction and patched constraints. The sign-off's extraction has no rule
# here, so the views take it as it stands once its nets are found to be the layout's.
HANDOFF_NAME_reva := revision A
HANDOFF_LAYOUT_reva := $(PNR_DIR)/final
HANDOFF_SPEF_reva := $(BUILD)/signoff/$(TOP)/parasitics
HANDOFF_SDC_reva := constraints
HANDOFF_EXTERNAL_reva := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_reva)/$(corner).spef)
HANDOFF_SOURCE_reva := make signoff

HANDOFF_NAME_revb := revision B
HANDOFF_LAYOUT_revb := $(BUILD)/revb/final
HANDOFF_SPEF_revb := $(BUILD)/signoff/$(TOP)-revb/parasitics
HANDOFF_SDC_revb := $(BUILD)/revb/constraints
HANDOFF_EXTERNAL_revb := $(addprefix $(HANDOFF_LAYOUT_revb).,odb v gds) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_revb)/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_revb)/$(mode).sdc)
HANDOFF_SOURCE_revb := the ECO and its sign-off

# Revision C is the metal-only ECO on revision B's layout. It keeps revision B's constraint
# copies, and names the spare cells it took.
HANDOFF_NAME_revc := revision C
HANDOFF_LAYOUT_revc := $(BUILD)/revc/pnr/final
HANDOFF_SPEF_revc := $(BUILD)/signoff/$(TOP)-revc/parasitics
HANDOFF_SDC_revc := $(BUILD)/revb/constraints
HANDOFF_SPARES_USED_revc := $(BUILD)/revc/pnr/spares_used.txt
HANDOFF_EXTERNAL_revc := $(addprefix $(HANDOFF_LAYOUT_revc).,odb v gds) $(HANDOFF_SPARES_USED_revc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_revc)/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_revc)/$(mode).sdc)
HANDOFF_SOURCE_revc := make revc and its sign-off

# The fast grade is a layout of its own in build/fast, which the sign-off extracts under its
# level's name.
HANDOFF_NAME_fast := the fast grade
HANDOFF_LAYOUT_fast := $(PNR_DIR)/final
HANDOFF_SPEF_fast := build/signoff/$(TOP)_fast/parasitics
HANDOFF_SDC_fast := $(SDC_DIR)
HANDOFF_EXTERNAL_fast := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_fast)/$(corner).spef)
HANDOFF_SOURCE_fast := signoff run $(SIGNOFF_CONFIG)

# Revision D is a layout of its own in build/revd, like the fast grade, with revision B's
# constraint copies.
HANDOFF_NAME_revd := revision D
HANDOFF_LAYOUT_revd := $(PNR_DIR)/final
HANDOFF_SPEF_revd := build/signoff/$(TOP)_revd/parasitics
HANDOFF_SDC_revd := $(SDC_DIR)
HANDOFF_EXTERNAL_revd := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_revd)/$(corner).spef)
HANDOFF_SOURCE_revd := signoff run $(SIGNOFF_CONFIG)

# revision C's views are made by make handoff-revc alone, after its sign-off
ifeq ($(GRADE),base)
HANDOFF_REVISIONS := reva revb revc
else
HANDOFF_REVISIONS := $(GRADE)
endif

HANDOFF_ENV = NUM_CORES=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

# The floorplan writes the pin list, and every hand-off delivers it, since revision B and the
# fast grade keep revision A's pins.
HANDOFF_PINS := $(PNR_DIR)/pins.csv

# parasitics
# A view is made only beside the parasitics of its revision. Each corner's SPEF is copied only
# if its design name, its nets and every net's ports and cell pins (with the cell of each) are
# those of the revision's layout, so a SPEF of another revision or of an earlier layout yields
# no views, whatever the dates of the files. Wire shapes are not compared.
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).spef)

# read_spef's warnings of a net, instance, pin or node that the layout lacks fail the step
# that read the SPEF; the router's numbers for them are set in tools/tools.mk.
HANDOFF_SPEF_WARNINGS := $(PNR_SPEF_WARNINGS)
define handoff_spef_warnings
@if grep -qE '$(HANDOFF_SPEF_WARNINGS)' $(1); then \
	  grep -m 5 -E '$(HANDOFF_SPEF_WARNINGS)' $(1); \
	  echo "$(1): read_spef gave $$$$(grep -cE '$(HANDOFF_SPEF_WARNINGS)' $(1)) warnings of nets, pins or nodes that the layout lacks"; \
	  rm -f $(2); exit 1; \
	fi
endef

$(eval $(call stamp,handoff_parasitics,flow/settings.tcl flow/handoff_nets.tcl scripts/spef_match.py))
$(eval $(call stamp,handoff_sdc,flow/settings.tcl flow/handoff_sdc.tcl flow/handoff_check_sdc.tcl))
$(eval $(call stamp,handoff_abstract,flow/settings.tcl flow/handoff_abstract.tcl))
$(eval $(call stamp,handoff_model,flow/settings.tcl flow/handoff_model.tcl flow/handoff_check_views.tcl))
$(eval $(call stamp,handoff_pins,flow/settings.tcl flow/handoff_check_pins.tcl))
$(eval $(call stamp,handoff_spares,flow/settings.tcl flow/spares.tcl flow/handoff_spares.tcl))

# timing views of one revision, $(1)
handoff_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(TOP)_$(mode)_$(corner).lib))

# views of one mode, $(2), each corner in a session of its own with only that corner loaded
define handoff_model
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(TOP)_$(2)_$(corner).lib): $(HANDOFF_DIR)/$(1)/$(TOP)_$(2)_%.lib: \
		$(HANDOFF_DIR)/$(1)/work/$(2)_model.sdc $(HANDOFF_DIR)/$(1)/$(TOP)_%.spef $(HANDOFF_LAYOUT_$(1)).odb \
		$(BUILD)/stamps/handoff_model.sha
	$(HANDOFF_ENV) LAYOUT=$(HANDOFF_LAYOUT_$(1)).odb MODE=$(2) CORNER=$$* MODEL_SDC=$$< SPEF=$(HANDOFF_DIR)/$(1)/$(TOP)_$$*.spef MODEL=$$@ \
		$(PNR) -exit flow/handoff_model.tcl > $(HANDOFF_DIR)/$(1)/logs/model_$(2)_$$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/model_$(2)_$$*.log; exit 1; }
	$(call handoff_spef_warnings,$(HANDOFF_DIR)/$(1)/logs/model_$(2)_$$*.log,$$@)
endef

# views of one revision, $(1)
define handoff_revision
.PHONY: handoff-$(1) handoff-inputs-$(1)
handoff-$(1): handoff-inputs-$(1) $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(TOP).v \
	$(HANDOFF_DIR)/$(1)/reports/abstract.rpt \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/reports/$(mode)_sdc.rpt) \
	$(HANDOFF_DIR)/$(1)/reports/views.rpt $(HANDOFF_DIR)/$(1)/reports/pins.rpt $(HANDOFF_DIR)/$(1)/reports/spares.rpt
	@cat $$(filter %.rpt,$$^)
	@echo "hand-off of $(HANDOFF_NAME_$(1)): $(HANDOFF_DIR)/$(1)"

handoff-inputs-$(1):
	@missing=0; \
	for file in $(HANDOFF_EXTERNAL_$(1)); do \
	  if [ ! -r "$$$$file" ]; then echo "hand-off of $(HANDOFF_NAME_$(1)): $$$$file is missing"; missing=1; fi; \
	done; \
	if [ $$$$missing -ne 0 ]; then echo "hand-off of $(HANDOFF_NAME_$(1)): $(HANDOFF_SOURCE_$(1)) must write the missing files first"; exit 1; fi

# layout, netlist and parasitics as they are
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_LAYOUT_$(1)).gds $(call handoff_spef,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

# the netlist is written without fill and taps, which carry no logic
$(HANDOFF_DIR)/$(1)/$(TOP).v: $(HANDOFF_LAYOUT_$(1)).v $(call handoff_spef,$(1))
	@mkdir -p $$(@D)
	if grep -qE '^ *(FILLER|TAPCELL)' $$<; then echo "$$< holds fill or tap cells"; exit 1; fi
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/work/nets.txt: $(HANDOFF_LAYOUT_$(1)).odb $(BUILD)/stamps/handoff_parasitics.sha
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/logs
	$(HANDOFF_ENV) LAYOUT=$$< NET_LIST=$$@ \
		$(PNR) -exit flow/handoff_nets.tcl > $(HANDOFF_DIR)/$(1)/logs/nets.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/nets.log; exit 1; }

$(call handoff_spef,$(1)): $(HANDOFF_DIR)/$(1)/$(TOP)_%.spef: $(HANDOFF_SPEF_$(1))/%.spef $(HANDOFF_DIR)/$(1)/work/nets.txt
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/logs
	$(PYTHON) scripts/spef_match.py $(HANDOFF_DIR)/$(1)/work/nets.txt $$< > $(HANDOFF_DIR)/$(1)/logs/spef_$$*.log \
		|| { cat $(HANDOFF_DIR)/$(1)/logs/spef_$$*.log; \
		     echo "$(HANDOFF_NAME_$(1)): $(HANDOFF_SOURCE_$(1)) must extract $(HANDOFF_LAYOUT_$(1)).odb first"; rm -f $$@; exit 1; }
	cat $(HANDOFF_DIR)/$(1)/logs/spef_$$*.log
	cp $$< $$@

# The pin list must give every port of the revision's final layout once, on the same edge and
# layer and within 1 nm of its centre, and be the committed doc/pins.csv.
$(HANDOFF_DIR)/$(1)/pins.csv: $(HANDOFF_PINS) $(call handoff_spef,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/reports/pins.rpt: $(HANDOFF_DIR)/$(1)/pins.csv doc/pins.csv $(HANDOFF_LAYOUT_$(1)).odb $(BUILD)/stamps/handoff_pins.sha
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/logs
	$(HANDOFF_ENV) LAYOUT=$(HANDOFF_LAYOUT_$(1)).odb PINS=$$< \
		$(PNR) -exit flow/handoff_check_pins.tcl > $(HANDOFF_DIR)/$(1)/logs/pins.log 2>&1 \
		|| { grep -E '^FAIL|^Error|ERROR' $(HANDOFF_DIR)/$(1)/logs/pins.log; exit 1; }
	cmp doc/pins.csv $$< || { echo "$$< differs from doc/pins.csv: FAIL"; exit 1; }
	{ grep -E '^(pins of|pins.csv)' $(HANDOFF_DIR)/$(1)/logs/pins.log; \
	  echo "pins.csv: the same as doc/pins.csv: ok"; } > $$@

# spare list
# Each revision delivers its spare cells where its own final layout holds them, and the layout must
# hold every cell of the committed doc/spares.csv with the same master. The used column marks the
# cells that a metal-only ECO took, which must be exactly those with an input off their tie cell.
$(HANDOFF_DIR)/$(1)/spares.csv $(HANDOFF_DIR)/$(1)/reports/spares.rpt &: doc/spares.csv $(HANDOFF_LAYOUT_$(1)).odb \
		$(HANDOFF_SPARES_USED_$(1)) $(call handoff_spef,$(1)) $(BUILD)/stamps/handoff_spares.sha
	@mkdir -p $(HANDOFF_DIR)/$(1)/reports $(HANDOFF_DIR)/$(1)/logs
	$(HANDOFF_ENV) LAYOUT=$(HANDOFF_LAYOUT_$(1)).odb SPARE_LIST=$(HANDOFF_DIR)/$(1)/spares.csv SPARE_REFERENCE=doc/spares.csv \
		SPARES_USED=$(HANDOFF_SPARES_USED_$(1)) $(PNR) -exit flow/handoff_spares.tcl > $(HANDOFF_DIR)/$(1)/logs/spares.log 2>&1 \
		|| { grep -E '^FAIL|^spares|^Error|ERROR' $(HANDOFF_DIR)/$(1)/logs/spares.log; rm -f $(HANDOFF_DIR)/$(1)/spares.csv; exit 1; }
	grep -E '^spares' $(HANDOFF_DIR)/$(1)/logs/spares.log > $(HANDOFF_DIR)/$(1)/reports/spares.rpt

# standalone constraints
# Each mode's file is resolved on the layout with the parasitics of every corner, and comes
# with a copy for the timing views whose clock ports have no driving cell. shift refers its
# port delays to an ungated register, which the open-source timer also clocks in that mode.
$(HANDOFF_DIR)/$(1)/shift.sdc: HANDOFF_SDC_OPTIONS = UNGATED_REFERENCE=1

$(HANDOFF_DIR)/$(1)/%.sdc $(HANDOFF_DIR)/$(1)/work/%_model.sdc: $(HANDOFF_SDC_$(1))/%.sdc $(HANDOFF_LAYOUT_$(1)).odb \
		$(call handoff_spef,$(1)) $(BUILD)/stamps/handoff_sdc.sha
	@mkdir -p $(HANDOFF_DIR)/$(1)/work $(HANDOFF_DIR)/$(1)/logs
	$(HANDOFF_ENV) LAYOUT=$(HANDOFF_LAYOUT_$(1)).odb MODE_SDC=$$< SPEF_PREFIX=$(HANDOFF_DIR)/$(1)/$(TOP)_ \
		STANDALONE_SDC=$(HANDOFF_DIR)/$(1)/$$*.sdc MODEL_SDC=$(HANDOFF_DIR)/$(1)/work/$$*_model.sdc $$(HANDOFF_SDC_OPTIONS) \
		$(PNR) -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/$$*_sdc.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/$$*_sdc.log; exit 1; }
	$(call handoff_spef_warnings,$(HANDOFF_DIR)/$(1)/logs/$$*_sdc.log,$(HANDOFF_DIR)/$(1)/$$*.sdc $(HANDOFF_DIR)/$(1)/work/$$*_model.sdc)

# Each file is read by the open-source timer into the final netlist, beside the project's own
# file, and both must leave check_setup the same items open.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/reports/$(mode)_sdc.rpt): $(HANDOFF_DIR)/$(1)/reports/%_sdc.rpt: \
		$(HANDOFF_DIR)/$(1)/%.sdc $(HANDOFF_SDC_$(1))/%.sdc $(HANDOFF_DIR)/$(1)/$(TOP).v
	@mkdir -p $$(@D)
	$(HANDOFF_ENV) NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v SDC=$(HANDOFF_SDC_$(1))/$$*.sdc PLAIN=0 \
		SETUP_FILE=$(HANDOFF_DIR)/$(1)/work/$$*_project.setup \
		$(OPENROAD) -no_init -no_splash -exit flow/handoff_check_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/$$*_sdc_project.log 2>&1 \
		|| { grep -E '^FAIL|^Error' $(HANDOFF_DIR)/$(1)/logs/$$*_sdc_project.log; exit 1; }
	$(HANDOFF_ENV) NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v SDC=$$< SETUP_FILE=$(HANDOFF_DIR)/$(1)/work/$$*.setup \
		$(OPENROAD) -no_init -no_splash -exit flow/handoff_check_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/$$*_sdc_check.log 2>&1 \
		|| { grep -E '^FAIL|^Error' $(HANDOFF_DIR)/$(1)/logs/$$*_sdc_check.log; exit 1; }
	{ grep -E '^(gpu_clk|cfg_clk) ' $(HANDOFF_DIR)/$(1)/logs/$$*_sdc.log; \
	  grep -E '^check_setup|commands,' $(HANDOFF_DIR)/$(1)/logs/$$*_sdc_check.log; } > $$@
	@if cmp -s $(HANDOFF_DIR)/$(1)/work/$$*_project.setup $(HANDOFF_DIR)/$(1)/work/$$*.setup; then \
	  echo "$$*.sdc: check_setup leaves the same items open as $(HANDOFF_SDC_$(1))/$$*.sdc: ok" >> $$@; \
	else \
	  echo "$$*.sdc: check_setup leaves other items open than $(HANDOFF_SDC_$(1))/$$*.sdc: FAIL"; rm $$@; exit 1; \
	fi

# abstract
$(HANDOFF_DIR)/$(1)/$(TOP).lef $(HANDOFF_DIR)/$(1)/reports/abstract.rpt &: $(HANDOFF_LAYOUT_$(1)).odb $(call handoff_spef,$(1)) \
		$(BUILD)/stamps/handoff_abstract.sha
	@mkdir -p $(HANDOFF_DIR)/$(1)/reports $(HANDOFF_DIR)/$(1)/logs
	$(HANDOFF_ENV) LAYOUT=$(HANDOFF_LAYOUT_$(1)).odb ABSTRACT=$(HANDOFF_DIR)/$(1)/$(TOP).lef \
		$(PNR) -exit flow/handoff_abstract.tcl > $(HANDOFF_DIR)/$(1)/logs/abstract.log 2>&1 \
		|| { grep -E '^FAIL|^Error|ERROR' $(HANDOFF_DIR)/$(1)/logs/abstract.log; exit 1; }
	grep -E '^(outline|obstructions|signal pins|pin shapes)' $(HANDOFF_DIR)/$(1)/logs/abstract.log > $(HANDOFF_DIR)/$(1)/reports/abstract.rpt

# The views are read by the open-source timer, one mode and corner a session, for their arcs
# and figures. In each mode the fast view must have the shortest clock-to-output.
$(HANDOFF_DIR)/$(1)/reports/views.rpt: $(call handoff_views,$(1)) $(HANDOFF_DIR)/$(1)/$(TOP).lef $(HANDOFF_DIR)/$(1)/$(TOP).v
	@mkdir -p $$(@D)
	rm -f $(HANDOFF_DIR)/$(1)/work/clock_to_output_*
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    sed -nE "s/^(worst slack|mean register arrival)/$$$$mode $$$$corner view session: \1/p" \
	      $(HANDOFF_DIR)/$(1)/logs/model_$$$${mode}_$$$$corner.log; \
	    $(HANDOFF_ENV) VIEWS_DIR=$(HANDOFF_DIR)/$(1) MODE=$$$$mode CORNER=$$$$corner \
	      $(OPENROAD) -no_init -no_splash -exit flow/handoff_check_views.tcl > $(HANDOFF_DIR)/$(1)/logs/views_$$$${mode}_$$$$corner.log 2>&1 \
	      || status=1; \
	    grep -E "^($$$$mode $$$$corner|FAIL|Error)" $(HANDOFF_DIR)/$(1)/logs/views_$$$${mode}_$$$$corner.log; \
	  done; \
	done > $$@.new; \
	if [ $$$$status -ne 0 ]; then cat $$@.new; rm $$@.new; exit 1; fi
	mv $$@.new $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))) \
	$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model,$(revision),$(mode)))))

ifeq ($(GRADE),base)
# both revisions in the same outline and pins
$(HANDOFF_DIR)/revb/reports/abstract_diff.rpt: $(HANDOFF_DIR)/reva/$(TOP).lef $(HANDOFF_DIR)/revb/$(TOP).lef
	diff <(tail -n +2 $(HANDOFF_DIR)/reva/$(TOP).lef) <(tail -n +2 $(HANDOFF_DIR)/revb/$(TOP).lef) > $@ \
		|| { echo "the abstracts of revisions A and B differ, see $@.failed"; mv $@ $@.failed; exit 1; }
	echo "the abstracts of revisions A and B are the same" >> $@
handoff-revb: $(HANDOFF_DIR)/revb/reports/abstract_diff.rpt

$(HANDOFF_DIR)/revc/reports/abstract_diff.rpt: $(HANDOFF_DIR)/revb/$(TOP).lef $(HANDOFF_DIR)/revc/$(TOP).lef
	diff <(tail -n +2 $(HANDOFF_DIR)/revb/$(TOP).lef) <(tail -n +2 $(HANDOFF_DIR)/revc/$(TOP).lef) > $@ \
		|| { echo "the abstracts of revisions B and C differ, see $@.failed"; mv $@ $@.failed; exit 1; }
	echo "the abstracts of revisions B and C are the same" >> $@
handoff-revc: $(HANDOFF_DIR)/revc/reports/abstract_diff.rpt
else
# The fast grade and revision D are drop-ins for revision A, so the outline and every pin of the
# abstract, with direction, layer and shapes, must be those of revision A's hand-off.
HANDOFF_REFERENCE_ABSTRACT ?= build/handoff/reva/$(TOP).lef
abstract_pins = awk '/^  SIZE /; /^  PIN /,/^  END /' $(1)

$(HANDOFF_REFERENCE_ABSTRACT):
	@echo "revision A's abstract $@ is missing: make handoff writes it first"; exit 1

$(HANDOFF_DIR)/$(GRADE)/reports/abstract_pins.rpt: $(HANDOFF_REFERENCE_ABSTRACT) $(HANDOFF_DIR)/$(GRADE)/$(TOP).lef
	diff <($(call abstract_pins,$<)) <($(call abstract_pins,$(HANDOFF_DIR)/$(GRADE)/$(TOP).lef)) > $@ \
		|| { echo "the pins of $(HANDOFF_NAME_$(GRADE))'s abstract differ from $<, see $@.failed"; mv $@ $@.failed; exit 1; }
	echo "$(HANDOFF_NAME_$(GRADE))'s abstract has the outline and the $$(grep -c '^  PIN ' $<) pins of $<" >> $@
handoff-$(GRADE): $(HANDOFF_DIR)/$(GRADE)/reports/abstract_pins.rpt
endif
