# rdm_top revision 02: metal-only change on the routed base, built from the base's spare cells
# Environment: TOP_OUT (base stage folder), ECO_OUT (this stage's folder), PART_LEF, PART_VIEWS

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/extract.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/scenes.tcl
source $flow_dir/top/bands.tcl
set base $::env(TOP_OUT)
set out $::env(ECO_OUT)
set sdc_dir $flow_dir/../constraints
set_thread_count 8

read_scene_libraries
read_kit_lefs
read_lef $::env(PART_LEF)
read_db $base/5_eco.odb
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
define_scenes $sdc_dir
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
open_bands [ord::get_db_block]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out/reports

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Base nets that the change joins. The base netlist is frozen, so its names stand; each is checked
# against the cell that drives it before anything is changed.
proc base_net {name driver master} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail "rev02: no net $name" }
  set output [$net getFirstOutput]
  if {$output eq "NULL" || [[$output getInst] getName] ne $driver
      || ![string match $master [[[$output getInst] getMaster] getName]]} {
    fail "rev02: $name is not driven by $driver ($master)"
  }
  return $net
}

proc flop_output {register} {
  # the database keeps the netlist's escaped brackets
  set prefix "[string map {[ \\[ ] \\]} $register]\$"
  set matches [lmap inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    set inst
  }]
  if {[llength $matches] != 1} { fail "rev02: [llength $matches] flops named $register" }
  set net [[[lindex $matches 0] findITerm QN] getNet]
  if {$net eq "NULL"} { fail "rev02: $register has no output net" }
  return $net
}

proc load_pin {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { fail "rev02: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne $net} { fail "rev02: $inst_name/$pin is not on [$net getName]" }
  return $iterm
}

# beat 0 of an unplaced handle, and that beat held with the counter below the limit
set unplaced_zero [base_net _016421_ remap6467 AND3*]
set hold_timed [base_net _016455_ remap5649 AND2*]
set hold_timed_buffered [base_net net3746 rebuffer3746 BUF*]

# Every load of the hold term but the counter's enable takes the new hold, so the counter stops
# while the limit is 0: the check register's move, the drop decode and the command sequencer.
set hold_loads [list \
  [load_pin remap5609 A $hold_timed] \
  [load_pin remap6537 B $hold_timed] \
  [load_pin _068747_ A2 $hold_timed_buffered]]

# read data bits 0 and 1 ahead of their output inverters
set read_bit0 [base_net net5982 rebuffer6161 INV*]
set read_bit1 [base_net _015281_ _046340_ AND5*]
set read_loads [list [load_pin rebuffer6162 A $read_bit0] [load_pin rebuffer4617 A $read_bit1]]

set limit_low {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend limit_low [flop_output "u_dispatch.stall_limit\[$bit\]"]
}
set index_low {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend index_low [flop_output "u_regs.read_index\[$bit\]"]
}
set read_phase_low [flop_output "u_regs.read_phase"]

# Spares. A spare is free while its output is open. The one nearest the centre of the pins it
# will join is taken, and its inputs leave the cluster's tie net.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_point {net} {
  set output [$net getFirstOutput]
  if {$output ne "NULL"} { return [pin_point $output] }
  fail "rev02: [$net getName] has no driver"
}

set used {}
set tie_nets [dict create]
proc take_spare {kind points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  set best NULL
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if {![string match "spare_c*_${kind}_*" [$inst getName]] || [$inst getName] in $::used} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {[$output getNet] ne "NULL"} continue
    lassign [pin_point $output] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { fail "rev02: no free $kind spare" }
  lappend ::used [$best getName]
  return $best
}

proc spare_gate {kind name inputs {loads {}}} {
  set points [lmap {pin net} $inputs { net_point $net }]
  foreach iterm $loads { lappend points [pin_point $iterm] }
  set inst [take_spare $kind $points]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      dict set ::tie_nets [$tie getName] $tie
      $iterm disconnect
    }
    $iterm connect $net
  }
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setDoNotTouch 1
  lassign [pin_point [$inst findITerm Y]] x y
  puts [format "rev02: %-22s %-24s %-8s at %.2f %.2f" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
  return $net
}

global_route -start_incremental

# Limit zero detect: every flop of the limit reads 1 on QN, by a tree of NAND and NOR gates.
set pairs {}
foreach {first second} $limit_low {
  lappend pairs [spare_gate nand2 rev02_limit_pair[llength $pairs] [list A $first B $second]]
}
set quads {}
foreach {first second} $pairs {
  lappend quads [spare_gate nor2 rev02_limit_quad[llength $quads] [list A $first B $second]]
}
set halves {}
foreach {first second} $quads {
  lappend halves [spare_gate nand2 rev02_limit_half[llength $halves] [list A $first B $second]]
}
set limit_zero [spare_gate nor2 rev02_limit_zero [list A [lindex $halves 0] B [lindex $halves 1]]]

# new hold: the timed hold, or beat 0 of an unplaced handle while the limit is 0
set hold_low [spare_gate aoi21 rev02_hold_n [list A1 $limit_zero A2 $unplaced_zero B $hold_timed]]
spare_gate inv rev02_hold [list A $hold_low] $hold_loads

# ID read: read phase with index 0 inverts read data bits 0 and 1 (0x...01 becomes 0x...02)
set index_01 [spare_gate nand2 rev02_index_01 [list A [lindex $index_low 0] B [lindex $index_low 1]]]
set index_23 [spare_gate nand2 rev02_index_23 [list A [lindex $index_low 2] B [lindex $index_low 3]]]
set index_03 [spare_gate nor2 rev02_index_03 [list A $index_01 B $index_23]]
set index_nonzero [spare_gate nand2 rev02_index_nonzero [list A $index_03 B [lindex $index_low 4]]]
set id_read [spare_gate nor2 rev02_id_read [list A $index_nonzero B $read_phase_low]]
spare_gate xor2 rev02_read_bit0 [list A $read_bit0 B $id_read] [lrange $read_loads 0 0]
spare_gate xor2 rev02_read_bit1 [list A $read_bit1 B $id_read] [lrange $read_loads 1 1]

# Only the nets whose pins changed are routed again: the new nets, the base nets that lost a load,
# and the tie nets that lost an input.
set touched [dict create]
foreach net [$block getNets] {
  if {[string match rev02_* [$net getName]]} { dict set touched [$net getName] $net }
}
foreach net [list $hold_timed $hold_timed_buffered $read_bit0 $read_bit1] {
  dict set touched [$net getName] $net
}
foreach net [dict values $tie_nets] {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net [dict values $tie_nets] {
  $net setDoNotTouch 1
}
set report [open $out/reports/rev02_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
puts "rev02: [llength $used] spares used, [dict size $touched] nets to route"

global_route -end_incremental -congestion_report_file $out/reports/congestion_rev02.rpt
file delete $out/reports/rev02_drc.rpt
detailed_route -output_drc $out/reports/rev02_drc.rpt -verbose 1
set input [open $out/reports/rev02_drc.rpt]
set violations [regexp -all {violation type:} [read $input]]
close $input
puts "rev02: detailed route left $violations violations"
if {$violations} { fail "rev02: $violations routing violations" }

# no cell added, removed, moved, resized or turned
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $cells_before]} {
  fail "rev02: $changed cells changed, [llength [$block getInsts]] cells against [dict size $cells_before]"
}
puts "rev02: [dict size $cells_before] cells, none added, removed, moved or resized"

write_stage $out 6_rev02
write_verilog $out/6_rev02.v

# timing on extracted wires, both modes at every corner
extract_with_vias -allow_connection_faults
write_spef $out/6_rev02.spef
read_spef $out/6_rev02.spef
reread_constraints $sdc_dir
read_spef $out/6_rev02.spef
report_scenes $out/reports/rev02_scenes.txt
puts [exec cat $out/reports/rev02_scenes.txt]

# the changed paths
report_checks -path_delay max -scenes func_SS -through [get_nets rev02_hold] -digits 1 -fields {slew cap fanout} \
  > $out/reports/rev02_paths.txt
report_checks -path_delay max -scenes func_SS -through [get_nets rev02_read_bit*] -digits 1 -fields {slew cap fanout} \
  >> $out/reports/rev02_paths.txt
report_checks -path_delay min -scenes func_FF -through [get_nets rev02_*] -digits 1 >> $out/reports/rev02_paths.txt
