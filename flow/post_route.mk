# ============================================================================
# post_route.mk
# Power recovery and coupling settings on the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# Recovery keeps 20 ps of setup slack in hand at SS for the sign-off
# extraction, which read up to 8 ps worse than the flow's. Hold is padded
# again only where a pass broke it.
RECOVER_SETUP_MARGIN ?= 20
RECOVER_HOLD_MARGIN  ?= 5

# A swap stands only where every pin that the cell drives keeps its slew 10 %
# under the limit, the margin by which the ECO stage judges design rules.
RECOVER_SLEW_MARGIN  ?= 10

# ----------------------------------------------------------------------------
# Coupling at asynchronous set and reset pins
# ----------------------------------------------------------------------------

# The nets ahead of set and reset pins that the repair flags for coupling get
# a strong buffer beside their driver, or wider spacing where one neighbour
# carries most of their coupling.
COUPLING_BUFFER          ?= BUFx12f_ASAP7_75t_R
COUPLING_NEIGHBOUR_SHARE ?= 0.3
COUPLING_ROUNDS          ?= 3
