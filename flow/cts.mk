# ============================================================================
# cts.mk
# Clock tree and post-tree repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# The hooks build the trunks and trees, so the flow's own call only keeps
# them (CTS_ARGS, set with the tool) and propagates the clocks. Repair
# follows the second reading of the constraints, in the last hook.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_SDC              = $(PROJECT_DIR)/constraints/dfdiv_func.sdc

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

export CLOCK_TRUNK_CELL       = BUFx12_ASAP7_75t_R
export CLOCK_TREE_CELL        = BUFx12_ASAP7_75t_R
export CLK_TRUNK_STAGES       = 3
export REG_CLK_TRUNK_STAGES   = 4

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

export SRAM_GATE_CELL         = ICGx4_ASAP7_75t_SL

# SRAM gates and port registers move to tree nets within this many um, if
# their arrival lies further than the tolerance (ps) from the mean.
export CLOCK_HANG_RADIUS      = 20
export CLOCK_HANG_TOLERANCE   = 10

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair aims 10 ps past zero for setup and hold at both corners, the SRAM
# inputs included, for the difference between the flow's wires and the
# extracted ones.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10
