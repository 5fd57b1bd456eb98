# tools
SYNTH = gatesyn
PNR = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -no_splash -threads $(THREADS)
SIM = poppy sim
SIM_OPTIONS = --timescale 1ns/1ps
EQUIV = eqcheck

# read_spef's warnings of a net, instance, pin or node that the layout lacks, as laypnr numbers
# them (1647, 1650, 1654) and as the timer of stock OpenROAD does (1648, 1650)
PNR_SPEF_WARNINGS := STA-(1647|1648|1650|1654)

# design
TOP ?= idrija_cpr
SLOTS ?= 32
# the files of the grade's design description, which the Makefile reads
RTL_FILES := $(RTL)

# slow corner libraries, in the order that synthesis reads them
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# synthesis
SYNTH_OPTIONS = out=$(BUILD)/synth platform=$(FLOW_HOME)/platforms/asap7 top=$(TOP) \
	sdc=$(SDC_DIR)/func.sdc slots=$(SLOTS) threads=4

.PHONY: synth equiv

synth: $(BUILD)/synth/$(TOP).v

$(eval $(call stamp,synth_$(SLOTS),$(DESIGN_JSON) $(RTL_FILES) $(SDC_DIR)/func.sdc tools/synth.tcl tools/tools.mk))

$(BUILD)/synth/$(TOP).v: $(BUILD)/stamps/synth_$(SLOTS).sha
	mkdir -p $(BUILD)/synth
	$(SYNTH) tools/synth.tcl $(SYNTH_OPTIONS) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || { tail -n 20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/synth/synth.log

# revision C's reference netlist, from the patched RTL copy of flow/revc.mk
REVC_SYNTH_DIR = $(BUILD)/revc/synth

$(REVC_SYNTH_DIR)/$(TOP).v: $(BUILD)/revc/sources.done $(BUILD)/stamps/synth_$(SLOTS).sha
	mkdir -p $(REVC_SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(subst out=$(BUILD)/synth,out=$(REVC_SYNTH_DIR),$(SYNTH_OPTIONS)) $(addprefix $(BUILD)/revc/,$(RTL_FILES)) \
		> $(REVC_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(REVC_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(REVC_SYNTH_DIR)/synth.log

# equivalence
# the checker refuses paths through links and inputs in its own folder, so it runs in the real
# $(BUILD)/equiv with its inputs in $(BUILD)/equiv/in. scan outputs are taken off both sides, since the
# chains exist only in the layout, and scan_en is held at 0.
EQUIV_NETLIST ?= $(BUILD)/synth/$(TOP).v
comma := ,
EQUIV_LIB_LIST = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)')))

equiv: $(EQUIV_NETLIST) $(BUILD)/synth/$(TOP).v tools/eqcheck.yaml
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	$(SYNTH) ref --top $(TOP) -G SLOTS=$(SLOTS) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
		--remove-port scan_out --findings $(BUILD)/equiv/in/ref.findings -o $(BUILD)/equiv/in/ref.v \
		$(RTL_FILES) > $(BUILD)/equiv/ref.log 2>&1 || { cat $(BUILD)/equiv/ref.log; exit 1; }
	perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/s; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;/wire $$1 scan_out;/' \
		$(EQUIV_NETLIST) > $(BUILD)/equiv/in/net.v
	cp -R $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	@sed "s|@LIBS@|$(EQUIV_LIB_LIST)|" tools/eqcheck.yaml > $(BUILD)/equiv/job.yaml
	cd "$$(realpath $(BUILD)/equiv)" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict|ERROR|error' run.log; exit $$status; }

# the current netlist against a released RTL, for a change that keeps every register. the released
# sources are taken from git into build/equiv_release/rtl, never into the checkout, and the job is
# the one above.
EQUIV_RELEASE ?= ea6b84f
# files taken as they stand on both sides: the register transfer's reset fix changes what it does,
# and is covered by its scenarios and the protocol model instead
EQUIV_RELEASE_CURRENT ?= rtl/cpr_cfg_rx.sv
EQUIV_RELEASE_DIR = build/equiv_release

.PHONY: equiv-release
equiv-release: build/synth/$(TOP).v tools/eqcheck.yaml
	rm -rf $(EQUIV_RELEASE_DIR)
	mkdir -p $(EQUIV_RELEASE_DIR)/in $(EQUIV_RELEASE_DIR)/rtl
	git show $(EQUIV_RELEASE):design.json > $(EQUIV_RELEASE_DIR)/design.json
	for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQUIV_RELEASE_DIR)/design.json); do \
		if echo " $(EQUIV_RELEASE_CURRENT) " | grep -q " $$file "; then \
			cp $$file $(EQUIV_RELEASE_DIR)/rtl/$$(basename $$file) || exit 1; \
		else \
			git show $(EQUIV_RELEASE):$$file > $(EQUIV_RELEASE_DIR)/rtl/$$(basename $$file) || exit 1; \
		fi; \
	done
	cd $(EQUIV_RELEASE_DIR) && $(SYNTH) ref --top $(TOP) -G SLOTS=$(SLOTS) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
		--remove-port scan_out --findings in/ref.findings -o in/ref.v \
		$$(python3 -c 'import json; print(" ".join("rtl/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))') \
		> ref.log 2>&1 || { cat ref.log; exit 1; }
	perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/s; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;/wire $$1 scan_out;/' \
		build/synth/$(TOP).v > $(EQUIV_RELEASE_DIR)/in/net.v
	cp -R build/synth/stages $(EQUIV_RELEASE_DIR)/in/stages
	@sed "s|@LIBS@|$(EQUIV_LIB_LIST)|" tools/eqcheck.yaml > $(EQUIV_RELEASE_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_RELEASE_DIR))" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict|ERROR|error' run.log; exit $$status; }

# four-state simulation of scenario $(T): $(1) RTL files, $(2) bench, $(3) log folder, $(4) more plusargs
# With SIM_STRICT=1 the simulator's own exit status counts too, so that a failed assertion fails the
# run; the released RTL's bank assertion fails at the first edge of every four-state run, so only
# revision D, whose sources fix it, sets it.
SIM_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
T ?= workload

define sim_scenario
	mkdir -p $(3)
	printf '%s\n' $(MACRO_MODELS) $(SIM_KIT_CELLS) $(1) $(2) > $(3)/files.f
	$(if $(filter 1,$(SIM_STRICT)),set -o pipefail;) $(SIM) $(SIM_OPTIONS) -f $(3)/files.f --top cpr_tb +test=$(T) +period_ns=$(SIM_PERIOD_NS) $(4) 2>&1 | tee $(3)/$(T).log | tail -n 5
	tail -n 1 $(3)/$(T).log | grep -qx 'BENCH PASS'
endef

.PHONY: sim
sim:
	$(call sim_scenario,$(RTL_FILES),$(BENCH),$(BUILD)/sim,$(SIM_PLUSARGS))

# reset check: four-state simulation of the synthesized netlist from X
# another netlist, such as revision C's reference, takes a RESET_X_DIR of its own
RESET_X_NETLIST ?= $(BUILD)/synth/$(TOP).v
RESET_X_DIR ?= $(BUILD)/dft/reset_x

.PHONY: reset-x-check
reset-x-check: $(RESET_X_NETLIST)
	SIM="$(SIM) $(SIM_OPTIONS) -nospecify" RESET_X_DIR=$(RESET_X_DIR) bash scripts/reset_x_check.sh $(RESET_X_NETLIST)

# revision B against revision A, netlist to netlist, register by register; the ECO adds and resizes
# buffers only, so every register pairs with its namesake and scan_en is held at 0
EQUIV_REVA_NETLIST ?= $(BUILD)/pnr/final.v
EQUIV_REVB_NETLIST ?= $(BUILD)/revb/final.v

.PHONY: equiv-revb
equiv-revb: $(EQUIV_REVA_NETLIST) $(EQUIV_REVB_NETLIST)
	rm -rf $(BUILD)/equiv_revb
	mkdir -p $(BUILD)/equiv_revb/in
	cp $(EQUIV_REVA_NETLIST) $(BUILD)/equiv_revb/in/reva.v
	cp $(EQUIV_REVB_NETLIST) $(BUILD)/equiv_revb/in/revb.v
	cd "$$(realpath $(BUILD)/equiv_revb)" && { $(EQUIV) in/reva.v in/revb.v --top $(TOP) \
		$(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --paired --clock gpu_clk --clock cfg_clk \
		--const scan_en=0 --report report.json --log eqcheck.log --threads 4 --wall 1800 > run.log 2>&1; \
		status=$$?; tail -n 3 run.log; exit $$status; }

# revision C against revision B wherever the kill term is false: revision B's final netlist with the
# draw rate an x while the applied RATE_ENABLE and COMBINE.MODE give the kill term, the golden's x a
# don't-care, registers paired. EQUIV_REVC_BAD=1 checks a copy of revision C whose decode leaves out
# MODE[2], so that the kill term also takes modes 5 and 6, and passes only if the checker finds the
# difference (exit 1; 2 is no answer).
EQUIV_REVC_NETLIST ?= $(BUILD)/revc/pnr/final.v
EQUIV_REVC_DIR = $(BUILD)/equiv_revc$(if $(filter 1,$(EQUIV_REVC_BAD)),_bad)

.PHONY: equiv-revc
equiv-revc: $(EQUIV_REVB_NETLIST) $(EQUIV_REVC_NETLIST) scripts/revc_care_golden.py tools/eqcheck_revc.yaml
	rm -rf $(EQUIV_REVC_DIR)
	mkdir -p $(EQUIV_REVC_DIR)/in
	$(PYTHON) scripts/revc_care_golden.py $(EQUIV_REVB_NETLIST) $(EQUIV_REVC_DIR)/in/revb_care.v
ifeq ($(EQUIV_REVC_BAD),1)
	perl -0pe 's/(spare_001_and2\s*\(\.A\((\w+)\),\s*\.B\()\w+\)/$$1$$2)/ or die "no decode AND in the netlist\n"' \
		$(EQUIV_REVC_NETLIST) > $(EQUIV_REVC_DIR)/in/revc.v
	! cmp -s $(EQUIV_REVC_NETLIST) $(EQUIV_REVC_DIR)/in/revc.v
else
	cp $(EQUIV_REVC_NETLIST) $(EQUIV_REVC_DIR)/in/revc.v
endif
	@sed "s|@LIBS@|$(EQUIV_LIB_LIST)|" tools/eqcheck_revc.yaml > $(EQUIV_REVC_DIR)/job.yaml
ifeq ($(EQUIV_REVC_BAD),1)
	cd "$$(realpath $(EQUIV_REVC_DIR))" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict|why' run.log report.json; \
		[ $$status -eq 1 ] || { echo "the decode that takes modes 5 and 6 was not found not equivalent (exit $$status)"; exit 1; }; }
else
	cd "$$(realpath $(EQUIV_REVC_DIR))" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -n 3 run.log; exit $$status; }
endif

# revision D's memory wrappers against revision C's, each with the memory's behavioural model inside
# and scan_en held at 0: cpr_bank, which holds the bank memory's wrapper and the C6 write register
# whose enable gates the write clock, and cpr_sram_rate. The golden is revision C's RTL of these
# units, which revision C's patch leaves as released (checked here), so it is read from rtl/ and
# the job does not wait for revision C's copy. The candidate is revision D's patched copy in
# build/revd (make GRADE=revd revd-sources)
# synthesized with the models built as registers. revision C's cpr_sram_rate has no scan_en, so its
# reference gains one that nothing reads. EQUIV_REVD_BAD=1 checks the bank of a copy of revision D
# whose write clock gate takes its enable from the D input of wen_q, one cycle early, and passes only
# if the checker finds the difference (exit 1; 2 is no answer).
EQUIV_REVD_GOLDEN = .
EQUIV_REVD_SOURCES = $(filter %/cpr_icg.sv %/cpr_sram_tile.sv %/cpr_sram_rate.sv %/cpr_bank.sv, \
	$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(TOP)_revd.json))
EQUIV_REVD_FILES = cpr_icg.sv cpr_sram_tile.sv cpr_sram_rate.sv cpr_bank.sv
EQUIV_REVD_DIR = $(BUILD)/equiv_revd$(if $(filter 1,$(EQUIV_REVD_BAD)),_bad)
EQUIV_REVD_UNITS = cpr_bank $(if $(filter 1,$(EQUIV_REVD_BAD)),,cpr_sram_rate)
EQUIV_SS_LIB_LIST = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(SS_LIBS),'$(lib)')))

.PHONY: equiv-revd-wrappers
equiv-revd-wrappers: tools/eqcheck_revd_wrappers.yaml
	@for file in $(EQUIV_REVD_SOURCES); do [ -f $$file ] || { echo "$$file is missing: make GRADE=revd revd-sources"; exit 1; }; done
	@for file in $(EQUIV_REVD_FILES); do \
		! grep -q "^+++ b/rtl/$$file" $(REVC_PATCHES) || { echo "revision C's patches change rtl/$$file, so it is not revision C's"; exit 1; }; \
	done
	rm -rf $(EQUIV_REVD_DIR)
	mkdir -p $(EQUIV_REVD_DIR)/rtl
	cp $(EQUIV_REVD_SOURCES) $(EQUIV_REVD_DIR)/rtl/
ifeq ($(EQUIV_REVD_BAD),1)
	perl -0pe 's/(\n\s*input\s+logic\s+wen,\n)/$$1  input  logic        gate_wen,\n/ or die "no wen port\n"; \
		s/(u_wclk_icg\s*\(.*?\.en\s*)\(wen\)/$$1(gate_wen)/s or die "no write clock gate\n"' \
		$(filter %/cpr_sram_tile.sv,$(EQUIV_REVD_SOURCES)) > $(EQUIV_REVD_DIR)/rtl/cpr_sram_tile.sv
	perl -0pe 's/(\n(\s*)\.wen\s*\(wen_q\),)/$$1\n$$2.gate_wen (write),/ or die "no wen_q at the memory\n"' \
		$(filter %/cpr_bank.sv,$(EQUIV_REVD_SOURCES)) > $(EQUIV_REVD_DIR)/rtl/cpr_bank.sv
endif
	@set -e; for unit in $(EQUIV_REVD_UNITS); do \
		dir=$(EQUIV_REVD_DIR)/$$unit; \
		echo "$$unit: reference of revision C, synthesis of revision D, job in $$dir"; \
		mkdir -p $$dir/in; \
		$(SYNTH) ref --top $$unit $(addprefix --lib ,$(SS_LIBS)) --findings $$dir/in/ref.findings -o $$dir/in/ref.v \
			$(addprefix $(EQUIV_REVD_GOLDEN)/rtl/,$(EQUIV_REVD_FILES)) $(MACRO_MODELS) > $$dir/ref.log 2>&1 || { cat $$dir/ref.log; exit 1; }; \
		perl -0pi -e 's/^(module\s+\w+\()(.*?\);\n)/$$1scan_en, $$2  input scan_en;\n/ms unless /^\s*input\s+scan_en\s*;/m' $$dir/in/ref.v; \
		$(SYNTH) --top $$unit $(addprefix --lib ,$(SS_LIBS)) --mem-max-bits 8192 --registers keep --same-polarity --threads 4 \
			--stages $$dir/in/stages -o $$dir/in/net.v $(addprefix $(EQUIV_REVD_DIR)/rtl/,$(EQUIV_REVD_FILES)) $(MACRO_MODELS) \
			> $$dir/synth.log 2>&1 || { tail -n 20 $$dir/synth.log; exit 1; }; \
		sed "s|@TOP@|$$unit|; s|@LIBS@|$(EQUIV_SS_LIB_LIST)|" tools/eqcheck_revd_wrappers.yaml > $$dir/job.yaml; \
	done
ifeq ($(EQUIV_REVD_BAD),1)
	cd "$$(realpath $(EQUIV_REVD_DIR)/cpr_bank)" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict|Found difference|suspect' run.log; \
		[ $$status -eq 1 ] || { echo "the write clock gate enabled one cycle early was not found not equivalent (exit $$status)"; exit 1; }; }
else
	status=0; for unit in $(EQUIV_REVD_UNITS); do \
		(cd "$$(realpath $(EQUIV_REVD_DIR)/$$unit)" && $(EQUIV) --config job.yaml > run.log 2>&1); result=$$?; \
		echo "$$unit: $$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(EQUIV_REVD_DIR)/$$unit/run.log)"; \
		[ $$result -eq 0 ] || status=1; \
	done; exit $$status
endif
