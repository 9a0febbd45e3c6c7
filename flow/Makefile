# Physical flow of rem_top, from technology set-up to detailed placement.
# Run from the repository root (make -f flow/Makefile STAGE) or include it.

FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
NUM_THREADS ?= 8

FLOW_BUILD := build/flow
FLOW_SCRIPTS := flow/scripts
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_TECH := $(FLOW_BUILD)/tech

# design and stage settings
DESC_PER_LAYER ?=
CLOCK_PERIOD_PS ?= 904
FLOP_VT ?= LVT
CORE_UTILIZATION ?= 0.53
PLACE_DENSITY ?= 0.62
PLACE_SETUP_MARGIN_PS ?= 80
SDC_FILE ?= constraints/rem_func.sdc
RTL_FILES = $(sort $(wildcard rtl/*.v))

FLOW_ENV = TECH_TCL=$(FLOW_TECH)/tech.tcl OUT_DIR=$(FLOW_BUILD) REPORTS=$(FLOW_REPORTS) \
	FLOW_SCRIPTS=$(FLOW_SCRIPTS) NUM_THREADS=$(NUM_THREADS) SDC_FILE=$(SDC_FILE)
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit

.PHONY: setup synth floorplan pdn place dplace flow probe-groute flow-clean FLOW_FORCE
.DELETE_ON_ERROR:

setup: $(FLOW_TECH)/tech.tcl
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_gplace.odb
dplace: $(FLOW_BUILD)/5_dplace.odb
flow: dplace

# Each stage reruns when the content of its inputs changes. A stamp holds their
# md5 sums and the stage's settings, and it is rewritten only when that text
# differs, so an unchanged checkpoint from an earlier stage stops the chain.
define stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# run a tool with its log; show the end of the log when it fails
define run_logged
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "$(2) > $(FLOW_LOGS)/$(1).log"
	@$(FLOW_ENV) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

# technology set-up
$(FLOW_STAMPS)/setup.md5: flow/make_tech.py FLOW_FORCE
	$(call stamp,$<,$(FLOW_PLATFORM))

$(FLOW_TECH)/tech.tcl: $(FLOW_STAMPS)/setup.md5
	$(call run_logged,0_setup,$(PYTHON_EXE) flow/make_tech.py --platform $(FLOW_PLATFORM) --out $(FLOW_TECH))
	cd $(FLOW_TECH) && md5sum tech.tcl lib/*.lib > manifest.md5

# synthesis: the flat netlist, and a second pass with units kept for the cell count
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/abc_delay.script $(FLOW_TECH)/manifest.md5
SYNTH_ENV = RTL_FILES="$(RTL_FILES)" DESC_PER_LAYER=$(DESC_PER_LAYER) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	FLOP_VT=$(FLOP_VT) ABC_SCRIPT=$(FLOW_SCRIPTS)/abc_delay.script

$(FLOW_STAMPS)/synth.md5: $(FLOW_TECH)/tech.tcl FLOW_FORCE
	$(call stamp,$(SYNTH_INPUTS),$(DESC_PER_LAYER) $(CLOCK_PERIOD_PS) $(FLOP_VT))

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.md5
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "yosys $(FLOW_SCRIPTS)/synth.tcl > $(FLOW_LOGS)/1_synth.log, $(FLOW_LOGS)/1_synth_units.log"
	@$(FLOW_ENV) $(SYNTH_ENV) SYNTH_PASS=units $(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl > $(FLOW_LOGS)/1_synth_units.log 2>&1 & units=$$!; \
	$(FLOW_ENV) $(SYNTH_ENV) SYNTH_PASS=flat $(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1; flat=$$?; \
	wait $$units; units_status=$$?; \
	if [ $$flat -ne 0 ]; then tail -40 $(FLOW_LOGS)/1_synth.log; exit 1; fi; \
	if [ $$units_status -ne 0 ]; then tail -40 $(FLOW_LOGS)/1_synth_units.log; exit 1; fi
	@cat $(FLOW_REPORTS)/synth_cells_by_unit.txt
	@grep -A3 "Chip area" $(FLOW_REPORTS)/synth_stat.txt | head -3

# floorplan
FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan_swap.tcl \
	$(FLOW_SCRIPTS)/common.tcl $(FLOW_TECH)/manifest.md5

$(FLOW_STAMPS)/floorplan.md5: $(FLOW_BUILD)/1_synth.v FLOW_FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(CORE_UTILIZATION))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.md5
	$(call run_logged,2_floorplan,CORE_UTILIZATION=$(CORE_UTILIZATION) $(OPENROAD_RUN) $(FLOW_SCRIPTS)/floorplan.tcl)

# power grid
PDN_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/common.tcl $(FLOW_TECH)/manifest.md5

$(FLOW_STAMPS)/pdn.md5: $(FLOW_BUILD)/2_floorplan.odb FLOW_FORCE
	$(call stamp,$(PDN_INPUTS),)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_STAMPS)/pdn.md5
	$(call run_logged,3_pdn,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/pdn.tcl)

# global placement, scan chains and repair
PLACE_INPUTS = $(FLOW_BUILD)/3_pdn.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
	$(FLOW_SCRIPTS)/common.tcl $(FLOW_BUILD)/sync_cells.txt $(SDC_FILE) $(FLOW_TECH)/manifest.md5

$(FLOW_STAMPS)/place.md5: $(FLOW_BUILD)/3_pdn.odb FLOW_FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_DENSITY) $(PLACE_SETUP_MARGIN_PS))

$(FLOW_BUILD)/4_gplace.odb: $(FLOW_STAMPS)/place.md5
	$(call run_logged,4_gplace,PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SETUP_MARGIN_PS=$(PLACE_SETUP_MARGIN_PS) \
		$(OPENROAD_RUN) $(FLOW_SCRIPTS)/place.tcl)

# detailed placement, timing report and layout picture
DPLACE_INPUTS = $(FLOW_BUILD)/4_gplace.odb $(FLOW_SCRIPTS)/dplace.tcl $(FLOW_SCRIPTS)/common.tcl \
	flow/layout_image.py $(SDC_FILE) $(FLOW_TECH)/manifest.md5
IMAGE_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeram_256x64.lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef

$(FLOW_STAMPS)/dplace.md5: $(FLOW_BUILD)/4_gplace.odb FLOW_FORCE
	$(call stamp,$(DPLACE_INPUTS),)

$(FLOW_BUILD)/5_dplace.odb: $(FLOW_STAMPS)/dplace.md5
	$(call run_logged,5_dplace,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/dplace.tcl)
	$(call run_logged,5_dplace_image,$(PYTHON_EXE) flow/layout_image.py --def $(FLOW_BUILD)/5_dplace.def \
		$(addprefix --lef ,$(IMAGE_LEFS)) --out $(FLOW_REPORTS)/5_dplace.png)

# Global route as a congestion probe only: nothing downstream reads it.
probe-groute: $(FLOW_BUILD)/5_dplace.odb
	@mkdir -p $(FLOW_BUILD)/probe
	$(call run_logged,probe_groute,$(OPENROAD_RUN) $(FLOW_SCRIPTS)/probe_groute.tcl)

flow-clean:
	rm -rf $(FLOW_BUILD)
