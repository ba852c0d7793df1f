# rdm_top clock trees: the spine's clk and hclk trees, and the branch to the partitions' clock pins
# Environment: TOP_OUT (stage folder), PART_LEF (partition abstract), PART_VIEWS (partition views
# with rdm_part_insertion.txt)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/clock_branch.tcl
set out $::env(TOP_OUT)
set sdc_dir $flow_dir/../constraints
set_thread_count 8

# One corner, the slow one, so that the branch is balanced on that corner's delays alone.
read_corner_libraries SS
read_liberty $::env(PART_VIEWS)/rdm_part_SS.lib
read_kit_lefs
read_lef $::env(PART_LEF)
read_db $out/2_2_detail_place.odb
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
read_sdc $sdc_dir/rdm_top_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock arrival at the partition's port registers after its clock pin, from its routed layout
set part_insertion [part_insertion $::env(PART_VIEWS) SS]

# Port buffers. Placement left ports wired straight to logic, and inputs under case analysis are
# left out by buffer_ports, so they get theirs one by one.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getName] in {clk hclk}} continue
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

# Bus output drivers. Each bus output's buffer drives about 110 um of M6 over a partition and the
# 10 fF port load, whose edge the wire's resistance sets in the main. The buffer is the strongest
# LVT buffer of the library, fixed at the spine's edge in the row of its pin's track, and it and
# its net are kept from the later repairs, which size a driver down to the slew they estimate and
# would buffer a net over a partition.
source $flow_dir/top/bus_routes.tcl
set port_driver ""
set strongest 0
foreach cell [get_lib_cells */BUFx*_ASAP7_75t_L] {
  if {![regexp {^BUFx(\d+)} [get_name $cell] -> drive] || $drive <= $strongest} continue
  set strongest $drive
  set port_driver [[ord::get_db] findMaster [get_name $cell]]
}
if {$port_driver eq ""} {
  fail "cts: no LVT buffer in the libraries"
}

# The nets get no wider rule. The global router charges a rule's width and spacing in gcells of
# 0.57 um, so one free track a side cost four tracks a wire, and on a trial of this stage half the
# wires of a band went round by M7 to the band's edge (the whole clearance as a rule sent them onto
# M2 and M4 round the partitions, and twice the width alone took the worst edge to 176 ps). Each
# wire is kept clear by its own pin's track and its driver's row instead, since nothing else
# crosses the bands.
set bus_rows {}
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(ing|dec[01])_} [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    fail "cts: output [$bterm getName] is driven by [$driver getName], not by a buffer"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set track [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edge [expr {[$pin_box xMin] < $die_middle ? "west" : "east"}]
  $driver swapMaster $port_driver
  lappend bus_rows [place_bus_driver $driver $track $edge]
  $driver setDoNotTouch 1
  $net setDoNotTouch 1
}
puts [format "cts: %d bus output buffers %s, fixed in %d rows at the spine's edges" \
  [llength $bus_rows] [$port_driver getName] [llength [lsort -unique $bus_rows]]]
detailed_placement

# Partition clock pins off clk. They get a branch of their own once the spine's tree stands.
set part_clock_pins {}
foreach name $partitions {
  set iterm [[$block findInst $name] findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
    fail "cts: $name/clk is not on clk"
  }
  $iterm disconnect
  lappend part_clock_pins $iterm
}

# Tree cells. Left to pick from every library, the builder took RVT for the whole spine tree (1,165
# buffers, 349 to 366 ps at SS), so the cells are named: LVT and SLVT buffers without the kit's
# smallest drives, and the strongest SLVT buffers at the root, which drives the trunk up the spine.
# Inverters are left out, so every tree net carries the clock uninverted and can feed the
# partition branch.
set tree_buffers [lsort -unique [lmap cell [get_lib_cells {*/BUFx*_ASAP7_75t_L */BUFx*_ASAP7_75t_SL}] {
  set name [get_name $cell]
  if {[string match *xp* $name]} continue
  set name
}]]
set root_buffers [lsort -unique [lmap cell [get_lib_cells */BUFx*_ASAP7_75t_SL] {
  set name [get_name $cell]
  if {![regexp {^BUFx(\d+)} $name -> drive] || $drive < $root_drive} continue
  set name
}]]
puts "cts: tree cells [join $tree_buffers], root [join $root_buffers]"

# Spine trees. The builder aims at four fifths of its limits: 60 ps of slew at the clock pins and
# 30 ps of skew at the registers of each tree.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 30 -max_sink_slew 60 -apply_ndr none -buf_list $tree_buffers \
  -root_buf $root_buffers
set ::clock_tree_built 1
read_sdc $sdc_dir/rdm_top_func.sdc
set_propagated_clock [all_clocks]

# Root buffers beside their clock ports. The builder put hclk's root 60 um or more from its port on
# the north edge, and the port's own driver then gave it 68 ps of slew at SS.
foreach port {clk hclk} {
  set port_net [$block findNet $port]
  set port_loads [lmap iterm [$port_net getITerms] { set iterm }]
  if {[llength $port_loads] != 1} {
    fail "cts: $port drives [llength $port_loads] pins after the tree, not its root buffer alone"
  }
  set port_root [[lindex $port_loads 0] getInst]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [$port_root getLocation] root_x root_y
  if {abs($root_x - $pin_x) + abs($root_y - $pin_y) > round(10.0 * $dbu)} {
    $port_root setLocation $pin_x $pin_y
    puts [format "cts: root %s of %s moved beside its port" [$port_root getName] $port]
  }
}
detailed_placement
estimate_parasitics -placement

set hop_pins [hop_clock_pins]
if {[llength $hop_pins] < 100} {
  fail "cts: only [llength $hop_pins] spine registers found on the partition hops"
}

# Partition branch. A trunk buffer at the middle of the spine drives one buffer for each partition
# beside it, and each of those drives the wire to its partition's clock pin. The trunk hangs on the
# net of the spine tree's root buffer, which already runs from the clock port at the south edge up
# to the middle, so the branch and the spine share the root and its wire. Fed straight from the
# port, the branch took 148 ps to the partition pins at SS on the port's own driver and shared
# nothing with the spine, which the hops' OCV pays for. With the partitions' buffers beside their
# pins, the trunk's one net of 256 um to all four gave them 75 ps of slew at SS, over the tree's
# 60 ps limit. The root's net, about 115 um up the spine, and the four nets of about 100 um to the
# partitions are routed on M6 and M7, whose resistance per um is 40% under M5's, since the wires
# set their slew (68 ps at the trunk's input at SS and 64 ps at FF on M5 and below).
set clock_net [$block findNet clk]
set root_loads [lmap iterm [$clock_net getITerms] { set iterm }]
if {[llength $root_loads] != 1} {
  fail "cts: clk drives [llength $root_loads] pins after the tree, not the root buffer alone"
}
set root [[lindex $root_loads 0] getInst]
set root_net [[$root findITerm Y] getNet]
regexp {_ASAP7_75t_(\w+)$} [[$root getMaster] getName] -> tag
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$tag]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk [odb::dbInst_create $block $branch_master clkbuf_part_trunk]
$trunk setLocation $middle_x $middle_y
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect $root_net
set_net_routing -layers M6-M7 [$root_net getName]
puts "cts: partition trunk on [$root_net getName] of [$root getName] ([[$root getMaster] getName])"
set trunk_net [odb::dbNet_create $block clknet_part_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net
foreach iterm $part_clock_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set step_x [expr {$pin_x < $middle_x ? -round(3.0 * $dbu) : round(3.0 * $dbu)}]
  set step_y [expr {$pin_y < $middle_y ? -round(2.0 * $dbu) : round(2.0 * $dbu)}]
  set buffer [odb::dbInst_create $block $branch_master clkbuf_$name]
  $buffer setLocation [expr {$middle_x + $step_x}] [expr {$middle_y + $step_y}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk_net
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set_net_routing -layers M6-M7 [$net getName]
}
detailed_placement
estimate_parasitics -placement

# Balance. The partition pins must arrive the partition's insertion delay ahead of the spine's
# hop registers. Delay buffers go between the root and the rest of the spine's tree when the
# partitions are late, and ahead of the partition trunk when they are early, one at a time until
# the gap is within half a buffer's delay. The wires are estimates here, and the ECO stage retaps
# the branch on extracted wires.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$tag]
set part_head clkbuf_part_trunk
set added 0
for {set step 1} {$step <= 12} {incr step} {
  lassign [branch_gap $part_insertion $hop_pins] gap part_arrival spine_arrival
  puts [format "cts: partition pins at %.1f ps, spine hop registers at %.1f ps, gap %.1f ps" \
    $part_arrival $spine_arrival $gap]
  if {abs($gap - $branch_target) < $branch_tolerance} break
  if {$gap > $branch_target} {
    set loads [lmap iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $part_head} continue
      get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }]
    insert_buffer -buffer_cell [$delay_master getName] -net [$root_net getName] -load_pins $loads \
      -buffer_name clkbuf_spine_delay_$step -net_name clknet_spine_delay_$step
  } else {
    insert_buffer -buffer_cell [$delay_master getName] -net [$root_net getName] -load_pins [get_pins $part_head/A] \
      -buffer_name clkbuf_part_delay_$step -net_name clknet_part_delay_$step
    # The new buffer's name carries a number that insert_buffer appends, so it is found as the driver.
    set part_head [[[[[$block findInst $part_head] findITerm A] getNet] getFirstOutput] getInst]
    set part_head [$part_head getName]
  }
  incr added
  detailed_placement
  estimate_parasitics -placement
}

# inner tree pins to the slew limit, with a sixth in hand for the routed wires
sharpen_clock_drivers 50 placement
detailed_placement
estimate_parasitics -placement

lassign [branch_gap $part_insertion $hop_pins] gap part_arrival spine_arrival
puts [format "cts: branch balanced with %d delay buffers, gap %.1f ps (partition insertion %.1f ps)" \
  $added $gap $part_insertion]

global_connect
check_placement -verbose
write_stage $out 3_1_cts

# reports at the slow corner
file mkdir $out/reports
set report [open $out/reports/cts_branch.txt w]
puts $report [format "partition pins %.1f ps, partition insertion %.1f ps, spine hop registers %.1f ps (%d), gap %.1f ps" \
  $part_arrival $part_insertion $spine_arrival [llength $hop_pins] $gap]
close $report
report_clock_skew -digits 1 > $out/reports/cts_skew.txt
report_clock_latency -digits 1 >> $out/reports/cts_skew.txt
puts [exec cat $out/reports/cts_branch.txt $out/reports/cts_skew.txt]
