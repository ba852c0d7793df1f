# rdm_part clock tree and repair at both corners
# Environment: PART_OUT (stage folder)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/part/settings.tcl
source $flow_dir/part/scenes.tcl
set out $::env(PART_OUT)
set sdc_dir $flow_dir/../constraints

read_scene_libraries
read_db $out/2_2_detail_place.odb
define_scenes $sdc_dir
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Clock wires are estimated as M5, where the tree is routed, and not at the platform's value for
# thin layers.
set_wire_rc -clock -layer M5

# Room for routes. The placement stage judged routing demand without the router's layer
# adjustments, and global routing then found 41% of the core over capacity (bank gap mouths, the
# descriptor memory and the pin edge). The placement is refined from where the cells stand, with
# the adjustments that routing uses, before the tree is built on it.
set_global_routing_layer_adjustment M2-M6 0.25
global_placement -incremental -routability_driven -timing_driven -density 0.62 -pad_left 1 -pad_right 1
detailed_placement
check_placement

# A buffer at every port, as the sign-off asks: placement left over a hundred ports wired
# straight to logic. Inputs under case analysis are left out by buffer_ports, so they get theirs
# one by one.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getName] eq "clk"} continue
  set bare [lmap iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {![llength $bare]} continue
  if {[$bterm getIoType] ne "INPUT"} {
    fail "cts: output [$bterm getName] has no buffer"
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name port_[$bterm getName] \
    -net_name port_[$bterm getName]
  incr port_buffers
}
puts "cts: [llength [$block getBTerms]] ports, $port_buffers buffered one by one"
detailed_placement

# Macro clock pins off the tree. The builder would put the nine macros on a tree of their own,
# balanced apart from the registers, so they are hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
      fail "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on clk"
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

# Clock gates in SLVT. The wrappers instance ICGx1 in RVT, whose 44 ps at SS right behind the root
# set the floor that every other branch was padded to. The swap keeps the function and the scan
# enable.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
if {!$gates} {
  fail "cts: no clock gate found"
}
puts "cts: $gates clock gates in [$gate_master getName]"

# Tree cells: the LVT and SLVT buffers, without the weakest drives that the flow keeps from every
# step. Left to pick from every library, the builder took RVT for all 508 cells on the Release 1.2
# placement and LVT and SLVT on Release 1.1's. The root is left to the builder too, because
# -root_buf also sets the first cell behind every clock gate.
set tree_buffers [lsort -unique [lmap cell [get_lib_cells {*/BUFx*_ASAP7_75t_L */BUFx*_ASAP7_75t_SL}] {
  set name [get_name $cell]
  if {[string match *xp* $name]} continue
  set name
}]]
puts "cts: tree buffers [join $tree_buffers]"

# Tree. The sign-off holds clock pins to 60 ps of slew at the typical corner and registers on
# port paths to 30 ps of the mean arrival, and the builder aims at four fifths of its limit.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 30 -max_sink_slew 60 -distance_between_buffers 50 -apply_ndr none \
  -buf_list $tree_buffers

# Leaves of the register tree: nets that drive register clock pins and reach clk through tree
# buffers alone, with no clock gate on the way.
proc ungated_tree_net {net} {
  while {[$net getName] ne "clk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [[$iterm getInst] getLocation]
    }
  }
  if {[llength $sinks] && [ungated_tree_net $net]} {
    lappend leaves [list $net $sinks]
  }
}
if {![llength $leaves]} {
  fail "cts: the tree has no ungated leaf"
}
puts "cts: [llength $leaves] ungated leaves of the register tree"

# Each macro gets a buffer of its own on the input net of the leaf buffer that drives the register
# nearest its clock pins. Hung on the leaf itself, the two 25 fF clock pins of a bank slowed that
# leaf and were reached 120 ps after the registers at SS. The buffer is a BUFx16f in LVT whatever
# the leaf's Vt. A BUFx8 took 60 ps into the two pins and gave them 78 ps of slew at SS, over the
# tree's 60 ps limit, and its late read clock cost the bank read 65 ps against the write register
# (Release 1.3 layout read at 842 ps). Fed one level higher, the buffers loaded the upper nets of
# the tree and their inputs reached 99 ps on a trial layout. The buffer stands up to 12.5 um from
# the pins toward the macro's middle. The banks' clock pins face the partition's north and south
# rows, where the M5 straps end and the supply drops most. On trial layouts bank 1's buffer saw
# 0.64% of drop beside its pins and 0.49% at 12.5 um, and at the macro's middle (15 um) the later
# memory clock took 64 more hold cells.
foreach inst [lsort -unique [lmap iterm $macro_clock_pins { $iterm getInst }]] {
  set pins [lmap iterm $macro_clock_pins { if {[$iterm getInst] eq $inst} { set iterm } else continue }]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign $sink sink_x sink_y
      set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_$name]
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift [expr {min(round(12.5 * [$block getDbUnitsPerMicron]), abs($centre_y - $pin_y))}]
  set buffer_y [expr {$pin_y + ($centre_y > $pin_y ? $shift : -$shift)}]
  $buffer setLocation [expr {[$box xMin] - 2000}] $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }
  $buffer setDoNotTouch 1
  puts [format "cts: %s clocked by %s beside its pins, fed like %s" [$inst getName] [$buffer getName] \
    [$leaf_buffer getName]]
}
global_connect
detailed_placement

# inner tree pins to the slew limit, with a sixth in hand for the routed wires
estimate_parasitics -placement
reread_constraints $sdc_dir
sharpen_clock_drivers 50 placement
detailed_placement

# timing against the tree
estimate_parasitics -placement
reread_constraints $sdc_dir
file mkdir $out/reports
file delete $out/reports/cts_skew.txt
report_scenes $out/reports/cts_before_repair.txt
puts [exec cat $out/reports/cts_before_repair.txt]

# Scan chains stitched again by leaf and place, ahead of any repair. A hop between two leaves
# loses 10 to 20 ps of hold to skew at FF, and a long hop is wire and load in function as well.
source $flow_dir/part/scan_stitch.tcl
estimate_parasitics -placement

# Setup and then hold at both corners and in both modes. The hold margin covers the gap between
# the placement estimate and the sign-off's extraction of the same routed layout, 5.6 ps at the
# 99.9th percentile of the near-critical endpoints in the Release 1.0.1 run. The route stage
# repairs hold again on its global routes.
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
foreach corner $scene_corners {
  set report [open $out/reports/cts_skew.txt a]
  puts $report "func at $corner"
  close $report
  report_clock_skew -scenes func_$corner -digits 1 >> $out/reports/cts_skew.txt
  report_clock_latency -scenes func_$corner -digits 1 >> $out/reports/cts_skew.txt
}
report_checks -path_delay max -scenes func_SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/reports/cts_hold.txt
report_design_area > $out/reports/cts_area.txt
puts [exec cat $out/reports/cts_scenes.txt $out/reports/cts_skew.txt $out/reports/cts_area.txt]
