#!/usr/bin/env bash
# Proves the drain read's outputs unchanged when slot 0 of the read data register loses its last
# flag, and shows that the same change on slot 1 is caught. Each case applies one change to a copy
# of rtl/part/rdm_drain_rd.sv and runs k-induction against the unchanged module. The slot
# registers sit behind clock gates, so the proof runs with the gate model and multiclock on.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal/drain_slot_last}
mkdir -p "$out"

# name, expected result, sed expression on rdm_drain_rd.sv
cases=(
  "slot0_last_low|pass|s/held_last <= read_q_last;/held_last <= (i == 0) ? 1'b0 : read_q_last;/"
  "slot1_last_low|fail|s/held_last <= read_q_last;/held_last <= (i == 1) ? 1'b0 : read_q_last;/"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected expression <<< "$entry"
  dir="$out/$name"
  rm -rf "$dir" "$dir.sby"
  sed -e "$expression" -e 's/^module rdm_drain_rd (/module rdm_drain_rd_changed (/' \
    "$root/rtl/part/rdm_drain_rd.sv" > "$out/$name.changed.sv"
  if cmp -s <(sed 's/^module rdm_drain_rd_changed (/module rdm_drain_rd (/' "$out/$name.changed.sv") \
       "$root/rtl/part/rdm_drain_rd.sv"; then
    echo "$name: the change did not apply"
    failed=1
    continue
  fi
  cat > "$dir.sby" <<SBY
[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang -DSYNTHESIS ICGx1_ASAP7_75t_R.sv rdm_clock_gate.sv rdm_drain_rd.sv $name.changed.sv miter.sv
prep -top drain_miter

[files]
$root/tb/cells/ICGx1_ASAP7_75t_R.sv
$root/rtl/lib/rdm_clock_gate.sv
$root/rtl/part/rdm_drain_rd.sv
$out/$name.changed.sv
$here/miter.sv
SBY
  timeout 600 sby -f "$dir.sby" > "$out/$name.log" 2>&1
  status=$(cat "$dir/status" 2>/dev/null | awk '{print $1}')
  if [ "$expected" = pass ] && [ "$status" = PASS ]; then
    echo "$name: PASS (proved)"
  elif [ "$expected" = fail ] && [ "$status" = FAIL ]; then
    echo "$name: counterexample found, as expected ($(grep -o 'failed assertion.*' "$out/$name.log" | head -n 1))"
  else
    echo "$name: ${status:-no result}, expected $expected, see $out/$name.log"
    failed=1
  fi
done
exit $failed
