# ============================================================================
# sim.mk
# Netlist simulations of scan shift and reset
# ============================================================================

VERIF_DIR   ?= $(BUILD)/verif
SIM_DB      ?= $(FINAL_DIR)/6_final.odb
SIM_NETLIST ?= $(VERIF_DIR)/dfdiv_netlist.v
SCAN_LOG    ?= $(CTS_DIR)/logs/4_1_cts.log
SIM_THREADS ?= 2
GATE_SIM     = SIM_THREADS=$(SIM_THREADS) FLOW_HOME=$(FLOW_HOME) $(TOOLS_DIR)/gate_sim.sh

.PHONY: scan-sim xcheck

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

$(VERIF_DIR)/dfdiv_netlist.v: $(SIM_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE_DB=$(SIM_DB) STAGE_NETLIST=$@ $(LAYOUT_RUN) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || (tail -20 $(@D)/write_netlist.log; exit 1)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chain lengths as the clock tree stage stitched them, one plusarg a chain
SCAN_LENGTHS = $(shell sed -n 's/^Scan chain \([0-9]*\): \([0-9]*\) flops$$/+chain\1=\2/p' $(SCAN_LOG) 2> /dev/null)

scan-sim: $(SIM_NETLIST)
	$(GATE_SIM) tests/scan/scan_tb.sv $(SIM_NETLIST) $(VERIF_DIR)/scan "SCAN PASS" $(SCAN_LENGTHS)

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------

xcheck: $(SIM_NETLIST)
	$(GATE_SIM) tests/xcheck/xcheck_tb.sv $(SIM_NETLIST) $(VERIF_DIR)/xcheck "XCHECK PASS"
