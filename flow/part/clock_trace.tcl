# Clock tree of a routed rdm_part at one corner, traced without changing the database
# Environment: TRACE_DB (routed database), TRACE_CORNER (SS, TT or FF), TRACE_REPORT (file to
# write); TRACE_POWER (optional, the sign-off's instance power table, for the drop analysis)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
set corner $::env(TRACE_CORNER)
set report_file $::env(TRACE_REPORT)

read_corner_libraries $corner
read_db $::env(TRACE_DB)
source $platform_dir/setRC.tcl
source $flow_dir/extract.tcl
extract_with_vias
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics before and after the constraints, since the port budgets count from the mean arrival.
set spef [file rootname $report_file].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rdm_part_func.sdc
read_spef $spef
file delete $spef
set_propagated_clock [all_clocks]

set report [open $report_file w]
puts $report "Clock trace of [file normalize $::env(TRACE_DB)] at $corner, functional mode"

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

# The cells from the clock port down to a clock net's driver: buffers, inverters and clock gates.
# A net that no such chain ties to the port gives "off".
set chains [dict create]
proc clock_chain {net} {
  set name [$net getName]
  if {[dict exists $::chains $name]} { return [dict get $::chains $name] }
  if {[llength [$net getBTerms]]} {
    set chain {}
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

# clock sinks: register and memory clock pins
set registers {}
set macros {}
set off_tree {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin NULL
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set pin $iterm }
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
  }
  if {$pin eq "NULL"} continue
  set net [$pin getNet]
  set chain [expr {$net eq "NULL" ? "off" : [clock_chain $net]}]
  if {$chain eq "off"} {
    lappend off_tree [$inst getName]
    continue
  }
  set entry [list [get_full_name [get_pins [$inst getName]/[[$pin getMTerm] getName]]] $chain]
  if {[$master isBlock]} { lappend macros $entry } else { lappend registers $entry }
}
if {[llength $registers] < 1000} {
  fail "clock trace: only [llength $registers] registers reach the clock port"
}

# tree cells by kind and Vt
set tree_cells [dict create]
foreach entry [concat $registers $macros] {
  foreach inst [lindex $entry 1] { dict set tree_cells [$inst getName] $inst }
}
if {![dict size $tree_cells]} {
  fail "clock trace: clk drives the registers with no tree"
}
set by_kind [dict create]
set wire 0.0
set clock_nets [list [[$block findNet clk] getName]]
dict for {name inst} $tree_cells {
  set master [[$inst getMaster] getName]
  set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
  dict incr by_kind "$kind [vt $master]"
  lappend clock_nets [[[$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]] getNet] getName]
}
foreach name $clock_nets {
  set routed [[$block findNet $name] getWire]
  if {$routed ne "NULL"} { set wire [expr {$wire + [$routed getLength] / double($dbu)}] }
}
heading "Tree"
line "%d registers and %d memory clock pins on the tree, %d registers off it" \
  [llength $registers] [llength $macros] [llength $off_tree]
foreach key [lsort [dict keys $by_kind]] {
  line "%-10s %-4s %5d cells" {*}$key [dict get $by_kind $key]
}
line "clock wire %.0f um on %d nets" $wire [llength $clock_nets]

# depth of every register: cells between the clock port and its pin
set depths [dict create]
foreach entry $registers {
  dict incr depths [llength [lindex $entry 1]]
}
line "registers by depth (cells from the port, gates included):"
foreach depth [lsort -integer [dict keys $depths]] {
  line "  %d cells  %5d registers" $depth [dict get $depths $depth]
}

# Branches: the registers behind each clock gate, and those behind buffers alone. The floor of a
# branch is the root buffer's output plus the time from the gate's clock pin to its registers,
# which no padding above the gate can shorten; the tree balances every register to the highest.
set root [lindex [lindex $registers 0 1] 0]
set root_out [ps [$root getName]/Y max]
set branches [dict create]
foreach entry $registers {
  lassign $entry pin chain
  set gate ungated
  set behind [llength $chain]
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[string match ICG* [[[lindex $chain $index] getMaster] getName]]} {
      set gate [[lindex $chain $index] getName]
      set behind [expr {[llength $chain] - $index - 1}]
      break
    }
  }
  dict lappend branches $gate [list $pin [ps $pin max] $behind [llength $chain]]
}
set rows {}
dict for {gate members} $branches {
  set arrivals [lmap member $members { lindex $member 1 }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set behind [lsort -unique -integer [lmap member $members { lindex $member 2 }]]
  if {$gate eq "ungated"} {
    set gate_in 0.0
    set gate_depth 0
    set floor 0.0
  } else {
    set gate_in [ps $gate/CLK max]
    set gate_depth [llength [clock_chain [[[$block findInst $gate] findITerm CLK] getNet]]]
    set floor [expr {$root_out + $mean - $gate_in}]
  }
  lappend rows [list $gate [llength $members] $gate_depth $gate_in [join $behind /] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $floor]
}
set rows [lsort -real -decreasing -index 8 $rows]
heading "Branches, by floor (ps, late arrival)"
line "%-40s %6s %5s %8s %6s %8s %8s %8s %8s" branch registers above "gate in" behind mean min max floor
set shown 0
foreach row $rows {
  if {[lindex $row 0] eq "ungated"} {
    lassign $row gate count depth gate_in behind mean low high
    line "%-40s %6d %5s %8s %6s %8.1f %8.1f %8.1f %8s" $gate $count - - $behind $mean $low $high -
  } elseif {$shown < 12} {
    line "%-40s %6d %5d %8.1f %6s %8.1f %8.1f %8.1f %8.1f" {*}$row
  }
  incr shown
}
line "%d gates; root buffer %s (%s) out at %.1f ps" [expr {[dict size $branches] - 1}] [$root getName] \
  [[$root getMaster] getName] $root_out
set limit [lindex $rows 0]
set limit_gate [lindex $limit 0]

# stages of the limiting branch to its latest register, and of the latest ungated register
proc stages {pin chain} {
  line "%-34s %-22s %6s %8s %8s %8s %8s" cell master fanout "wire um" "out ps" "stage" "slew"
  set previous 0.0
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    set routed [$net getWire]
    set length [expr {$routed eq "NULL" ? 0.0 : [$routed getLength] / double($::dbu)}]
    set arrival [ps [$inst getName]/$output max]
    set slew [expr {[get_property [get_pins [$inst getName]/$output] slew_max_rise] * 1.0}]
    line "%-34s %-22s %6d %8.1f %8.1f %8.1f %8.1f" [$inst getName] $master \
      [expr {[$net getITermCount] - 1}] $length $arrival [expr {$arrival - $previous}] $slew
    set previous $arrival
  }
  set arrival [ps $pin max]
  line "%-34s %-22s %6s %8s %8.1f %8.1f" $pin register "" "" $arrival [expr {$arrival - $previous}]
}
foreach gate [list $limit_gate ungated] {
  set latest [lindex [lsort -real -decreasing -index 1 [dict get $branches $gate]] 0]
  set pin [lindex $latest 0]
  heading "Latest register of branch $gate"
  foreach entry $registers {
    if {[lindex $entry 0] eq $pin} { stages $pin [lindex $entry 1] }
  }
}

# insertion at every register, and at the port registers that the partition's budgets use
proc spread {pins side} {
  set arrivals [lmap pin $pins { ps $pin $side }]
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]
}
set register_pins [lmap entry $registers { lindex $entry 0 }]
set inputs [lmap port [get_ports -filter "direction == input"] {
  if {[get_name $port] in {clk rst_n scan_en test_mode} || [string match scan_in* [get_name $port]]} continue
  set port
}]
set outputs [lmap port [get_ports -filter "direction == output"] {
  if {[string match scan_out* [get_name $port]]} continue
  set port
}]
set port_pins {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
  if {$clock_pin in $register_pins} { lappend port_pins $clock_pin }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  if {[get_full_name $pin] in $register_pins} { lappend port_pins [get_full_name $pin] }
}
set port_pins [lsort -unique $port_pins]
heading "Insertion (ps)"
line "%-22s %8s %8s %8s %6s" "" mean min max pins
line "%-22s %8.1f %8.1f %8.1f %6d" "all registers, late" {*}[spread $register_pins max]
line "%-22s %8.1f %8.1f %8.1f %6d" "all registers, early" {*}[spread $register_pins min]
line "%-22s %8.1f %8.1f %8.1f %6d" "port registers, late" {*}[spread $port_pins max]
set insertion [lindex [spread $port_pins max] 0]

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
foreach entry [concat $registers $macros] {
  set pin [lindex $entry 0]
  dict set clock_pin_of [get_full_name [get_cells -of_objects [get_pins $pin]]] $pin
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

set launch_chain {}
set capture_chain {}
foreach entry [concat $registers $macros] {
  if {[lindex $entry 0] eq $launch_clock} { set launch_chain [lindex $entry 1] }
  if {[lindex $entry 0] eq $capture_clock} { set capture_chain [lindex $entry 1] }
}
set common [lindex $launch_chain 0]
foreach first $launch_chain second $capture_chain {
  if {$first ne $second || $first eq ""} break
  set common $first
}
set common_output [$common getName]/[expr {[string match ICG* [[$common getMaster] getName]] ? "GCLK" : "Y"}]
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
line "%-26s %12.1f %12.1f" "worst setup slack" [expr {$setup_slack}] [expr {$flat_setup_slack}]
line "%-26s %12d %12d" "setup endpoints under 30" $setup_near $flat_setup_near
line "%-26s %12.1f %12.1f" "worst hold slack" [expr {$hold_slack}] [expr {$flat_hold_slack}]
set gap [expr {[lindex [spread $register_pins max] 0] - [lindex [spread $register_pins min] 0]}]
set root_gap [expr {[ps [$root getName]/Y max] - [ps [$root getName]/Y min]}]
line "late-early gap at a register clock pin: mean %.1f, %.1f of it shared at the root, so a pair\
  that parts there is charged %.1f" $gap $root_gap [expr {$gap - $root_gap}]
puts "clock trace: insertion [format %.1f $insertion] ps at the port registers ($corner, late),\
  limiting branch $limit_gate, setup [format %.1f $setup_slack] ps ([format %.1f $flat_setup_slack] with the clock underated)"

# Power and the supply drop are taken at the typical corner alone, as the sign-off takes them.
if {$corner ne "TT"} {
  close $report
  exit 0
}
set supply 0.7

# Power with the timer's default activity on data: the clock group (tree cells and gates) and the
# whole block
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
set buffer_power 0.0
set gate_power 0.0
dict for {name inst} $tree_cells {
  set key [string map {\\ {}} $name]
  if {![dict exists $cell_power $key]} { fail "clock trace: no power for $name" }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate_power [expr {$gate_power + [dict get $cell_power $key]}]
  } else {
    set buffer_power [expr {$buffer_power + [dict get $cell_power $key]}]
  }
}
heading "Power (mW, default activity on data)"
line "clock group %.3f, tree buffers %.3f, clock gates %.3f, registers and logic %.3f, memories %.3f, total %.3f" \
  [group_power $groups Clock] $buffer_power $gate_power \
  [expr {[group_power $groups Sequential] + [group_power $groups Combinational]}] \
  [group_power $groups Macro] [group_power $groups Total]

# Static drop of both rails. Resistances are the kit's, as the sign-off takes them: the technology
# LEF has none, so they come from the platform's per-micron values at each layer's width. This
# analysis feeds a memory's current in at one point, which the sign-off spreads over its pins, so
# the memories are left out of the ranking below.
set tech [ord::get_db_tech]
set input [open $platform_dir/setRC.tcl]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kilohms * 1000.0 * [$layer getWidth] / $dbu}]
  }
}
close $input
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
  # The clock cells keep the timer's power, which needs no data activity, so that a table from
  # another layout of the same netlist serves too, where a name can belong to another tree buffer.
  # Cells that such a table lacks, repair buffers for the most part, keep the timer's power as well.
  set others [expr {[llength [$block getInsts]] - $count}]
  set power_source "[file normalize $::env(TRACE_POWER)] for $count cells, the timer's for the other $others\
    ($absent rows name no cell here)"
} else {
  set power_source "the timer's, default activity on data"
}
heading "Static drop (mV), power from $power_source"
foreach net {VDD VSS} {
  set voltages [file rootname $report_file].$net.csv
  analyze_power_grid -net $net -voltage_file $voltages
  set input [open $voltages]
  gets $input
  set drops [dict create]
  while {[gets $input row] >= 0} {
    lassign [split $row ,] name pin layer x y volts
    if {[string match *u_mem.u_sram $name]} continue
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
    line "  clock cell %-36s %-22s %.2f mV at (%.1f, %.1f)" $name [[[dict get $tree_cells $name] getMaster] getName] \
      $drop $x $y
    incr shown
  }
}

# clock cells within 10 um of the worst point
set near_clock 0.0
set near_count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {hypot($x - $worst_x, $y - $worst_y) > 10 || [[$inst getMaster] isBlock]} continue
  set watts [expr {[dict exists $tree_cells [$inst getName]] ? [dict get $cell_power [string map {\\ {}} [$inst getName]]] : 0.0}]
  if {$watts > 0} {
    set near_clock [expr {$near_clock + $watts}]
    incr near_count
  }
}
line "clock cells within 10 um of the worst VSS point: %d, %.3f mW" $near_count $near_clock

close $report
puts [format "clock trace: VSS drop %.2f mV at %s, clock group %.3f mW at TT" $worst_drop $worst_name \
  [group_power $groups Clock]]
