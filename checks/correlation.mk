# Correlation of the flow's parasitic estimates with extraction, and the SLVT
# share. Run from the repository root, one job at a time: each OpenROAD
# session uses CORRELATION_THREADS.
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

CORRELATION := build/checks/correlation
CORRELATION_ODB ?= build/flow/8_drt.odb
CORRELATION_CTS_ODB ?= build/flow/6_cts.odb
SLVT_ODB ?= build/flow/final.odb
CORRELATION_THREADS ?= 4
RC_TABLE ?= flow/rc_table.tcl
RC_RUN ?=

CORRELATION_RUN = timeout 3600 $(OPENROAD) -no_init -no_splash -exit
CORRELATION_ENV = TECH_TCL=build/flow/tech/tech.tcl CHECK_TECH=build/flow/tech/tech.tcl \
	SDC_FILE=constraints/rem_func.sdc FLOW_SCRIPTS=flow/scripts \
	NUM_THREADS=$(CORRELATION_THREADS) CHECK_THREADS=$(CORRELATION_THREADS)

.PHONY: correlation rc-fit wire-delay slack-loss slvt-share CORRELATION_FORCE
.DELETE_ON_ERROR:

correlation: wire-delay slack-loss slvt-share

# The content of each database decides whether its sessions run again.
$(CORRELATION)/%.md5: CORRELATION_FORCE
	@mkdir -p $(CORRELATION)
	@md5sum $(if $(filter routed,$*),$(CORRELATION_ODB),$(CORRELATION_CTS_ODB)) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# extraction and routed lengths
$(CORRELATION)/rc_nets.txt $(CORRELATION)/extracted.spef &: $(CORRELATION)/routed.md5 checks/rc_fit.tcl
	$(CORRELATION_ENV) CHECK_ODB=$(CORRELATION_ODB) CHECK_OUT=$(CORRELATION) $(CORRELATION_RUN) checks/rc_fit.tcl \
		> $(CORRELATION)/rc_fit.log 2>&1 || { tail -20 $(CORRELATION)/rc_fit.log; exit 1; }
	@tail -1 $(CORRELATION)/rc_fit.log

# The table is committed, so a new fit names its run: make rc-fit RC_RUN=4
rc-fit: $(CORRELATION)/rc_nets.txt checks/rc_fit.py
	@test -n "$(RC_RUN)" || { echo "rc-fit: give the run number, RC_RUN=N"; exit 1; }
	$(PYTHON_EXE) checks/rc_fit.py --nets $(CORRELATION)/rc_nets.txt \
		--platform-rc $(FLOW_PLATFORM)/setRC.tcl --run $(RC_RUN) --source $(CORRELATION_ODB) \
		--table $(RC_TABLE) --report $(CORRELATION)/rc_fit.txt

$(RC_TABLE):
	@echo "$@ does not exist: fit it first with make rc-fit RC_RUN=N"; exit 1

# wire delay with the committed table against extraction
$(CORRELATION)/delay_estimated.txt: $(CORRELATION)/rc_nets.txt $(RC_TABLE) checks/wire_delay.tcl
	$(CORRELATION_ENV) CHECK_ODB=$(CORRELATION_ODB) CHECK_PARASITICS=estimated CHECK_RC_TABLE=$(RC_TABLE) \
		CHECK_NETS=$(CORRELATION)/rc_nets.txt CHECK_DELAYS=$@ $(CORRELATION_RUN) checks/wire_delay.tcl \
		> $(CORRELATION)/delay_estimated.log 2>&1 || { tail -20 $(CORRELATION)/delay_estimated.log; exit 1; }

$(CORRELATION)/delay_extracted.txt: $(CORRELATION)/rc_nets.txt checks/wire_delay.tcl
	$(CORRELATION_ENV) CHECK_ODB=$(CORRELATION_ODB) CHECK_PARASITICS=extracted \
		CHECK_SPEF=$(CORRELATION)/extracted.spef CHECK_NETS=$(CORRELATION)/rc_nets.txt CHECK_DELAYS=$@ \
		$(CORRELATION_RUN) checks/wire_delay.tcl \
		> $(CORRELATION)/delay_extracted.log 2>&1 || { tail -20 $(CORRELATION)/delay_extracted.log; exit 1; }

wire-delay: $(CORRELATION)/delay_estimated.txt $(CORRELATION)/delay_extracted.txt checks/wire_delay.py
	$(PYTHON_EXE) checks/wire_delay.py --estimated $(CORRELATION)/delay_estimated.txt \
		--extracted $(CORRELATION)/delay_extracted.txt --report $(CORRELATION)/wire_delay.txt

# endpoint slack at the clock tree and after routing
$(CORRELATION)/slack_cts.txt: $(CORRELATION)/cts.md5 checks/endpoint_slack.tcl
	$(CORRELATION_ENV) CHECK_STAGE=cts CHECK_ODB=$(CORRELATION_CTS_ODB) CHECK_SLACKS=$@ \
		$(CORRELATION_RUN) checks/endpoint_slack.tcl \
		> $(CORRELATION)/slack_cts.log 2>&1 || { tail -20 $(CORRELATION)/slack_cts.log; exit 1; }

$(CORRELATION)/slack_routed.txt: $(CORRELATION)/rc_nets.txt checks/endpoint_slack.tcl
	$(CORRELATION_ENV) CHECK_STAGE=routed CHECK_ODB=$(CORRELATION_ODB) CHECK_SPEF=$(CORRELATION)/extracted.spef \
		CHECK_SLACKS=$@ $(CORRELATION_RUN) checks/endpoint_slack.tcl \
		> $(CORRELATION)/slack_routed.log 2>&1 || { tail -20 $(CORRELATION)/slack_routed.log; exit 1; }

slack-loss: $(CORRELATION)/slack_cts.txt $(CORRELATION)/slack_routed.txt checks/slack_loss.py
	$(PYTHON_EXE) checks/slack_loss.py --cts $(CORRELATION)/slack_cts.txt --routed $(CORRELATION)/slack_routed.txt \
		--flow-makefile flow/Makefile --report $(CORRELATION)/slack_loss.txt

slvt-share:
	@mkdir -p $(CORRELATION)
	CHECK_ODB=$(SLVT_ODB) CHECK_REPORT=$(CORRELATION)/slvt_share.txt timeout 600 $(OPENROAD) -no_init -no_splash -exit \
		checks/slvt_share.tcl
