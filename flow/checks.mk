# own checks on the final layout
LAYOUT_DEF ?= build/pnr/final.def
SPEF_DIR ?=

.PHONY: check-clock-slew
check-clock-slew: $(LAYOUT_DEF)
	OPENROAD="$(OPENROAD)" THREADS=$(THREADS) scripts/clock_slew.sh $(LAYOUT_DEF) $(SPEF_DIR)
