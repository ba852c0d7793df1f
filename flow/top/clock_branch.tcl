# Clock arrivals on both sides of the spine-to-partition hops, and the retap of the partition branch

set partitions {u_part_nw u_part_ne u_part_sw u_part_se}

# Spine registers on the hops to and from the partitions
proc hop_clock_pins {} {
  set pins {}
  foreach part $::partitions {
    set inst [$::block findInst $part]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
      set name $part/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        foreach pin [get_fanout -from [get_pins $name] -flat -endpoints_only] {
          set cell [get_cells -quiet -of_objects $pin]
          if {![llength $cell] || [get_full_name $cell] in $::partitions} continue
          set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
          if {[llength $clock_pin]} { lappend pins [get_full_name $clock_pin] }
        }
      } else {
        foreach pin [get_fanin -to [get_pins $name] -flat -startpoints_only] {
          if {[string match */CLK [get_full_name $pin]]} { lappend pins [get_full_name $pin] }
        }
      }
    }
  }
  lsort -unique $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Clock arrival at the partition's port registers after its clock pin, from the partition's views.
# The stage that calls it copies every row of the file into its own report
# (reports/part_insertion_STAGE.txt), so that make insertion-check can compare the figures that
# the tree was balanced to with those of the routed partition's final views.
proc part_insertion {views corner} {
  set file $views/rdm_part_insertion.txt
  if {![file exists $file]} {
    fail "clock: missing $file"
  }
  set insertion ""
  set rows {}
  set input [open $file]
  while {[gets $input line] >= 0} {
    lappend rows $line
    if {[lindex $line 0] eq $corner} { set insertion [lindex $line 1] }
  }
  close $input
  if {$insertion eq ""} {
    fail "clock: no $corner insertion delay of the partition in $views"
  }

  if {![info exists ::env(TOP_OUT)] || $::env(TOP_OUT) eq ""} {
    fail "clock: TOP_OUT is not set, so the insertion delay that the tree takes can't be recorded"
  }
  set stage [file rootname [file tail [info script]]]
  file mkdir $::env(TOP_OUT)/reports
  set record [open $::env(TOP_OUT)/reports/part_insertion_$stage.txt w]
  puts $record "balanced $corner $insertion"
  puts $record "source [file normalize $file]"
  foreach row $rows {
    puts $record $row
  }
  close $record
  return $insertion
}

proc part_pin_arrival {} {
  set total 0.0
  foreach part $::partitions {
    set total [expr {$total + [get_property [get_pins $part/clk] arrival_max_rise]}]
  }
  expr {$total / [llength $::partitions]}
}

# The gap between the partitions' port registers and the spine's hop registers
proc branch_gap {insertion hop_pins} {
  set part_arrival [part_pin_arrival]
  set spine_arrival [mean_arrival $hop_pins]
  list [expr {$part_arrival + $insertion - $spine_arrival}] $part_arrival $spine_arrival
}

# Nets of the spine's tree that carry the clock uninverted, each with the arrival at its driver
proc clock_taps {} {
  set taps {}
  set queue [list [list [$::block findNet clk] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$inversions % 2 == 0} {
      set driver [$net getFirstOutput]
      set arrival [expr {$driver eq "NULL" ? 0.0 :
        [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]}]
      lappend taps [list $net $arrival]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf_part* [$inst getName]] || ![regexp {^(BUF|INV)} $master]} continue
      set output [$inst findITerm Y]
      if {[set next [$output getNet]] eq "NULL"} continue
      lappend queue [list $next [expr {$inversions + [string match INV* $master]}]]
    }
  }
  return $taps
}
