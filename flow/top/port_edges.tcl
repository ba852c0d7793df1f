# Edges, drivers and slack at the bus ports of the routed rdm_top, one corner per session
# Environment: TOP_DB, PART_LEF, PART_VIEWS, TOP_SPEF (extracted at CORNER), CORNER (SS or FF),
# PORT_REPORT (file to write); optional BUS_OUTPUTS and BUS_INPUTS (port patterns) and EDGE_SDC
# (constraints read after the SDC)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
set_thread_count 4

set corner $::env(CORNER)
read_corner_libraries $corner
read_liberty $::env(PART_VIEWS)/rdm_part_$corner.lib
read_kit_lefs
read_lef $::env(PART_LEF)
read_db $::env(TOP_DB)
if {![file exists $::env(TOP_SPEF)]} {
  fail "edges: no parasitics in $::env(TOP_SPEF)"
}

# The port budgets count from the tree's mean arrival, so the parasitics come before the
# constraints and again after them.
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rdm_top_func.sdc
if {[info exists ::env(EDGE_SDC)]} {
  read_sdc $::env(EDGE_SDC)
}
read_spef $::env(TOP_SPEF)

# Every output's edge limit is a tenth of the core period.
set period [get_property [get_clocks clk] period]
if {![string is double -strict $period] || $period <= 0} {
  fail "edges: no core period in the SDC ('$period')"
}
set limit [expr {$period / 10.0}]

set block [ord::get_db_block]
set side [expr {$corner eq "FF" ? "min" : "max"}]
set bus_outputs [expr {[info exists ::env(BUS_OUTPUTS)] ? $::env(BUS_OUTPUTS) : {ing_ready dec0_* dec1_*}}]
set bus_inputs [expr {[info exists ::env(BUS_INPUTS)] ? $::env(BUS_INPUTS) : {ing_* dec0_ready dec1_ready}}]

proc figure {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value]} {
    fail "edges: no $property at [get_full_name $object] ('$value')"
  }
  return $value
}

# matching signal ports of one direction, each once
proc bus_ports {patterns direction} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne $direction} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    fail "edges: no $direction port matches $patterns"
  }
  return [lsort -dictionary $names]
}

set report [open $::env(PORT_REPORT) w]
puts $report "# port direction cell slew_ps slack_ps far_slew_ps pin_cap_ff net_cap_ff (corner $corner, slack $side; an input's cell is its first load)"

# outputs: the cell that drives the port's net, the edge at the port and the port path's slack
set outputs [bus_ports $bus_outputs OUTPUT]
set worst_slew 0.0
set worst_port ""
set slew_sum 0.0
set worst_slack ""
set cells {}
set driver_area 0.0
set over {}
foreach name $outputs {
  set net [[$block findBTerm $name] getNet]
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1} {
    fail "edges: output $name has [llength $drivers] drivers"
  }
  set master [[[lindex $drivers 0] getInst] getMaster]
  dict incr cells [$master getName]
  set driver_area [expr {$driver_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  set port [get_ports $name]
  set slew [figure $port slew_max]
  set slack [figure $port slack_$side]
  set slew_sum [expr {$slew_sum + $slew}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_port $name
  }
  if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
  if {$slew > $limit} { lappend over [list $name $slew] }
  puts $report [format "%s out %s %.1f %.1f - - -" $name [$master getName] $slew $slack]
}
set cell_list [join [lmap {cell count} $cells { format "%s %d" $cell $count }] ", "]
puts [format "edges: %s outputs %d, worst slew %.1f ps at %s, mean %.1f ps, limit %.1f ps, worst %s slack %.1f ps" \
  $corner [llength $outputs] $worst_slew $worst_port [expr {$slew_sum / [llength $outputs]}] $limit $side $worst_slack]
puts [format "edges: %s output drivers %s, %.3f um2" $corner $cell_list $driver_area]

# inputs: the edge at the port and the slowest at the cells that the port's net reaches
set inputs [bus_ports $bus_inputs INPUT]
set worst_slew 0.0
set worst_far 0.0
set worst_slack ""
foreach name $inputs {
  set port [get_ports $name]
  set slew [figure $port slew_max]
  set slack [figure $port slack_$side]
  set far 0.0
  set loads {}
  set pin_cap 0.0
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set far [expr {max($far, [figure $pin slew_max])}]
    set master [[[$iterm getInst] getMaster] getName]
    lappend loads $master
    set pin_cap [expr {$pin_cap + [figure [get_lib_pins */$master/[[$iterm getMTerm] getName]] capacitance]}]
  }
  set net_cap [figure [get_nets -of_objects $port] capacitance]
  set worst_slew [expr {max($worst_slew, $slew)}]
  set worst_far [expr {max($worst_far, $far)}]
  if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
  puts $report [format "%s in %s %.1f %.1f %.1f %.2f %.2f" $name [join [lsort -unique $loads] ,] $slew $slack $far $pin_cap $net_cap]
}
puts [format "edges: %s inputs %d, worst slew %.1f ps at the port, %.1f ps at a cell, worst %s slack %.1f ps" \
  $corner [llength $inputs] $worst_slew $worst_far $side $worst_slack]
close $report

# outputs over the limit, after the whole report is written
foreach entry $over {
  lassign $entry name slew
  puts [format "FAIL edges: %s %s at %.1f ps, over the limit of %.1f ps (a tenth of the %.0f ps core period)" \
    $corner $name $slew $limit $period]
}
if {[llength $over]} {
  exit 1
}
