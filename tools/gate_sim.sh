#!/bin/sh
# ============================================================================
# gate_sim.sh
# Netlist testbench run in Poppy with kit models
# ============================================================================

set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 TESTBENCH NETLIST WORK_DIR PASS_LINE [PLUSARG ...]" >&2
  exit 2
fi

bench=$1
netlist=$2
work=$3
pass_line=$4
shift 4

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELL_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
SRAM_MODEL=${SRAM_MODEL:-tb/models/fakeram7_64x21.v}
SIM_THREADS=${SIM_THREADS:-2}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

command -v poppy > /dev/null || { echo "poppy is not installed" >&2; exit 1; }
for file in "$bench" "$netlist" "$SRAM_MODEL"; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
done
models=$(ls "$CELL_MODELS"/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
[ -n "$models" ] || { echo "no cell models in $CELL_MODELS" >&2; exit 1; }

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

# The kit has models of the RVT cells only. LVT and SLVT cells have the same
# function, so they are mapped to their RVT twins. Tap, fill and decap cells
# have no model and no function, and are left out.
sed -E -e 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' \
       -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' \
       "$netlist" > "$work/netlist.v"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four states from X, with zero-delay cells and no timing checks
timeout 1800 poppy sim --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" -nospecify \
  --timescale 1ns/1ps \
  --top "$(basename "$bench" .sv)" "$bench" "$work/netlist.v" $models "$SRAM_MODEL" "$@" \
  > "$work/sim.log" 2>&1
status=$?

grep -v "^ *$" "$work/sim.log" | tail -20
if [ $status -ne 0 ] || [ "$(grep -c "^$pass_line\$" "$work/sim.log")" -ne 1 ]; then
  echo "FAIL: $bench on $netlist (exit $status), log in $work/sim.log"
  exit 1
fi
echo "PASS: $bench on $netlist"
