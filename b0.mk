# SPEED GRADE B0
# B0 runs the flow inside a patched copy of the sources (scripts/b0_tree), so that A0's and A1's files and
# stage stamps stay as released. The copy is build/b0/src and the flow's work folder build/b0/flow.
B0_DIR ?= build/b0
B0_SRC = $(B0_DIR)/src
B0_FLOW = $(abspath $(B0_DIR))/flow
# B0_TRIAL names trial patches from b0/trials, for a build in a folder of its own (B0_DIR=build/b0-NAME)
B0_TRIAL ?=
B0_SOURCES = design.json flow.mk signoff/pending signoff/oarlock_b0.limits.toml eco/a1_rtl.patch eco/a1_bench.patch \
    $(wildcard b0/*.patch) $(B0_TRIAL) \
    $(shell find rtl tb models constraints flow scripts tests -type f -not -name '*.pyc')
B0_MAKE = $(MAKE) --no-print-directory -C $(B0_SRC) -f flow.mk FLOW_DIR=$(B0_FLOW) FLOW_THREADS=$(FLOW_THREADS)
B0_SIGNOFF_CONFIG := signoff/oarlock_b0.toml

.PHONY: b0-src b0-flow b0-synth b0-place b0-cts b0-grt b0 b0-bench b0-xcheck b0-scan-shift b0-check-final signoff-b0 \
    signoff-b0-run b0-checks
b0-src: $(B0_DIR)/design.json

$(B0_DIR)/design.json: scripts/b0_tree $(B0_SOURCES)
	@echo "b0: copy and patch"
	@scripts/b0_tree $(B0_DIR) $(B0_TRIAL)

# Any target of flow.mk in B0's folder, for example make b0-flow B0_TARGET=grt
B0_TARGET ?= gds
b0-flow: $(B0_DIR)/design.json
	@$(B0_MAKE) $(B0_TARGET)

b0-synth b0-place b0-cts b0-grt: b0-%: $(B0_DIR)/design.json
	@$(B0_MAKE) $(subst cts,cts_hold,$*)

b0: $(B0_DIR)/design.json
	@$(B0_MAKE) gds

# Every stage that the detailed route reads
.PHONY: b0-preroute
b0-preroute: $(B0_DIR)/design.json
	@$(B0_MAKE) $(B0_FLOW)/port_hold.odb $(B0_FLOW)/port_hold.timing

# BENCH AND OWN CHECKS
B0_CHECKS = b0-xcheck b0-scan-shift b0-check-final b0-pins
b0-bench: $(B0_DIR)/design.json
	signoff run $(B0_SIGNOFF_CONFIG) -j $(FUNCTION_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/b0_bench

b0-xcheck: $(B0_DIR)/design.json
	XCHECK_RTL=$(B0_SRC)/rtl XCHECK_OUT=$(B0_DIR)/xcheck scripts/xcheck

b0-scan-shift:
	scripts/scan_shift $(B0_FLOW)/final.v

b0-check-final:
	cd $(B0_SRC) && CHECK_DB=$(B0_FLOW)/final.odb openroad -no_init -exit scripts/check_floorplan.tcl

# STAGING PLAN AGAINST THE FROZEN RTL
# Bounded check from reset that b0/staging.patch leaves every output and SRAM pin of staging as it was
.PHONY: b0-equiv
b0-equiv: $(B0_DIR)/design.json
	sby -f -d $(B0_DIR)/equiv tests/staging_retime_equiv.sby

# A0'S DATABASE AT B0'S PERIOD
# Setup endpoints that fail at 937.5 ps by unit, and those within MARGIN_BAND_PS of failing (default
# A0's placed database; MARGIN_SPEF=... times a routed one on its parasitics)
MARGIN_DB ?= $(abspath $(FLOW_DIR))/place.odb
MARGIN_BAND_PS ?= 20
.PHONY: b0-margin
b0-margin: $(B0_DIR)/design.json
	@mkdir -p $(B0_DIR)/margin
	@cd $(B0_SRC) && FLOW_DIR=$(abspath $(B0_DIR))/margin MARGIN_DB=$(MARGIN_DB) MARGIN_BAND_PS=$(MARGIN_BAND_PS) \
	    MARGIN_SPEF=$(MARGIN_SPEF) openroad -no_init -threads $(FLOW_THREADS) -exit scripts/period_margin.tcl \
	    > $(abspath $(B0_DIR))/margin/margin.log 2>&1 || { tail -20 $(abspath $(B0_DIR))/margin/margin.log; exit 1; }
	@sed -n '/^MARGIN/,$$p' $(B0_DIR)/margin/margin.log | tee $(B0_DIR)/margin/margin.txt

# HAND-OFF VIEWS
# Written and checked inside the copy, so that the views take B0's constraints
B0_HANDOFF_DIR = $(abspath build/handoff/B0)
B0_HANDOFF = HANDOFF_REVISION=B0 HANDOFF_DB=$(B0_FLOW)/final.odb HANDOFF_DIR=$(B0_HANDOFF_DIR)
.PHONY: handoff-B0 check-handoff-B0 b0-pins
handoff-B0: $(B0_DIR)/design.json
	@$(B0_MAKE) $(B0_HANDOFF) handoff-revision

check-handoff-B0: $(B0_DIR)/design.json
	@$(B0_MAKE) -k $(B0_HANDOFF) check-handoff

# Every pin of B0's abstract against A0's
b0-pins: $(B0_DIR)/design.json
	@$(MAKE) --no-print-directory $(PINS_BASE)
	@$(B0_MAKE) $(B0_HANDOFF) $(B0_HANDOFF_DIR)/oarlock.lef
	scripts/compare_pins $(PINS_BASE) $(B0_HANDOFF_DIR)/oarlock.lef

# SIGN-OFF
# B0's database and the sign-off command on it (signoff-b0-run), then the project's own checks on it
# (b0-checks). Every check runs even when an earlier one fails, and the target fails if any did. make signoff
# runs b0-preroute beside A0's and A1's build and sign-off, and the rest after them.
signoff-b0: signoff-b0-run
	@$(MAKE) --no-print-directory b0-checks

signoff-b0-run:
	@$(MAKE) --no-print-directory b0 || { echo "make signoff: B0 build failed"; exit 1; }
	@signoff run $(B0_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/oarlock_b0 \
	    || { echo "make signoff: B0 failed: signoff-b0"; exit 1; }

b0-checks:
	@failed=""; \
	for check in $(B0_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: B0 failed:$$failed"; exit 1; fi; \
	echo "make signoff: B0 passed"
