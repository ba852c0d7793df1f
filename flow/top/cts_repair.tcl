# rdm_top repair after the clock trees, at both corners and in both modes
# Environment: TOP_OUT (stage folder), PART_LEF (partition abstract), PART_VIEWS (partition views)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/scenes.tcl
set out $::env(TOP_OUT)
set sdc_dir $flow_dir/../constraints
set_thread_count 8

read_scene_libraries
read_kit_lefs
read_lef $::env(PART_LEF)
read_db $out/3_1_cts.odb
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
define_scenes $sdc_dir
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The port budgets count from the tree's mean arrival, so the constraints are read again once
# the tree has wires.
estimate_parasitics -placement
reread_constraints $sdc_dir
estimate_parasitics -placement
file mkdir $out/reports
report_scenes $out/reports/cts_before_repair.txt
puts [exec cat $out/reports/cts_before_repair.txt]

# scan chains by leaf and place, ahead of any repair
set block [ord::get_db_block]
source $flow_dir/top/scan_stitch.tcl
estimate_parasitics -placement

# Setup and then hold at both corners and in both modes. The hold margin covers the gap between
# the placement estimate and the sign-off's extraction of the same routed layout, 4.5 ps at the
# 99.9th percentile of the near-critical register endpoints in the Release 1.0.1 run. Input
# ports can be 30 ps off here and are left to the ECO on extracted wires.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold 6
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_stage $out 3_cts
write_verilog $out/3_cts.v

# reports
estimate_parasitics -placement
report_scenes $out/reports/cts_scenes.txt
report_checks -path_delay max -scenes func_SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out/reports/cts_paths.txt
report_checks -path_delay min -scenes func_FF -group_path_count 10 -digits 1 > $out/reports/cts_hold.txt
report_design_area > $out/reports/cts_area.txt
puts [exec cat $out/reports/cts_scenes.txt $out/reports/cts_area.txt]
