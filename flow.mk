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
FLOW_LATE = $(FLOW_COMMON) flow/settings_route.tcl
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

$(FLOW_DIR)/spares.hash: flow/spares.tcl $(FLOW_COMMON) $(FLOW_DIR)/global_place.odb flow-force \
        | $(FLOW_DIR)/global_place.timing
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

# CLOCK TREE AND ROUTING
$(FLOW_DIR)/cts.hash: flow/cts.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_DIR)/place.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	$(call flow_stage,cts)

$(FLOW_DIR)/scan_order.hash: flow/scan_order.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_DIR)/cts.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/scan_order.odb: $(FLOW_DIR)/scan_order.hash
	$(call flow_stage,scan_order)

$(FLOW_DIR)/cts_repair.hash: flow/cts_repair.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_DIR)/scan_order.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/cts_repair.odb: $(FLOW_DIR)/cts_repair.hash
	$(call flow_stage,cts_repair)

$(FLOW_DIR)/cts_hold.hash: flow/cts_hold.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_DIR)/cts_repair.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/cts_hold.odb: $(FLOW_DIR)/cts_hold.hash
	$(call flow_stage,cts_hold)

$(FLOW_DIR)/cts_hold_timing.hash: flow/check_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/cts_hold.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/cts_hold.timing: $(FLOW_DIR)/cts_hold_timing.hash
	$(call flow_timing,cts_hold)

$(FLOW_DIR)/grt.hash: flow/grt.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_DIR)/cts_hold.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.hash
	$(call flow_stage,grt)

$(FLOW_DIR)/grt_timing.hash: flow/check_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/grt.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/grt.timing: $(FLOW_DIR)/grt_timing.hash
	$(call flow_timing,grt)

$(FLOW_DIR)/grt_hold.hash: flow/grt_hold.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_DIR)/grt.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/grt_hold.odb: $(FLOW_DIR)/grt_hold.hash
	$(call flow_stage,grt_hold)

$(FLOW_DIR)/route.hash: flow/route.tcl $(FLOW_LATE) $(FLOW_DIR)/grt_hold.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash
	$(call flow_stage,route)

$(FLOW_DIR)/route_timing.hash: flow/check_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/route.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/route.timing: $(FLOW_DIR)/route_timing.hash
	$(call flow_timing,route)

# ECO ON THE ROUTED DATABASE
# Slew, hold and setup repaired on the extracted wires, with only the changed nets routed again
$(FLOW_DIR)/eco.hash: flow/eco.tcl flow/eco_apply.tcl $(FLOW_LATE) $(FLOW_DIR)/route.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.hash
	$(call flow_stage,eco)

$(FLOW_DIR)/eco_timing.hash: flow/check_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/eco.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/eco.timing: $(FLOW_DIR)/eco_timing.hash
	$(call flow_timing,eco)

# ECO WITH CELLS
# Hold buffers and repeaters chosen on sign-off's parasitics of the previous final database (CORNER stands
# for SS and FF), placed with every other cell locked, and only the changed nets routed. Without a SPEF of
# these wires the stage extracts its own. The SPEF is no input of the stamp: the flow's own extraction of
# the same wires equals it (runs/eco-1.rst), and each sign-off run would start the stage again.
FLOW_SPEF ?= $(SIGNOFF_OUT)/oarlock/parasitics/CORNER.spef
export FLOW_SPEF
FLOW_ECO_CELLS = flow/eco_cells.tcl flow/eco_cells_route.tcl flow/eco_cells_drc.tcl flow/eco_cells_timing.tcl \
    scripts/compare_wires

$(FLOW_DIR)/eco_cells.hash: $(FLOW_ECO_CELLS) $(FLOW_LATE) $(FLOW_SDC) $(FLOW_DIR)/eco.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/eco_cells.odb: $(FLOW_DIR)/eco_cells.hash
	$(call flow_stage,eco_cells)

# FINAL DATABASE AND GDS
# The database of the ECO with cells is the final one. The GDS is streamed by KLayout from its DEF and the
# cell libraries' GDS. The macros have no layout in the kit, so their cells stay empty.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_CELL_GDS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/final.hash: flow/final.tcl $(FLOW_LATE) $(FLOW_DIR)/eco_cells.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.hash
	$(call flow_stage,final)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	@echo "flow: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --output $(FLOW_DIR)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(abspath $(FLOW_DIR)) \
	    > $(FLOW_DIR)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' $(call FLOW_TIME,gds) klayout -zz -rd design_name=oarlock \
	    -rd in_def=$(abspath $(FLOW_DIR))/final.def -rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$(FLOW_DIR)/final.new.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@mv $(FLOW_DIR)/final.new.gds $@

# HAND-OFF VIEWS
# Netlist, abstract LEF, SDC by mode, and SPEF and a Liberty timing view for each corner, from the final
# database. The GDS is built above.
$(FLOW_DIR)/handoff/oarlock_FF.lib: flow/handoff.tcl $(FLOW_DIR)/final.odb
	@echo "flow: handoff FF"
	@HANDOFF_CORNER=FF $(FLOW_OPENROAD) flow/handoff.tcl > $(FLOW_DIR)/logs/handoff_FF.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/handoff_FF.log; exit 1; }
$(FLOW_DIR)/handoff/oarlock_SS.lib: flow/handoff.tcl $(FLOW_DIR)/final.odb
	@echo "flow: handoff SS"
	@HANDOFF_CORNER=SS $(FLOW_OPENROAD) flow/handoff.tcl > $(FLOW_DIR)/logs/handoff_SS.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/handoff_SS.log; exit 1; }

# REPORTS AFTER PLACEMENT
$(FLOW_DIR)/congestion.hash: flow/congestion.tcl $(FLOW_COMMON) $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.timing flow-force
	$(flow_stamp)
# The router writes its report only where a global cell overflows, so the target is touched after it
$(FLOW_DIR)/reports/congestion.rpt: $(FLOW_DIR)/congestion.hash
	@echo "flow: congestion"
	@$(call FLOW_TIME,congestion) $(FLOW_GUI) flow/congestion.tcl > $(FLOW_DIR)/logs/congestion.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/congestion.log; rm -f $@; exit 1; }
	@touch $@

FLOW_STAGES = synth floorplan taps pdn scan_swap spares scan_stitch repair cts scan_order cts_repair grt_hold route eco eco_cells \
    final
.PHONY: $(FLOW_STAGES) global_place place cts_hold grt gds handoff congestion check-floorplan picture pictures
$(foreach stage,$(FLOW_STAGES),$(eval $(stage): $(FLOW_DIR)/$(stage).odb))
global_place: $(FLOW_DIR)/global_place.odb $(FLOW_DIR)/global_place.timing
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.timing
cts_hold: $(FLOW_DIR)/cts_hold.odb $(FLOW_DIR)/cts_hold.timing
grt: $(FLOW_DIR)/grt.odb $(FLOW_DIR)/grt.timing
gds: $(FLOW_DIR)/final.gds
handoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/handoff/oarlock_SS.lib $(FLOW_DIR)/handoff/oarlock_FF.lib
congestion: $(FLOW_DIR)/reports/congestion.rpt

CHECK_DB ?= $(FLOW_DIR)/place.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/check_floorplan.tcl

# PICTURE OF THE ROUTED DATABASE
$(FLOW_DIR)/reports/eco.png: flow/picture.tcl $(FLOW_DIR)/eco.odb
	@echo "flow: picture"
	@env FLOW_STAGE=eco $(FLOW_GUI) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/picture.log; rm -f $@; exit 1; }
picture: $(FLOW_DIR)/reports/eco.png

# The committed pictures of a run in doc/img, scaled down with ImageMagick
PICTURE_RUN ?= signoff-2
pictures: $(FLOW_DIR)/reports/eco.png $(FLOW_DIR)/reports/congestion.rpt
	convert $(FLOW_DIR)/reports/eco.png -colors 128 doc/img/$(PICTURE_RUN)_route.png
	convert $(FLOW_DIR)/reports/congestion.png -resize 1600x -colors 128 doc/img/$(PICTURE_RUN)_congestion.png
	convert $(FLOW_DIR)/reports/layout.png -resize 1600x -colors 128 doc/img/$(PICTURE_RUN)_place.png
