# ============================================================================
# cells.mk
# Cell choices shared by synthesis and layout
# ============================================================================

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# RVT comes first, so tie, hold and fill cells are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
VT_TAGS             = R L SL

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin. Barring it leaves DFFHQN flops, which the scan
# swap replaces with SDFH after the floorplan.
DESIGN_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

SRAM_LEF = $(ASAP7_DIR)/lef/fakeram7_64x21.lef
SRAM_LIB = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x21.lib
