# Uluru-RAKE build

SHELL := /bin/bash

.PHONY: all model model-check bench lint signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include ci.mk
include scripts/checks.mk
include flow/handoff.mk

# Reference model and generated test cases
model:
	python3 tests/cases/generate.py
	python3 model/gen_tables.py

model-check:
	python3 tests/cases/generate.py --check
	python3 model/gen_tables.py --check

# Every bench run on the RTL, outside sign-off
bench:
	tb/run_bench.sh

lint:
	verilator --lint-only -Wall --top-module uluru_rake \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/models/*.v

# Whole sign-off of the final layout. SIGNOFF_ARGS=--record renews
# runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/uluru_rake; \
	status=$$?; $(MAKE) own-checks || status=1; exit $$status

clean:
	rm -rf build/uluru_rake build/signoff build/tb_dev build/ci build/equiv
