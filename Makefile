# Pitchstone-REM build. Every result is rebuilt from the committed files.
SHELL := /bin/bash
NUM_THREADS ?= 8
export NUM_THREADS

CONFIG := signoff/rem.toml

.PHONY: all cases bench function flow place ci signoff early checks clean

all: flow

# reference model and test cases
cases:
	python3 model/gen_cases.py

# bench, mutants and coverage on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# physical flow
flow place:
	$(MAKE) -f flow/Makefile $@

early: place
	signoff run $(CONFIG) --early build/flow/4_gplace.odb --out build/signoff/early

ci:
	$(MAKE) function
	$(MAKE) -f flow/Makefile place
	$(MAKE) -f flow/Makefile check-place
	$(MAKE) early

signoff:
	$(MAKE) -f flow/Makefile final
	signoff run $(CONFIG)

clean:
	rm -rf build/*
