# scan chains, stitched by location after global placement
$(eval $(call stamp,pnr_stitch,flow/scan_stitch.tcl $(PNR_SDC)))

$(PNR_DIR)/5_stitch.odb $(PNR_DIR)/5_stitch.def $(PNR_DIR)/5_stitch.v $(PNR_DIR)/reports/scan_chains.rpt &: $(PNR_DIR)/4_place.odb $(BUILD)/stamps/pnr_stitch.sha
	$(call pnr_stage,scan_stitch)
	cat $(PNR_DIR)/reports/scan_chains.rpt

# shift simulation of the stitched chains, or of a later netlist given as SCAN_NETLIST
SCAN_NETLIST ?= $(PNR_DIR)/5_stitch.v
SCAN_SHIFT_DIR ?= $(BUILD)/dft/scan_shift

.PHONY: stitch scan-shift
stitch: $(PNR_DIR)/5_stitch.odb

scan-shift: $(SCAN_NETLIST) $(PNR_DIR)/reports/scan_chains.rpt
	SCAN_CHAINS=$(PNR_DIR)/reports/scan_chains.rpt SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR) THREADS=$(THREADS) \
		bash scripts/scan_shift.sh $(SCAN_NETLIST)
