SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/oarlock.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=                        # --record renews runs/signoff.csv

.PHONY: all ci function early xcheck scan-shift check-final check-reserve check-reserve-bad signoff a1-rtl a1-synth \
    a1 a1-timing a1-reserve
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

# A1 DATABASE
# A metal-only respin of A0's final database. The two ECO scripts rewire spare cells, the cell ECO's route
# stage applies their edits to A0's database and routes the changed nets with every other net held, and
# A0's final step and GDS follow. The routed netlist must equal the one the scripts built.
A1_BASE ?= $(FLOW_DIR)/final.odb
A1_FLOW = $(A1_DIR)/flow
A1_OPENROAD = env FLOW_DIR=$(A1_FLOW) openroad -no_init -threads $(FLOW_THREADS) -exit

define a1_stage
	@echo "a1: $(1)"
	@mkdir -p $(A1_FLOW)/logs $(A1_FLOW)/reports
	@$(2) /usr/bin/time -f "$(1) %e s" -a -o $(A1_FLOW)/logs/times.txt $(A1_OPENROAD) $(3) \
	    > $(A1_FLOW)/logs/$(1).log 2>&1 || { grep -v "^\[INFO" $(A1_FLOW)/logs/$(1).log | tail -20; rm -f $@; exit 1; }
endef

a1: $(A1_FLOW)/final.gds

$(A1_FLOW)/a1_credit.odb: eco/a1_credit.tcl eco/common.tcl $(FLOW_COMMON) $(A1_BASE)
	$(call a1_stage,a1_credit,A1_IN=$(A1_BASE) A1_OUT=$@,eco/a1_credit.tcl)

$(A1_FLOW)/a1_wrap.odb: eco/a1_wrap.tcl eco/common.tcl $(FLOW_COMMON) $(A1_FLOW)/a1_credit.odb
	$(call a1_stage,a1_wrap,A1_IN=$(A1_FLOW)/a1_credit.odb A1_OUT=$@,eco/a1_wrap.tcl)

$(A1_FLOW)/eco.odb: flow/eco_cells_route.tcl $(FLOW_LATE) $(A1_BASE) $(A1_FLOW)/a1_wrap.odb
	@cat $(A1_FLOW)/reports/a1_credit_edits.txt $(A1_FLOW)/reports/a1_wrap_edits.txt > $(A1_FLOW)/reports/a1_edits.txt
	$(call a1_stage,eco,ECO_IN=$(A1_BASE) ECO_EDITS=$(A1_FLOW)/reports/a1_edits.txt ECO_OUT=$@,flow/eco_cells_route.tcl)
	@scripts/compare_wires $(A1_BASE) $@ --edited $(A1_FLOW)/reports/eco_nets.txt \
	    --report $(A1_FLOW)/reports/eco_wires.txt > $(A1_FLOW)/logs/eco_wires.log 2>&1 \
	    || { cat $(A1_FLOW)/logs/eco_wires.log; rm -f $@; exit 1; }
	@tail -1 $(A1_FLOW)/reports/eco_wires.txt

$(A1_FLOW)/final.odb: flow/final.tcl $(FLOW_LATE) $(A1_FLOW)/eco.odb
	$(call a1_stage,final,,flow/final.tcl)
	@cmp -s $(A1_FLOW)/final.v $(A1_FLOW)/a1_wrap.v || { echo "a1: the routed netlist differs from the ECO's"; \
	    rm -f $@; exit 1; }

$(A1_FLOW)/final.gds: $(A1_FLOW)/final.odb
	$(call flow_gds,$(A1_FLOW))

# Timing of the A1 database in both modes and through every rewired net, and the setup reserve that A0
# kept for the credit check
a1-timing: $(A1_FLOW)/final.odb
	@for mode in func shift; do \
	    FLOW_STAGE=final FLOW_MODE=$$mode $(A1_OPENROAD) flow/check_timing.tcl > $(A1_FLOW)/logs/final_$$mode.log 2>&1 \
	        || { grep -v "^  " $(A1_FLOW)/logs/final_$$mode.log | tail -20; exit 1; }; \
	    cat $(A1_FLOW)/reports/final_$$mode.txt; \
	done
	@$(A1_OPENROAD) eco/a1_paths.tcl > $(A1_FLOW)/logs/a1_paths.log 2>&1 || { tail -20 $(A1_FLOW)/logs/a1_paths.log; exit 1; }
	@cat $(A1_FLOW)/reports/a1_paths.txt

a1-reserve: $(A1_FLOW)/final.odb
	CHECK_DB=$(A1_FLOW)/final.odb openroad -no_init -exit scripts/check_reserve.tcl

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
