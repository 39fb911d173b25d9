# ============================================================================
# tools.mk
# Tool commands for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOOL   = gatesyn
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SYNTH_RUN    = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Share by which the leakiest threshold twin of a cell counts as larger
SYNTH_LEAK_PRICE ?= 0.15

# Clock gates inferred for registers that load through an enable, for
# enables of at least 16 bits. The register port and the register bank keep
# their multiplexers: their registers are ends of the clock-domain crossing,
# and with gates there synthesis foretold a 580 ps miss on paths from
# reg_rst_n through the port's enables, which relaxed the whole clock.
SYNTH_GATE_CELL     ?= ICGx1_ASAP7_75t_R
SYNTH_GATE_MIN_BITS ?= 16
SYNTH_GATE_EXCEPT   ?= u_regport.* u_regbank.*

# The log line that gives cells, area and the foretold slack
SYNTH_SUMMARY = FLOW-040

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The OpenROAD flow runs every layout step through this program.
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_RUN          = $(OPENROAD_EXE) -exit -no_init

# The coupling stage takes laypnr's coupling check, the extraction with
# coupling pairs and its trials from this file.
export COUPLING_HOOKS = $(abspath $(TOOLS_DIR)/coupling.tcl)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# flow/cts_tree.tcl builds the trees. laypnr's builder spends skew on timing
# unless -max_skew bounds it (25 ps, with its reserve for routing), and
# -keep_tree has the flow's own call keep the trees that the hook built.
export CLOCK_TREE_OPTIONS = -max_skew 25
export CTS_ARGS           = -keep_tree -apply_ndr none

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

check-tools:
	@for command in $(SYNTH_TOOL) $(OPENROAD_EXE) eqcheck yosys taskset; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done
	@test -f $(FLOW_HOME)/Makefile || { echo "no OpenROAD flow in $(FLOW_HOME)"; exit 1; }
