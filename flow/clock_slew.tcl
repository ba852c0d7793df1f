# Slew at every pin of a routed level's clock trees, at one corner in one mode
# Environment: SLEW_LEVEL (part or top), SLEW_DB (routed database), SLEW_CORNER (SS or FF), SLEW_MODE
# (func or shift), SLEW_REPORT (file to write), SLEW_LIMIT (ps); PART_LEF and PART_VIEWS at the top

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/extract.tcl

foreach name {SLEW_LEVEL SLEW_DB SLEW_CORNER SLEW_MODE SLEW_REPORT SLEW_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "clock slew: $name is not set" }
}
set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set limit $::env(SLEW_LIMIT)
set report_file $::env(SLEW_REPORT)
if {$level ni {part top}} { fail "clock slew: unknown level $level" }
if {$corner ni {SS FF}} { fail "clock slew: unknown corner $corner" }
if {$mode ni {func shift}} { fail "clock slew: unknown mode $mode" }
if {![string is double -strict $limit] || $limit <= 0} { fail "clock slew: the limit '$limit' is not a time in ps" }
set inputs [list $::env(SLEW_DB)]
if {$level eq "top"} {
  lappend inputs $::env(PART_LEF) $::env(PART_VIEWS)/rdm_part_$corner.lib
}
foreach file $inputs {
  if {![file exists $file]} { fail "clock slew: missing $file" }
}

read_corner_libraries $corner
read_kit_lefs
if {$level eq "top"} {
  read_liberty $::env(PART_VIEWS)/rdm_part_$corner.lib
  read_lef $::env(PART_LEF)
}
read_db $::env(SLEW_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# the flow's extraction, read by the timer from a SPEF
set spef [file rootname $report_file].spef
extract_with_vias
write_spef $spef

# Tree pins, traced down from the clock ports: the input and output of every buffer, inverter and
# clock gate, and the clock pin of every register, memory and partition that the tree reaches.
set clock_ports [expr {$level eq "top" ? {clk hclk} : {clk}}]
set pins [dict create]
set kinds [dict create]
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock slew: no net on clock port $port" }
  lappend pending [list [$bterm getNet] $port]
}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net clock
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
      dict set pins $pin [list $clock "$kind input"]
      dict set pins [$inst getName]/[[$output getMTerm] getName] [list $clock "$kind output"]
      if {[$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $clock] }
    } elseif {[[$inst getMaster] isBlock]} {
      dict set pins $pin [list $clock "macro clock"]
    } elseif {[[$inst getMaster] isSequential]} {
      dict set pins $pin [list $clock "register clock"]
    } else {
      fail "clock slew: the tree of $clock reaches $pin of $master, which is no tree cell or sink"
    }
  }
}
dict for {pin entry} $pins { dict incr kinds [lindex $entry 1] }
set registers [expr {[dict exists $kinds "register clock"] ? [dict get $kinds "register clock"] : 0}]
if {$registers < 1000} { fail "clock slew: only $registers register clock pins on the trees" }
if {![dict exists $kinds "buffer input"]} { fail "clock slew: the trees have no buffers" }

set report [open $report_file w]
puts $report "Clock-tree slew of [file normalize $::env(SLEW_DB)] ($level) at $corner, limit $limit ps, flow's extraction"
puts $report "pins: [join [lmap kind [lsort [dict keys $kinds]] { format "%s %d" $kind [dict get $kinds $kind] }] {, }]"

# the mode's constraints, with the parasitics read before and after them as in the traces
set sdc_prefix [expr {$level eq "top" ? "rdm_top" : "rdm_part"}]
read_spef $spef
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/${sdc_prefix}_$mode.sdc
read_spef $spef
file delete $spef
set_propagated_clock [all_clocks]
set period [format %.0f [get_property [get_clocks clk] period]]

# Slew at each pin, the larger of rise and fall. A pin that the timer leaves without a slew fails
# the check rather than passing as zero.
set rows {}
set missing {}
dict for {pin entry} $pins {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    lappend missing $pin
    continue
  }
  set rise [get_property $object slew_max_rise]
  set fall [get_property $object slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || max($rise, $fall) <= 0} {
    lappend missing $pin
    continue
  }
  lappend rows [list $pin [expr {max($rise, $fall) * 1.0}] {*}$entry]
}
set rows [lsort -real -decreasing -index 1 $rows]
set over [lmap row $rows { if {[lindex $row 1] > $limit} { set row } else continue }]

puts $report "$mode mode, clk period $period ps: [llength $rows] pins with a slew, [llength $missing] without,\
  [llength $over] over $limit ps"
puts $report "\nWorst pins"
puts $report [format "%-64s %8s %-6s %s" pin "slew ps" clock kind]
foreach row [lrange $rows 0 19] {
  puts $report [format "%-64s %8.1f %-6s %s" {*}$row]
}
puts $report "\nWorst pin of each kind"
foreach kind [lsort [dict keys $kinds]] {
  set worst [lsearch -inline -index 3 $rows $kind]
  if {$worst ne ""} {
    puts $report [format "%-16s %8.1f ps at %s" $kind [lindex $worst 1] [lindex $worst 0]]
  }
}
if {[llength $over]} {
  puts $report "\nPins over $limit ps"
  foreach row $over {
    puts $report [format "%-64s %8.1f %-6s %s" {*}$row]
  }
}
foreach pin [lrange $missing 0 19] {
  puts $report "no slew: $pin"
}
close $report

lassign [lindex $rows 0] worst_pin worst_slew
if {[llength $missing]} {
  puts "FAIL clock slew: $level $corner $mode: [llength $missing] tree pins have no slew, first [lindex $missing 0]"
  exit 1
}
if {[llength $over]} {
  puts [format "FAIL clock slew: %s %s %s: %d of %d pins over %.0f ps, worst %.1f ps at %s" $level $corner $mode \
    [llength $over] [llength $rows] $limit $worst_slew $worst_pin]
  exit 1
}
puts [format "clock slew: %s %s %s: %d pins, worst %.1f ps at %s, limit %.0f ps" $level $corner $mode \
  [llength $rows] $worst_slew $worst_pin $limit]
