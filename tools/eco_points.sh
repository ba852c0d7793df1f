#!/bin/sh
# Points where a base netlist differs from changed RTL: tools/equiv_top.sh must refute the pair,
# and eqcheck's diagnosis gives the differing outputs and registers and the suspect cells.
# tools/eco_points.sh WORK_DIR BASE_NETLIST STAGES_DIR RTL_FILE...
# A proof (the change changes nothing) or no answer fails.
set -u
work=$1
shift
if tools/equiv_top.sh "$work" "$@" > "$work.log" 2>&1; then
  echo "FAIL eco-points: the base netlist was proved equal to the changed RTL"
  exit 1
fi
python3 - "$work/report.json" <<'PY'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print("FAIL eco-points: no report (%s)" % error)
    sys.exit(1)
if report.get("verdict") != "NOT-EQUIVALENT" or "diagnosis" not in report:
    print("FAIL eco-points: verdict %s, not a refutation" % report.get("verdict"))
    sys.exit(1)
diagnosis = report["diagnosis"]
print("points that differ: %d, undecided: %d, listed: %d" % (diagnosis["failing_found"], diagnosis["undecided"],
                                                             len(diagnosis["failing"])))
for point in diagnosis["failing"]:
    print("  differs: %s" % point["candidate"].replace(":data", " (next state)"))
for suspect in diagnosis.get("suspects", []):
    print("  suspect: %s %s driving %s" % (suspect["cell"], suspect["type"], suspect["net"]))
print("witness: %s" % report.get("why", ""))
PY
