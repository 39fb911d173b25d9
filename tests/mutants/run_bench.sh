#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Testbench runs on the RTL or a copy of it
# ============================================================================

set -uo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: $0 RTL_DIR WORK_DIR PLUSARGS [PLUSARGS ...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "$1" && pwd) || exit 1
work=$2
shift 2
threads=${BENCH_THREADS:-4}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL files and their order come from design.json, taken from RTL_DIR.
mapfile -t design_files < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.split("/", 1)[1])
' "$root/design.json")
[[ ${#design_files[@]} -gt 0 ]] || { echo "FAIL: no RTL files in design.json"; exit 1; }

sources=()
for name in "${design_files[@]}"; do
  [[ -f $rtl/$name ]] || { echo "FAIL: missing $rtl/$name"; exit 1; }
  sources+=("$rtl/$name")
done
sources+=("$root/tb/models/ICGx1_ASAP7_75t_R.v" "$root/tb/models/fakeram7_64x21.v" "$root/tb/dfdiv_tb.sv")

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$work"
work=$(cd "$work" && pwd)

# A build is reused while its sources are unchanged.
stamp=$(sha256sum "${sources[@]}" | sed "s# $rtl/# #" | sha256sum | cut -c1-16)
if [[ ! -x $work/obj/Vdfdiv_tb || $(cat "$work/obj/stamp" 2> /dev/null) != "$stamp" ]]; then
  rm -rf "$work/obj"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module dfdiv_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL: the bench did not build, see $work/build.log"
    exit 1
  fi
  echo "$stamp" > "$work/obj/stamp"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes as in the sign-off bench check, with BENCH PASS printed and no
# BENCH FAIL, error or failed assertion. The clk period of design.json comes
# last, as there.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$root/design.json")
passed=0
failed=0
index=0
for plusargs in "$@"; do
  index=$((index + 1))
  log=$work/run_$index.log
  # shellcheck disable=SC2086
  (cd "$root" && timeout 120 "$work/obj/Vdfdiv_tb" $plusargs +period_ns="$period") > "$log" 2>&1
  status=$?
  if [[ $status -eq 0 ]] && grep -q "^BENCH PASS$" "$log" && \
     ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    echo "pass: $plusargs (log $log)"
  else
    failed=$((failed + 1))
    echo "FAIL: $plusargs (log $log)"
    grep -E "BENCH FAIL|%Error|Assertion failed" "$log" | head -5
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
