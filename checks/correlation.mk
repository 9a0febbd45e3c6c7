# Correlation of the flow's parasitic estimates with extraction, and the SLVT
# share. Run from the repository root. Each OpenROAD session uses
# CORRELATION_THREADS and stops after CORRELATION_TIMEOUT seconds.
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

CORRELATION ?= build/checks/correlation
CORRELATION_ODB ?= build/flow/9_eco.odb
CORRELATION_GRT_ODB ?= build/flow/7_grt.odb
CORRELATION_CTS_ODB ?= build/flow/6_cts.odb
CORRELATION_PLACE_ODB ?= build/flow/5_dplace.odb
SLVT_ODB ?= build/flow/final.odb
CORRELATION_THREADS ?= 4
CORRELATION_TIMEOUT ?= 3600
RC_TABLE ?= flow/rc_table.tcl
RC_RUN ?=
FLOW_ESTIMATES = flow/scripts/backend.tcl $(RC_TABLE)

CORRELATION_RUN = timeout $(CORRELATION_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit
CORRELATION_ENV = TECH_TCL=build/flow/tech/tech.tcl CHECK_TECH=build/flow/tech/tech.tcl \
	FLOW_SCRIPTS=flow/scripts RC_TABLE=$(RC_TABLE) \
	NUM_THREADS=$(CORRELATION_THREADS) CHECK_THREADS=$(CORRELATION_THREADS)

# run one session with its log; show the end of the log when it fails
define correlation_session
	@mkdir -p $(CORRELATION)
	$(CORRELATION_ENV) $(1) $(CORRELATION_RUN) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@tail -1 $(3)
endef

.PHONY: correlation rc-fit wire-delay slack-loss slvt-share CORRELATION_FORCE
.DELETE_ON_ERROR:
.SECONDARY:

correlation: wire-delay slack-loss slvt-share

# The content of each database decides whether its sessions run again.
stage_odb = $(or $(if $(filter routed,$(1)),$(CORRELATION_ODB)),$(if $(filter grt,$(1)),$(CORRELATION_GRT_ODB)),$(if \
	$(filter cts,$(1)),$(CORRELATION_CTS_ODB)),$(if $(filter place,$(1)),$(CORRELATION_PLACE_ODB)))

$(CORRELATION)/%.md5: CORRELATION_FORCE
	@mkdir -p $(CORRELATION)
	@test -n "$(call stage_odb,$*)" || { echo "no database for stage $*"; exit 1; }
	@md5sum $(call stage_odb,$*) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# extraction, routed lengths and Steiner lengths
$(CORRELATION)/rc_nets.txt $(CORRELATION)/extracted.spef &: $(CORRELATION)/routed.md5 checks/rc_fit.tcl
	$(call correlation_session,CHECK_ODB=$(CORRELATION_ODB) CHECK_OUT=$(CORRELATION),checks/rc_fit.tcl,$(CORRELATION)/rc_fit.log)

# The table is committed, so a new fit names its run: make rc-fit RC_RUN=6
rc-fit: $(CORRELATION)/rc_nets.txt checks/rc_fit.py
	@test -n "$(RC_RUN)" || { echo "rc-fit: give the run number, RC_RUN=N"; exit 1; }
	$(PYTHON_EXE) checks/rc_fit.py --nets $(CORRELATION)/rc_nets.txt \
		--platform-rc $(FLOW_PLATFORM)/setRC.tcl --rules $(FLOW_PLATFORM)/rcx_patterns.rules \
		--run $(RC_RUN) --source $(CORRELATION_ODB) --table $(RC_TABLE) --report $(CORRELATION)/rc_fit.txt

$(RC_TABLE):
	@echo "$@ does not exist: fit it first with make rc-fit RC_RUN=N"; exit 1

# Wire delay with the placement and clock-tree estimate against extraction,
# both on the routed netlist, judged; the global-route estimate (on its own
# database, whose netlist the detailed router keeps) and stage delays beside it
$(CORRELATION)/delay_estimated.txt: $(CORRELATION)/rc_nets.txt $(FLOW_ESTIMATES) checks/wire_delay.tcl
	$(call correlation_session,CHECK_ODB=$(CORRELATION_ODB) CHECK_PARASITICS=estimated CHECK_RC_TABLE=$(RC_TABLE) \
		CHECK_NETS=$(CORRELATION)/rc_nets.txt CHECK_DELAYS=$@,checks/wire_delay.tcl,$(CORRELATION)/delay_estimated.log)

$(CORRELATION)/delay_global_route.txt: $(CORRELATION)/rc_nets.txt $(CORRELATION)/grt.md5 $(FLOW_ESTIMATES) checks/wire_delay.tcl
	$(call correlation_session,CHECK_ODB=$(CORRELATION_GRT_ODB) CHECK_PARASITICS=global_route CHECK_RC_TABLE=$(RC_TABLE) \
		CHECK_NETS=$(CORRELATION)/rc_nets.txt CHECK_DELAYS=$@,checks/wire_delay.tcl,$(CORRELATION)/delay_global_route.log)

$(CORRELATION)/delay_extracted.txt: $(CORRELATION)/rc_nets.txt checks/wire_delay.tcl
	$(call correlation_session,CHECK_ODB=$(CORRELATION_ODB) CHECK_PARASITICS=extracted \
		CHECK_SPEF=$(CORRELATION)/extracted.spef CHECK_NETS=$(CORRELATION)/rc_nets.txt CHECK_DELAYS=$@,checks/wire_delay.tcl,$(CORRELATION)/delay_extracted.log)

wire-delay: $(CORRELATION)/delay_estimated.txt $(CORRELATION)/delay_global_route.txt \
		$(CORRELATION)/delay_extracted.txt checks/wire_delay.py
	$(PYTHON_EXE) checks/wire_delay.py --estimated $(CORRELATION)/delay_estimated.txt \
		--global-route $(CORRELATION)/delay_global_route.txt --extracted $(CORRELATION)/delay_extracted.txt \
		--nets $(CORRELATION)/rc_nets.txt --table $(RC_TABLE) --tech build/flow/tech/tech.tcl \
		--report $(CORRELATION)/wire_delay.txt

# Endpoint slack by stage and mode. The clock-tree and routed stages are timed
# in both modes, placement and global route in func for the margins only. Each
# slack file records its SDC's cases on input ports, on which the check relies,
# so the sessions also run again when a mode's SDC changes.
SLACK_STAGES = place_func cts_func cts_shift grt_func estimate_func routed_func routed_shift
SLACK_FILES = $(foreach name,$(SLACK_STAGES),$(CORRELATION)/slack_$(name).txt)

# A shift session reads the func file of its stage and writes the driver cone
# of each func endpoint that shift does not time, for the check to prove held.
func_slacks = $(if $(filter shift,$(1)),CHECK_FUNC_SLACKS=$(CORRELATION)/slack_$(2)_func.txt)
$(CORRELATION)/slack_cts_shift.txt: $(CORRELATION)/slack_cts_func.txt
$(CORRELATION)/slack_routed_shift.txt: $(CORRELATION)/slack_routed_func.txt

$(CORRELATION)/slack_place_%.txt: $(CORRELATION)/place.md5 $(FLOW_ESTIMATES) constraints/rem_%.sdc checks/endpoint_slack.tcl
	$(call correlation_session,CHECK_STAGE=place CHECK_MODE=$* CHECK_ODB=$(CORRELATION_PLACE_ODB) \
		CHECK_SLACKS=$@,checks/endpoint_slack.tcl,$(CORRELATION)/slack_place_$*.log)

$(CORRELATION)/slack_cts_%.txt $(CORRELATION)/cells_cts_%.txt &: $(CORRELATION)/cts.md5 $(FLOW_ESTIMATES) constraints/rem_%.sdc \
		checks/endpoint_slack.tcl
	$(call correlation_session,CHECK_STAGE=cts CHECK_MODE=$* CHECK_ODB=$(CORRELATION_CTS_ODB) $(call func_slacks,$*,cts) \
		CHECK_SLACKS=$(CORRELATION)/slack_cts_$*.txt CHECK_CELLS=$(CORRELATION)/cells_cts_$*.txt,checks/endpoint_slack.tcl,$(CORRELATION)/slack_cts_$*.log)

$(CORRELATION)/slack_grt_%.txt: $(CORRELATION)/grt.md5 $(FLOW_ESTIMATES) constraints/rem_%.sdc checks/endpoint_slack.tcl
	$(call correlation_session,CHECK_STAGE=grt CHECK_MODE=$* CHECK_ODB=$(CORRELATION_GRT_ODB) \
		CHECK_SLACKS=$@,checks/endpoint_slack.tcl,$(CORRELATION)/slack_grt_$*.log)

# the routed netlist with the clock-tree stage's estimate: the table's own share
$(CORRELATION)/slack_estimate_%.txt: $(CORRELATION)/routed.md5 $(FLOW_ESTIMATES) constraints/rem_%.sdc \
		checks/endpoint_slack.tcl
	$(call correlation_session,CHECK_STAGE=estimate CHECK_MODE=$* CHECK_ODB=$(CORRELATION_ODB) \
		CHECK_SLACKS=$@,checks/endpoint_slack.tcl,$(CORRELATION)/slack_estimate_$*.log)

$(CORRELATION)/slack_routed_%.txt: $(CORRELATION)/rc_nets.txt $(CORRELATION)/cells_cts_%.txt flow/scripts/backend.tcl \
		constraints/rem_%.sdc checks/endpoint_slack.tcl
	$(call correlation_session,CHECK_STAGE=routed CHECK_MODE=$* CHECK_ODB=$(CORRELATION_ODB) \
		CHECK_SPEF=$(CORRELATION)/extracted.spef CHECK_REFERENCE_CELLS=$(CORRELATION)/cells_cts_$*.txt $(call func_slacks,$*,routed) \
		CHECK_SLACKS=$@,checks/endpoint_slack.tcl,$(CORRELATION)/slack_routed_$*.log)

slack-loss: $(SLACK_FILES) $(CORRELATION)/cells_cts_func.txt checks/slack_loss.py
	$(PYTHON_EXE) checks/slack_loss.py $(foreach name,$(SLACK_STAGES),--slacks $(subst _,:,$(name))=$(CORRELATION)/slack_$(name).txt) \
		--cells $(CORRELATION)/cells_cts_func.txt --tech build/flow/tech/tech.tcl \
		--flow-makefile flow/Makefile --report $(CORRELATION)/slack_loss.txt

slvt-share:
	@mkdir -p $(CORRELATION)
	CHECK_ODB=$(SLVT_ODB) CHECK_REPORT=$(CORRELATION)/slvt_share.txt timeout 600 $(OPENROAD) -no_init -no_splash -exit \
		checks/slvt_share.tcl
