#!/bin/sh
# Equivalence of a routed rdm_top netlist with the RTL in functional mode, rdm_part a black box on
# both sides, by gatesyn's reference and eqcheck.
# tools/equiv_top_routed.sh WORK_DIR NETLIST STAGES_DIR RTL_FILE...
# Exit 0 only on a proof; eqcheck's 1 (a difference) and 2 (no answer) both fail.
set -eu
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3

libs=""
for vt in LVT RVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    libs="$libs $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group"
  done
done

# eqcheck refuses inputs in its working folder and paths through links, so the inputs go one
# folder below the real path.
rm -rf "$work"
mkdir -p "$work/in"
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done

# Reference and netlist
# The stitched chains end on scan_out, while the RTL passes the partitions' chains straight to
# scan_out[3:0] and ties scan_out[7:4] low, so both sides lose the port. scan_en is held at 0,
# which takes every SI pin out of the proof. test_mode stays free, so the reset synchronizers'
# test bypass is compared too. The partitions' scan pins stay on the boxes and are compared like
# any other box pin, which holds while the stitch joins the partitions' chains as the RTL does.
gatesyn ref --top rdm_top --blackbox rdm_part $lib_args --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$@"
perl -0pe 's/(module rdm_top\s*\([^;]*?)(,\s*scan_out\b|\bscan_out\s*,)/$1/s or die "no scan_out in the port list\n";
           s/^\s*output\s*(\[\d+:0\])\s*scan_out;/ wire $1 scan_out;/m or die "no scan_out declaration\n"' \
  "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Job
# The two clocks are asynchronous, so the clock rule is off and the crossings are left to the
# sign-off's own check.
# A refuted top needs a trace from reset to the differing port. The bad case of equiv-routed-bad
# took between 180 and 240 s on an idle machine and ran out of a 300 s budget beside the
# partitions' sign-offs, so the budget is 900 s. A proof takes under a minute.
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rdm_top'
verilog_design2_top: 'rdm_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
grep -h 'Verdict: EQUIVALENT' run.log > verdict.txt
cat verdict.txt
