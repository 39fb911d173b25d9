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
scheme = "synchroniser"
from   = ["u_regport.hs_flush", "u_regbank.hs_flushed"]
reason = "flush tag, toggled by the register side after either reset, and its echo from the core, each taken into the other clock by a two-flop synchronizer; the tag changes again only after its echo has been seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.hs_write", "u_regport.hs_addr", "u_regport.hs_wdata"]
reason = "loaded only when hs_req rises and held until the next rise, which comes after the acknowledge has fallen or after a flush has been echoed; the core reads them only when the synchronized hs_req is high and no flush is under way"

[[crossing]]
scheme = "qualified"
from   = ["u_regbank.hs_rdata"]
to     = ["u_regport.rdata_reg"]
reason = "held constant while hs_ack is high and loaded only after the synchronized hs_ack rises"

[[crossing]]
scheme = "other"
from   = ["rst_n", "u_core_reset.release_stage2", "u_core_reset.pipeline_stage1", "u_core_reset.pipeline_stage2"]
to     = ["u_regport.core_reset_stage", "u_regport.core_reset_seen"]
reason = "the core's reset span, from the fall of rst_n to the release of the core's synchronous reset, sets these reg_clk flags asynchronously and is released through the two of them; the span is an OR of the pin and three clk flops that fall at different edges, so it has no glitch, and the second flag, which restarts the port and clears the echo synchronizer, changes only at reg_clk edges after the first; the read data register loads without it, so an acknowledge that the first edge of the span still sets finds the whole word loaded"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["accept", "issue_ready_reg"]
modes  = ["func"]
reason = "rst_n is driven by a register of clk and bounded to clk at 974 ps, a lead of 1,000 ps that spans more than one period, so the core reset span can reach the D pins of accept and issue_ready_reg, through transfer, close to the first edge after the fall; whatever they take there, the synchronous reset clears both two or three edges later, before an operation accepted then can return a result, and issue_ready stays low through the span"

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

# ----------------------------------------------------------------------------
# Release 1.4 floors
# ----------------------------------------------------------------------------

# Floors of the Specification, section Release 1.4 change: standard-cell
# power 10 % below release 1.3's 12.799 mW, standard-cell area below its
# 9,451.4 um2, and worst setup at SS of at least +10 ps.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 11.519

[[goal]]
figure = "cell_area_um2"
max    = 9451.3

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010
