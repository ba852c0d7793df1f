# rdm_top global route of the placed spine, to read its congestion before the clock tree
# Environment: TOP_OUT (stage folder), PART_LEF (partition abstract)
# Optional: PART_LIB (partition timing view at SS), ROUTE_ADJUSTMENT (share of each layer kept back)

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
read_db $out/2_2_detail_place.odb
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
read_sdc $flow_dir/../constraints/rdm_top_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The partition keeps a quarter of each layer back, and the top is judged the same way.
set adjustment [expr {[info exists ::env(ROUTE_ADJUSTMENT)] ? $::env(ROUTE_ADJUSTMENT) : $route_adjustment}]
if {$adjustment > 0} {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $adjustment
}
file mkdir $out/reports
file delete $out/reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/reports/congestion.rpt

# The router writes the report only where gcells overflow.
set overflows 0
if {[file exists $out/reports/congestion.rpt]} {
  set report [open $out/reports/congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr overflows }
  }
  close $report
}
puts "route: $overflows overflowing gcells in the congestion report"

# Wire in the spine against its tracks, by direction. The partitions block their own layers, so
# a guide counts only over the spine's rows, and only its length along the layer's direction.
set core [$block getCoreArea]
set spine_low [$core xMin]
set spine_high [$core xMax]
set spine_width [expr {double($spine_high - $spine_low) / $dbu}]
set spine_length [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set tech [ord::get_db_tech]
set low_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set high_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set demand [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {[$box xMax] <= $spine_low || [$box xMin] >= $spine_high} continue
    if {[$layer getDirection] eq "VERTICAL"} {
      dict incr demand [$layer getName] [expr {[$box yMax] - [$box yMin]}]
    } else {
      set x0 [expr {max([$box xMin], $spine_low)}]
      set x1 [expr {min([$box xMax], $spine_high)}]
      dict incr demand [$layer getName] [expr {$x1 - $x0}]
    }
  }
}
foreach direction {VERTICAL HORIZONTAL} {
  set total_demand 0.0
  set total_supply 0.0
  for {set level $low_level} {$level <= $high_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getDirection] ne $direction} continue
    set name [$layer getName]
    set grid [$block findTrackGrid $layer]
    if {$direction eq "VERTICAL"} {
      set tracks [llength [lmap x [$grid getGridX] {
        if {$x >= $spine_low && $x <= $spine_high} { set x } else continue
      }]]
      set supply [expr {$tracks * $spine_length / 1e6 * (1 - $adjustment)}]
    } else {
      set core_low [$core yMin]
      set core_high [$core yMax]
      set tracks [llength [lmap y [$grid getGridY] {
        if {$y >= $core_low && $y <= $core_high} { set y } else continue
      }]]
      set supply [expr {$tracks * $spine_width / 1e6 * (1 - $adjustment)}]
    }
    set wire [expr {[dict exists $demand $name] ? double([dict get $demand $name]) / $dbu / 1e6 : 0.0}]
    set total_demand [expr {$total_demand + $wire}]
    set total_supply [expr {$total_supply + $supply}]
    puts [format "route: %s guides %.3f m, %d tracks, %.3f m free" $name $wire $tracks $supply]
  }
  puts [format "route: %s guides %.3f m against %.3f m of tracks in the spine (%.0f%%)" \
    [string tolower $direction] $total_demand $total_supply [expr {100 * $total_demand / $total_supply}]]
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out/reports/route_summary.txt
report_tns -digits 1 >> $out/reports/route_summary.txt
puts [exec cat $out/reports/route_summary.txt]
write_db $out/4_1_global_route.odb
