# csip: build, test and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 8
SIGNOFF_CONFIG := signoff/csip.toml

include flow/flow.mk
include flow/back.mk

.PHONY: help ci test test-model test-lanes test-xcheck test-scan bench signoff signoff-early handoff

help:
	@echo "make ci          what CI runs (bench, mutants, model, flow through global placement, early sign-off)"
	@echo "make test-model  reference model self-test"
	@echo "make test-lanes  RTL against the model at LANES = 2, 4 and 6"
	@echo "make test-xcheck four-state reset simulation"
	@echo "make place       flow through detailed placement"
	@echo "make signoff     everything from a clean checkout to GDS, then the sign-off run"

test-model:
	python3 model/test_model.py

test-lanes:
	bash tests/lanes/run.sh

test-xcheck:
	bash tests/xcheck/run.sh

# Own checks on bad inputs; the layout cases need a routed and a placed database
.PHONY: test-checks test-checks-layout
CHECKS_LAYOUT ?= $(CSIP_BUILD)
CHECKS_OUT ?= $(dir $(CSIP_BUILD))checks
test-checks: kit
	CSIP_KIT_DIR=$(CSIP_KIT_DIR) CHECKS_OUT=$(CHECKS_OUT) bash tests/checks/run.sh

test-checks-layout: kit
	CSIP_KIT_DIR=$(CSIP_KIT_DIR) CHECKS_OUT=$(CHECKS_OUT) CHECKS_LAYOUT=$(CHECKS_LAYOUT) \
	    CHECKS_SYNTH=$(CHECKS_LAYOUT)/synth.v bash tests/checks/run.sh --layout

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

ci:
	bash .ci/tests.sh

# Constraints and taps of the globally placed, stitched database
signoff-early: global-place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early build/csip/stitched.odb

# Every level from a clean checkout to GDS and the hand-off views, then the
# project's own checks and the sign-off run
signoff: handoff
	$(MAKE) --no-print-directory signoff-run

# The sign-off runs whatever the own checks find, and the target fails when
# either failed. The run writes its figures to runs/signoff.csv (--record).
.PHONY: signoff-run
SIGNOFF_RECORD ?= --record
SIGNOFF_OWN_CHECKS ?= check-own
SIGNOFF_RUN ?= signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD)
signoff-run:
	@own=0; run=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_OWN_CHECKS) || own=$$?; \
	$(SIGNOFF_RUN) || run=$$?; \
	echo "signoff: own checks exit $$own (reports in $(OWN)), sign-off run exit $$run"; \
	[ $$own -eq 0 ] && [ $$run -eq 0 ]
