#!/usr/bin/env bash
# Landing checks: sign-off function groups, the partition flow through global placement,
# equivalence, early sign-off on both levels and the floorplan checks, side by side on the
# machine's cores.
set -u -o pipefail

cd "$(dirname "$0")/.."
ci=build/ci
mkdir -p "$ci"
rm -f "$ci"/*.status "$ci"/*.block "$ci"/cores.*

# Every step names the cores it uses, and starts once its prerequisites have passed and its
# cores are free. Free cores go to the ready steps in the order they are listed below, and a
# later step may take the cores that an earlier one can't use yet.
budget=${CI_CORES:-$(nproc)}
echo 0 > "$ci/cores.used"
: > "$ci/cores.queue"
declare -A declared
names=()

# all_passed AFTER: every step of the comma-separated list (or -) has passed
all_passed() {
  local prerequisite
  for prerequisite in ${1//,/ }; do
    [ "$prerequisite" = - ] && continue
    [ "$(cat "$ci/$prerequisite.status" 2>/dev/null)" = pass ] || return 1
  done
}

take() {
  while true; do
    {
      flock 9
      local used free order waiting count after
      used=$(< "$ci/cores.used")
      free=$((budget - used))
      while read -r order waiting count after; do
        all_passed "$after" || continue
        [ "$count" -le "$free" ] || continue
        free=$((free - count))
        if [ "$waiting" = "$1" ]; then
          echo $((used + count)) > "$ci/cores.used"
          grep -v " $1 " "$ci/cores.queue" > "$ci/cores.queue.new"
          mv "$ci/cores.queue.new" "$ci/cores.queue"
          return 0
        fi
      done < <(sort -n "$ci/cores.queue")
    } 9> "$ci/cores.lock"
    sleep 1
  done
}

give() {
  {
    flock 9
    echo $(($(< "$ci/cores.used") - $1)) > "$ci/cores.used"
  } 9> "$ci/cores.lock"
}

# The block of a step is printed whole when it ends, so that the blocks of steps side by side
# don't mix.
report() {
  local name=$1 status=$2 seconds=$3 log=$ci/$1.log
  shift 3
  {
    echo "== $name: $*"
    if [ "$status" = pass ]; then
      echo "   pass ($seconds s)"
    else
      echo "   FAIL ($seconds s), last lines of $log:"
      tail -n 30 "$log" | sed 's/^/   | /'
    fi
    grep -E '^(SIGNOFF|FIGURE)|^ *(FAIL|OPEN)' "$log" | tail -n 20 | sed 's/^/   > /' || true
  } > "$ci/$name.block"
  flock "$ci/cores.print" cat "$ci/$name.block"
  echo "$status" > "$ci/$name.status"
}

# step NAME CORES AFTER COMMAND...: AFTER lists earlier steps, with commas, or is -. make gets
# THREADS=CORES and signoff run gets -j CORES.
step() {
  local name=$1 cores=$2 after=$3
  shift 3
  local command=("$@")
  case "$*" in
    make\ *) command+=("THREADS=$cores") ;;
    signoff\ run\ *) command+=(-j "$cores") ;;
  esac
  [ "$cores" -le "$budget" ] || cores=$budget
  names+=("$name")
  declared[$name]=${#names[@]}
  {
    flock 9
    echo "${#names[@]} $name $cores $after" >> "$ci/cores.queue"
  } 9> "$ci/cores.lock"
  (
    log=$ci/$name.log
    for prerequisite in ${after//,/ }; do
      [ "$prerequisite" = - ] && continue
      if [ -z "${declared[$prerequisite]:-}" ]; then
        echo "not run: $prerequisite is not an earlier step" > "$log"
        report "$name" FAIL 0 "${command[@]}"
        exit
      fi
      until [ -f "$ci/$prerequisite.status" ]; do sleep 1; done
      if [ "$(< "$ci/$prerequisite.status")" != pass ]; then
        echo "not run: $prerequisite failed" > "$log"
        report "$name" FAIL 0 "${command[@]}"
        exit
      fi
    done
    take "$name"
    start=$SECONDS
    status=pass
    "${command[@]}" > "$log" 2>&1 || status=FAIL
    report "$name" "$status" $((SECONDS - start)) "${command[@]}"
    give "$cores"
  ) &
}

echo "ci: $budget cores"

# The testbench first, with the machine to itself: its Verilator runs must finish within 40 s of
# wall time together, and took 43 s beside the top's function group.
step bench "$budget" - make bench

# Builds that other steps wait for, first so that their eight cores go to them: the top's
# synthesis, the partition through global placement with its checks and equivalence, the top
# placed on the placed partition's views, and the synthesis with every module kept that the
# unit counts read. The layout keeps the flow's eight threads, as in make signoff.
step top_synth 8 - make synth-top
step part_flow 8 - make ci-flow
step top_floorplan 8 part_flow,top_synth make check-top
step top_units 8 top_synth make unit-counts-top

# function from the RTL alone, longest first: bench at both levels, mutants and coverage, the
# testbench in Verilator and in the four-state simulator, and the proofs for mutants that can't
# change an output
step top_function 7 - signoff run signoff/rdm_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function
step part_function 4 - signoff run signoff/rdm_part.toml --only lock,design,bench,mutants,coverage --out build/ci/part_function
step part_fast_lock 1 - signoff run signoff/rdm_part_fast.toml --only lock --out build/ci/part_fast_lock
step top_fast_lock 1 - signoff run signoff/rdm_top_fast.toml --only lock --out build/ci/top_fast_lock
step formal 1 - make formal

# after the top's synthesis. The bad case never proves, and ends when the equivalence search has
# used up its share of the budget.
step top_equiv_bad 2 top_synth make equiv-top-bad
step top_equiv 4 top_synth make equiv-top
step eco_points_bad 2 top_synth make eco-points-bad

# after the unit counts, whose netlist the bad case cuts short
step top_units_bad 1 top_units make unit-counts-top-bad

# after the partition's placement: its own checks, scan shift through its chains and early
# sign-off. part_flow has already proved its equivalence.
step floorplan_check 4 part_flow make check-part
step floorplan_check_bad 4 part_flow make check-part-bad
step part_equiv 1 part_flow make equiv-part
step scan_shift 4 part_flow make scan-shift-part
step scan_shift_bad 4 part_flow make scan-shift-bad
step scan_hops_bad 1 part_flow make scan-hops-bad
step scan_capture_bad 4 part_flow make scan-capture-bad
step part_early 2 part_flow signoff run signoff/rdm_part.toml --early build/part/2_2_detail_place.def --out build/part/early
step part_fast_early 2 part_flow signoff run signoff/rdm_part_fast.toml --early build/part/2_2_detail_place.def --out build/part/early_fast

# after the top's placement, which also made the partition views that early sign-off reads
step top_floorplan_bad 2 top_floorplan make check-top-bad
step top_early 2 top_floorplan signoff run signoff/rdm_top.toml --early build/top/synth/synth.v --out build/signoff_early_top
step top_fast_early 2 top_floorplan signoff run signoff/rdm_top_fast.toml --early build/top/synth/synth.v --out build/signoff_early_top_fast
step vt_share 1 top_floorplan make vt-share

# the four-state reset check, and checks on bad inputs: nothing to wait for
step xcheck 2 - make xcheck
step xcheck_bad 2 - make xcheck-bad
step vt_share_bad 1 - make vt-share-bad
step bus_latency_bad 1 - make bus-latency-bad
step ir_levels_bad 1 - make ir-levels-bad
step hold_trace_bad 1 - make hold-trace-bad
step spare_map_bad 1 - make spare-map-bad
step gds_checksum_bad 1 - make gds-checksum-bad
step eco_layers_bad 1 - make eco-layers-bad
step clock_gates_bad 1 - make clock-gates-bad
step path_classes_bad 1 - make path-classes-bad
step insertion_check_bad 1 - make insertion-check-bad

wait

passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  if [ "$(cat "$ci/$name.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
