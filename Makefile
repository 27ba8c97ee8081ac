# Every result is rebuilt from committed files. build/ may be a link to a
# cache folder; it is never committed.

SHELL        := /bin/bash
ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_JOBS ?= 8

include flow/flow.mk

.PHONY: all check bench bench-ci model controller xcheck vectors early signoff check-vt clean synth place repair

all: flow-repair

synth: flow-synth
place: flow-place
repair: flow-repair

# CI
# The landing check: lock, design, bench and mutants on the RTL, the
# controller and four-state simulations, the flow through placement with its
# own checks, and the early sign-off on the placed database.
check: bench-ci controller xcheck flow-ci early

bench-ci:
	signoff run signoff/chalet_dbc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

bench:
	signoff run signoff/chalet_dbc.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

early: $(FLOW_BUILD)/placed.odb
	signoff run signoff/chalet_dbc.toml --early $(FLOW_BUILD)/placed.odb -j $(SIGNOFF_JOBS)

# OWN CHECKS
model:
	bash model/run.sh

controller:
	bash tests/controller/run.sh

xcheck:
	bash tests/x_check/run.sh

vectors:
	python3 model/gen_vectors.py

# SIGN-OFF
# Every stage to GDS, the own checks that need the layout, then the whole
# sign-off run.
signoff: flow-gds flow-views flow-scan-shift flow-final-clocks check-vt controller xcheck
	signoff run signoff/chalet_dbc.toml -j $(SIGNOFF_JOBS)

check-vt: $(FLOW_BUILD)/final/chalet_dbc.odb
	CHECK_DB=$< openroad -no_init -no_splash -exit scripts/check_vt.tcl > $(FLOW_BUILD)/check_vt.log 2>&1 || { cat $(FLOW_BUILD)/check_vt.log; exit 1; }
	grep "^VT\|^CHECK_VT" $(FLOW_BUILD)/check_vt.log

clean:
	rm -rf build/chalet_dbc build/signoff build/model build/controller
