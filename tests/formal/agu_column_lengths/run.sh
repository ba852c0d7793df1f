#!/usr/bin/env bash
# Proves that an empty column j + 2 leaves column j + 1 at most one row long and column j + 3
# empty, at the address generator's second walk cycle, for every column and every legal T and
# E_r. A claim that is false (column j + 1 empty too) must give a counterexample. The context
# state sits behind clock gates, so the run uses the gate model and multiclock on.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal/agu_column_lengths}
mkdir -p "$out"

# name, expected result, sed expression on the harness
cases=(
  "next_column_short|pass|s/^//"
  "next_column_empty|fail|s/assert (u_agu.s5_col2\[0\] || !u_agu.s5_col1\[1\]);/assert (u_agu.s5_col2[0] || !u_agu.s5_col1[0]);/"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected expression <<< "$entry"
  dir="$out/$name"
  rm -rf "$dir" "$dir.sby"
  sed -e "$expression" "$here/harness.sv" > "$out/$name.harness.sv"
  cat > "$dir.sby" <<SBY
[options]
mode bmc
depth 20
multiclock on

[engines]
smtbmc yices

[script]
read_slang -DSYNTHESIS ICGx1_ASAP7_75t_R.sv rdm_clock_gate.sv rdm_agu.sv $name.harness.sv
prep -top agu_harness

[files]
$root/tb/cells/ICGx1_ASAP7_75t_R.sv
$root/rtl/lib/rdm_clock_gate.sv
$root/rtl/part/rdm_agu.sv
$out/$name.harness.sv
SBY
  timeout 1200 sby -f "$dir.sby" > "$out/$name.log" 2>&1
  status=$(cat "$dir/status" 2>/dev/null | awk '{print $1}')
  if [ "$expected" = pass ] && [ "$status" = PASS ]; then
    echo "$name: PASS (no counterexample in 20 steps)"
  elif [ "$expected" = fail ] && [ "$status" = FAIL ]; then
    echo "$name: counterexample found, as expected"
  else
    echo "$name: ${status:-no result}, expected $expected, see $out/$name.log"
    failed=1
  fi
done
exit $failed
