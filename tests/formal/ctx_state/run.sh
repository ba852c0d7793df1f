#!/usr/bin/env bash
# Context table against copies with one state update changed, proved equal at the outputs
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal/ctx_state}
mkdir -p "$out"

# Each case is a name, the result it must give and a sed expression for rtl/part/rdm_ctx.sv.
# The last case keeps a finished context ACTIVE, which only the address generator's single last
# pulse per load makes harmless, so the miter alone must find a difference there.
cases=(
  "draining_as_idle_12|pass|s/state\[c\] <= DRAINING;/state[c] <= (c == 12) ? IDLE : DRAINING;/"
  "no_draining_24|pass|s/(drain_start \&\& drain_ctx == 5'(c))/(drain_start \&\& drain_ctx == 5'(c) \&\& c != 24)/"
  "no_idle_25|pass|s/(drain_end \&\& draining_ctx == 5'(c))/(drain_end \&\& draining_ctx == 5'(c) \&\& c != 25)/"
  "no_complete_2|fail|s/end else if (finish \&\& check_ctx == 5'(c)) begin/end else if (finish \&\& check_ctx == 5'(c) \&\& c != 2) begin/"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected expression <<< "$entry"
  dir="$out/$name"
  rm -rf "$dir" "$dir.sby"

  sed -e "$expression" -e 's/^module rdm_ctx (/module rdm_ctx_changed (/' \
    "$root/rtl/part/rdm_ctx.sv" > "$out/$name.changed.sv"
  if cmp -s <(sed 's/^module rdm_ctx_changed (/module rdm_ctx (/' "$out/$name.changed.sv") \
       "$root/rtl/part/rdm_ctx.sv"; then
    echo "$name: the change did not apply"
    failed=1
    continue
  fi

  cat > "$dir.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang -DSYNTHESIS rdm_ctx.sv $name.changed.sv miter.sv
prep -top ctx_miter

[files]
$root/rtl/part/rdm_ctx.sv
$out/$name.changed.sv
$here/miter.sv
SBY

  timeout 900 sby -f "$dir.sby" > "$out/$name.log" 2>&1
  status=$(awk '{print $1}' "$dir/status" 2>/dev/null)
  if [ "$expected" = pass ] && [ "$status" = PASS ]; then
    echo "$name: proved"
  elif [ "$expected" = fail ] && [ "$status" = FAIL ]; then
    echo "$name: counterexample found, as expected"
  else
    echo "$name: ${status:-no result}, expected $expected, see $out/$name.log"
    failed=1
  fi
done
exit $failed
