export DESIGN_NAME = slc_quad
export PLATFORM = asap7

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
SLICE_VIEWS ?= $(PROJECT_DIR)/build/slice/views
TOP_SDC ?= $(PROJECT_DIR)/constraints/slc_quad.sdc

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(TOP_SDC)

# the slice and the counter SRAMs enter as hard macros
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/slc_slice.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/slc_slice_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# DFFHQx4 has no scan twin, so yosys must map to DFFHQN (swapped to SDFH later).
# The platform assigns this list after reading this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
