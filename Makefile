# Peterhead-PRACH

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/prach.toml

.PHONY: all ci model-test cases bench function-ci nch2 unit unit-counter early-ci picture

all: place

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/views.mk

# Reference model and its generated cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Testbench on the RTL through sign-off
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

# Function checks that run at every landing
function-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# Every bench run against a two-channel build
nch2:
	bash tb/prach_nch2.sh

# Counter crossing against core resets at the real clock periods
unit-counter:
	sh tests/unit/control/run_counter.sh

# Unit benches of the front end, the control units and the counter crossing
unit: unit-counter
	sh tests/unit/front/run.sh
	sh tests/unit/control/run.sh

# Constraints and taps on the placed database
early-ci:
	$(SIGNOFF) run $(CONFIG) --early build/prach/3_gpl.odb --out build/signoff-early

# Everything that runs at a landing
ci:
	bash scripts/ci.sh

# Layout picture for the README
# It is drawn from the GDS that make gds writes.
PICTURE_GDS ?= build/prach/$(FINAL).gds
PICTURE_PNG ?= doc/layout.png
picture:
	klayout -zz -r scripts/layout_picture.py -rd gds_file=$(PICTURE_GDS) -rd png_file=$(PICTURE_PNG)
