SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/oarlock.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci function early xcheck place-ci
all: place

include flow.mk
include model.mk

# FUNCTION
# Lock, design and bench checks on the RTL alone. Mutants join once every bench run passes.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function

# FOUR-STATE RESET SIMULATION
xcheck:
	scripts/xcheck

# EARLY CONSTRAINT AND TAP CHECK ON THE PLACED DATABASE
early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb --out $(SIGNOFF_OUT)/early

# CI
ci: function xcheck place check-floorplan early
