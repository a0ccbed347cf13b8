SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/oarlock.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=                        # --record renews runs/signoff.csv

.PHONY: all ci function early xcheck scan-shift check-final check-reserve check-reserve-bad signoff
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

signoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/oarlock || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory check-final || failed="$$failed check-final"; \
	$(MAKE) --no-print-directory check-reserve || failed="$$failed check-reserve"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
