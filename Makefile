# Naryn-CORR build
SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build

.PHONY: all model check-model cases bench ci signoff clean-signoff

all: model

# Reference model and test cases
model: check-model cases

check-model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Both levels to GDS, the sign-off command on each, and the project's own checks
signoff:
	bash scripts/signoff_all.sh

# Hand-off of both routed levels in build/handoff (flow/handoff.mk). HANDOFF_RUN
# names the layout runs, as one name or as LEVEL=RUN pairs.
HANDOFF_RUN ?= unrecorded

-include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
-include flow/handoff.mk
-include tools/sim.mk
-include tb/bench.mk
