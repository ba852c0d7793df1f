# rdm_part timing ECO on the routed database: the last hold repair, on extracted wires
# Environment: PART_OUT (stage folder)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/part/settings.tcl
source $flow_dir/part/scenes.tcl
set out $::env(PART_OUT)
set sdc_dir $flow_dir/../constraints

read_scene_libraries
read_db $out/4_2_detail_route.odb
define_scenes $sdc_dir
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-M6 0.25
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out/reports

# timing on the routed wires
read_spef $out/4_2_detail_route.spef
reread_constraints $sdc_dir
read_spef $out/4_2_detail_route.spef
report_scenes $out/reports/eco_before.txt
puts [exec cat $out/reports/eco_before.txt]

# Repair. Every cell that stands is locked, so that only the new and resized cells move.
set placed [dict create]
remove_fillers
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# The tree's pins on extracted wires, with a tenth in hand for the wires routed again, ahead of the
# repairs, which time against the clock as it then stands. Placement estimates had left inner pins
# at 61.5 ps at SS on a trial layout of the partition.
sharpen_clock_drivers 54 none

# slews on these wires, those behind the test pins included
lift_test_constants $out/reports $scene_modes
repair_design -slew_margin 5
reread_constraints $sdc_dir

# The hold margin covers the largest gap between this extraction and the sign-off's that has been
# measured at either level, 5.6 ps in the partition on a trial layout of release 1.2 (4.2 ps in the
# Release 1.1 run, 3.7 ps at the top).
repair_timing -setup
repair_hold 7
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed [$inst getName]]} continue
  if {[lindex [dict get $placed [$inst getName]] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins were added, moved or resized are taken up and routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added [llength [lmap inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} continue
  set inst
}]]
puts "eco: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt

# The macros' pin edges get the same M5 strips as in the route stage.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_edge_strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend pin_edge_strips [odb::dbObstruction_create $block $m5 [expr {[$box xMin] - round(0.06 * $dbu)}] \
    [$box yMin] [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]]
}
file delete $out/reports/eco_drc.rpt
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
foreach strip $pin_edge_strips {
  odb::dbObstruction_destroy $strip
}
if {![file exists $out/reports/eco_drc.rpt]} {
  fail "eco: the router wrote no report of violations"
}
set input [open $out/reports/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $input]]
close $input
puts "eco: detailed route left $violations violations"

filler_placement [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
global_connect
check_placement -verbose
write_stage $out 4_route
write_verilog $out/4_route.v

# M6 bands: no signal or clock wire of the partition there
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band [expr {$height * $band_share}]
# Nets with M6 metal (a wire or the top of a via from M5) over y from low to high, read from the
# routed DEF
proc band_wires {def_file low high} {
  set dbu $::dbu
  set found {}
  set input [open $def_file]
  set in_nets 0
  while {[gets $input line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    if {[regexp {^\s*- (\S+)} $line -> net]} { set current $net }
    if {![regexp {(?:ROUTED|NEW) (M\d+) (.*)$} $line -> layer rest]} continue
    if {$layer ne "M6" && ![regexp -nocase {via56|via5_6|M6_M5} $rest]} continue
    regsub -all {RECT \([^)]*\)} $rest {} rest
    set ys {}
    set last ""
    foreach {match y} [regexp -all -inline {\( \S+ (\S+)(?: \S+)? \)} $rest] {
      if {$y eq "*"} { set y $last }
      lappend ys $y
      set last $y
    }
    if {![llength $ys]} continue
    set bottom [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
    set top [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
    if {$top > $low && $bottom < $high} { lappend found $current }
  }
  close $input
  lsort -unique $found
}
set crossing [concat [band_wires $out/4_route.def 0 $band] [band_wires $out/4_route.def [expr {$height - $band}] $height]]
puts [format "route: %d nets with M6 in the bands (y below %.3f or above %.3f um)" [llength $crossing] $band [expr {$height - $band}]]
if {[llength $crossing]} {
  fail "route: M6 wires in the bands of the top: [lrange $crossing 0 9]"
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $out/4_route.spef
read_spef $out/4_route.spef
reread_constraints $sdc_dir
read_spef $out/4_route.spef
report_scenes $out/reports/route_scenes.txt
file delete $out/reports/route_skew.txt
foreach corner $scene_corners {
  set report [open $out/reports/route_skew.txt a]
  puts $report "func at $corner"
  close $report
  report_clock_skew -scenes func_$corner -digits 1 >> $out/reports/route_skew.txt
  report_clock_latency -scenes func_$corner -digits 1 >> $out/reports/route_skew.txt
}
report_checks -path_delay max -scenes func_SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out/reports/route_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/reports/route_hold.txt
report_design_area > $out/reports/route_area.txt
puts [exec cat $out/reports/route_scenes.txt $out/reports/route_skew.txt $out/reports/route_area.txt]
