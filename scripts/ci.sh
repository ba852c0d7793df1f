#!/usr/bin/env bash
# Landing checks: sign-off function groups, the partition flow through global placement,
# equivalence, early sign-off on both levels and the floorplan check.
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/   | /'
  fi
  grep -E '^(SIGNOFF|FIGURE)|^ *(FAIL|OPEN)' "$log" | tail -n 20 | sed 's/^/   > /' || true
}

# function: bench at both levels, mutants and coverage
step part_function signoff run signoff/rdm_part.toml --only lock,design,bench,mutants,coverage --out build/ci/part_function
step top_function signoff run signoff/rdm_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function

# the testbench in Verilator and in the four-state simulator, with the model's self-test
step bench make bench

# proofs for mutants that can't change an output, each with a changed copy that must fail
step formal make formal

# partition flow through global placement, with its own checks
step part_flow make ci-flow
step part_equiv make equiv-part
step floorplan_check make check-part
step floorplan_check_bad make check-part-bad

# own checks: scan shift through the placed partition's chains, the four-state reset check
step scan_shift make scan-shift-part
step scan_shift_bad make scan-shift-bad
step xcheck make xcheck
step xcheck_bad make xcheck-bad

# the top placed on its floorplan, with its own check
step top_floorplan make check-top
step top_floorplan_bad make check-top-bad
step top_equiv make equiv-top
step top_equiv_bad make equiv-top-bad

# cells and registers of each spine unit
step top_units make unit-counts-top
step top_units_bad make unit-counts-top-bad

# early sign-off on every level
step part_early make early-part
step top_early make early-top

# SLVT share of every level's netlists, once both levels are built
step vt_share make vt-share
step vt_share_bad make vt-share-bad

# checks across the levels, on their bad inputs (the real runs need the routed top)
step bus_latency_bad make bus-latency-bad
step ir_levels_bad make ir-levels-bad
step hold_trace_bad make hold-trace-bad

# spare cells and the base layout's checksums, on their bad inputs
step spare_map_bad make spare-map-bad
step gds_checksum_bad make gds-checksum-bad

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
