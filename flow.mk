FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 14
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
	@$(call FLOW_TIME,$(1)) $(if $(2),$(subst -threads $(FLOW_THREADS),-threads $(2),$(FLOW_OPENROAD)),$(FLOW_OPENROAD)) \
	    flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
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

$(FLOW_DIR)/scan_enable.hash: flow/scan_enable.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_DIR)/scan_order.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/scan_enable.odb: $(FLOW_DIR)/scan_enable.hash
	$(call flow_stage,scan_enable)

$(FLOW_DIR)/cts_repair.hash: flow/cts_repair.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_DIR)/scan_enable.odb flow-force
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

$(FLOW_DIR)/port_hold.hash: flow/port_hold.tcl $(FLOW_LATE) $(FLOW_SDC) $(FLOW_DIR)/grt_hold.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/port_hold.odb: $(FLOW_DIR)/port_hold.hash
	$(call flow_stage,port_hold)

$(FLOW_DIR)/port_hold_timing.hash: flow/check_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/port_hold.odb flow-force
	$(flow_stamp)
$(FLOW_DIR)/port_hold.timing: $(FLOW_DIR)/port_hold_timing.hash
	$(call flow_timing,port_hold)

$(FLOW_DIR)/route.hash: flow/route.tcl $(FLOW_LATE) $(FLOW_DIR)/port_hold.odb flow-force \
        | $(FLOW_DIR)/port_hold.timing
	$(flow_stamp)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash
	$(call flow_stage,route,$(ROUTE_THREADS))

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
# Hold buffers and repeaters chosen on the routed wires of the flavour ECO's database, timed in func and
# shift at SS and FF, placed with every other cell locked, and only the changed nets routed. The flavour
# ECO times func alone, and a scan input's hold in shift (-10.6 ps at FF on scan_in[15], signoff-7) was
# seen only by sign-off. The stage extracts the routed wires itself; FLOW_SPEF=<folder>/CORNER.spef
# (CORNER stands for SS and FF) may name sign-off's parasitics of these same wires instead, and is no
# input of the stamp, since the flow's own extraction of the same wires equals it (runs/eco-1.rst).
FLOW_SPEF ?=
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

# GDS of the final database in folder $(1)
define flow_gds
	@echo "flow: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --output $(1)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(abspath $(1)) \
	    > $(1)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "gds %e s" -a -o $(1)/logs/times.txt klayout -zz -rd design_name=oarlock \
	    -rd in_def=$(abspath $(1))/final.def -rd in_files="$(FLOW_CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$(1)/final.new.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	@mv $(1)/final.new.gds $(1)/final.gds
endef

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(call flow_gds,$(FLOW_DIR))

# HAND-OFF VIEWS
# GDS, netlist, abstract LEF, SDC for each mode, and for each corner the SPEF and Liberty timing views of
# both modes (late and early delays), for A0 from the flow's final database and for A1 from the respin's,
# each revision in its own folder. One revision alone is written by make handoff-revision HANDOFF_REVISION=A1
# HANDOFF_DB=build/a1/flow/final.odb
HANDOFF_DB_A0 = $(FLOW_DIR)/final.odb
HANDOFF_DB_A1 = $(A1_FLOW)/final.odb

# The revisions are written one after the other, since two makes side by side would both refresh the stamps
# of A0's stages. HANDOFF_AS_BUILT=1 takes each final database and GDS as they are, for a build folder that
# holds them without the stages' stamps; the sub-makes would otherwise build the flow again from synthesis.
.PHONY: handoff-revision handoff-A0 handoff-A1
handoff:
	@$(MAKE) --no-print-directory handoff-A0
	@$(MAKE) --no-print-directory handoff-A1

handoff-A0 handoff-A1: handoff-%:
	@$(MAKE) --no-print-directory $(if $(HANDOFF_AS_BUILT),-o $(HANDOFF_DB_$*) -o $(HANDOFF_DB_$*:.odb=.gds)) \
	    handoff-revision HANDOFF_REVISION=$* HANDOFF_DB=$(HANDOFF_DB_$*) \
	    HANDOFF_GDS=$(HANDOFF_DB_$*:.odb=.gds) HANDOFF_DIR=build/handoff/$*

HANDOFF_REVISION ?= A0
HANDOFF_DB ?= $(FLOW_DIR)/final.odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_DIR ?= build/handoff/$(HANDOFF_REVISION)
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
# The func views keep the names they had before the shift views, oarlock_<corner>.lib; the shift views are
# oarlock_shift_<corner>.lib
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),oarlock_$(corner) oarlock_shift_$(corner))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/oarlock,.gds .v .lef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)) $(foreach lib,$(HANDOFF_LIBS),$(HANDOFF_DIR)/$(lib).lib \
    $(HANDOFF_DIR)/$(lib)_min.lib)
HANDOFF_OPENROAD = env FLOW_DIR=$(FLOW_DIR) HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(HANDOFF_DIR) \
    openroad -no_init -threads $(HANDOFF_THREADS) -exit

# Run one session of the hand-off. A failed session leaves no view behind.
define handoff_session
	@echo "handoff: $(1)"
	@mkdir -p $(HANDOFF_DIR)/logs
	@$(2) /usr/bin/time -f "$(1) %e s %M kB" -a -o $(HANDOFF_DIR)/logs/times.txt $(HANDOFF_OPENROAD) \
	    flow/$(3).tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(1).log; rm -f $@; exit 1; }
endef

$(HANDOFF_DIR)/oarlock.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/oarlock.lef $(HANDOFF_DIR)/oarlock.v &: flow/handoff_abstract.tcl $(FLOW_COMMON) $(HANDOFF_DB)
	$(call handoff_session,abstract,,handoff_abstract)

# The kit's extraction rules hold a single process corner, so the wires are the same at every corner and
# the TT and FF files are copies of the one extraction.
$(HANDOFF_DIR)/oarlock_SS.spef: flow/handoff_spef.tcl $(FLOW_COMMON) $(HANDOFF_DB)
	$(call handoff_session,spef,,handoff_spef)
$(HANDOFF_DIR)/oarlock_TT.spef $(HANDOFF_DIR)/oarlock_FF.spef: $(HANDOFF_DIR)/oarlock_SS.spef
	cp $< $@

# Each session writes one mode's view at one corner for late (max) delays and the one for early (min)
# delays beside it: $(1) the view, $(2) the corner, $(3) the mode
define handoff_lib_rule
$(HANDOFF_DIR)/$(1).lib $(HANDOFF_DIR)/$(1)_min.lib &: flow/handoff.tcl $(FLOW_COMMON) $(FLOW_SDC) \
    $(HANDOFF_DIR)/oarlock_$(2).spef
	$$(call handoff_session,lib_$(patsubst oarlock_%,%,$(1)),HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3),handoff)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib_rule,oarlock_$(corner),$(corner),func)) \
    $(eval $(call handoff_lib_rule,oarlock_shift_$(corner),$(corner),shift)))

$(HANDOFF_DIR)/oarlock_%.sdc: flow/handoff_sdc.tcl $(FLOW_COMMON) $(FLOW_SDC) $(HANDOFF_DIR)/oarlock_SS.spef
	$(call handoff_session,sdc_$*,HANDOFF_MODE=$*,handoff_sdc)

# HAND-OFF CHECKS
# The LEF against the layout, flat timing of the netlist, SPEF and SDC as a top would read them, and the
# timing views of each mode against that flat timing (view_* sessions take the constraints the views were
# written under). The checks read the views that are there and build nothing.
HANDOFF_FLAT = func_SS func_FF shift_SS $(foreach mode,$(HANDOFF_MODES),view_$(mode)_SS view_$(mode)_FF)
HANDOFF_CHECKS = abstract $(addprefix flat_,$(HANDOFF_FLAT)) $(addprefix model_,$(HANDOFF_MODES))
.PHONY: check-handoff $(addprefix check-handoff-,$(HANDOFF_CHECKS))
check-handoff: $(addprefix check-handoff-,$(HANDOFF_CHECKS))

check-handoff-abstract:
	@mkdir -p $(HANDOFF_DIR)/check
	@$(HANDOFF_OPENROAD) scripts/check_handoff_abstract.tcl > $(HANDOFF_DIR)/check/abstract.txt 2>&1; \
	    status=$$?; grep -E "^(lef|FAIL|ABSTRACT)" $(HANDOFF_DIR)/check/abstract.txt; exit $$status

$(addprefix check-handoff-flat_,$(HANDOFF_FLAT)): check-handoff-flat_%:
	@mkdir -p $(HANDOFF_DIR)/check
	@set -- $(subst _, ,$*); view=0; if [ $$1 = view ]; then view=1; shift; fi; mode=$$1; corner=$$2; \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view \
	    sta -no_init -exit scripts/check_handoff_flat.tcl > $(HANDOFF_DIR)/check/flat_$*.txt 2>&1; \
	    status=$$?; grep -E "^(flat|FAIL|FLAT)" $(HANDOFF_DIR)/check/flat_$*.txt; exit $$status

$(addprefix check-handoff-model_,$(HANDOFF_MODES)): check-handoff-model_%: check-handoff-flat_view_%_SS \
    check-handoff-flat_view_%_FF
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* sta -no_init -exit scripts/check_handoff_model.tcl \
	    > $(HANDOFF_DIR)/check/model_$*.txt 2>&1; \
	    status=$$?; grep -E "^(model|FAIL|MODEL)" $(HANDOFF_DIR)/check/model_$*.txt; exit $$status

# BAD VIEWS
# Each case is a folder of links to the revision's views and flat results with one view replaced by a
# corrupted copy, and the model check of its mode must fail on it (exit 1) naming the port. The flat
# results come from make check-handoff; without them the target fails.
HANDOFF_BAD = setup_30ps hold_30ps shift_is_func
HANDOFF_BAD_DIR = $(HANDOFF_DIR)/bad
HANDOFF_BAD_FLAT = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,flat_view_$(mode)_$(corner).arrivals \
    flat_view_$(mode)_$(corner)_20fF.arrivals flat_view_$(mode)_$(corner).inputs))
.PHONY: check-handoff-bad $(addprefix check-handoff-bad-,$(HANDOFF_BAD))
check-handoff-bad: $(addprefix check-handoff-bad-,$(HANDOFF_BAD))

define handoff_bad_folder
	@for file in $(HANDOFF_BAD_FLAT); do test -s $(HANDOFF_DIR)/check/$$file \
	    || { echo "check-handoff-bad: $(HANDOFF_DIR)/check/$$file is missing (make check-handoff)"; exit 2; }; done
	@rm -rf $(HANDOFF_BAD_DIR)/$(1)
	@mkdir -p $(HANDOFF_BAD_DIR)/$(1)/check
	@ln -s $(abspath $(HANDOFF_DIR))/oarlock.v $(abspath $(HANDOFF_DIR))/oarlock_*.lib $(abspath $(HANDOFF_DIR))/oarlock_*.sdc \
	    $(HANDOFF_BAD_DIR)/$(1)/
	@ln -s $(addprefix $(abspath $(HANDOFF_DIR))/check/,$(HANDOFF_BAD_FLAT)) $(HANDOFF_BAD_DIR)/$(1)/check/
endef

define handoff_bad_check
	@status=0; HANDOFF_DIR=$(HANDOFF_BAD_DIR)/$(1) HANDOFF_MODE=$(2) sta -no_init -exit scripts/check_handoff_model.tcl \
	    > $(HANDOFF_BAD_DIR)/$(1)/model.txt 2>&1 || status=$$?; \
	grep "^FAIL" $(HANDOFF_BAD_DIR)/$(1)/model.txt | head -4; \
	if [ $$status -eq 1 ] && grep "^FAIL" $(HANDOFF_BAD_DIR)/$(1)/model.txt | grep -qF '$(3)'; then \
	    echo "handoff-bad $(1): fails as expected on $(3)"; \
	else tail -5 $(HANDOFF_BAD_DIR)/$(1)/model.txt; echo "handoff-bad $(1): exit $$status, expected 1 naming $(3)"; exit 1; fi
endef

# One input's setup arc 30 ps late in the func view for SS
check-handoff-bad-setup_30ps:
	$(call handoff_bad_folder,setup_30ps)
	@python3 tests/cases/view_edits.py arc $(HANDOFF_DIR)/oarlock_SS.lib $(HANDOFF_BAD_DIR)/setup_30ps/oarlock_SS.lib \
	    'axi_rdata[93]' setup_rising 30
	$(call handoff_bad_check,setup_30ps,func,axi_rdata[93])

# One scan input's hold arc 30 ps longer in the shift view for early delays at FF
check-handoff-bad-hold_30ps:
	$(call handoff_bad_folder,hold_30ps)
	@python3 tests/cases/view_edits.py arc $(HANDOFF_DIR)/oarlock_shift_FF_min.lib \
	    $(HANDOFF_BAD_DIR)/hold_30ps/oarlock_shift_FF_min.lib 'scan_in[5]' hold_rising 30
	$(call handoff_bad_check,hold_30ps,shift,scan_in[5])

# Every shift view replaced by the func view of its corner under the shift view's name
check-handoff-bad-shift_is_func:
	$(call handoff_bad_folder,shift_is_func)
	@for corner in $(HANDOFF_CORNERS); do for suffix in "" _min; do \
	    python3 tests/cases/view_edits.py rename $(HANDOFF_DIR)/oarlock_$$corner$$suffix.lib \
	        $(HANDOFF_BAD_DIR)/shift_is_func/oarlock_shift_$$corner$$suffix.lib oarlock_shift_$$corner$$suffix || exit 2; \
	done; done
	$(call handoff_bad_check,shift_is_func,shift,scan_out)

# REPORTS AFTER PLACEMENT
$(FLOW_DIR)/congestion.hash: flow/congestion.tcl $(FLOW_COMMON) $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.timing flow-force
	$(flow_stamp)
# The router writes its report only where a global cell overflows, so the target is touched after it
$(FLOW_DIR)/reports/congestion.rpt: $(FLOW_DIR)/congestion.hash
	@echo "flow: congestion"
	@$(call FLOW_TIME,congestion) $(FLOW_GUI) flow/congestion.tcl > $(FLOW_DIR)/logs/congestion.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/congestion.log; rm -f $@; exit 1; }
	@touch $@

FLOW_STAGES = synth floorplan taps pdn scan_swap spares scan_stitch repair cts scan_order scan_enable cts_repair grt_hold \
    port_hold route eco eco_cells final
.PHONY: $(FLOW_STAGES) global_place place cts_hold grt gds handoff congestion check-floorplan picture pictures unit-map
$(foreach stage,$(FLOW_STAGES),$(eval $(stage): $(FLOW_DIR)/$(stage).odb))
global_place: $(FLOW_DIR)/global_place.odb $(FLOW_DIR)/global_place.timing
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.timing
cts_hold: $(FLOW_DIR)/cts_hold.odb $(FLOW_DIR)/cts_hold.timing
grt: $(FLOW_DIR)/grt.odb $(FLOW_DIR)/grt.timing
gds: $(FLOW_DIR)/final.gds
handoff-revision: $(HANDOFF_VIEWS)
congestion: $(FLOW_DIR)/reports/congestion.rpt

CHECK_DB ?= $(FLOW_DIR)/place.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/check_floorplan.tcl

# Each bad case is made from CHECK_DB and must fail the check (exit 1)
FLOORPLAN_BAD := rotate_macro tall_die spare_gap
.PHONY: check-floorplan-bad
check-floorplan-bad: $(CHECK_DB)
	@mkdir -p $(FLOW_DIR)/tests
	@for case in $(FLOORPLAN_BAD); do \
	    CHECK_SOURCE=$(CHECK_DB) CHECK_TARGET=$(FLOW_DIR)/tests/$$case.odb openroad -no_init -exit tests/cases/$$case.tcl \
	        > $(FLOW_DIR)/tests/$$case.log 2>&1 || { tail -5 $(FLOW_DIR)/tests/$$case.log; exit 1; }; \
	    status=0; CHECK_DB=$(FLOW_DIR)/tests/$$case.odb CHECK_STAGE=$(basename $(notdir $(CHECK_DB))) \
	        openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/tests/$$case.txt 2>&1 || status=$$?; \
	    grep "^FAIL" $(FLOW_DIR)/tests/$$case.txt; \
	    if [ $$status -eq 1 ]; then echo "floorplan-bad $$case: fails as expected"; \
	    else echo "floorplan-bad $$case: exit $$status, expected 1"; exit 1; fi; \
	done

# PICTURE OF THE ROUTED DATABASE
$(FLOW_DIR)/reports/eco.png: flow/picture.tcl $(FLOW_DIR)/eco.odb
	@echo "flow: picture"
	@env FLOW_STAGE=eco $(FLOW_GUI) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/picture.log; rm -f $@; exit 1; }
picture: $(FLOW_DIR)/reports/eco.png

# Cells coloured by unit on the final database, with macros, straps and pins
$(FLOW_DIR)/reports/unit_map.png: flow/unit_map.tcl $(FLOW_DIR)/final.odb
	@echo "flow: unit map"
	@env FLOW_STAGE=final $(FLOW_GUI) flow/unit_map.tcl > $(FLOW_DIR)/logs/unit_map.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/unit_map.log; rm -f $@; exit 1; }
unit-map: $(FLOW_DIR)/reports/unit_map.png

# The committed pictures of a run in doc/img, scaled down with ImageMagick
PICTURE_RUN ?= signoff-2
pictures: $(FLOW_DIR)/reports/eco.png $(FLOW_DIR)/reports/congestion.rpt
	convert $(FLOW_DIR)/reports/eco.png -colors 128 doc/img/$(PICTURE_RUN)_route.png
	convert $(FLOW_DIR)/reports/congestion.png -resize 1600x -colors 128 doc/img/$(PICTURE_RUN)_congestion.png
	convert $(FLOW_DIR)/reports/layout.png -resize 1600x -colors 128 doc/img/$(PICTURE_RUN)_place.png

unit-map-picture: $(FLOW_DIR)/reports/unit_map.png
	convert $(FLOW_DIR)/reports/unit_map.png -resize 1200x -colors 64 doc/img/$(PICTURE_RUN)_units.png
