# ============================================================================
# final_layers.tcl
# Resistance of M8 and M9 for the final report
# ============================================================================

# Values of the extraction rules, in the platform's units
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
