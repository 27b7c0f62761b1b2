# ==============================================================================
# config.mk  OpenROAD-flow-scripts synthesis settings of ivory_sch
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME             = ivory_sch
export PLATFORM                = asap7

TENANTS                       ?= 512

# Package first, then every unit, in the order of design.json
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES          := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export SYNTH_HDL_FRONTEND      = slang
export VERILOG_TOP_PARAMS      = TENANTS $(TENANTS)

export SDC_FILE                = constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 1250

# ------------------------------------------------------------------------------
# Tenant SRAM
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, since the flow's default is the fast one
export CORNER                  = WC

# The first threshold voltage gives the flops and clock buffers. RVT keeps
# their leakage down, and ABC takes LVT and SLVT cells where a path needs them.
export ASAP7_USE_VT            = RVT LVT SLVT

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# The stock full and half adder cells are slow at 800 MHz, so adders are
# left to the Kogge-Stone map and ABC. The generic ABC pass of Yosys is
# skipped, which leaves the mapping to the flow's delay script alone.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# Units keep their own modules, so every cell name carries its unit's
# instance path for the region assignment of the floorplan.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Constants cross unit boundaries only with the hierarchy pass. Without it,
# at 512 tenants the always-zero top bit of every tenant number left 62 gates
# whose inputs were all tied, such as an OR tree of the banks' saturation
# tenants that drove a 90 um net.
export SYNTH_OPT_HIER          = 1
