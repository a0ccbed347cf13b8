FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
FLOW_DESIGN ?= design.json
FLOW_VERILOG ?= $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(FLOW_DESIGN) 2>/dev/null)

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(abspath $(FLOW_DIR))/orfs NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(abspath $(FLOW_VERILOG))"
FLOW_ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/oarlock/base
FLOW_OPENROAD = env FLOW_DIR=$(FLOW_DIR) openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_GUI = env FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(FLOW_THREADS) -gui -exit
FLOW_TIME = /usr/bin/time -f "$(1) %e s" -a -o $(FLOW_DIR)/logs/times.txt

FLOW_COMMON = flow/common.tcl flow/settings.tcl
FLOW_SDC = constraints/oarlock_func.sdc constraints/oarlock_shift.sdc constraints/oarlock_common.sdc

# HASH STAMPS
# A stamp is rewritten only when the content of its inputs has changed, so a stage reruns on a new
# script, setting, constraint or upstream database and never on a file date alone.
define flow_stamp
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage script. A failed stage leaves no database behind.
define flow_stage
	@echo "flow: $(1)"
	@$(call FLOW_TIME,$(1)) $(FLOW_OPENROAD) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$(1).log; rm -f $(FLOW_DIR)/$(1).odb; exit 1; }
endef

# Constraint checks and timing of a placed database in both modes
define flow_timing
	@for mode in func shift; do \
	    echo "flow: $(1) $$mode"; \
	    FLOW_STAGE=$(1) FLOW_MODE=$$mode $(call FLOW_TIME,$(1)_$$mode) $(FLOW_OPENROAD) flow/check_timing.tcl \
	        > $(FLOW_DIR)/logs/$(1)_$$mode.log 2>&1 \
	        || { grep -v "^  " $(FLOW_DIR)/logs/$(1)_$$mode.log | tail -20; rm -f $@; exit 1; }; \
	    cat $(FLOW_DIR)/reports/$(1)_$$mode.txt; \
	done
	@cp $(FLOW_DIR)/$(1)_timing.hash $@
endef

.PHONY: flow-force
flow-force:

# SYNTHESIS
$(FLOW_DIR)/synth.hash: flow/config.mk $(FLOW_SDC) $(FLOW_DESIGN) $(FLOW_VERILOG) flow-force
	$(flow_stamp)

$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.hash
	@echo "flow: synth"
	@$(FLOW_ORFS) clean_synth > $(FLOW_DIR)/logs/synth.log 2>&1
	@$(call FLOW_TIME,synth) $(FLOW_ORFS) synth >> $(FLOW_DIR)/logs/synth.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/synth.log; exit 1; }
	@cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	@cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@

# FLOORPLAN TO PLACEMENT
$(FLOW_DIR)/floorplan.hash: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/synth.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(call flow_stage,floorplan)

$(FLOW_DIR)/taps.hash: flow/taps.tcl $(FLOW_COMMON) $(FLOW_DIR)/floorplan.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/taps.odb: $(FLOW_DIR)/taps.hash
	$(call flow_stage,taps)

$(FLOW_DIR)/pdn.hash: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/taps.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	$(call flow_stage,pdn)

$(FLOW_DIR)/scan_swap.hash: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_DIR)/pdn.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/scan_swap.hash
	$(call flow_stage,scan_swap)

$(FLOW_DIR)/global_place.hash: flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/scan_swap.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.hash
	$(call flow_stage,global_place)

$(FLOW_DIR)/global_place_timing.hash: flow/check_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/global_place.odb \
        flow-force
	$(flow_stamp)
$(FLOW_DIR)/global_place.timing: $(FLOW_DIR)/global_place_timing.hash
	$(call flow_timing,global_place)

$(FLOW_DIR)/spares.hash: flow/spares.tcl $(FLOW_COMMON) $(FLOW_DIR)/global_place.odb $(FLOW_DIR)/global_place.timing \
        flow-force
	$(flow_stamp)
$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/spares.hash
	$(call flow_stage,spares)

$(FLOW_DIR)/scan_stitch.hash: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/spares.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/scan_stitch.hash
	$(call flow_stage,scan_stitch)

$(FLOW_DIR)/repair.hash: flow/repair.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/scan_stitch.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/repair.hash
	$(call flow_stage,repair)

$(FLOW_DIR)/place.hash: flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/repair.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash
	$(call flow_stage,place)

$(FLOW_DIR)/place_timing.hash: flow/check_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/place.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/place.timing: $(FLOW_DIR)/place_timing.hash
	$(call flow_timing,place)

# REPORTS AFTER PLACEMENT
$(FLOW_DIR)/congestion.hash: flow/congestion.tcl $(FLOW_COMMON) $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.timing flow-force
	$(flow_stamp)
$(FLOW_DIR)/reports/congestion.rpt: $(FLOW_DIR)/congestion.hash
	@echo "flow: congestion"
	@$(call FLOW_TIME,congestion) $(FLOW_GUI) flow/congestion.tcl > $(FLOW_DIR)/logs/congestion.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/congestion.log; rm -f $@; exit 1; }

FLOW_STAGES = synth floorplan taps pdn scan_swap spares scan_stitch repair
.PHONY: $(FLOW_STAGES) global_place place congestion check-floorplan
$(foreach stage,$(FLOW_STAGES),$(eval $(stage): $(FLOW_DIR)/$(stage).odb))
global_place: $(FLOW_DIR)/global_place.odb $(FLOW_DIR)/global_place.timing
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.timing
congestion: $(FLOW_DIR)/reports/congestion.rpt

CHECK_DB ?= $(FLOW_DIR)/place.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/check_floorplan.tcl
