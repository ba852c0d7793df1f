# Hop lengths of a level's scan chains, read from a database without changing it
# Environment: HOPS_LEVEL (part or top), HOPS_DB (database), HOPS_CHAINS (chain numbers), HOPS_TARGET_MM
# (most the chains may take together), HOPS_REPORT (file to write); PART_LEF at the top

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

foreach name {HOPS_LEVEL HOPS_DB HOPS_CHAINS HOPS_TARGET_MM HOPS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "scan hops: $name is not set" }
}
set level $::env(HOPS_LEVEL)
set chains $::env(HOPS_CHAINS)
set target $::env(HOPS_TARGET_MM)
if {$level ni {part top}} { fail "scan hops: unknown level $level" }
if {![string is double -strict $target] || $target <= 0} { fail "scan hops: target '$target' mm is not a length" }
foreach chain $chains {
  if {![string is integer -strict $chain]} { fail "scan hops: chain '$chain' is not a number" }
}
set inputs [list $::env(HOPS_DB)]
if {$level eq "top"} { lappend inputs $::env(PART_LEF) }
foreach file $inputs {
  if {![file exists $file]} { fail "scan hops: missing $file" }
}

read_kit_lefs
if {$level eq "top"} { read_lef $::env(PART_LEF) }
read_db $::env(HOPS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The scan input that a net reaches, directly or through the buffers and inverters that repair put
# on a flop's output (CKINVDC among them), and the number of such cells on the way
proc scan_load {net} {
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current cells
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $cells]
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [list [$output getNet] [expr {$cells + 1}]] }
      }
    }
  }
  return [list NULL 0]
}

# whether a net reaches a port, directly or through buffers and inverters
proc reaches_port {net name} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $name} { return 1 }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set report [open $::env(HOPS_REPORT) w]
puts $report "Scan hops of [file normalize $::env(HOPS_DB)] ($level), Manhattan from QN to the next SI (um)"
puts $report "A hop is buffered where repair put a cell on the flop's output, and crosses leaves where its flops'\
  clock pins are on different nets."
puts $report [format "%5s %6s %6s %9s %8s %8s %6s %7s %8s %9s %9s %9s  %s" chain flops hops total "in x" "in y" mean \
  longest buffered "buffered um" crossing "crossing um" "longest hop"]
set failures {}
set summary {}
set level_total 0.0
set measured 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend failures "chain $chain has no scan_in or scan_out port"
    continue
  }
  if {[$scan_in getNet] eq "NULL"} {
    lappend failures "chain $chain: scan_in\[$chain\] is not connected"
    continue
  }

  # walk the chain from its input port
  set flops {}
  set hops {}
  set net [$scan_in getNet]
  lassign [scan_load $net] si cells
  set from [port_location $scan_in]
  set previous ""
  while {$si ne "NULL"} {
    if {[llength $flops] > 20000} {
      lappend failures "chain $chain does not end"
      break
    }
    set inst [$si getInst]
    set to [pin_location $si]
    set dx [expr {abs([lindex $to 0] - [lindex $from 0])}]
    set dy [expr {abs([lindex $to 1] - [lindex $from 1])}]
    if {$previous ne ""} {
      set same_leaf [expr {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
      lappend hops [list [expr {$dx + $dy}] $cells $same_leaf "[$previous getName] to [$inst getName]" $dx $dy]
    }
    lappend flops $inst
    set previous $inst
    set qn [$inst findITerm QN]
    set from [pin_location $qn]
    set net [$qn getNet]
    if {$net eq "NULL"} break
    lassign [scan_load $net] si cells
  }
  if {![llength $flops]} {
    lappend failures "chain $chain is empty: scan_in\[$chain\] reaches no scan flop"
    continue
  }
  if {$net eq "NULL" || ![reaches_port $net [$scan_out getName]]} {
    lappend failures "chain $chain ends on [[lindex $flops end] getName], which does not reach [$scan_out getName]"
    continue
  }
  if {![llength $hops]} {
    lappend failures "chain $chain holds one flop and no hop"
    continue
  }

  set lengths [lmap hop $hops { lindex $hop 0 }]
  set total [tcl::mathop::+ {*}$lengths]
  set longest [lindex [lsort -real -decreasing -index 0 $hops] 0]
  set buffered [lsearch -all -inline -not -index 1 $hops 0]
  set buffered_total [tcl::mathop::+ 0.0 {*}[lmap hop $buffered { lindex $hop 0 }]]
  set crossings [lsearch -all -inline -index 2 $hops 0]
  set crossing_total [tcl::mathop::+ 0.0 {*}[lmap hop $crossings { lindex $hop 0 }]]
  set total_x [tcl::mathop::+ {*}[lmap hop $hops { lindex $hop 4 }]]
  set total_y [tcl::mathop::+ {*}[lmap hop $hops { lindex $hop 5 }]]
  puts $report [format "%5d %6d %6d %9.1f %8.1f %8.1f %6.2f %7.1f %8d %9.1f %9d %9.1f  %s" $chain [llength $flops] \
    [llength $hops] $total $total_x $total_y [expr {$total / [llength $hops]}] [lindex $longest 0] [llength $buffered] \
    $buffered_total [llength $crossings] $crossing_total [lindex $longest 3]]
  lappend summary [format "chain %d: %d flops, %d hops, total %.1f um, longest %.1f um" $chain [llength $flops] \
    [llength $hops] $total [lindex $longest 0]]
  set level_total [expr {$level_total + $total}]
  incr measured

  # length distribution, in bins of 5 um
  set bins [dict create]
  foreach length $lengths {
    dict incr bins [expr {min(int($length / 5.0), 8)}]
  }
  puts $report "      hops by length: [join [lmap bin [lsort -integer [dict keys $bins]] {
    format "%s %d" [expr {$bin == 8 ? "40+" : "[expr {$bin * 5}]-[expr {$bin * 5 + 5}]"}] [dict get $bins $bin]
  }] {, }]"
}

# level total against the target, in mm
if {$level_total > $target * 1000.0} {
  lappend failures [format "chains total %.1f mm, over the %s mm target" [expr {$level_total / 1000.0}] $target]
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set total_line [format "total %.1f mm over %d of %d chains against %s mm, %s" [expr {$level_total / 1000.0}] $measured \
  [llength $chains] $target $verdict]
puts $report "Level $total_line"
close $report

foreach line $summary {
  puts "scan hops: $level $line"
}
puts "scan hops: $level $total_line"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL scan hops: $level $failure"
  }
  exit 1
}
