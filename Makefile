SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

BUILD := build
SIGNOFF_CONFIG := signoff/barv.toml
SIGNOFF_JOBS ?= 8
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include flow/flow.mk
include flow/backend.mk

.PHONY: all model lint bench-check early ci signoff

all: handoff

model:
	$(MAKE) -C model

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Irtl --top-module barv $(RTL) tb/models/*.v

# function checks of the sign-off command on the sources alone
bench-check:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/function

PLACED_ODB = $(FLOW_BUILD)/7_place.odb

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

ci:
	bash .ci/run

# The whole chain from a clean checkout: the hand-off set, the sign-off command, and the
# project's own checks with their bad inputs. Every part runs, and any failure fails the target.
signoff: handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) -k checks check-faults || status=1; \
	exit $$status
