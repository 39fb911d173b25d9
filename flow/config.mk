# ============================================================================
# config.mk
# OpenROAD flow settings for dfdiv on ASAP7
# ============================================================================

export FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

include $(FLOW_DIR)/cells.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = dfdiv
export DESIGN_NICKNAME     = dfdiv
export PLATFORM            = asap7
export SDC_FILE            = $(PROJECT_DIR)/constraints/dfdiv_func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LEFS = $(SRAM_LEF)

# The platform assigns its own list, which an override replaces whole.
override export DONT_USE_CELLS = $(DESIGN_DONT_USE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTIL_TARGET   = 0.63
export DIE_ASPECT         = 1.5
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# Keep-outs of 10 sites beside each macro leave 2.9 um of rows in each 4 um
# channel for hold buffers. Four rows stay free below the SRAM row.
export SRAM_CHANNEL        = 4.0
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.70
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Design-rule repair before routing (after placement and after global
# route) works on estimated wires, so it aims 10 % inside the slew and
# capacitance limits to leave room for routed detours around the straps.
export SLEW_MARGIN           = 10
export CAP_MARGIN            = 10

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

# Each later stage keeps its settings in a file of its own, so that a change
# there reruns only that stage and those after it.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
