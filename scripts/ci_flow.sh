#!/usr/bin/env bash
# ============================================================================
# ci_flow.sh
# Flow part of continuous integration
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# CI may start with an empty HOME, and nothing below reads from it.
export HOME="${HOME:-$(mktemp -d)}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

THREADS="${THREADS:-8}"
CPUS="${CPUS:-0-7}"

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

make check-tools
command -v signoff > /dev/null || { echo "signoff is not installed"; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis to the final layout
# ----------------------------------------------------------------------------

# The final stage takes the routed database after the recovery and
# coupling stages, and only adds fill and writes the DEF and GDS.
make THREADS="$THREADS" CPUS="$CPUS" place
make THREADS="$THREADS" CPUS="$CPUS" final

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------

status=0
make check-floorplan || status=1
make check-cells || status=1
signoff run signoff/dfdiv.toml --early build/place/dfdiv_placed.def -j "$THREADS" \
    --out build/signoff/ci-early || status=1

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

# Taps, macros, supply pins, unrouted nets, router violations and slack at
# every corner in both modes, on the final layout. Unconstrained endpoints and
# constraints that match nothing are judged by the early run above, because
# the constraint audit of the routed layout takes over half an hour. A miss
# that tb/pending lists leaves the verdict OPEN.
signoff run signoff/dfdiv.toml --only placement,macros,grid,routing,slack \
    -j "$THREADS" --out build/signoff/ci || status=1
make check-clocks || status=1
make check-resets || status=1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC from the final layout;
# every Liberty arc against flat timing, the pins of the LEF, and the
# models' clock insertion over the slew range.
make THREADS="$THREADS" CPUS="$CPUS" views check-arcs check-pins check-abstract check-insertion || status=1

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# ----------------------------------------------------------------------------

make THREADS="$THREADS" CPUS="$CPUS" equiv || status=1

exit $status
