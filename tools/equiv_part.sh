#!/bin/sh
# Equivalence of a placed rdm_part netlist with the RTL, by gatesyn's reference and eqcheck.
# tools/equiv_part.sh WORK_DIR NETLIST STAGES_DIR RTL_FILE...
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
libs="$libs $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib"

# eqcheck refuses inputs in its working folder and paths through links, so the inputs go one
# folder below the real path.
rm -rf "$work"
mkdir -p "$work/in"
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done

# The scan outputs exist only in the netlist's test mode, so both sides lose them; scan_en is
# held at 0, the functional mode. The findings list the RTL's reads past the end of a vector,
# which are x in the reference, so the job lets such an x take any value (golden_x).
gatesyn ref --top rdm_part $lib_args --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$@"
perl -0pe 's/(module rdm_part\s*\([^;]*?)(,\s*scan_out\b|\bscan_out\s*,)/$1/s; s/^\s*output\s*\[3:0\]\s*scan_out;/ wire [3:0] scan_out;/m' \
  "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rdm_part'
verilog_design2_top: 'rdm_part'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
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
