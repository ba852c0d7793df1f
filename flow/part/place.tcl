# rdm_part placement: global placement, scan stitching, repair, detailed placement
# Environment: PART_OUT (stage folder)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/part/settings.tcl
set out $::env(PART_OUT)

read_corner_libraries SS
read_db $out/1_floorplan.odb
read_sdc $flow_dir/../constraints/rdm_part_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Spare cells go into the gaps that the placer left, fixed there for the legaliser. Fixed on the
# rows before global placement, they moved the whole placement, and the routed partition came out
# with 28% more signal wire, most of it on the scan hops.
source $flow_dir/spares.tcl
place_spares $spare_pitch $spare_reach
source $flow_dir/part/scan_stitch.tcl
global_connect
write_stage $out 2_1_global_place

# repair and legal placement
estimate_parasitics -placement
repair_design

# Setup is repaired on the placement's wires too, since the tree and routing only lose time. Only
# sizes and Vts change here: with buffering the repair added about 1,500 buffers for two ends.
repair_timing -setup -sequence {size swap vt_swap}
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

# The banks' read-to-accumulate paths start at the macros' read data.
set banks [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] eq "fakeregfile_128x64"} { set cell } else continue
}]
report_checks -path_delay max -from $banks -group_path_count 8 -fields {slew cap fanout} -digits 1 \
  > $out/reports/place_bank_paths.txt
report_worst_slack -max -digits 1 > $out/reports/place_summary.txt
report_worst_slack -min -digits 1 >> $out/reports/place_summary.txt
report_tns -digits 1 >> $out/reports/place_summary.txt
report_design_area >> $out/reports/place_summary.txt
puts [exec cat $out/reports/place_summary.txt]
