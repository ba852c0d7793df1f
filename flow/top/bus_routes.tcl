# Bus outputs over the partitions: their M6 clearance, pin tracks and drivers

# The sign-off's extraction puts a long M6 run's coupling at one end of the run, so on a bus
# output it weighs like port load, over 2 ps of edge for each fF. Every bus output is therefore
# kept as far from other M6 as the extraction rules still see. The clearance is the smallest
# spacing of the rules' M6 tables beyond the last one that gives any coupling (0.288 um on ASAP7).
proc bus_clearance {rules} {
  set input [open $rules]
  set table ""
  set reach 0.0
  set spacings {}
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal (\d+) (\S+)} $line -> level kind]} {
      set table [expr {$level == 6 && $kind ne "RESOVER" ? "M6" : ""}]
      continue
    }
    if {$table eq "" || [llength $line] != 4 || ![string is double -strict [lindex $line 0]]} continue
    lassign $line spacing coupling
    lappend spacings $spacing
    if {$coupling > 0 && $spacing > $reach} { set reach $spacing }
  }
  close $input
  set beyond [lsort -real [lmap spacing $spacings { if {$spacing > $reach} { set spacing } else continue }]]
  if {$reach == 0.0 || ![llength $beyond]} {
    fail "bus: no M6 coupling table in $rules"
  }
  lindex $beyond 0
}

# M6 tracks between low and high (um) whose wire stays the clearance away from the supply straps
# that reach into the wire's span from left to right (um). The spine's straps stop short of its
# edges, where the drivers stand, so a bus wire shares a track with a strap only beyond its end.
proc clear_tracks {low high clearance left right} {
  set layer [[ord::get_db_tech] findLayer M6]
  set half [expr {[$layer getWidth] / 2}]
  set reach [expr {round($clearance * $::dbu) + $half}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box xMax] + $reach < round($left * $::dbu) || [$box xMin] - $reach > round($right * $::dbu)} continue
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  lmap track [[$::block findTrackGrid $layer] getGridY] {
    if {$track - $half < round($low * $::dbu) || $track + $half > round($high * $::dbu)} continue
    set clear 1
    foreach strap $straps {
      lassign $strap bottom top
      if {$track + $reach > $bottom && $track - $reach < $top} { set clear 0; break }
    }
    if {!$clear} continue
    set track
  }
}

# Tracks picked upward from the lowest, each at least gap (dbu) above the one before
proc pick_tracks {tracks gap} {
  set picked {}
  foreach track $tracks {
    if {[llength $picked] && $track - [lindex $picked end] < $gap} continue
    lappend picked $track
  }
  return $picked
}

# Pins of one band on the die edge, on clear tracks as far apart as the band allows, up to the
# clearance. Each pin's wire runs on its track, so the pitch of the pins is the pitch of the wires.
# A band narrower than the clearance needs takes the widest even spacing that fits, and keeps the
# straps as far away as the wires keep from each other.
proc place_bus_band {names edge low high clearance left right} {
  set layer [[ord::get_db_tech] findLayer M6]
  set pitch [$layer getPitchY]
  set width [$layer getWidth]
  set count [llength $names]
  set gap [expr {$pitch * int(ceil(($clearance * $::dbu + $width) / double($pitch) - 1e-9))}]
  while {1} {
    set kept [expr {min($clearance, ($gap - $width) / double($::dbu))}]
    set tracks [lsort -integer [clear_tracks $low $high $kept $left $right]]
    if {[llength [pick_tracks $tracks $gap]] >= $count} break
    if {$gap <= 2 * $pitch} {
      fail "pins: $count bus pins do not fit two tracks apart on the clear M6 tracks between $low and $high um"
    }
    incr gap -$pitch
  }
  set picked [lrange [pick_tracks $tracks $gap] 0 [expr {$count - 1}]]
  set x [expr {$edge eq "west" ? 0 : $::die_width}]
  foreach name $names track $picked {
    place_pin -pin_name $name -layer M6 -location [list $x [expr {$track / double($::dbu)}]] -force_to_die_boundary
  }
  puts [format "pins: %d on the %s edge, M6, %.3f to %.3f um, %d tracks apart, %.3f um of M6 clear" \
    $count $edge [expr {[lindex $picked 0] / double($::dbu)}] [expr {[lindex $picked end] / double($::dbu)}] \
    [expr {$gap / $pitch}] $kept]
  return $picked
}

# Drivers. Each stands at the end of the spine's row nearest its pin's track, on the side that
# faces the pin, and is fixed there, so that its wire leaves the spine on the pin's track.
proc fixed_boxes {} {
  set boxes [dict create]
  foreach inst [$::block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $boxes
}
proc place_bus_driver {inst track edge} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $track)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $row
      set best_offset $offset
    }
  }
  set box [$best getBBox]
  set bottom [$box yMin]
  set site [[$best getSite] getWidth]
  set x [expr {$edge eq "east" ? [$box xMax] - $width : [$box xMin]}]
  set step [expr {$edge eq "east" ? -$site : $site}]
  if {![info exists ::bus_fixed]} {
    set ::bus_fixed [fixed_boxes]
  }
  set taken [expr {[dict exists $::bus_fixed $bottom] ? [dict get $::bus_fixed $bottom] : {}}]
  while {1} {
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      fail "bus: no free site for [$inst getName] in [$best getName]"
    }
    set free 1
    foreach span $taken {
      lassign $span left right
      if {$left < $x + $width && $right > $x} { set free 0; break }
    }
    if {$free} break
    incr x $step
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x $bottom
  $inst setPlacementStatus FIRM
  dict lappend ::bus_fixed $bottom [list $x [expr {$x + $width}]]
  return [$best getName]
}
