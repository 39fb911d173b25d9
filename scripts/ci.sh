#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Project test command, as run by continuous integration
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

export HOME="${HOME:-$(mktemp -d)}"
export TMPDIR=/tmp
THREADS="${THREADS:-8}"

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
}

# A step whose runs are listed misses: its runs print "FAIL: PLUSARGS", and
# each failing run must stand in tb/pending as ci:NAME:RUN, with RUN the
# plusargs without their plus signs and joined by commas. The step fails on
# a run that fails unlisted, and on a listed run that passes.
step_with_misses() {
  local name=$1
  shift
  local output status listed failing
  output=$("$@" 2>&1)
  status=$?
  echo "$output"
  listed=$(sed -n "s/^ci:$name:\([^ ]*\) .*/\1/p" tb/pending 2> /dev/null | sort)
  failing=$(sed -n 's/^FAIL: \(.*\) (log .*/\1/p' <<< "$output" | sed 's/+//g; s/ /,/g' | sort)
  if [[ $status -ne 0 && -z $failing ]]; then
    echo "$name: the runs did not complete"
    return 1
  fi
  if [[ $listed != "$failing" ]]; then
    echo "$name: failing runs and the misses of tb/pending differ"
    diff <(echo "$failing") <(echo "$listed") | sed 's/^/  /'
    return 1
  fi
  [[ -n $failing ]] && echo "$name: listed misses in tb/pending: $(echo $failing)"
  return 0
}

# ----------------------------------------------------------------------------
# Model and unit tests
# ----------------------------------------------------------------------------

step model-tests python3 -m pytest -q -p no:cacheprovider tests/model tests/unit/regs tests/unit/units tests/unit/abstract
step multiplier-test bash tests/unit/mul/run.sh

# ----------------------------------------------------------------------------
# Sign-off: sources, bench, coverage and mutants
# ----------------------------------------------------------------------------

step signoff-function signoff run signoff/dfdiv.toml --only lock,design,bench,coverage,mutants \
  -j "$THREADS" --out build/signoff/ci-function

# ----------------------------------------------------------------------------
# Proofs on mutant survivors
# ----------------------------------------------------------------------------

# 108-func and 110-func prove the read data register's load condition with
# reg_clk free and test_mode at 0 (110-func for the mutant that the draw
# makes of it), and link that the core holds no flush while the port is
# linked. 108 with test_mode free too fails, which the verification record
# lists, and is not run here.
step mutant-proofs python3 tests/mutants/prove.py 111 105 108-func 110-func link --work build/mutants/proofs

# ----------------------------------------------------------------------------
# Overlapping resets and short reset pulses
# ----------------------------------------------------------------------------

step reset-overlap step_with_misses reset-overlap \
  env BENCH_THREADS="$THREADS" bash tests/mutants/run_bench.sh rtl build/bench/reset-overlap \
  "+test=reset_overlap" "+test=reset_overlap +overlap_first_ps=740" \
  "+test=reset_overlap +reg_period_ns=2" "+test=reset_overlap +reg_period_ns=0.851" \
  "+test=short_reset" "+test=short_reset +reg_period_ns=0.851" "+test=short_reset +reg_period_ns=0.3"

# ----------------------------------------------------------------------------
# Layout flow and its checks
# ----------------------------------------------------------------------------

step flow env THREADS="$THREADS" bash scripts/ci_flow.sh

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
