OARLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# DESIGN
export DESIGN_NAME = oarlock
export DESIGN_NICKNAME = oarlock
export PLATFORM = asap7
export WORK_HOME ?= $(OARLOCK_ROOT)/build/flow/orfs

ifeq ($(origin VERILOG_FILES),undefined)
  ifeq ($(wildcard $(OARLOCK_ROOT)/design.json),)
    $(error design.json not found, and VERILOG_FILES not given)
  endif
  export VERILOG_FILES := $(addprefix $(OARLOCK_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(OARLOCK_ROOT)/design.json))
endif
export SDC_FILE = $(OARLOCK_ROOT)/constraints/oarlock_func.sdc

# MACROS
OARLOCK_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(OARLOCK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(OARLOCK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# Mapped at the slow corner, so ABC sizes for the corner that signs off setup.
export CORNER = WC
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is left to ABC for the few deep cones
# and is counted at each placement against the 35% ceiling.
export ASAP7_USE_VT = LVT RVT SLVT
# The stock full- and half-adder map is slower than ABC's own mapping of the carry chains.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the swap to SDFH. The platform assigns
# this list after the design, so it is overridden here with the platform's own entries kept.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
