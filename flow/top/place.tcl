# rdm_top placement of the spine: global placement, scan stitching, repair, detailed placement
# Environment: TOP_OUT (stage folder), PART_LEF (partition abstract)
# Optional: PART_LIB (partition timing view at SS)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
set out $::env(TOP_OUT)
set_thread_count 8

read_corner_libraries SS
if {[info exists ::env(PART_LIB)]} {
  read_liberty $::env(PART_LIB)
}
read_kit_lefs
read_lef $::env(PART_LEF)
read_db $out/1_floorplan.odb
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
read_sdc $flow_dir/../constraints/rdm_top_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Spare cells go into the gaps that the placer left, fixed there for the legaliser. Fixed on the
# rows before global placement, they moved the whole placement and cost the spine 2% of its
# placed wire.
source $flow_dir/spares.tcl
place_spares $spare_pitch $spare_reach
source $flow_dir/top/scan_stitch.tcl
global_connect
write_stage $out 2_1_global_place

# repair and legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_stage $out 2_2_detail_place
write_verilog $out/2_2_detail_place.v

# timing at the slow corner with estimated wires and ideal clocks
estimate_parasitics -placement
file mkdir $out/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out/reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/place_hold.txt
report_worst_slack -max -digits 1 > $out/reports/place_summary.txt
report_worst_slack -min -digits 1 >> $out/reports/place_summary.txt
report_tns -digits 1 >> $out/reports/place_summary.txt
report_design_area >> $out/reports/place_summary.txt
puts [exec cat $out/reports/place_summary.txt]
