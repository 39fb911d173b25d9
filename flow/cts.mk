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

# The root next to each clock pin is an SLVT cell, whose delay moves least
# with the clock slew that the integrating design delivers there. A trunk
# stage drives only a wire and the next stage, so each is a small buffer
# whose delay table reaches down to that load, and the last clk stage,
# which drives the tree, is a BUFx24. The reg_clk stages stand apart for the
# same reason. Both trunks set the insertion delay near the middle of its
# window. With an SLVT first stage, the earliest register of clk lay at
# 301.3 ps for a pin slew of 10 ps, below the 305 ps to which the trees are
# built, so the first stage is RVT, which adds about 12 ps. reg_clk's trunk
# is one stage shorter, and the tree stage adds stages behind it as reg_clk's
# tree needs.
export CLOCK_TREE_CELL        = BUFx12_ASAP7_75t_R
export CLK_ROOT_CELL          = BUFx3_ASAP7_75t_SL
export CLK_TRUNK_CELLS        = BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx24_ASAP7_75t_R
export REG_CLK_ROOT_CELL      = BUFx3_ASAP7_75t_SL
export REG_CLK_TRUNK_CELLS    = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
export REG_CLK_TRUNK_PITCH    = 13.0

# Stages added behind the reg_clk trunk, at most, until reg_clk's mean
# arrival lies within the tolerance (ps) below clk's
export REG_CLK_TUNE_STAGES    = 6
export REG_CLK_TUNE_TOLERANCE = 10

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

export SRAM_GATE_CELL         = ICGx4_ASAP7_75t_SL

# Each half of the SRAM row has a spine and a feed buffer. The feed tries
# each of its cells on the tree nets that put the SRAMs within the window
# (ps) of the mean.
export SRAM_SPINE_CELL        = BUFx12_ASAP7_75t_R
export SRAM_FEED_CELLS        = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
                                BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R \
                                BUFx24_ASAP7_75t_R
export SRAM_FEED_WINDOW       = 25

# Port registers move to tree nets within this many um, if their arrival
# lies further than the tolerance (ps) from the mean.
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
