SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/oarlock.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=                        # --record renews runs/signoff.csv

.PHONY: all ci function early xcheck bench-sizes scan-shift check-final check-reserve check-reserve-bad signoff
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

# POOL SIZES
# The workload and rates runs at 32 and 64 wait slots, with the figures side by side. Not part of CI.
bench-sizes:
	scripts/bench_sizes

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

signoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/oarlock || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory check-final || failed="$$failed check-final"; \
	$(MAKE) --no-print-directory check-reserve || failed="$$failed check-reserve"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
