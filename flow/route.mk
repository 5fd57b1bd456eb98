# layout stages from the clock trees to the stream
# CTS_INPUT names the placed database that the clock tree stage starts from.
CTS_INPUT ?= $(PNR_DIR)/4_place.odb
PYTHON_EXE ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

$(eval $(call stamp,pnr_cts,flow/cts.tcl $(PNR_SDC)))
$(eval $(call stamp,pnr_route,flow/route.tcl))
$(eval $(call stamp,pnr_finish,flow/finish.tcl))
$(eval $(call stamp,pnr_gds,flow/gds.py))

$(PNR_DIR)/6_cts.odb $(PNR_DIR)/6_cts.def: PNR_ENV += CTS_INPUT=$(CTS_INPUT)
$(PNR_DIR)/6_cts.odb $(PNR_DIR)/6_cts.def &: $(CTS_INPUT) $(BUILD)/stamps/pnr_settings.sha $(BUILD)/stamps/pnr_cts.sha
	$(call pnr_stage,cts)
	head -n 2 $(PNR_DIR)/reports/cts_timing.rpt
	grep 'hold cells' $(PNR_DIR)/reports/cts_timing.rpt

$(PNR_DIR)/7_route.odb $(PNR_DIR)/7_route.def &: $(PNR_DIR)/6_cts.odb $(BUILD)/stamps/pnr_route.sha
	$(call pnr_stage,route)
	grep -A 4 '^== ' $(PNR_DIR)/reports/route_timing.rpt

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v &: $(PNR_DIR)/7_route.odb $(BUILD)/stamps/pnr_finish.sha
	$(call pnr_stage,finish)
	cat $(PNR_DIR)/reports/finish.rpt

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def $(BUILD)/stamps/pnr_gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/gds.py $< $@ > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds.log; exit 1; }
	tail -n 3 $(PNR_DIR)/logs/gds.log

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_ROUTED=1 $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/final_picture.log; exit 1; }
	magick $@ -colors 64 PNG8:$@

.PHONY: cts route final final-picture
cts: $(PNR_DIR)/6_cts.odb
route: $(PNR_DIR)/7_route.odb
final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(PNR_DIR)/final.v
final-picture: $(PNR_DIR)/final.png


# routing margin: the largest extra reserve on M2 to M5 at which the last global route still ends
# without overflow, from the database saved ahead of it
.PHONY: route-margin
route-margin: $(PNR_DIR)/7_route.odb
	$(PNR_ENV) $(PNR) -exit flow/route_margin.tcl > $(PNR_DIR)/logs/route_margin.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/route_margin.log; exit 1; }
	cat $(PNR_DIR)/reports/route_margin.rpt
