#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the multiplier array unit test
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${MUL_BUILD_DIR:-$root/build/mul/unit}
widths=${MUL_WIDTHS:-"12 4 8 16"}
sources=${MUL_SOURCES:-"$root/rtl/dfdiv_mul.sv $root/rtl/dfdiv_clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_R.v"}

mkdir -p "$work"
status=0

for width in $widths; do
  vectors=$root/tests/cases/mul_vectors_dpp$width.hex
  if [[ ! -f $vectors ]]; then
    echo "FAIL DIGITS_PER_PASS=$width: missing $vectors"
    status=1
    continue
  fi

  # Build
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-UNOPTFLAT \
      -GDIGITS_PER_PASS="$width" --top-module tb_dfdiv_mul -Mdir "$work/obj_dpp$width" \
      "$root/tests/unit/mul/tb_dfdiv_mul.sv" $sources > "$work/build_dpp$width.log" 2>&1; then
    echo "FAIL DIGITS_PER_PASS=$width: build failed, see $work/build_dpp$width.log"
    status=1
    continue
  fi

  # Run
  if ! timeout 300 "$work/obj_dpp$width/Vtb_dfdiv_mul" +vectors="$vectors" +verilator+seed+"$width" \
      > "$work/run_dpp$width.log" 2>&1; then
    grep -E "ERROR|FAIL" "$work/run_dpp$width.log" | head -20 || true
    echo "FAIL DIGITS_PER_PASS=$width: see $work/run_dpp$width.log"
    status=1
    continue
  fi
  grep -E "^PASS" "$work/run_dpp$width.log" || { echo "FAIL DIGITS_PER_PASS=$width: no PASS line"; status=1; }
done

exit $status
