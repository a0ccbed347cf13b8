SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/oarlock.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=                        # --record renews runs/signoff.csv

.PHONY: all ci function early xcheck bench-sizes fetch-step scan-shift check-final check-reserve check-reserve-bad signoff signoff-a0-a1 \
    a1-rtl a1-synth compare-layers compare-layers-bad compare-pins compare-pins-bad a1-bench a1 a1-timing a1-reserve \
    a1-xcheck a1-scan-shift a1-check-final a1-layers
all: gds

include flow.mk
include model.mk
include b0.mk

# FUNCTION
# Lock, design, bench, coverage and mutants on the RTL alone
FUNCTION_CORES ?= 4

function:
	signoff run $(SIGNOFF_CONFIG) -j $(FUNCTION_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/function

# FOUR-STATE RESET SIMULATION
xcheck:
	scripts/xcheck

# POOL SIZES
# The workload and rates runs at 32 and 64 wait slots, with the figures side by side. Not part of CI.
bench-sizes:
	scripts/bench_sizes

# EARLY CONSTRAINT AND TAP CHECK ON THE PLACED DATABASE
EARLY_DB ?= $(FLOW_DIR)/place.odb
early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) --out $(SIGNOFF_OUT)/early

# CI
# The flow stops once the chains are stitched, which is all that the floorplan, scan and early checks
# need; legalization and repair are judged by make signoff. The RTL checks (A0's bench, B0's, then the
# in-step bench on all three) take four cores and the flow the other eleven, so they run side by side; the
# RTL checks' output follows the flow's.
CI_FLOW_THREADS ?= 11
CI_DB = $(FLOW_DIR)/scan_stitch.odb
ci:
	@mkdir -p build
	@( status=0; $(MAKE) --no-print-directory function || status=1; \
	    $(MAKE) --no-print-directory b0-bench || status=1; \
	    $(MAKE) --no-print-directory fetch-step || status=1; exit $$status ) > build/ci_function.log 2>&1 & function_pid=$$!; \
	status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	if $(MAKE) --no-print-directory FLOW_THREADS=$(CI_FLOW_THREADS) $(CI_DB); then \
	    $(MAKE) --no-print-directory check-floorplan CHECK_DB=$(CI_DB) || status=1; \
	    $(MAKE) --no-print-directory early EARLY_DB=$(CI_DB) || status=1; \
	else status=1; fi; \
	wait $$function_pid || status=1; \
	cat build/ci_function.log; \
	if [ $$status -ne 0 ]; then echo "make ci: failed"; fi; \
	exit $$status

# A1 RTL AND BENCH
# rtl/ and tb/ stay frozen as A0. The A1 copies are patched under build/a1, the RTL is linted, and
# build/a1/design.json names both, so that sign-off's bench, coverage, mutants and gate simulation run the A1
# bench.
A1_DIR ?= build/a1
A1_PATCH ?= eco/a1_rtl.patch
A1_BENCH_PATCH ?= eco/a1_bench.patch
A1_KIT = $(FLOW_HOME)/platforms/asap7/verilog
A1_MODELS = $(A1_KIT)/fakeram_256x128.v $(A1_KIT)/fakeram_256x64.v $(A1_KIT)/fakeram7_256x32.v \
    $(A1_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v models/fakeregfile_128x64.v

a1-rtl: $(A1_DIR)/design.json

$(A1_DIR)/design.json: design.json $(A1_PATCH) $(A1_BENCH_PATCH) eco/lint.vlt $(wildcard rtl/*.v) $(wildcard tb/*.sv)
	@echo "a1: patch and lint"
	@rm -rf $(A1_DIR)/rtl $(A1_DIR)/tb $@
	@mkdir -p $(A1_DIR)
	@cp -r rtl $(A1_DIR)/rtl
	@cp -r tb $(A1_DIR)/tb
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(A1_DIR) < $(A1_PATCH)
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(A1_DIR) < $(A1_BENCH_PATCH)
	@python3 -c "import json, sys; d = json.load(open(sys.argv[1])); moved = lambda f: sys.argv[2] + '/' + f; \
	    d['files'] = [moved(f) for f in d['files']]; d['bench']['files'] = [moved(f) for f in d['bench']['files']]; \
	    d['model'] = moved(d['model']); json.dump(d, open(sys.argv[3], 'w'), indent=2)" design.json $(A1_DIR) $@.new
	@verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module oarlock eco/lint.vlt \
	    $(addprefix -v ,$(A1_MODELS)) $$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $@.new) \
	    > $(A1_DIR)/lint.log 2>&1 || { cat $(A1_DIR)/lint.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# QUEUES PARSED IN STEP
# tests/tb_fetch_step.sv on A0's, A1's and B0's RTL at 32 and 64 slots
fetch-step: $(A1_DIR)/design.json $(B0_DIR)/design.json
	scripts/fetch_step design.json
	scripts/fetch_step $(A1_DIR)/design.json
	scripts/fetch_step $(B0_SRC)/design.json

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

# A1 DATABASE
# A metal-only respin of A0's final database. The two ECO scripts rewire spare cells, the cell ECO's route
# stage applies their edits to A0's database and routes the changed nets with every other net held, in up to
# three rounds with a DRC check of windows around the edit, and A0's final step and GDS follow. The routed
# netlist must equal the one the scripts built.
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

# The sub-make of a1-synth runs the flow's rules with FLOW_DIR set to A1's folder, where these targets would
# override the flow's own; it needs neither.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(A1_FLOW)))
$(A1_FLOW)/a1_credit.odb: eco/a1_credit.tcl eco/common.tcl $(FLOW_COMMON) $(A1_BASE)
	$(call a1_stage,a1_credit,A1_IN=$(A1_BASE) A1_OUT=$@,eco/a1_credit.tcl)

$(A1_FLOW)/a1_wrap.odb: eco/a1_wrap.tcl eco/common.tcl $(FLOW_COMMON) $(A1_FLOW)/a1_credit.odb
	$(call a1_stage,a1_wrap,A1_IN=$(A1_FLOW)/a1_credit.odb A1_OUT=$@,eco/a1_wrap.tcl)

$(A1_FLOW)/eco.odb: eco/a1_route.tcl flow/eco_cells_route.tcl flow/eco_cells_drc.tcl $(FLOW_LATE) $(A1_BASE) \
    $(A1_FLOW)/a1_wrap.odb
	@cat $(A1_FLOW)/reports/a1_credit_edits.txt $(A1_FLOW)/reports/a1_wrap_edits.txt > $(A1_FLOW)/reports/a1_edits.txt
	$(call a1_stage,eco,A1_BASE=$(A1_BASE) ECO_EDITS=$(A1_FLOW)/reports/a1_edits.txt ECO_OUT=$@,eco/a1_route.tcl)
	@grep "^A1:" $(A1_FLOW)/logs/eco.log
	@scripts/compare_wires $(A1_BASE) $@ --edited $(A1_FLOW)/reports/eco_nets.txt \
	    --rerouted $(A1_FLOW)/reports/eco_beside.txt \
	    --report $(A1_FLOW)/reports/eco_wires.txt > $(A1_FLOW)/logs/eco_wires.log 2>&1 \
	    || { cat $(A1_FLOW)/logs/eco_wires.log; rm -f $@; exit 1; }
	@tail -1 $(A1_FLOW)/reports/eco_wires.txt

$(A1_FLOW)/final.odb: flow/final.tcl $(FLOW_LATE) $(A1_FLOW)/eco.odb
	$(call a1_stage,final,FLOW_FINAL_INPUT=eco,flow/final.tcl)
	@cmp -s $(A1_FLOW)/final.v $(A1_FLOW)/a1_wrap.v || { echo "a1: the routed netlist differs from the ECO's"; \
	    rm -f $@; exit 1; }

$(A1_FLOW)/final.gds: $(A1_FLOW)/final.odb
	$(call flow_gds,$(A1_FLOW))
endif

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

# The project's own checks on A1: the four-state reset simulation on the A1 RTL, the scan shift through the
# routed A1 netlist, and the floorplan and spare check on the A1 database
a1-xcheck: $(A1_DIR)/design.json
	XCHECK_RTL=$(A1_DIR)/rtl XCHECK_OUT=$(A1_DIR)/xcheck scripts/xcheck

a1-scan-shift: $(A1_FLOW)/final.odb
	scripts/scan_shift $(A1_FLOW)/final.v

a1-check-final: $(A1_FLOW)/final.odb
	CHECK_DB=$(A1_FLOW)/final.odb openroad -no_init -exit scripts/check_floorplan.tcl

# A0 against A1 layer by layer. Every layer below M1 must be identical; the table is kept in build/.
A1_LAYERS = build/compare_layers/A0_A1.txt
a1-layers: $(FLOW_DIR)/final.gds $(A1_FLOW)/final.gds
	@mkdir -p $(dir $(A1_LAYERS))
	@status=0; $(PYTHON_EXE) scripts/compare_layers $^ > $(A1_LAYERS) 2>&1 || status=$$?; \
	cat $(A1_LAYERS); exit $$status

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

# LAYER COMPARISON OF TWO REVISIONS
# Fails when any layer below M1 differs, for example make compare-layers A=build/handoff/A0/oarlock.gds
# B=build/handoff/A1/oarlock.gds
compare-layers:
	@test -n "$(A)" -a -n "$(B)" || { echo "make compare-layers A=FIRST.gds B=SECOND.gds"; exit 2; }
	$(PYTHON_EXE) scripts/compare_layers $(A) $(B)

# A copy with one cell moved by four sites must fail, naming only layers that the cell has. A copy with
# one M3 shape added must pass, with M3 named among the other layers.
# The base GDS is not built here: without it the target fails.
LAYERS_BASE ?= $(HANDOFF_DIR)/oarlock.gds
LAYERS_DIR = build/compare_layers
compare-layers-bad:
	@test -f $(LAYERS_BASE) || { echo "compare-layers-bad: $(LAYERS_BASE) not found (make handoff, or LAYERS_BASE=...)"; exit 2; }
	@mkdir -p $(LAYERS_DIR)
	@for edit in move_cell add_m3; do \
	    $(PYTHON_EXE) tests/cases/layer_edits.py $$edit $(LAYERS_BASE) $(LAYERS_DIR)/$$edit.gds \
	        > $(LAYERS_DIR)/$$edit.edit.txt || exit 2; \
	    cat $(LAYERS_DIR)/$$edit.edit.txt; \
	done
	@$(PYTHON_EXE) scripts/compare_layers $(LAYERS_BASE) $(LAYERS_DIR)/move_cell.gds > $(LAYERS_DIR)/move_cell.txt 2>&1 & \
	$(PYTHON_EXE) scripts/compare_layers $(LAYERS_BASE) $(LAYERS_DIR)/add_m3.gds > $(LAYERS_DIR)/add_m3.txt 2>&1; \
	m3_status=$$?; wait $$!; move_status=$$?; failed=0; \
	named=$$(sed -n 's/^FRONT-END DIFFERS: //p' $(LAYERS_DIR)/move_cell.txt); \
	cell_layers=" $$(sed -n 's/^cell layers: //p' $(LAYERS_DIR)/move_cell.edit.txt) "; \
	foreign=$$(for layer in $$named; do case "$$cell_layers" in *" $$layer "*) ;; *) echo $$layer;; esac; done); \
	if [ $$move_status -eq 1 ] && [ -n "$$named" ] && [ -z "$$foreign" ]; then \
	    echo "compare-layers-bad move_cell: fails as expected on $$named"; \
	else \
	    tail -5 $(LAYERS_DIR)/move_cell.txt; \
	    echo "compare-layers-bad move_cell: exit $$move_status, expected 1 naming layers of the moved cell only"; \
	    test -z "$$foreign" || echo "not layers of the moved cell: $$foreign"; \
	    failed=1; \
	fi; \
	if [ $$m3_status -eq 0 ] && grep -q "^other layers differ: 30/0$$" $(LAYERS_DIR)/add_m3.txt; then \
	    echo "compare-layers-bad add_m3: passes as expected, M3 alone differs"; \
	else \
	    tail -5 $(LAYERS_DIR)/add_m3.txt; echo "compare-layers-bad add_m3: exit $$m3_status, expected 0 with M3 alone differing"; \
	    failed=1; \
	fi; \
	exit $$failed

# PIN COMPARISON OF TWO REVISIONS
# A revision that must be a drop-in for A0 keeps every pin's name, direction, layer and shapes, for example
# make compare-pins B=build/handoff/B0/oarlock.lef (A defaults to A0's abstract)
PINS_BASE ?= build/handoff/A0/oarlock.lef
PINS_DIR = build/compare_pins
compare-pins:
	@test -n "$(B)" || { echo "make compare-pins B=OTHER.lef [A=FIRST.lef]"; exit 2; }
	scripts/compare_pins $(or $(A),$(PINS_BASE)) $(B)

# A copy with one pin moved by one track must fail, naming that pin and no other
PINS_MOVED = disp_cmd[55]
compare-pins-bad:
	@test -f $(PINS_BASE) || { echo "compare-pins-bad: $(PINS_BASE) not found (make handoff, or PINS_BASE=...)"; exit 2; }
	@mkdir -p $(PINS_DIR)
	@python3 tests/cases/move_pin.py '$(PINS_MOVED)' $(PINS_BASE) $(PINS_DIR)/move_pin.lef || exit 2
	@status=0; scripts/compare_pins $(PINS_BASE) $(PINS_DIR)/move_pin.lef > $(PINS_DIR)/move_pin.txt 2>&1 || status=$$?; \
	cat $(PINS_DIR)/move_pin.txt; \
	named=$$(grep -c "^pin " $(PINS_DIR)/move_pin.txt); \
	if [ $$status -eq 1 ] && [ $$named -eq 1 ] && grep -qF 'pin $(PINS_MOVED):' $(PINS_DIR)/move_pin.txt; then \
	    echo "compare-pins-bad: fails as expected on $(PINS_MOVED)"; \
	else echo "compare-pins-bad: exit $$status with $$named pins named, expected 1 naming $(PINS_MOVED) alone"; exit 1; fi

# ECO WITH CELLS
# A spare buffer rewired as a hold delay on the routed database, as the metal-only respin will do it: only
# the three nets it touches may change. Then a net whose wire is taken off before the ECO's route is routed
# again, and the comparison must find it (exit 1).
ECO_SPARE_DIR := build/eco_spare
ECO_BAD_DIR := build/eco_wires_bad
.PHONY: eco-spare eco-wires-bad
eco-spare: $(FLOW_DIR)/eco.odb
	@mkdir -p $(ECO_SPARE_DIR)/reports
	@env FLOW_DIR=$(ECO_SPARE_DIR) ECO_EDITS=tests/cases/eco_spare/spare_104_hold.txt ECO_IN=$(FLOW_DIR)/eco.odb \
	    ECO_OUT=$(ECO_SPARE_DIR)/eco_spare.odb openroad -no_init -threads $(FLOW_THREADS) -exit flow/eco_cells_route.tcl \
	    > $(ECO_SPARE_DIR)/route.log 2>&1 || { tail -20 $(ECO_SPARE_DIR)/route.log; exit 1; }
	@scripts/compare_wires $(FLOW_DIR)/eco.odb $(ECO_SPARE_DIR)/eco_spare.odb \
	    --edited $(ECO_SPARE_DIR)/reports/eco_spare_nets.txt --report $(ECO_SPARE_DIR)/compare.txt
	@rm -f $(ECO_SPARE_DIR)/windows.txt
	@for db in $(ECO_SPARE_DIR)/eco_spare.odb $(FLOW_DIR)/eco.odb; do \
	    env FLOW_DIR=$(ECO_SPARE_DIR) ECO_DB=$$db ECO_NETS=$(ECO_SPARE_DIR)/reports/eco_spare_nets.txt \
	        ECO_WINDOWS=$(ECO_SPARE_DIR)/windows.txt ECO_MARKERS=$(ECO_SPARE_DIR)/markers_$$(basename $$db .odb).txt \
	        openroad -no_init -threads $(FLOW_THREADS) -exit flow/eco_cells_drc.tcl > $(ECO_SPARE_DIR)/drc.log 2>&1 \
	        || { tail -20 $(ECO_SPARE_DIR)/drc.log; exit 1; }; \
	done
	@env FLOW_DIR=$(ECO_SPARE_DIR) ECO_DB= ECO_MARKERS=$(ECO_SPARE_DIR)/markers_eco_spare.txt \
	    ECO_KNOWN=$(ECO_SPARE_DIR)/markers_eco.txt openroad -no_init -exit flow/eco_cells_drc.tcl \
	    > $(ECO_SPARE_DIR)/drc.log 2>&1; status=$$?; grep "^ECO:" $(ECO_SPARE_DIR)/drc.log; exit $$status

eco-wires-bad: $(FLOW_DIR)/eco_cells.odb
	@mkdir -p $(ECO_BAD_DIR)/reports
	@env ECO_IN=$(FLOW_DIR)/eco.odb ECO_NETS=$(FLOW_DIR)/reports/eco_cells_nets.txt ECO_CUT=$(ECO_BAD_DIR)/cut.odb \
	    openroad -no_init -exit tests/cases/eco_wires/cut_wire.tcl > $(ECO_BAD_DIR)/cut.log 2>&1 \
	    || { tail -20 $(ECO_BAD_DIR)/cut.log; exit 1; }
	@env FLOW_DIR=$(ECO_BAD_DIR) ECO_EDITS=$(FLOW_DIR)/reports/eco_cells_edits.txt ECO_IN=$(ECO_BAD_DIR)/cut.odb \
	    ECO_OUT=$(ECO_BAD_DIR)/eco_bad.odb openroad -no_init -threads $(FLOW_THREADS) -exit flow/eco_cells_route.tcl \
	    > $(ECO_BAD_DIR)/route.log 2>&1 || { tail -20 $(ECO_BAD_DIR)/route.log; exit 1; }
	@status=0; scripts/compare_wires $(FLOW_DIR)/eco.odb $(ECO_BAD_DIR)/eco_bad.odb \
	    --edited $(ECO_BAD_DIR)/reports/eco_bad_nets.txt > $(ECO_BAD_DIR)/compare.txt || status=$$?; \
	cut=$$(cat $(ECO_BAD_DIR)/cut.txt); \
	if [ $$status -eq 1 ] && grep -qF "net $$cut:" $(ECO_BAD_DIR)/compare.txt; then \
	    echo "eco-wires-bad: fails as expected on $$cut"; \
	else tail -5 $(ECO_BAD_DIR)/compare.txt; echo "eco-wires-bad: exit $$status, expected 1 naming $$cut"; exit 1; fi

# A0's database is built first. A0's sign-off and own checks then run in the background while A1 is built from
# A0's final database and judged with its own configuration, and the two GDS files are compared. The
# sub-makes are told not to remake A0's database (and the A1 checks after the build not to remake A1's), so
# that two makes side by side never refresh the same stage stamps and an ECO which failed once is not run
# again by each check. A0's output is printed after A1's.
A1_SIGNOFF_CONFIG := signoff/oarlock_a1.toml
SIGNOFF_JOBS ?= 7
A0_AS_BUILT = -o $(FLOW_DIR)/final.odb -o $(FLOW_DIR)/final.gds
A1_AS_BUILT = $(A0_AS_BUILT) -o $(A1_FLOW)/final.odb -o $(A1_FLOW)/final.gds
SIGNOFF_MAKE = $(MAKE) --no-print-directory

signoff-a0-a1: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/a0_failed.txt
	@( failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/oarlock || failed="$$failed signoff"; \
	$(SIGNOFF_MAKE) xcheck || failed="$$failed xcheck"; \
	$(SIGNOFF_MAKE) $(A0_AS_BUILT) scan-shift || failed="$$failed scan-shift"; \
	$(SIGNOFF_MAKE) $(A0_AS_BUILT) check-final || failed="$$failed check-final"; \
	$(SIGNOFF_MAKE) $(A0_AS_BUILT) check-reserve || failed="$$failed check-reserve"; \
	echo "$$failed" > $(SIGNOFF_OUT)/a0_failed.txt ) > $(SIGNOFF_OUT)/a0.log 2>&1 & a0_pid=$$!; \
	failed=""; \
	$(SIGNOFF_MAKE) $(A0_AS_BUILT) -k a1 a1-synth || failed="$$failed a1-build"; \
	signoff run $(A1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/oarlock_a1 || failed="$$failed signoff-a1"; \
	$(SIGNOFF_MAKE) a1-xcheck || failed="$$failed a1-xcheck"; \
	$(SIGNOFF_MAKE) $(A1_AS_BUILT) a1-scan-shift || failed="$$failed a1-scan-shift"; \
	$(SIGNOFF_MAKE) $(A1_AS_BUILT) a1-check-final || failed="$$failed a1-check-final"; \
	$(SIGNOFF_MAKE) $(A1_AS_BUILT) a1-timing || failed="$$failed a1-timing"; \
	$(SIGNOFF_MAKE) $(A1_AS_BUILT) a1-layers || failed="$$failed a1-layers"; \
	wait $$a0_pid; \
	echo "make signoff: A0"; cat $(SIGNOFF_OUT)/a0.log; \
	test -f $(SIGNOFF_OUT)/a0_failed.txt || failed="$$failed a0-checks"; \
	failed="$$(cat $(SIGNOFF_OUT)/a0_failed.txt 2>/dev/null)$$failed"; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: A0 and A1 passed"

# B0's stages up to routing run beside A0's and A1's build and sign-off. B0's detailed route, its ECO, final
# database and sign-off start once those are done: the route takes up to 29 GB, and beside A1's ECO route and
# A0's sign-off it ran the machine out of memory (runs/release-3.rst). B0's own checks come last, since the pin
# comparison reads A0's abstract. B0's output is printed after A0's and A1's.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/b0_status.txt
	@failed=""; \
	( $(SIGNOFF_MAKE) b0-preroute; echo $$? > $(SIGNOFF_OUT)/b0_status.txt ) > $(SIGNOFF_OUT)/b0.log 2>&1 & b0_pid=$$!; \
	$(SIGNOFF_MAKE) signoff-a0-a1 || failed="$$failed A0-A1"; \
	wait $$b0_pid; \
	echo "make signoff: B0"; cat $(SIGNOFF_OUT)/b0.log; \
	if [ "$$(cat $(SIGNOFF_OUT)/b0_status.txt 2>/dev/null)" = 0 ]; then \
	    $(SIGNOFF_MAKE) signoff-b0-run || failed="$$failed B0"; \
	else echo "make signoff: B0 build failed before routing"; failed="$$failed B0"; fi; \
	$(SIGNOFF_MAKE) $(A0_AS_BUILT) b0-checks || failed="$$failed B0-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: A0, A1 and B0 passed"
