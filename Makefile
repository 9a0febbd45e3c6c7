# Pitchstone-REM build. Every result is rebuilt from the committed files.
SHELL := /bin/bash
NUM_THREADS ?= 8
export NUM_THREADS

CONFIG := signoff/rem.toml

.PHONY: all cases bench function place early check-place checks final views ci signoff clean

all: final

# reference model and test cases
cases:
	python3 model/gen_cases.py
	python3 model/check_model.py

# bench, coverage and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# physical flow
# Global placement is not legal yet, so CI takes the flow one short step
# further and judges the legalized placement.
place:
	$(MAKE) -f flow/Makefile dplace

check-place: place
	$(MAKE) -f checks/Makefile floorplan-check ODB=build/flow/5_dplace.odb

early: place
	signoff run $(CONFIG) --early build/flow/5_dplace.odb --out build/signoff/early

final:
	$(MAKE) -f flow/Makefile final

views: final
	$(MAKE) -f flow/Makefile views

# the project's own checks on the final layout and its views
# Every group runs even when an earlier one fails; make fails at the end.
checks: final views
	status=0; \
	$(MAKE) -k -f checks/Makefile checks reset-x-netlist view-check mode-sdc rtl-equiv eco-cells \
		ODB=build/flow/final.odb NETLIST_ODB=build/flow/final.odb || status=1; \
	$(MAKE) -k -f checks/correlation.mk correlation SLVT_ODB=build/flow/final.odb || status=1; \
	exit $$status

# continuous integration: RTL checks, the flow through global placement and
# the constraints on the placed database. The RTL checks run beside the flow,
# which takes NUM_THREADS cores.
ci:
	$(MAKE) -j2 --output-sync=target function check-place
	$(MAKE) early

# Whole sign-off from a clean checkout. The own checks run beside the sign-off
# command, with their output in build/checks.log, and either failing fails make.
SIGNOFF_ARGS ?= --record -j 12

signoff: final views
	@mkdir -p build
	$(MAKE) checks > build/checks.log 2>&1 & checks=$$!; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/rem; signoff_status=$$?; \
	wait $$checks; checks_status=$$?; \
	cat build/checks.log; echo "own checks: exit $$checks_status"; \
	test $$checks_status -eq 0 -a $$signoff_status -eq 0

clean:
	rm -rf build/*
