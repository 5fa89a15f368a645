# Muscatel-PPMD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := ppmd
OUT := build/$(DESIGN)
STAMPS := $(OUT)/stamps
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
RUNS := runs

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/sky130A/libs.ref
export STD_LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export STD_LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SDC_FUNC := constraints/ppmd_func.sdc
export SDC_SHIFT := constraints/ppmd_shift.sdc

TIME = /usr/bin/time -f "%e s, %M kB" -o $(LOGS)/$(1).time
OPENROAD = nice $(call TIME,$(1)) openroad -no_init -exit
OPENROAD_PYTHON = nice $(call TIME,$(1)) openroad -no_init -python
STAMP = python3 flow/stamp.py $@ "$(strip $(1))"

# RTL from the design description, else every SystemVerilog file in rtl/
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDE :=
endif

.PHONY: all synth floorplan pdn scan_replace global_place dft place ci-flow ci clean-flow FORCE
all: place

# Run-time views of the SRAMs
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS := $(OUT)/views
export MACRO_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)
export MACRO_LIBS := $(SRAMS:%=$(VIEWS)/%.lib)
KIT_SRAM_FILES := $(SRAMS:%=$(KIT)/sky130_sram_macros/lef/%.lef) $(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)

$(STAMPS)/views: FORCE
	@$(call STAMP,) flow/views.py $(KIT_SRAM_FILES)

$(VIEWS)/done: $(STAMPS)/views
	@mkdir -p $(VIEWS)
	for sram in $(SRAMS); do \
	    python3 flow/views.py lef $(KIT)/sky130_sram_macros/lef/$$sram.lef $(VIEWS)/$$sram.lef; \
	    python3 flow/views.py lib $(KIT)/sky130_sram_macros/lib/$${sram}_TT_1p8V_25C.lib $(VIEWS)/$$sram.lib; \
	done
	touch $@

# Stage 1: synthesis
SYNTH_SETTINGS := ABC_DELAY_PS=10000 ABC_DRIVER=sky130_fd_sc_hd__buf_1 ABC_LOAD=5 \
    DONT_USE='*probe* *lpflow* *edfxtp* *edfxbp* *sdf* *sedf* *dlx* *dlr* *dlc* *dlrtp* *dlrbp*'
SYNTH_ENV := TOP=$(DESIGN) OUT_DIR=$(OUT) RTL_FILES='$(RTL_FILES)' RTL_INCLUDE='$(RTL_INCLUDE)' \
    MACRO_LIBS='$(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)' NETLIST=$(OUT)/1_synth.v \
    TMPDIR=/tmp $(SYNTH_SETTINGS)

$(STAMPS)/synth: FORCE
	@$(call STAMP,$(SYNTH_SETTINGS)) flow/synth.tcl flow/synth_report.py $(RTL_FILES) $(wildcard design.json)

$(OUT)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	@echo "synth: $(words $(RTL_FILES)) RTL files, flat and per unit"
	$(SYNTH_ENV) SYNTH_MODE=units nice yosys -c flow/synth.tcl -l $(LOGS)/1_synth_units.log >/dev/null & units=$$!; \
	$(SYNTH_ENV) SYNTH_MODE=flat nice $(call TIME,1_synth) yosys -c flow/synth.tcl -l $(LOGS)/1_synth.log >/dev/null; \
	wait $$units
	python3 flow/synth_report.py $(OUT)/synth_units_stat.json $(OUT)/synth_flat_stat.json $(STD_LIB_SLOW) $(RUNS)/synth_cells.rst

synth: $(OUT)/1_synth.v

# Stage 2: floorplan
UTILIZATION_RANGE := 40 50
FLOORPLAN_SETTINGS := DIE_WIDTH=2400 DIE_HEIGHT=1553 KEEPOUT=200 MACRO_CHANNEL=40 MACRO_GAP=60 SLOT_GAP=100 MACRO_HALO=20

$(STAMPS)/floorplan: $(OUT)/1_synth.v $(VIEWS)/done FORCE
	@$(call STAMP,$(FLOORPLAN_SETTINGS)) flow/floorplan.py flow/load.tcl flow/check_floorplan.py $(OUT)/1_synth.v $(MACRO_LEFS)

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan
	$(FLOORPLAN_SETTINGS) NETLIST=$(OUT)/1_synth.v OUTPUT=$@ $(call OPENROAD_PYTHON,2_floorplan) flow/floorplan.py 2>&1 | tee $(LOGS)/2_floorplan.log
	$(FLOORPLAN_SETTINGS) INPUT=$@ $(call OPENROAD_PYTHON,2_floorplan_check) flow/check_floorplan.py 2>&1 | tee $(LOGS)/2_floorplan_check.log

floorplan: $(OUT)/2_floorplan.odb

# Stage 3: power grid
PDN_SETTINGS := MET4_PITCH=110.4 MET5_PITCH=102.0

$(STAMPS)/pdn: $(OUT)/2_floorplan.odb FORCE
	@$(call STAMP,$(PDN_SETTINGS)) flow/pdn.tcl flow/load.tcl $<

$(OUT)/3_pdn.odb: $(STAMPS)/pdn
	$(PDN_SETTINGS) INPUT=$(OUT)/2_floorplan.odb OUTPUT=$@ $(call OPENROAD,3_pdn) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

pdn: $(OUT)/3_pdn.odb

# Stage 4: scan replacement, from the DFT scripts
$(STAMPS)/scan_replace: $(OUT)/3_pdn.odb FORCE
	@$(call STAMP,) flow/load.tcl $< $(wildcard flow/scan_replace.py)

$(OUT)/4_scan.odb: $(STAMPS)/scan_replace
	if [ -f flow/scan_replace.py ]; then \
	    INPUT=$(OUT)/3_pdn.odb OUTPUT=$@ $(call OPENROAD_PYTHON,4_scan) flow/scan_replace.py $(OUT)/3_pdn.odb $@ 2>&1 | tee $(LOGS)/4_scan.log; \
	else \
	    echo "scan_replace: flow/scan_replace.py is not there yet, so the flops stay unscanned" | tee $(LOGS)/4_scan.log; \
	    cp $(OUT)/3_pdn.odb $@; \
	fi

scan_replace: $(OUT)/4_scan.odb

# Stage 5: global placement and repair
GPL_SETTINGS := PLACE_DENSITY=0.60 GPL_ROUTABILITY=''

$(STAMPS)/global_place: $(OUT)/4_scan.odb FORCE
	@$(call STAMP,$(GPL_SETTINGS)) flow/global_place.tcl flow/load.tcl $(SDC_FUNC) $(MACRO_LIBS) $<

$(OUT)/5_gpl.odb: $(STAMPS)/global_place
	$(GPL_SETTINGS) INPUT=$(OUT)/4_scan.odb OUTPUT=$@ $(call OPENROAD,5_gpl) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_gpl.log

global_place: $(OUT)/5_gpl.odb

# Stage 6: spare cells and scan chains, from the DFT scripts
$(STAMPS)/dft: $(OUT)/5_gpl.odb FORCE
	@$(call STAMP,) flow/load.tcl $< flow/spares.py flow/scan_stitch.py

$(OUT)/6_dft.odb: $(STAMPS)/dft
	@mkdir -p $(REPORTS)
	cp $(OUT)/5_gpl.odb $(OUT)/6_work.odb
	for script in spares scan_stitch; do \
	    INPUT=$(OUT)/6_work.odb OUTPUT=$(OUT)/6_next.odb SCAN_STITCH_REPORT=$(REPORTS)/scan_chains.rpt $(call OPENROAD_PYTHON,6_$$script) flow/$$script.py $(OUT)/6_work.odb $(OUT)/6_next.odb 2>&1 | tee $(LOGS)/6_$$script.log; \
	    mv $(OUT)/6_next.odb $(OUT)/6_work.odb; \
	done
	mv $(OUT)/6_work.odb $@

dft: $(OUT)/6_dft.odb

# Stage 7: detailed placement, reports and pictures
$(STAMPS)/detail_place: $(OUT)/6_dft.odb FORCE
	@$(call STAMP,) flow/detail_place.tcl flow/images.py flow/render.py flow/load.tcl $(SDC_FUNC) $(MACRO_LIBS) $<

$(OUT)/placed.odb: $(STAMPS)/detail_place
	@mkdir -p $(REPORTS) $(LOGS)
	INPUT=$(OUT)/6_dft.odb OUTPUT=$@ DEF=$(OUT)/placed.def $(call OPENROAD,7_detail_place) flow/detail_place.tcl 2>&1 | tee $(LOGS)/7_detail_place.log
	INPUT=$@ $(FLOORPLAN_SETTINGS) $(call OPENROAD_PYTHON,7_images) flow/images.py 2>&1 | tee $(LOGS)/7_images.log
	nice klayout -b -r flow/render.py -rd layout_json=$(REPORTS)/layout.json -rd out_dir=$(REPORTS) 2>&1 | tee $(LOGS)/7_render.log

place: $(OUT)/placed.odb

# Flow checks for CI: constraints of both modes, supplies, and the floorplan, scan and spare targets
ci-flow: $(OUT)/placed.odb
	INPUT=$< CHECK_SDC=$(SDC_FUNC) CHECK_FLOW=0 CHECK_GRID=1 $(call OPENROAD,ci_func) flow/check_flow.tcl 2>&1 | tee $(LOGS)/ci_flow.log
	INPUT=$< CHECK_SDC=$(SDC_SHIFT) CHECK_FLOW=0 CHECK_GRID=0 $(call OPENROAD,ci_shift) flow/check_flow.tcl 2>&1 | tee -a $(LOGS)/ci_flow.log
	$(call OPENROAD_PYTHON,ci_floorplan) flow/check_floorplan.py $< --placed --utilization $(UTILIZATION_RANGE) \
	    --pending signoff/pending 2>&1 | tee -a $(LOGS)/ci_flow.log

# Test command of CI: model, unit benches, bench under sign-off, flow through placement and its checks
ci:
	bash scripts/run_ci.sh

# Back end: clock tree, routing, final views and sign-off
-include flow/backend.mk

clean-flow:
	rm -rf $(OUT)

FORCE:

# Metal-only respin: patched RTL and bench, ECO scripts and both revisions' views
-include eco/eco.mk
-include flow/respin.mk
