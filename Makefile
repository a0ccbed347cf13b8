SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/oarlock.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=                        # --record renews runs/signoff.csv

.PHONY: all ci function early xcheck scan-shift check-final check-reserve check-reserve-bad signoff a1-rtl a1-synth \
    a1-bench
all: gds

include flow.mk
include model.mk

# FUNCTION
# Lock, design, bench, coverage and mutants on the RTL alone
FUNCTION_CORES ?= 4

function:
	signoff run $(SIGNOFF_CONFIG) -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/function

# FOUR-STATE RESET SIMULATION
xcheck:
	scripts/xcheck

# EARLY CONSTRAINT AND TAP CHECK ON THE PLACED DATABASE
early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb --out $(SIGNOFF_OUT)/early

# CI
# The RTL checks use four cores and the flow eight, so they run side by side; the RTL checks' output follows
# the flow's.
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory function > build/ci_function.log 2>&1 & function_pid=$$!; \
	status=0; \
	$(MAKE) --no-print-directory xcheck place check-floorplan early || status=1; \
	wait $$function_pid || status=1; \
	cat build/ci_function.log; \
	if [ $$status -ne 0 ]; then echo "make ci: failed"; fi; \
	exit $$status

# A1 RTL
# rtl/ stays frozen as A0. The A1 copy is patched and linted under build/a1, with a design.json that names it.
A1_DIR ?= build/a1
A1_PATCH ?= eco/a1_rtl.patch
A1_KIT = $(FLOW_HOME)/platforms/asap7/verilog
A1_MODELS = $(A1_KIT)/fakeram_256x128.v $(A1_KIT)/fakeram_256x64.v $(A1_KIT)/fakeram7_256x32.v \
    $(A1_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v models/fakeregfile_128x64.v

a1-rtl: $(A1_DIR)/design.json

$(A1_DIR)/design.json: design.json $(A1_PATCH) eco/lint.vlt $(wildcard rtl/*.v)
	@echo "a1: patch and lint"
	@rm -rf $(A1_DIR)/rtl $@
	@mkdir -p $(A1_DIR)
	@cp -r rtl $(A1_DIR)/rtl
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(A1_DIR) < $(A1_PATCH)
	@python3 -c "import json, sys; d = json.load(open(sys.argv[1])); d['files'] = [sys.argv[2] + '/' + f for f in d['files']]; \
	    json.dump(d, open(sys.argv[3], 'w'), indent=2)" design.json $(A1_DIR) $@.new
	@verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module oarlock eco/lint.vlt \
	    $(addprefix -v ,$(A1_MODELS)) $$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $@.new) \
	    > $(A1_DIR)/lint.log 2>&1 || { cat $(A1_DIR)/lint.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# A1 SYNTHESIS
# The A0 synthesis rule and settings, run on the patched copy with its own work folder
a1-synth: $(A1_DIR)/design.json
	@$(MAKE) --no-print-directory FLOW_DIR=$(A1_DIR)/flow FLOW_DESIGN=$(A1_DIR)/design.json $(A1_DIR)/flow/synth.odb

# A1 TESTBENCH
# tb/ with eco/a1_bench.patch, on the A1 copy of the RTL. A1_RTL=rtl runs it on A0, where the A1 cases must
# fail. A1_RUNS names single runs, for example test=waits,case=wrap_read.
A1_RTL ?= $(A1_DIR)/rtl
A1_RUNS ?=

a1-bench: $(if $(filter $(A1_DIR)/rtl,$(A1_RTL)),$(A1_DIR)/design.json)
	scripts/a1_bench $(A1_RTL) $(A1_RUNS)

# SIGN-OFF
# Everything from a clean checkout to GDS, then the sign-off command and the project's own checks. Every
# check runs even when an earlier one fails, and the target fails if any did.
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
scan-shift: $(FLOW_DIR)/final.odb
	scripts/scan_shift $(SCAN_NETLIST)

# A bad case must fail a chain check (exit 1). A pass, or a run that could not start (exit 2), fails the target.
SCAN_BAD := cut_link swap_tails se_low wrong_clock ungated_out
.PHONY: scan-shift-bad $(addprefix scan-bad-,$(SCAN_BAD))
scan-shift-bad: $(addprefix scan-bad-,$(SCAN_BAD))
$(addprefix scan-bad-,$(SCAN_BAD)): scan-bad-%:
	@mkdir -p build/scan_shift
	@status=0; scripts/scan_shift $(SCAN_NETLIST) tests/cases/scan_bad/$*.py > build/scan_shift/$*.txt || status=$$?; \
	if [ $$status -eq 1 ]; then echo "scan-bad $*: fails as expected"; \
	else tail -5 build/scan_shift/$*.txt; echo "scan-bad $*: exit $$status, expected 1"; exit 1; fi

check-final: $(FLOW_DIR)/final.odb
	CHECK_DB=$(FLOW_DIR)/final.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Setup slack kept for A1 through the credit check and the round-robin mask. An impossible reserve must
# fail it.
check-reserve: $(FLOW_DIR)/final.odb
	CHECK_DB=$(FLOW_DIR)/final.odb openroad -no_init -exit scripts/check_reserve.tcl

check-reserve-bad: $(FLOW_DIR)/final.odb
	@status=0; RESERVE_PS=1000 CHECK_DB=$(FLOW_DIR)/final.odb openroad -no_init -exit scripts/check_reserve.tcl \
	    > build/check_reserve_bad.txt 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-reserve-bad: fails as expected"; \
	else tail -5 build/check_reserve_bad.txt; echo "check-reserve-bad: exit $$status, expected 1"; exit 1; fi

signoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/oarlock || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory check-final || failed="$$failed check-final"; \
	$(MAKE) --no-print-directory check-reserve || failed="$$failed check-reserve"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
