# Project checks on the flow's outputs. Run from the repository root.
FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys

CHECKS := build/checks
MODELS := $(CHECKS)/models
ODB ?= build/flow/4_gplace.odb
NETLIST_ODB ?= build/flow/5_dplace.odb
NETLIST ?= $(CHECKS)/$(basename $(notdir $(NETLIST_ODB))).v
CELL_LIBS = $(foreach vt,rvt lvt slvt,build/flow/tech/lib/asap7_$(vt)_ss.lib)

.PHONY: checks floorplan-check scan-shift reset-x reset-x-netlist check-models
.DELETE_ON_ERROR:

checks: floorplan-check scan-shift reset-x

floorplan-check:
	CHECK_ODB=$(ODB) timeout 120 $(OPENROAD) -no_init -no_splash -exit checks/floorplan_check.tcl

scan-shift: $(NETLIST) check-models
	checks/scan_shift $(NETLIST)

reset-x: $(MODELS)/fakeram_256x64.v
	checks/reset_x

reset-x-netlist: $(NETLIST) check-models
	checks/reset_x $(NETLIST)

# simulation netlist of a database
$(CHECKS)/%.v: build/flow/%.odb checks/write_netlist.tcl
	@mkdir -p $(CHECKS)
	CHECK_ODB=$< CHECK_NETLIST=$@ timeout 120 $(OPENROAD) -no_init -no_splash -exit checks/write_netlist.tcl

# Cell models from the merged Liberty. Clock gates have no function there and
# come from sim/.
check-models: $(MODELS)/cells.v $(MODELS)/fakeram_256x64.v

$(MODELS)/cells.v: $(CELL_LIBS)
	@mkdir -p $(MODELS)
	timeout 120 $(YOSYS) -q -p "read_liberty -ignore_miss_func $^; write_verilog -noattr $@"

# The kit's fakeram model ORs a write into the old word, so the copy overwrites
# it. Its timing check placeholders stop Icarus and are left out.
$(MODELS)/fakeram_256x64.v: $(FLOW_PLATFORM)/verilog/fakeram_256x64.v
	@mkdir -p $(MODELS)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@ || { rm -f $@; echo "fakeram model: write not corrected" >&2; exit 1; }

# Hand-off views against the routed database: the abstract's pins, size and
# keep-out, and the SS timing model against flat extracted timing. The routed
# session writes its figures once for each database and SPEF.
VIEWS_DIR ?= build/flow/views
VIEW_CHECK ?= $(CHECKS)/views
VIEW_CHECK_ODB ?= build/flow/final.odb
VIEW_CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEW_CHECK_OUT=$(VIEW_CHECK) CHECK_ODB=$(VIEW_CHECK_ODB) CHECK_THREADS=4

.PHONY: view-check
view-check: $(VIEW_CHECK)/routed_ss.txt
	@$(VIEW_CHECK_ENV) VIEW_CHECK_PART=model timeout 600 $(OPENROAD) -no_init -no_splash -exit checks/view_check.tcl \
		> $(VIEW_CHECK)/model.log 2>&1; status=$$?; \
	grep -E ' (PASS|FAIL|info)$$|^view-check' $(VIEW_CHECK)/model.log; \
	if [ $$status -ne 0 ] && ! grep -q '^view-check: FAIL' $(VIEW_CHECK)/model.log; then \
		tail -5 $(VIEW_CHECK)/model.log; echo "view-check: FAIL (model session exit $$status)"; fi; \
	exit $$status

$(VIEW_CHECK)/routed_ss.txt: $(VIEW_CHECK_ODB) $(wildcard $(VIEWS_DIR)/rem_top_ss.spef) constraints/rem_func.sdc \
		checks/view_check.tcl
	@mkdir -p $(@D)
	@$(VIEW_CHECK_ENV) VIEW_CHECK_PART=routed timeout 1800 $(OPENROAD) -no_init -no_splash -exit checks/view_check.tcl \
		> $(VIEW_CHECK)/routed.log 2>&1 || { tail -5 $(VIEW_CHECK)/routed.log; echo "view-check: FAIL (routed session)"; exit 1; }

# Each mode's SDC as the views hand it over: every register gets a clock edge,
# and every endpoint is constrained, in OpenSTA on the final database
MODE_SDC_ODB ?= build/flow/final.odb
MODE_SDC_MODES = func shift

.PHONY: mode-sdc
mode-sdc: $(foreach mode,$(MODE_SDC_MODES),$(CHECKS)/mode_sdc_$(mode).txt)

$(CHECKS)/mode_sdc_%.txt: $(VIEWS_DIR)/rem_top_%.sdc $(MODE_SDC_ODB) checks/mode_sdc.tcl
	@mkdir -p $(@D)
	@CHECK_ODB=$(MODE_SDC_ODB) CHECK_SDC=$< CHECK_MODE=$* CHECK_REPORT=$@.new TECH_TCL=build/flow/tech/tech.tcl \
		timeout 600 $(OPENROAD) -no_init -no_splash -exit checks/mode_sdc.tcl > $(CHECKS)/mode_sdc_$*.log 2>&1; \
		status=$$?; grep -v '^\[INFO' $(CHECKS)/mode_sdc_$*.log; \
		if [ $$status -ne 0 ]; then rm -f $@.new; grep -q '^mode_sdc: FAIL' $(CHECKS)/mode_sdc_$*.log \
			|| echo "mode_sdc: FAIL ($* session exit $$status)"; exit 1; fi; \
		mv -f $@.new $@

# The RTL against the final netlist, each flop compared in the RTL's phase
RTL_EQUIV_NETLIST ?= build/flow/final.v
RTL_EQUIV_LIBS ?= build/flow/tech/lib
RTL_EQUIV_WORK ?= $(CHECKS)/rtl_equiv

.PHONY: rtl-equiv
rtl-equiv: $(RTL_EQUIV_NETLIST)
	CHECK_LIBS=$(RTL_EQUIV_LIBS) CHECK_WORK=$(RTL_EQUIV_WORK) YOSYS=$(YOSYS) checks/rtl_equiv $(RTL_EQUIV_NETLIST)

# Workload power of the sign-off report by part of the design. It reads the
# power check's report and instance table, so it runs after the sign-off command.
POWER_SIGNOFF ?= build/signoff/rem
POWER_LIMITS ?= signoff/rem.limits.toml

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/power_breakdown.rst
	python3 checks/power_breakdown.py --report $(POWER_SIGNOFF)/report.json \
		--instances $(POWER_SIGNOFF)/power/instances.tsv --limits $(POWER_LIMITS) \
		--out $(CHECKS)/power_breakdown.rst

# Hold cells of the routed database by the pins they drive and by the cause
# behind each endpoint, timed on the ECO round's extraction at FF and SS
HOLD_CENSUS ?= $(CHECKS)/hold_census
HOLD_CENSUS_ODB ?= build/flow/final.odb
HOLD_CENSUS_SPEF ?= build/flow/9_eco.spef
HOLD_CENSUS_TECH ?= build/flow/tech/tech.tcl
HOLD_CENSUS_THREADS ?= 4

.PHONY: hold-census
hold-census:
	@mkdir -p $(HOLD_CENSUS)
	CHECK_ODB=$(HOLD_CENSUS_ODB) CHECK_SPEF=$(HOLD_CENSUS_SPEF) CHECK_REPORT=$(HOLD_CENSUS)/hold_census.txt \
		TECH_TCL=$(HOLD_CENSUS_TECH) FLOW_SCRIPTS=flow/scripts SDC_FILE=constraints/rem_func.sdc \
		NUM_THREADS=$(HOLD_CENSUS_THREADS) timeout 1800 $(OPENROAD) -no_init -no_splash -exit checks/hold_census.tcl \
		> $(HOLD_CENSUS)/hold_census.log 2>&1; status=$$?; \
	grep -v '^\[WARNING STA-1010\]' $(HOLD_CENSUS)/hold_census.log | sed -n '/^hold_census:/,$$p'; \
	if [ $$status -ne 0 ] && ! grep -q '^hold_census: FAIL' $(HOLD_CENSUS)/hold_census.log; then \
		tail -5 $(HOLD_CENSUS)/hold_census.log; echo "hold_census: FAIL (exit $$status)"; fi; \
	exit $$status

# Cells that the ECO round added, and the ECO hold cells in series in front of
# each pin that they drive (release 1.1: at most one HB1xp67 per endpoint)
ECO_CELLS ?= $(CHECKS)/eco_cells
ECO_CELLS_BEFORE ?= build/flow/8_trim.odb
ECO_CELLS_ODB ?= build/flow/9_eco.odb
ECO_CELLS_PER_PIN ?= 1

.PHONY: eco-cells
eco-cells:
	@mkdir -p $(ECO_CELLS)
	@CHECK_BEFORE_ODB=$(ECO_CELLS_BEFORE) CHECK_ODB=$(ECO_CELLS_ODB) CHECK_REPORT=$(ECO_CELLS)/eco_cells.txt \
		ECO_CELLS_PER_PIN=$(ECO_CELLS_PER_PIN) timeout 600 $(OPENROAD) -no_init -no_splash -exit checks/eco_cells.tcl \
		> $(ECO_CELLS)/eco_cells.log 2>&1; status=$$?; \
	sed -n '/^# Generated/,$$p' $(ECO_CELLS)/eco_cells.log | grep -v '^  [^ ]* [A-Z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]*$$'; \
	if [ $$status -ne 0 ] && ! grep -q '^eco_cells: FAIL' $(ECO_CELLS)/eco_cells.log; then \
		tail -5 $(ECO_CELLS)/eco_cells.log; echo "eco_cells: FAIL (exit $$status)"; fi; \
	exit $$status
