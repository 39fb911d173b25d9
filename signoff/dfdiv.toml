# ============================================================================
# dfdiv.toml
# Sign-off configuration of the dfdiv macro
# ============================================================================

include = "signoff/dfdiv.limits.toml"
design  = "design.json"
patience = 3

# The build folder of the layout to judge; make signoff uses build/.
[vars]
build = "build"

[files]
synth = "$build/synth/dfdiv.v"
def   = "$build/final/dfdiv_final.def"
gds   = "$build/final/dfdiv.gds"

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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
          "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
          "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than the 21-bit table word, so the top data bits are ignored on writes"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.release_stage1", "u_core_reset.release_stage2"]
modes  = ["func"]
reason = "core reset pin, asserted at once and released through two flops of clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset.release_stage1", "u_reg_reset.release_stage2"]
modes  = ["func"]
reason = "register-port reset pin, asserted at once and released through two flops of reg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.hs_req", "u_regbank.hs_ack"]
reason = "four-phase handshake levels, each taken into the other clock by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.hs_write", "u_regport.hs_addr", "u_regport.hs_wdata"]
reason = "held constant while hs_req is high and used only after the synchronized hs_req rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regbank.hs_rdata"]
to     = ["u_regport.rdata_reg"]
reason = "held constant while hs_ack is high and loaded only after the synchronized hs_ack rises"

[[crossing]]
scheme = "other"
from   = ["rst_n", "u_core_reset.release_stage2"]
to     = ["u_regport.core_reset_seen"]
reason = "the core reset sets this reg_clk flag asynchronously; the flag holds back reg_ack until the next request and lets a register-domain reset clear a pending handshake only while the core side is in reset too; either value at the edge where it is set gives a legal outcome and the flag is steady from the next reg_clk edge, so its release needs no synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["accept", "issue_ready_reg"]
reason = "the asynchronously asserted core reset gates issue_ready so that no transfer completes once it falls; a register that catches the edge is cleared by the synchronous reset three edges later, before any result can leave"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched in the layout"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run marks the window of its steady stream of operations.
# The bench's own workload run loads the tables on a fast reg_clk, so power
# runs it again at the 10 ns that mode func signs off.
[power]
workload = "+test=workload +reg_period_ns=10"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
