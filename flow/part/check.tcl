# rdm_part placed-design checks for CI: constraints, macros and supplies
# Environment: CHECK_DB (database), CHECK_MODE (func or shift), CHECK_REPORT (file),
# CHECK_SDC (optional, in place of the mode's own)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
set mode $::env(CHECK_MODE)
set sdc $flow_dir/../constraints/rdm_part_$mode.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc finding {text} {
  puts $::report "FAIL $text"
  puts "FAIL $text"
  incr ::failures
}

proc passed {text} {
  puts $::report "PASS $text"
  puts "PASS $text"
}

# A query in the SDC that matches nothing is an error here, not the timer's warning. Each
# pattern of a list is tried alone, so that one dead name among live ones is caught too.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {[string match -* $patterns] || [lsearch -exact $options -of_objects] >= 0} {
      set found [::strict_COMMAND {*}$args]
      if {![llength $found]} { error "COMMAND $args matches nothing" }
      return $found
    }
    set found {}
    foreach pattern $patterns {
      set matched [::strict_COMMAND {*}$options -quiet $pattern]
      if {![llength $matched]} { error "COMMAND $pattern matches nothing" }
      lappend found {*}$matched
    }
    return $found
  }]
}

read_corner_libraries SS
read_db $::env(CHECK_DB)
if {[catch {read_sdc $sdc} message]} {
  finding "sdc $mode: $message"
} else {
  passed "sdc $mode: every query matches"
}
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
check_setup -verbose > $::env(CHECK_REPORT).setup
set lines [split [string trim [exec cat $::env(CHECK_REPORT).setup]] "\n"]

# The spare flops' clock pins are tied on purpose. A warning of unclocked pins that lists them
# alone is noted and taken out; any other line stays a finding.
set kept {}
set block_lines {}
foreach line [concat $lines [list ""]] {
  if {[string match Warning* $line] || $line eq ""} {
    set pins [lrange $block_lines 1 end]
    set spares [lsearch -all -inline -regexp $pins {^\s+spare_c\d+_flop_\d+/CLK$}]
    if {[llength $pins] && [llength $spares] == [llength $pins] \
        && [regexp {There are (\d+) unclocked register/latch pins} [lindex $block_lines 0] -> count] && $count == [llength $pins]} {
      puts $::report "NOTE check_setup $mode: $count spare flop clock pins are tied"
    } else {
      lappend kept {*}$block_lines
    }
    set block_lines {}
  }
  if {$line ne ""} { lappend block_lines $line }
}
set lines $kept
set warnings [lsearch -all -inline $lines {Warning*}]
if {[llength [lsearch -all -inline -not -exact $lines ""]]} {
  finding "check_setup $mode: [join $warnings { }] (all in [file tail $::env(CHECK_REPORT)].setup)"
} else {
  passed "check_setup $mode: no unconstrained endpoint, missing delay, unclocked register or loop"
}

if {$mode eq "func"} {
  # legal placement
  if {[catch {check_placement -verbose} message]} {
    finding "check_placement: $message"
  } else {
    passed "check_placement: legal"
  }

  # macros inside the core, on the manufacturing grid, fixed and apart
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  if {[llength $macros] != 9} {
    finding "macros: [llength $macros] found, 9 expected"
  }
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      finding "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      finding "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      finding "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        finding "macro $name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  passed "macros: [llength $macros] checked for core, grid, status and overlap"

  # every supply pin of every instance on a supply net of its kind, as the flow left them
  set pins 0
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open
        if {$open <= 10} { finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
      }
    }
  }
  if {$pins == 0} {
    finding "supply: no supply pins found"
  } elseif {$open == 0} {
    passed "supply: $pins supply pins connected"
  } else {
    finding "supply: $open of $pins supply pins open"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      finding "check_power_grid $net: $message"
    } else {
      passed "check_power_grid $net: connected"
    }
  }
}

close $report
if {$failures} {
  puts "check: $failures failures in $mode"
  exit 1
}
exit 0
