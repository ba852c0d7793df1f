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

# Partition branch. On extracted wires its trunk is moved onto the net of the spine's tree whose
# arrival brings the partitions' port registers closest to the spine's hop registers, and the
# delay buffers that the tree stage put ahead of the trunk go if they are left without loads.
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
set best $head_net
set best_gap $gap
set best_distance 0
foreach tap [clock_taps] {
  lassign $tap net arrival
  set new_gap [expr {$gap - $head_arrival + $arrival}]
  set driver [$net getFirstOutput]
  set distance 0
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
  }
  set off [expr {abs($new_gap - $branch_target)}]
  set best_off [expr {abs($best_gap - $branch_target)}]
  if {$off < $best_off - 5.0 || ($off < $best_off + 5.0 && $distance < $best_distance)} {
    set best $net
    set best_gap $new_gap
    set best_distance $distance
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
  puts [format "eco: partition trunk moved onto %s, %d delay buffers dropped, gap %.1f ps expected" \
    [$best getName] $dropped $best_gap]
} else {
  puts "eco: partition trunk stays on [$head_net getName]"
}

# Bus outputs that could miss their edge limit in the sign-off. Its extraction puts a long run's
# coupling at the run's far end, where these wires spread it, so it reads a port beside another
# wire on the next M6 track up to 1.345 times slower than this timer (dec0_data[2], 112 um beside
# dec0_data[8], on a trial layout of release 1.1), and any other port up to 1.198 times (441 ports
# of the release 1.0.1 and 1.1 layouts and that trial). With a twentieth in hand, a port with such
# a neighbour over 20 um may read at most 66.6 ps here and any other port 74.8 ps. A port over its
# threshold gets twice the spacing on M6 and M7 and is routed again. The reroute is kept to those
# ports, since a spaced wire routed again in a full band can leave its track for a detour: at 70.9
# ps with no neighbour, one came back at 94 ps on a trial layout. A port with no neighbour over 20
# um is left as routed, since spacing can't lower its coupling and only risks that detour
# (dec0_data[12], 76.2 to 86.9 ps here and 95.3 ps in the sign-off, on a trial layout of release 1.3).
proc m6_runs {def_file} {
  set by_track [dict create]
  set by_net [dict create]
  set input [open $def_file]
  set in_nets 0
  while {[gets $input line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} { set in_nets 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [string map {\\ {}} $name]
    }
    if {![regexp {(?:ROUTED|NEW) M6 \( (\d+) (\d+)(?: \d+)? \) \( (\d+) \*} $line -> x1 y x2]} continue
    set run [list $current [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
    dict lappend by_track $y $run
    dict lappend by_net $current [list $y {*}[lrange $run 1 2]]
  }
  close $input
  list $by_track $by_net
}
lassign [m6_runs $out/4_route.def] m6_by_track m6_by_net
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set dbu [$block getDbUnitsPerMicron]
proc next_track_run {net_name} {
  set longest 0
  set beside ""
  if {![dict exists $::m6_by_net $net_name]} { return [list 0 ""] }
  set overlap [dict create]
  foreach run [dict get $::m6_by_net $net_name] {
    lassign $run y left right
    foreach track [list [expr {$y - $::m6_pitch}] [expr {$y + $::m6_pitch}]] {
      if {![dict exists $::m6_by_track $track]} continue
      foreach other [dict get $::m6_by_track $track] {
        lassign $other other_net other_left other_right
        if {$other_net eq $net_name} continue
        set shared [expr {min($right, $other_right) - max($left, $other_left)}]
        if {$shared > 0} { dict incr overlap $other_net $shared }
      }
    }
  }
  dict for {other length} $overlap {
    if {$length > $longest} {
      set longest $length
      set beside $other
    }
  }
  list [expr {$longest / double($::dbu)}] $beside
}

set bus_limit 94.1
set coupled_threshold [expr {$bus_limit / (1.345 * 1.05)}]
set single_threshold [expr {$bus_limit / (1.198 * 1.05)}]
set candidates [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(ing|dec[01])_} [$bterm getName]]} continue
  set slew [get_property [get_ports [$bterm getName]] slew_max]
  lassign [next_track_run [[$bterm getNet] getName]] run beside
  if {$run > 20.0 && $slew > $coupled_threshold} {
    dict set candidates [[$bterm getNet] getName] [list [$bterm getNet] $slew $run $beside]
  } elseif {$slew > $single_threshold} {
    puts [format "eco: %s at %.1f ps has no neighbour to part from and keeps its route" [$bterm getName] $slew]
  }
}

# Two ports over their thresholds on neighbouring tracks are parted by spacing the slower alone.
# Spaced both, they needed four free tracks in a full band, and one came back by a detour slower
# than before (dec0_data[54], 85.1 to 92.1 ps here and 94.5 ps in the sign-off, on a trial layout).
set spaced [dict create]
dict for {name entry} $candidates {
  lassign $entry net slew run beside
  if {[dict exists $candidates $beside]} {
    lassign [dict get $candidates $beside] other_net other_slew other_run other_beside
    if {$other_beside eq $name && ($other_slew > $slew || ($other_slew == $slew && $beside < $name))} {
      puts [format "eco: %s at %.1f ps is parted from %s by that port's rule" $name $slew $beside]
      continue
    }
  }
  dict set spaced $name $net
  puts [format "eco: %s at %.1f ps, %.1f um beside %s on the next M6 track, gets the spaced rule" \
    $name $slew $run $beside]
}
if {[dict size $spaced]} {
  create_ndr -name bus_spacing -spacing {M6:M7 *2}
  foreach name [dict keys $spaced] {
    assign_ndr -ndr bus_spacing -net $name
  }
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
foreach net [concat [dict values $clock_nets] [dict values $spaced]] {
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
