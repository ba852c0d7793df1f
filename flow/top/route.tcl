# rdm_top routing: global route, repair on its wires, detailed route and fill
# Environment: TOP_OUT (stage folder), PART_LEF (partition abstract), PART_VIEWS (partition views)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/scenes.tcl
source $flow_dir/top/bands.tcl
set out $::env(TOP_OUT)
set sdc_dir $flow_dir/../constraints
set_thread_count 8

read_scene_libraries
read_kit_lefs
read_lef $::env(PART_LEF)
read_db $out/3_cts.odb
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
define_scenes $sdc_dir
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
file mkdir $out/reports

# A quarter of every layer is kept back, as in the partition and at the top's placement.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# The bands get all of their M6 tracks. With a quarter kept back the ingest wires ran on
# neighbouring tracks across the whole band, which raised an input's edge at SS from 63.8 to 120.2
# ps (ing_llr[15], release 1.0.1 to 1.1). Twice the spacing on the ingest wires from here on sent
# some into the channel on M4 instead (134 ps at the port on a trial layout).
open_bands $block

# global route; overflow stops the run here
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
reread_constraints $sdc_dir
estimate_parasitics -global_routing
report_scenes $out/reports/groute_scenes.txt
puts [exec cat $out/reports/groute_scenes.txt]

# Repair on the global routes, then the routes of the cells that moved. Slews are repaired with a
# tenth of the limit in hand, since the extracted wires come out slower than the global routes by
# up to 7% on the longest nets. The hold margin is the 99th percentile of the gap between the
# global-route estimate and the sign-off's extraction in the Release 1.0.1 run (7.1 ps), and the
# ECO mends the rest on extracted wires.
global_route -start_incremental

# The clock trees' pins on the global routes, with a sixth in hand, before the repairs
sharpen_clock_drivers 50 global_routing 1
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin

# Bus inputs short of the hold margin get one delay cell each, between the port and its input
# buffer, so that the whole fan-out shares it. Left to the repair below, the cells went in at the
# loads, 34 on hclk paths at this stage on release 1.6's first layout, where ahb_hwdata[6] alone
# reached 18 short endpoints (the 16 descriptor FIFO entries among them). The bus has over a
# nanosecond of setup slack at these ports.
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot*
  ahb_hmastlock ahb_hready ahb_hwdata* hresetn}]
set hold_margin 8
set hold_scenes [lmap mode $scene_modes { string cat $mode _FF }]
set port_hold_cells 0
unset_dont_use HB1xp67_ASAP7_75t_R
foreach port $bus_inputs {
  set paths [find_timing_paths -path_delay min -from $port -scenes $hold_scenes -group_path_count 1]
  if {$paths eq "" || [get_property [lindex $paths 0] slack] >= $hold_margin} continue
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets -of_objects $port] -buffer_name hold
  incr port_hold_cells
}
set_dont_use $flow_dont_use
puts "route: $port_hold_cells hold cells at bus inputs"

# The partition-to-spine hops are left to the ECO's hold repair. Their hold rests on the partition
# branch's gap, which the global routes misjudge (-14.5 ps at SS on a trial layout, where the
# extracted wires of the same layout gave -29.7 ps), and the ECO retaps the branch on extracted
# wires before it repairs hold. Repaired here, they took 48 hold cells, and after the retap every
# such hop had 28 ps or more at FF with those cells in. The exception is lifted straight after the
# repair, so the ECO and the sign-off time these hops in full.
foreach mode $scene_modes {
  read_sdc -mode $mode $flow_dir/top/hop_hold_off.sdc
}
repair_hold $hold_margin
foreach mode $scene_modes {
  read_sdc -mode $mode $flow_dir/top/hop_hold_on.sdc
}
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
set best ""
for {set call 1} {$call <= 4} {incr call} {
  file delete $out/reports/route_drc.rpt
  detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
  set violations [route_violations $out/reports/route_drc.rpt]
  puts "route: detailed route call $call left $violations violations"
  if {$violations == 0 || ($best ne "" && $violations >= $best)} break
  set best $violations
}

set antennas [check_antennas -report_file $out/reports/antenna.rpt]
puts "route: $antennas antenna violations"

# Fill the spine's rows with fillers of each Vt alone, as in the partition.
filler_placement [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
global_connect
check_placement -verbose

write_stage $out 4_route
write_verilog $out/4_route.v

# timing on extracted wires
source $flow_dir/extract.tcl
extract_with_vias -allow_connection_faults
write_spef $out/4_route.spef
read_spef $out/4_route.spef
reread_constraints $sdc_dir
read_spef $out/4_route.spef
report_scenes $out/reports/route_scenes.txt
report_checks -path_delay max -scenes func_SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out/reports/route_paths.txt
report_checks -path_delay min -scenes func_FF -group_path_count 10 -digits 1 > $out/reports/route_hold.txt
report_clock_skew -scenes func_SS -digits 1 > $out/reports/route_skew.txt
report_design_area > $out/reports/route_area.txt
puts [exec cat $out/reports/route_scenes.txt $out/reports/route_area.txt]
