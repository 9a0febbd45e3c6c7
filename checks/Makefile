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
