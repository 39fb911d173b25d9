# ============================================================================
# route.mk
# Routing, ECO and final layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The stock 30 rounds left one track over on one edge. Detailed routing
# starts only from a global route with no overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

export ECO_HOLD_MARGIN   = 5
export ECO_DRV_MARGIN    = 10

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
