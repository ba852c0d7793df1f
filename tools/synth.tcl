# Synthesis of rdm_part, or of rdm_top with rdm_part as a black box
# gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILE...
# Optional environment: SYNTH_PARAMETERS ("WINDOW=16 ..."), SYNTH_DONT_USE (extra patterns),
# SYNTH_HIERARCHY (1 keeps every module).

lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count 8

# slow corner, low Vt first: it gives the flops and clock cells
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# macros last, since the first library sets the units
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_32x46.lib

# The layout swaps every DFFHQN for the SDFH of the same drive, so the flops without a scan twin
# (DFFHQx4, the falling-edge and set/reset flops) and the latches stay out. Clock gates come only
# from the RTL's wrapper, since no clock gating is asked for here.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx* DFFLQ* DFFASR* DHLx* DLLx*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
  lappend dont_use {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# The top's reset synchronizers keep their asynchronous clear; they stay off the scan chains.
if {$top eq "rdm_top"} {
  unset_dont_use DFFASRHQNx1_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach word $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $word
  }
}
if {$top eq "rdm_top"} {
  read_rtl -top rdm_top -blackbox rdm_part {*}$parameters {*}$sources
  set_reset_inputs {rst_n hresetn}
} else {
  read_rtl -top $top {*}$parameters {*}$sources
  set_reset_inputs rst_n
}

# Kept modules give the cell count of each unit; the flow's netlist is flat.
if {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)} {
  set_keep_hierarchy -all
}

# Registers keep their names, their polarity and their equal or constant twins, so that the
# sign-off's comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
