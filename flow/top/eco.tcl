# rdm_top timing ECO on the routed database: the last slew and hold misses on extracted wires
# Environment: TOP_OUT (stage folder), PART_LEF (partition abstract), PART_VIEWS (partition views)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/extract.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/scenes.tcl
source $flow_dir/top/bands.tcl
source $flow_dir/top/clock_branch.tcl
set out $::env(TOP_OUT)
set sdc_dir $flow_dir/../constraints
set_thread_count 8

read_scene_libraries
read_kit_lefs
read_lef $::env(PART_LEF)
read_db $out/4_route.odb
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
define_scenes $sdc_dir
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
# the bands' M6 tracks in full, as at the route stage
open_bands [ord::get_db_block]
set block [ord::get_db_block]
file mkdir $out/reports

# timing on the routed wires
read_spef $out/4_route.spef
reread_constraints $sdc_dir
read_spef $out/4_route.spef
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

# Partition branch. On extracted wires its trunk is moved onto the net of the spine's tree whose
# arrival, alone or through one delay buffer, brings the partitions' port registers closest to the
# spine's hop registers, and the delay buffers that the tree stage put ahead of the trunk go if
# they are left without loads. The taps alone lie about 35 ps apart near the target, and the
# nearest left the gap at +8.2 to +10.0 ps at FF on a trial layout of release 1.6, over the +9.0
# ps bound, so a tap one delay buffer earlier is also weighed. The buffer's delay is the one that
# the tree stage put ahead of the trunk, measured here, and without it only bare taps are weighed.
set insertion [part_insertion $::env(PART_VIEWS) SS]
set hop_pins [hop_clock_pins]
lassign [branch_gap $insertion $hop_pins] gap part_arrival spine_arrival
puts [format "eco: partition pins at %.1f ps, spine hop registers at %.1f ps, gap %.1f ps" \
  $part_arrival $spine_arrival $gap]
set trunk [$block findInst clkbuf_part_trunk]
set trunk_input [$trunk findITerm A]
set head_net [$trunk_input getNet]
set head_arrival [get_property [get_pins clkbuf_part_trunk/A] arrival_max_rise]
lassign [$trunk getLocation] trunk_x trunk_y
set delay_master NULL
set buffer_delay 0.0
set head_driver [$head_net getFirstOutput]
if {$head_driver ne "NULL" && [string match clkbuf_part_delay* [[$head_driver getInst] getName]]} {
  set head_buffer [$head_driver getInst]
  set delay_master [$head_buffer getMaster]
  set buffer_delay [expr {$head_arrival - [get_property [get_pins [$head_buffer getName]/A] arrival_max_rise]}]
  puts [format "eco: delay buffer %s, %.1f ps to the trunk" [$delay_master getName] $buffer_delay]
}
set buffer_choices [expr {$delay_master eq "NULL" ? {0} : {0 1}}]

set best $head_net
set best_gap $gap
set best_buffers 0
set best_distance 0
foreach tap [clock_taps] {
  lassign $tap net arrival
  set driver [$net getFirstOutput]
  set distance 0
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
  }
  foreach buffers $buffer_choices {
    set new_gap [expr {$gap - $head_arrival + $arrival + $buffers * $buffer_delay}]
    set off [expr {abs($new_gap - $branch_target)}]
    set best_off [expr {abs($best_gap - $branch_target)}]
    if {$off < $best_off - 1.0 || ($off < $best_off + 1.0 && $distance < $best_distance)} {
      set best $net
      set best_gap $new_gap
      set best_buffers $buffers
      set best_distance $distance
    }
  }
}
set clock_nets [dict create]
if {$best ne $head_net} {
  $trunk_input disconnect
  $trunk_input connect $best
  dict set clock_nets [$best getName] $best
  set dropped 0
  set loose $head_net
  while {$loose ne "NULL" && [llength [lmap iterm [$loose getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] == 0} {
    set driver [$loose getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_part_delay* [[$driver getInst] getName]]} {
      dict set clock_nets [$loose getName] $loose
      break
    }
    set buffer [$driver getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $loose
    incr dropped
    set loose $next
  }
  if {$loose ne "NULL"} {
    dict set clock_nets [$loose getName] $loose
  }
  if {$best_buffers} {
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [$delay_master getName] -load_pins [get_pins clkbuf_part_trunk/A] \
      -buffer_name clkbuf_part_delay_eco -net_name clknet_part_delay_eco \
      -location [list [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]]
    set delay_net [$trunk_input getNet]
    $delay_net setSigType CLOCK
    dict set clock_nets [$delay_net getName] $delay_net
  }
  puts [format "eco: partition trunk moved onto %s behind %d delay buffers, %d dropped, gap %.1f ps expected" \
    [$best getName] $best_buffers $dropped $best_gap]
} else {
  puts "eco: partition trunk stays on [$head_net getName]"
}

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
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $clock_nets] {
  dict set touched [$net getName] $net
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
file delete $out/reports/eco_drc.rpt
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
set input [open $out/reports/eco_drc.rpt]
set violations [regexp -all {violation type:} [read $input]]
close $input
puts "eco: detailed route left $violations violations"

filler_placement [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
global_connect
check_placement -verbose
write_stage $out 5_eco
write_verilog $out/5_eco.v

# timing on extracted wires
extract_with_vias -allow_connection_faults
write_spef $out/5_eco.spef
read_spef $out/5_eco.spef
reread_constraints $sdc_dir
read_spef $out/5_eco.spef
report_scenes $out/reports/eco_scenes.txt
lassign [branch_gap $insertion $hop_pins] gap part_arrival spine_arrival
set report [open $out/reports/eco_branch.txt w]
puts $report [format "partition pins %.1f ps, partition insertion %.1f ps, spine hop registers %.1f ps (%d), gap %.1f ps" \
  $part_arrival $insertion $spine_arrival [llength $hop_pins] $gap]
close $report
puts "eco: [exec cat $out/reports/eco_branch.txt]"
report_checks -path_delay max -scenes func_SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out/reports/eco_paths.txt
report_checks -path_delay min -scenes func_FF -group_path_count 10 -digits 1 > $out/reports/eco_hold.txt

# decoder ready inputs, whose fan-out decides whether a skid register is needed at each port
file delete $out/reports/eco_ready_paths.txt
foreach port {dec0_ready dec1_ready} {
  report_checks -path_delay max -scenes func_SS -from [get_ports $port] -fields {fanout} -digits 1 \
    >> $out/reports/eco_ready_paths.txt
}
report_design_area > $out/reports/eco_area.txt
puts [exec cat $out/reports/eco_scenes.txt $out/reports/eco_area.txt]
