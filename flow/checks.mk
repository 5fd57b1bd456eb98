# own checks on the final layout
LAYOUT_DEF ?= $(PNR_DIR)/final.def
SPEF_DIR ?=
CHECKS_DIR ?= $(BUILD)/checks

.PHONY: check-clock-slew
check-clock-slew: $(LAYOUT_DEF)
	OPENROAD="$(OPENROAD)" THREADS=$(THREADS) CHECKS_DIR=$(CHECKS_DIR) scripts/clock_slew.sh $(LAYOUT_DEF) $(SPEF_DIR)

# the worst setup endpoints at SS of a finished layout, on its sign-off extraction (report only)
WORST_PATHS_SPEF ?= build/signoff/$(TOP)$(if $(filter fast revd,$(GRADE)),_$(GRADE))/parasitics/SS.spef

.PHONY: worst-paths
worst-paths:
	LAYOUT_DEF=$(LAYOUT_DEF) SPEF=$(WORST_PATHS_SPEF) $(OPENROAD) -no_init -threads 4 -exit scripts/worst_paths.tcl \
		> $(CHECKS_DIR)/worst_paths.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/worst_paths.log; exit 1; }
	sed -n '/^Endpoint/,/^$$/p' $(CHECKS_DIR)/worst_paths.log | head -n 14
