# layout stages through global placement
PNR_DIR := $(BUILD)/pnr
PNR_NETLIST := $(BUILD)/synth/$(TOP).v
PNR_SDC ?= $(SDC_DIR)/func.sdc
PNR_ENV = NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) RESULTS_DIR=$(PNR_DIR) NUM_CORES=$(THREADS)
OPENROAD ?= openroad

$(eval $(call stamp,pnr_settings,flow/settings.tcl))
$(eval $(call stamp,pnr_floorplan,flow/floorplan.tcl flow/pins.tcl))
$(eval $(call stamp,pnr_scan,flow/scan_swap.tcl))
$(eval $(call stamp,pnr_pdn,flow/pdn.tcl))
$(eval $(call stamp,pnr_place,flow/place.tcl flow/spares.tcl doc/spares.csv $(PNR_SDC)))

# runs one stage script with the router and keeps its log
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(PNR) -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/pins.csv &: $(PNR_NETLIST) $(BUILD)/stamps/pnr_settings.sha $(BUILD)/stamps/pnr_floorplan.sha
	$(call pnr_stage,floorplan)
	cat $(PNR_DIR)/reports/floorplan.rpt

$(PNR_DIR)/2_scan.odb $(PNR_DIR)/2_scan.def &: $(PNR_DIR)/1_floorplan.odb $(BUILD)/stamps/pnr_scan.sha
	$(call pnr_stage,scan_swap)
	cat $(PNR_DIR)/reports/scan_swap.rpt

$(PNR_DIR)/3_pdn.odb $(PNR_DIR)/3_pdn.def &: $(PNR_DIR)/2_scan.odb $(BUILD)/stamps/pnr_pdn.sha
	$(call pnr_stage,pdn)

$(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.def $(PNR_DIR)/4_place.v &: $(PNR_DIR)/3_pdn.odb $(BUILD)/stamps/pnr_place.sha
	$(call pnr_stage,place)
	head -n 2 $(PNR_DIR)/reports/place_timing.rpt
	cat $(PNR_DIR)/reports/place_area.rpt
	STAGE_LAYOUT=$(PNR_DIR)/4_place.odb $(PNR_ENV) $(PNR) -exit scripts/stage_positions.tcl > $(PNR_DIR)/logs/stage_positions.log 2>&1 \
		|| { tail -n 5 $(PNR_DIR)/logs/stage_positions.log; exit 1; }
	grep -E '^(stage|[a-z_0-9]+ +[0-9])' $(PNR_DIR)/logs/stage_positions.log | tee $(PNR_DIR)/reports/stage_positions.rpt

$(PNR_DIR)/4_place.png: $(PNR_DIR)/4_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }

# the committed spare list, written again from the floorplan when the floorplan moves a spare
.PHONY: spare-list
spare-list: $(PNR_DIR)/3_pdn.odb
	$(PNR_ENV) SPARE_FLOORPLAN=$< SPARE_LIST=doc/spares.csv $(PNR) -exit flow/spare_list.tcl

.PHONY: floorplan scan pdn place picture check-floorplan
floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/4_place.odb
picture: $(PNR_DIR)/4_place.png

check-floorplan: $(PNR_DIR)/4_place.def $(PNR_DIR)/2_scan.def
	PLACED_DEF=$(PNR_DIR)/4_place.def SCAN_DEF=$(PNR_DIR)/2_scan.def RESULTS_DIR=$(PNR_DIR) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(ok|FAIL|note|floorplan check|Error)'; exit $${PIPESTATUS[0]}
