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
# Synthesis, floorplan and placement
# ----------------------------------------------------------------------------

make THREADS="$THREADS" CPUS="$CPUS" place

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

status=0
make check-floorplan || status=1
make check-cells || status=1
signoff run signoff/dfdiv.toml --early build/place/dfdiv_placed.def -j "$THREADS" || status=1

exit $status
