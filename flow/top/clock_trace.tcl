# Clock trees of a routed rdm_top at one corner, traced without changing the database
# Environment: TRACE_DB (routed database), TRACE_CORNER (SS, TT or FF), TRACE_REPORT (file to
# write), PART_LEF and PART_VIEWS (partition abstract and views); TRACE_POWER (optional, the
# sign-off's instance power table, for the drop analysis); TRACE_WIRES (optional, "estimated" to
# trace a database that has no wires yet, on placement estimates); TRACE_HOP_GAP (optional, "LOW
# HIGH" in ps, in place of the corner's bound on the hop gap)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/extract.tcl
source $flow_dir/top/clock_branch.tcl
set corner $::env(TRACE_CORNER)
set report_file $::env(TRACE_REPORT)
set wires [expr {[info exists ::env(TRACE_WIRES)] && $::env(TRACE_WIRES) ne "" ? $::env(TRACE_WIRES) : "extracted"}]
if {$corner ni {SS TT FF}} {
  fail "clock trace: unknown corner $corner"
}
if {$wires ni {extracted estimated}} {
  fail "clock trace: TRACE_WIRES is $wires, not extracted or estimated"
}

# Bounds on the hop gap (partitions' port registers less the spine's hop registers, late mean), from
# the hold of both kinds of hop (specification, "Insertion delay, skew and OCV"). TT has none.
set hop_gap_bounds {SS {-70.5 29.5} FF {-22.0 9.0}}
if {[info exists ::env(TRACE_HOP_GAP)] && $::env(TRACE_HOP_GAP) ne ""} {
  if {$corner eq "TT" || [llength $::env(TRACE_HOP_GAP)] != 2 ||
      ![string is double -strict [lindex $::env(TRACE_HOP_GAP) 0]] ||
      ![string is double -strict [lindex $::env(TRACE_HOP_GAP) 1]]} {
    fail "clock trace: TRACE_HOP_GAP '$::env(TRACE_HOP_GAP)' is no pair of bounds in ps at SS or FF"
  }
  dict set hop_gap_bounds $corner $::env(TRACE_HOP_GAP)
}
foreach file [list $::env(TRACE_DB) $::env(PART_LEF) $::env(PART_VIEWS)/rdm_part_$corner.lib] {
  if {![file exists $file]} { fail "clock trace: missing $file" }
}

read_corner_libraries $corner
read_liberty $::env(PART_VIEWS)/rdm_part_$corner.lib
read_kit_lefs
read_lef $::env(PART_LEF)
read_db $::env(TRACE_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics before and after the constraints, since the port budgets count from the mean arrival.
set spef [file rootname $report_file].spef
if {$wires eq "extracted"} {
  extract_with_vias
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rdm_top_func.sdc
if {$wires eq "extracted"} {
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set report [open $report_file w]
puts $report "Clock trace of [file normalize $::env(TRACE_DB)] at $corner, functional mode, $wires wires"

proc line {args} {
  puts $::report [format {*}$args]
}

proc heading {text} {
  puts $::report "\n$text\n[string repeat - [string length $text]]"
}

proc ps {pin side} {
  expr {[get_property [get_pins $pin] arrival_${side}_rise] * 1.0}
}

proc vt {master} {
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> tag]} { return $tag }
  return "-"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc output_pin {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}
}

# The cells from a clock port down to a clock net's driver: buffers, inverters and clock gates.
# The first element is the port. A net that no such chain ties to a port gives "off".
set chains [dict create]
proc clock_chain {net} {
  set name [$net getName]
  if {[dict exists $::chains $name]} { return [dict get $::chains $name] }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set chain [list [[lindex $bterms 0] getName]]
  } else {
    set driver [$net getFirstOutput]
    set chain off
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input NULL
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set above [clock_chain [$input getNet]]
        if {$above ne "off"} { set chain [concat $above [list $inst]] }
      }
    }
  }
  dict set ::chains $name $chain
  return $chain
}

# clock sinks: register clock pins of the spine and the partitions' clock pins
set registers {}
set part_pins {}
set off_tree {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$pin eq "NULL"} continue
  set net [$pin getNet]
  set chain [expr {$net eq "NULL" ? "off" : [clock_chain $net]}]
  if {$chain eq "off"} {
    lappend off_tree [$inst getName]
    continue
  }
  set entry [list [get_full_name [get_pins [$inst getName]/[[$pin getMTerm] getName]]] [lindex $chain 0] [lrange $chain 1 end]]
  if {[$master isBlock]} { lappend part_pins $entry } else { lappend registers $entry }
}
if {[llength $registers] < 1000} {
  fail "clock trace: only [llength $registers] registers reach a clock port"
}
if {[llength $part_pins] != [llength $partitions]} {
  fail "clock trace: [llength $part_pins] partition clock pins on a tree, not [llength $partitions]"
}

# tree cells by kind and Vt
set tree_cells [dict create]
set tree_of [dict create]
foreach entry [concat $registers $part_pins] {
  foreach inst [lindex $entry 2] {
    dict set tree_cells [$inst getName] $inst
    dict set tree_of [$inst getName] [lindex $entry 1]
  }
}
if {![dict size $tree_cells]} {
  fail "clock trace: the clock ports drive the registers with no tree"
}
set by_kind [dict create]
set by_vt [dict create]
set wire 0.0
set clock_nets [list clk hclk]
dict for {name inst} $tree_cells {
  set master [[$inst getMaster] getName]
  set kind [expr {[string match ICG* $master] ? "gate" : [string match INV* $master] ? "inverter" : "buffer"}]
  dict incr by_kind "[dict get $tree_of $name] $kind [vt $master]"
  if {$kind ne "gate"} { dict incr by_vt [vt $master] }
  lappend clock_nets [[[$inst findITerm [output_pin $inst]] getNet] getName]
}
foreach name $clock_nets {
  set routed [[$block findNet $name] getWire]
  if {$routed ne "NULL"} { set wire [expr {$wire + [$routed getLength] / double($dbu)}] }
}
# Vt shares of the level's standard cells, taps and fill aside, as the project's netlist count
# takes them
set cell_count 0
set slvt_cells 0
set lvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cell_count
  switch [vt [$master getName]] {
    SL { incr slvt_cells }
    L { incr lvt_cells }
  }
}
heading "Trees"
line "%d registers and %d partition clock pins on the trees, %d registers off them (%d of them spare flops)" \
  [llength $registers] [llength $part_pins] [llength $off_tree] [llength [lsearch -all $off_tree spare_*]]
foreach key [lsort [dict keys $by_kind]] {
  line "%-5s %-9s %-4s %5d cells" {*}$key [dict get $by_kind $key]
}
set tree_buffers [tcl::mathop::+ {*}[dict values $by_vt]]
line "tree buffers by Vt: %s" [join [lmap {tag count} $by_vt { format "%s %d" $tag $count }] ", "]
line "level: %d standard cells, SLVT %d (%.2f%%), LVT and SLVT %d (%.2f%%)" $cell_count $slvt_cells \
  [expr {100.0 * $slvt_cells / $cell_count}] [expr {$lvt_cells + $slvt_cells}] \
  [expr {100.0 * ($lvt_cells + $slvt_cells) / $cell_count}]
line "clock wire %.0f um on %d nets%s" $wire [llength $clock_nets] \
  [expr {$wires eq "estimated" ? " (routed wire only; none before routing)" : ""}]

# depth of every register: cells between its clock port and its pin
foreach clock {clk hclk} {
  set depths [dict create]
  foreach entry $registers {
    if {[lindex $entry 1] eq $clock} { dict incr depths [llength [lindex $entry 2]] }
  }
  line "%s registers by depth (cells from the port, gates included): %s" $clock \
    [join [lmap depth [lsort -integer [dict keys $depths]] { format "%d: %d" $depth [dict get $depths $depth] }] ", "]
}

# Branches: the registers behind each clock gate, and those behind buffers alone. The floor of a
# branch is the root cell's output plus the time from the gate's clock pin to its registers,
# which no padding above the gate can shorten, and the tree balances every register to the
# highest. Spread is the span of the gate's registers, and reach the farthest of them from the
# gate, in um.
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set branches [dict create]
foreach entry $registers {
  lassign $entry pin clock chain
  set gate "$clock ungated"
  set behind [llength $chain]
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[string match ICG* [[[lindex $chain $index] getMaster] getName]]} {
      set gate [[lindex $chain $index] getName]
      set behind [expr {[llength $chain] - $index - 1}]
      break
    }
  }
  dict lappend branches $gate [list $pin [ps $pin max] $behind [llength $chain] $clock]
}
set roots [dict create]
foreach entry $registers {
  lassign $entry pin clock chain
  if {![dict exists $roots $clock] && [llength $chain]} {
    set root [lindex $chain 0]
    dict set roots $clock [list $root [ps [$root getName]/[output_pin $root] max]]
  }
}
set rows {}
dict for {gate members} $branches {
  set arrivals [lmap member $members { lindex $member 1 }]
  set behind [lsort -unique -integer [lmap member $members { lindex $member 2 }]]
  set clock [lindex $members 0 4]
  if {[string match "* ungated" $gate]} {
    lappend rows [list $gate [llength $members] - - [join $behind /] [mean $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] 0.0 - - $clock]
    continue
  }
  set inst [$block findInst $gate]
  set gate_in [ps $gate/CLK max]
  set gate_depth [llength [lrange [clock_chain [[$inst findITerm CLK] getNet]] 1 end]]
  set floor [expr {[lindex [dict get $roots $clock] 1] + [mean $arrivals] - $gate_in}]
  set xs {}
  set ys {}
  set reach 0.0
  lassign [location $inst] gate_x gate_y
  foreach member $members {
    lassign [location [sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $member 0]]]]] x y
    lappend xs $x
    lappend ys $y
    set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  set spread [format "%.0fx%.0f" [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  lappend rows [list $gate [llength $members] $gate_depth $gate_in [join $behind /] [mean $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $floor $spread $reach $clock]
}
set rows [lsort -real -decreasing -index 8 $rows]
heading "Branches, by floor (ps, late arrival; spread and reach in um)"
line "%-58s %5s %5s %5s %7s %6s %7s %7s %7s %7s %8s %6s" branch clock regs above "gate in" behind mean min max floor spread reach
foreach row $rows {
  lassign $row gate count depth gate_in behind mean low high floor spread reach clock
  if {$depth eq "-"} {
    line "%-58s %5s %5d %5s %7s %6s %7.1f %7.1f %7.1f %7s %8s %6s" $gate $clock $count - - $behind $mean $low $high - - -
  } else {
    line "%-58s %5s %5d %5d %7.1f %6s %7.1f %7.1f %7.1f %7.1f %8s %6.0f" $gate $clock $count $depth $gate_in \
      $behind $mean $low $high $floor $spread $reach
  }
}
dict for {clock root} $roots {
  line "%s: root cell %s (%s) out at %.1f ps" $clock [[lindex $root 0] getName] \
    [[[lindex $root 0] getMaster] getName] [lindex $root 1]
}
set gate_rows [lsearch -all -inline -index 11 $rows clk]
set limit_gate [lindex [lsearch -not -inline -index 2 $gate_rows -] 0]
line "%d gates on clk, %d on hclk; highest floor on clk: %s" \
  [llength [lsearch -all -not -index 2 $gate_rows -]] \
  [llength [lsearch -all -not -index 2 [lsearch -all -inline -index 11 $rows hclk] -]] $limit_gate

# stages of the limiting branch to its latest register, and of the latest ungated register
proc stages {pin chain} {
  line "%-44s %-22s %6s %8s %8s %8s %8s" cell master fanout "wire um" "out ps" "stage" "slew"
  set previous 0.0
  foreach inst $chain {
    set output [output_pin $inst]
    set net [[$inst findITerm $output] getNet]
    set routed [$net getWire]
    set length [expr {$routed eq "NULL" ? 0.0 : [$routed getLength] / double($::dbu)}]
    set arrival [ps [$inst getName]/$output max]
    set slew [expr {[get_property [get_pins [$inst getName]/$output] slew_max_rise] * 1.0}]
    line "%-44s %-22s %6d %8.1f %8.1f %8.1f %8.1f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$net getITermCount] - 1}] $length $arrival [expr {$arrival - $previous}] $slew
    set previous $arrival
  }
  set arrival [ps $pin max]
  line "%-44s %-22s %6s %8s %8.1f %8.1f" $pin sink "" "" $arrival [expr {$arrival - $previous}]
}
set chain_of [dict create]
foreach entry [concat $registers $part_pins] {
  dict set chain_of [lindex $entry 0] [lindex $entry 2]
}
foreach gate [list $limit_gate "clk ungated"] {
  set latest [lindex [lsort -real -decreasing -index 1 [dict get $branches $gate]] 0 0]
  heading "Latest register of branch $gate"
  stages $latest [dict get $chain_of $latest]
}

# insertion at every register, and at the port registers that the port budgets use
proc spread {pins side} {
  set arrivals [lmap pin $pins { ps $pin $side }]
  list [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]
}
heading "Insertion (ps)"
line "%-26s %8s %8s %8s %6s" "" mean min max pins
foreach clock {clk hclk} {
  set pins [lmap entry $registers { if {[lindex $entry 1] ne $clock} continue; lindex $entry 0 }]
  line "%-26s %8.1f %8.1f %8.1f %6d" "$clock registers, late" {*}[spread $pins max]
  line "%-26s %8.1f %8.1f %8.1f %6d" "$clock registers, early" {*}[spread $pins min]
}
set worst_slew 0.0
foreach entry [concat $registers $part_pins] {
  set slew [expr {[get_property [get_pins [lindex $entry 0]] slew_max_rise] * 1.0}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [lindex $entry 0]
  }
}
line "largest slew at a clock pin %.1f ps (%s)" $worst_slew $worst_slew_pin
set clk_pins [lmap entry $registers { if {[lindex $entry 1] ne "clk"} continue; lindex $entry 0 }]
set register_pins [dict create]
foreach pin $clk_pins { dict set register_pins $pin 1 }
set port_pins {}
foreach pattern {ing_* dec*} {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
      if {[dict exists $register_pins $clock_pin]} { lappend port_pins $clock_pin }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      if {[dict exists $register_pins [get_full_name $pin]]} { lappend port_pins [get_full_name $pin] }
    }
  }
}
set port_pins [lsort -unique $port_pins]
if {![llength $port_pins]} {
  fail "clock trace: no clk register on the ingest and decoder ports"
}
lassign [spread $port_pins max] port_mean port_low port_high
lassign [spread $clk_pins max] clk_mean
line "%-26s %8.1f %8.1f %8.1f %6d" "clk port registers, late" {*}[spread $port_pins max]
line "clk port registers from the mean of all clk registers: %.1f to %+.1f ps" \
  [expr {$port_low - $clk_mean}] [expr {$port_high - $clk_mean}]

# Partition branch and hops. A partition's port registers see its clock pin's arrival plus the
# partition's insertion delay from its views, which has SS and FF figures alone.
heading "Partition branch and hops (ps, late arrival)"
foreach entry $part_pins {
  lassign $entry pin clock chain
  line "%-14s %7.1f late, %7.1f early" $pin [ps $pin max] [ps $pin min]
}
set latest_part [lindex [lsort -real -decreasing -index 0 [lmap entry $part_pins { list [ps [lindex $entry 0] max] [lindex $entry 0] }]] 0 1]
stages $latest_part [dict get $chain_of $latest_part]
set hop_pins [hop_clock_pins]
if {[llength $hop_pins] < 100} {
  fail "clock trace: only [llength $hop_pins] spine registers found on the partition hops"
}
set insertion ""
set insertion_file $::env(PART_VIEWS)/rdm_part_insertion.txt
if {![file exists $insertion_file]} {
  fail "clock trace: missing $insertion_file"
}
set input [open $insertion_file]
while {[gets $input row] >= 0} {
  if {[lindex $row 0] eq $corner} { set insertion [lindex $row 1] }
}
close $input
lassign [spread $hop_pins max] hop_mean hop_low hop_high hop_count
line "spine hop registers: %d, mean %.1f, %.1f to %.1f" $hop_count $hop_mean $hop_low $hop_high
set hop_failure ""
if {$insertion eq "" && [dict exists $hop_gap_bounds $corner]} {
  fail "clock trace: the partition views give no $corner insertion delay, so the hop gap can't be bounded"
} elseif {$insertion eq ""} {
  line "hop gap: not measured, since the partition views give no $corner insertion delay"
  set hop_summary "hop gap not measured at $corner (no insertion delay in the views)"
} else {
  line "%-14s %8s %10s %10s %8s" partition pin "+insertion" "spine hops" gap
  set gaps {}
  foreach entry $part_pins {
    set pin [lindex $entry 0]
    set gap [expr {[ps $pin max] + $insertion - $hop_mean}]
    lappend gaps $gap
    line "%-14s %8.1f %10.1f %10.1f %+8.1f" [file dirname $pin] [ps $pin max] [expr {[ps $pin max] + $insertion}] $hop_mean $gap
  }
  set low_gap [tcl::mathfunc::min {*}$gaps]
  set high_gap [tcl::mathfunc::max {*}$gaps]
  set hop_summary [format "hop gap %+.1f to %+.1f ps (insertion %.1f)" $low_gap $high_gap $insertion]
  if {[dict exists $hop_gap_bounds $corner]} {
    lassign [dict get $hop_gap_bounds $corner] low_bound high_bound
    line "hop gap bound at %s: %+.1f to %+.1f ps" $corner $low_bound $high_bound
    set hop_summary [format "hop gap %+.1f to %+.1f ps (insertion %.1f, bound %+.1f to %+.1f)" $low_gap $high_gap \
      $insertion $low_bound $high_bound]
    if {$low_gap < $low_bound || $high_gap > $high_bound} {
      set hop_failure [format "FAIL clock trace: %s hop gap %+.1f to %+.1f ps is outside %+.1f to %+.1f ps" \
        $corner $low_gap $high_gap $low_bound $high_bound]
      line "%s" $hop_failure
    }
  }
}

# OCV. The SDC derates every delay by 5% each way, and the timer credits back the late-early gap
# up to the last cell that launch and capture share. The clock's share is found by timing once
# more with the clock paths underated.
proc worst {side args} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq ""} { fail "clock trace: no $side path" }
  list $path [expr {[get_property $path slack] * 1.0}]
}
proc near {side} {
  llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 30]
}
set between_registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
lassign [worst max] setup_path setup_slack
lassign [worst min] hold_path hold_slack
lassign [worst max {*}$between_registers] register_path register_slack
set setup_near [near max]
set launch [get_full_name [get_property $register_path startpoint]]
set capture [get_full_name [get_property $register_path endpoint]]
set clock_pin_of [dict create]
foreach entry [concat $registers $part_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects [get_pins [lindex $entry 0]]]] [lindex $entry 0]
}
set launch_clock [dict get $clock_pin_of [get_full_name [get_cells -of_objects [get_pins $launch]]]]
set capture_clock [dict get $clock_pin_of [get_full_name [get_cells -of_objects [get_pins $capture]]]]

set_timing_derate -clock -early 1.0
set_timing_derate -clock -late 1.0
lassign [worst max] flat_setup_path flat_setup_slack
lassign [worst min] flat_hold_path flat_hold_slack
lassign [worst max {*}$between_registers] flat_register_path flat_register_slack
set flat_setup_near [near max]
set flat_launch [ps $launch_clock max]
set flat_capture [ps $capture_clock max]
set_timing_derate -clock -early 0.95
set_timing_derate -clock -late 1.05

set launch_chain [dict get $chain_of $launch_clock]
set capture_chain [dict get $chain_of $capture_clock]
set common [lindex $launch_chain 0]
foreach first $launch_chain second $capture_chain {
  if {$first ne $second || $first eq ""} break
  set common $first
}
set common_output [$common getName]/[output_pin $common]
set credit [expr {[ps $common_output max] - [ps $common_output min]}]
set late_launch [ps $launch_clock max]
set early_capture [ps $capture_clock min]
heading "OCV (ps)"
line "worst setup path between registers %s to %s, slack %.1f (%.1f with the clock underated)" \
  $launch $capture $register_slack $flat_register_slack
line "  launch clock late %.1f, capture clock early %.1f, shared up to %s (credit %.1f)" \
  $late_launch $early_capture [$common getName] $credit
line "  clock lost to the path: %.1f with derates, %.1f without on the clock" \
  [expr {$late_launch - $early_capture - $credit}] [expr {$flat_launch - $flat_capture}]
line "%-26s %12s %12s" "" "SDC derates" "clock at 1.0"
line "%-26s %12.1f %12.1f" "worst setup slack" $setup_slack $flat_setup_slack
line "%-26s %12d %12d" "setup endpoints under 30" $setup_near $flat_setup_near
line "%-26s %12.1f %12.1f" "worst hold slack" $hold_slack $flat_hold_slack
set gap [expr {[lindex [spread $clk_pins max] 0] - [lindex [spread $clk_pins min] 0]}]
set clk_root [lindex [dict get $roots clk] 0]
set root_gap [expr {[ps [$clk_root getName]/[output_pin $clk_root] max] - [ps [$clk_root getName]/[output_pin $clk_root] min]}]
line "late-early gap at a clk register clock pin: mean %.1f, %.1f of it shared at the root, so a pair\
  that parts there is charged %.1f" $gap $root_gap [expr {$gap - $root_gap}]
puts [format "clock trace: %s clk insertion %.1f ps at the port registers (late, mean of all %.1f),\
  limiting branch %s, %s, clock pin slew up to %.1f ps, setup %.1f ps (%.1f with the clock underated),\
  hold %.1f ps" $corner $port_mean $clk_mean $limit_gate $hop_summary $worst_slew $setup_slack \
  $flat_setup_slack $hold_slack]

if {$hop_failure ne ""} {
  close $report
  puts $hop_failure
  exit 1
}

# Power and the supply drop are taken at the typical corner alone, as the sign-off takes them.
if {$corner ne "TT"} {
  close $report
  exit 0
}
set supply 0.7

# Power with the timer's default activity on data: the clock group (tree cells and gates) and the
# spine's cells. The partitions' views carry no power, so the partitions are not in these figures.
proc power_json {args} {
  set file [file rootname $::report_file].power.json
  report_power {*}$args -format json > $file
  set input [open $file]
  set text [read $input]
  close $input
  file delete $file
  return $text
}
proc group_power {text group} {
  if {![regexp "\"$group\": \\{\[^\\}\]*\"total\": (\[-+.e0-9\]+)" $text -> watts]} {
    fail "clock trace: no $group power in the report"
  }
  expr {$watts * 1e3}
}
set groups [power_json]
set cell_power [dict create]
foreach {-> name watts} [regexp -all -inline {"name": "([^"]+)",[^\}]*"total": ([-+.e0-9]+)} \
                           [power_json -instances [get_cells [dict keys $tree_cells]]]] {
  dict set cell_power [string map {\\ {}} $name] [expr {$watts * 1e3}]
}
set power_by [dict create]
dict for {name inst} $tree_cells {
  set key [string map {\\ {}} $name]
  if {![dict exists $cell_power $key]} { fail "clock trace: no power for $name" }
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "buffers"}]
  dict set power_by "[dict get $tree_of $name] $kind" \
    [expr {([dict exists $power_by "[dict get $tree_of $name] $kind"] ? [dict get $power_by "[dict get $tree_of $name] $kind"] : 0.0) + [dict get $cell_power $key]}]
}
heading "Power (mW, default activity on data)"
line "clock group %.3f, registers and logic %.3f, spine total %.3f (partitions not counted)" \
  [group_power $groups Clock] [expr {[group_power $groups Sequential] + [group_power $groups Combinational]}] \
  [group_power $groups Total]
foreach key [lsort [dict keys $power_by]] {
  line "  %-14s %.3f" $key [dict get $power_by $key]
}

# Static drop of both rails at the spine's cells. Resistances are the kit's, as the sign-off takes
# them: the technology LEF has none, so they come from the platform's per-micron values at each
# layer's width, and M8 and M9, which the platform leaves out, take the extraction rules' sheet
# values. The sources are the sign-off's feed points. The partitions draw no current here, since
# the instance table gives them none, so the figures serve to compare trees and read lower than
# the sign-off's drop, which adds the partitions' own current.
set tech [ord::get_db_tech]
set input [open $platform_dir/setRC.tcl]
while {[gets $input row] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $row -> name kilohms]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kilohms * 1000.0 * [$layer getWidth] / $dbu}]
  }
}
close $input
foreach {name ohms} {M8 8.4e-3 M9 8.9e-3} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0} { $layer setResistance [expr {$ohms * 1000.0 * [$layer getWidth] / $dbu}] }
}
if {[info exists ::env(TRACE_POWER)] && $::env(TRACE_POWER) ne ""} {
  set input [open $::env(TRACE_POWER)]
  gets $input
  set count 0
  set absent 0
  while {[gets $input row] >= 0} {
    lassign [split $row \t] name cell internal switching leakage watts
    if {![string is double -strict $watts]} { fail "clock trace: unreadable row of $::env(TRACE_POWER): $row" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} {
      incr absent
      continue
    }
    if {[dict exists $tree_cells [$inst getName]]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr count
  }
  close $input
  if {$count == 0} { fail "clock trace: no cell of $::env(TRACE_POWER) is in the database" }
  # The clock cells keep the timer's power, so that a table from another layout of the same
  # netlist serves too, where a name can belong to another tree cell.
  set others [expr {[llength [$block getInsts]] - $count}]
  set power_source "[file normalize $::env(TRACE_POWER)] for $count cells, the timer's for the other $others\
    ($absent rows name no cell here)"
} else {
  set power_source "the timer's, default activity on data"
}
set sources_file $flow_dir/../signoff/rdm_top_power.toml
if {![file exists $sources_file]} { fail "clock trace: missing $sources_file" }
set input [open $sources_file]
set sources_text [read $input]
close $input
heading "Static drop (mV), power from $power_source"
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(\[^\\n\]*)\\\]" $sources_text -> points]} {
    fail "clock trace: no $net sources in $sources_file"
  }
  set vsrc [file rootname $report_file].$net.vsrc
  set output [open $vsrc w]
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $output "$x,$y,1,[expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $output
  set voltages [file rootname $report_file].$net.csv
  analyze_power_grid -net $net -voltage_file $voltages -vsrc $vsrc
  file delete $vsrc
  set input [open $voltages]
  gets $input
  set drops [dict create]
  while {[gets $input row] >= 0} {
    lassign [split $row ,] name pin layer x y volts
    if {$name in $partitions} continue
    set drop [expr {1e3 * abs(($net eq "VDD" ? $supply : 0.0) - $volts)}]
    if {![dict exists $drops $name] || [lindex [dict get $drops $name] 0] < $drop} {
      dict set drops $name [list $drop $x $y]
    }
  }
  close $input
  file delete $voltages
  set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $drops { list $name {*}$entry }]]
  lassign [lindex $ranked 0] worst_name worst_drop worst_x worst_y
  line "%s: worst %.2f mV (%.2f%%) at %s (%.1f, %.1f)" $net $worst_drop [expr {$worst_drop / $supply / 10}] \
    $worst_name $worst_x $worst_y
  set shown 0
  foreach entry $ranked {
    lassign $entry name drop x y
    if {![dict exists $tree_cells $name] || $shown >= 5} continue
    line "  clock cell %-40s %-22s %.2f mV at (%.1f, %.1f)" $name [[[dict get $tree_cells $name] getMaster] getName] \
      $drop $x $y
    incr shown
  }
}

close $report
puts [format "clock trace: VSS drop %.2f mV at %s, clock group %.3f mW at TT" $worst_drop $worst_name \
  [group_power $groups Clock]]
