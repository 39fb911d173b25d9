# ============================================================================
# dfdiv.toml
# Sign-off configuration of the dfdiv macro
# ============================================================================

include = "signoff/dfdiv.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/dfdiv.v"
def   = "build/final/dfdiv_final.def"
gds   = "build/final/dfdiv.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfdiv_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfdiv_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_64x21"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched in the layout"
