# rdm_part routing: global route, repair on its wires, detailed route, fill and extraction
# Environment: PART_OUT (stage folder)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/part/settings.tcl
source $flow_dir/part/scenes.tcl
set out $::env(PART_OUT)
set sdc_dir $flow_dir/../constraints

read_scene_libraries
read_db $out/3_cts.odb
define_scenes $sdc_dir
reread_constraints $sdc_dir
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
file mkdir $out/reports

# Capacity. A quarter of every layer is kept back, the platform's value, which the tree stage's
# placement refinement also used. Less on M3 and M5, the busiest layers, left more of the
# detailed route's violations, and more stopped global routing at the south bank row.
set_global_routing_layer_adjustment M2-M6 0.25

# global route, with a congestion report; overflow stops the run here
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $out/reports/groute_scenes.txt
puts [exec cat $out/reports/groute_scenes.txt]

# Repair on the global routes, then the routes of the cells that moved. The margin covers the gap
# between the global-route estimate and the sign-off's extraction at the 99th percentile, 5.5 ps in
# the Release 1.1 run, with room, as at the top, and the ECO stage mends the rest on extracted
# wires. The 10 ps that covered the largest gap put 215 cells on scan hops that already met hold.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold 8
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_scenes $out/reports/groute_repaired_scenes.txt
puts [exec cat $out/reports/groute_repaired_scenes.txt]
write_stage $out 4_1_global_route

# Detailed route. Each call stops after a few rounds once it gains no more, and a further call
# starts again from the wires that are left, so calls are repeated while the count falls.
proc route_violations {file} {
  if {![file exists $file]} {
    fail "route: the router wrote no report of violations"
  }
  set input [open $file]
  set count [regexp -all {violation type:} [read $input]]
  close $input
  return $count
}
# Every macro has its pins on its west edge, on M4. Left free, the router reached some of them
# from M5 through a via just past the pin's end, on the macro's own rails (321 violations at one
# bank column). A strip of M5 along each pin edge, kept only while routing, makes it come in on M4
# from the gap.
set m5 [[ord::get_db_tech] findLayer M5]
set dbu [$block getDbUnitsPerMicron]
set pin_edge_strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend pin_edge_strips [odb::dbObstruction_create $block $m5 [expr {[$box xMin] - round(0.06 * $dbu)}] \
    [$box yMin] [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]]
}

set best ""
for {set call 1} {$call <= 4} {incr call} {
  file delete $out/reports/route_drc.rpt
  detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
  set violations [route_violations $out/reports/route_drc.rpt]
  puts "route: detailed route call $call left $violations violations"
  if {$violations == 0 || ($best ne "" && $violations >= $best)} break
  set best $violations
}

foreach strip $pin_edge_strips {
  odb::dbObstruction_destroy $strip
}

# the kit has no antenna rules, which check_antennas confirms
set antennas [check_antennas -report_file $out/reports/antenna.rpt]
puts "route: $antennas antenna violations"

# Fill every gap in the rows, with fillers of each Vt alone: decaps have M1 that can meet the
# routed wires.
filler_placement [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
global_connect
check_placement -verbose

# The database and the DEF before any extraction, which drops the router's patches
write_stage $out 4_2_detail_route
write_verilog $out/4_2_detail_route.v

# Timing on extracted wires. Shorts that the router left would stop the extraction, so it is
# told to go on past them, and the nets that touch are then timed as one.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $out/4_2_detail_route.spef
read_spef $out/4_2_detail_route.spef
report_scenes $out/reports/droute_scenes.txt
file delete $out/reports/droute_skew.txt
foreach corner $scene_corners {
  set report [open $out/reports/droute_skew.txt a]
  puts $report "func at $corner"
  close $report
  report_clock_skew -scenes func_$corner -digits 1 >> $out/reports/droute_skew.txt
  report_clock_latency -scenes func_$corner -digits 1 >> $out/reports/droute_skew.txt
}
report_checks -path_delay max -scenes func_SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out/reports/droute_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/reports/droute_hold.txt
report_design_area > $out/reports/droute_area.txt
puts [exec cat $out/reports/droute_scenes.txt $out/reports/droute_skew.txt $out/reports/droute_area.txt]
