# own checks on the final layout
LAYOUT_DEF ?= $(PNR_DIR)/final.def
SPEF_DIR ?=
CHECKS_DIR ?= $(BUILD)/checks

.PHONY: check-clock-slew
check-clock-slew: $(LAYOUT_DEF)
	OPENROAD="$(OPENROAD)" THREADS=$(THREADS) CHECKS_DIR=$(CHECKS_DIR) scripts/clock_slew.sh $(LAYOUT_DEF) $(SPEF_DIR)
