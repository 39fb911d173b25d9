# ============================================================================
# views_lef.tcl
# LEF abstracts of the final layout
# ============================================================================

read_db $::env(FINAL_DB)

# Every layer blocked whole, and every layer's own shapes. The view takes
# the grid layers from the second.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_BLOCKED)
write_abstract_lef $::env(VIEW_LEF_SHAPES)
