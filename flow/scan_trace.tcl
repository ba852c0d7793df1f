# Scan chains of one stage of a level: hops by kind, spread and clock leaves, read without changes
# Environment: TRACE_LEVEL (part or top), TRACE_DB (database), TRACE_CHAINS (chain numbers),
# TRACE_REPORT (file to write), TRACE_LISTING (chain order to write); TRACE_STITCH (listing of the
# stitched chains to compare with) where the stage follows the stitch; PART_LEF at the top

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

foreach name {TRACE_LEVEL TRACE_DB TRACE_CHAINS TRACE_REPORT TRACE_LISTING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "scan trace: $name is not set" }
}
set level $::env(TRACE_LEVEL)
set chains $::env(TRACE_CHAINS)
if {$level ni {part top}} { fail "scan trace: unknown level $level" }
foreach chain $chains {
  if {![string is integer -strict $chain]} { fail "scan trace: chain '$chain' is not a number" }
}
set stitch_file ""
if {[info exists ::env(TRACE_STITCH)]} { set stitch_file $::env(TRACE_STITCH) }
set inputs [list $::env(TRACE_DB)]
if {$stitch_file ne ""} { lappend inputs $stitch_file }
if {$level eq "top"} { lappend inputs $::env(PART_LEF) }
foreach file $inputs {
  if {![file exists $file]} { fail "scan trace: missing $file" }
}

# stitched pairs, in shift order
set stitch_pairs [dict create]
set stitch_chains {}
if {$stitch_file ne ""} {
  set listing [open $stitch_file]
  set previous [dict create]
  while {[gets $listing line] >= 0} {
    if {[llength $line] != 8} { fail "scan trace: unparsed line in $stitch_file: $line" }
    lassign $line chain index name x y leaf cells length
    if {$chain ni $stitch_chains} { lappend stitch_chains $chain }
    if {[dict exists $previous $chain]} { dict set stitch_pairs "[dict get $previous $chain] $name" $length }
    dict set previous $chain $name
  }
  close $listing
  foreach chain $chains {
    if {$chain ni $stitch_chains} { fail "scan trace: chain $chain is not in $stitch_file" }
  }
}

read_kit_lefs
if {$level eq "top"} { read_lef $::env(PART_LEF) }
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The scan input that a net reaches, directly or through the buffers and inverters that repair put
# on a flop's output, and the number of such cells on the way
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

proc sum {values} { tcl::mathop::+ 0.0 {*}$values }

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  expr {[sum $values] / [llength $values]}
}

# Length of a greedy nearest-neighbour order of the points from the first, Manhattan, on a grid of
# about two points a cell. It is a reference for what an order by place alone gives.
proc greedy_length {points} {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1.0)}]
  set cell [expr {max(sqrt($width * $height * 2.0 / $count), 0.5)}]
  set columns [expr {int($width / $cell) + 1}]
  set rows [expr {int($height / $cell) + 1}]
  set grid [dict create]
  set index 0
  foreach x $xs y $ys {
    dict lappend grid "[expr {int(($x - $x0) / $cell)}] [expr {int(($y - $y0) / $cell)}]" $index
    incr index
  }
  set current 0
  set key "[expr {int(([lindex $xs 0] - $x0) / $cell)}] [expr {int(([lindex $ys 0] - $y0) / $cell)}]"
  dict set grid $key [lsearch -all -inline -not -exact [dict get $grid $key] 0]
  set total 0.0
  for {set step 1} {$step < $count} {incr step} {
    set x [lindex $xs $current]
    set y [lindex $ys $current]
    set column [expr {int(($x - $x0) / $cell)}]
    set row [expr {int(($y - $y0) / $cell)}]
    set best -1
    set best_distance 0.0
    for {set ring 0} {$ring <= max($columns, $rows)} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        if {$i < 0 || $i >= $columns} continue
        set edge [expr {abs($i - $column) == $ring}]
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j [expr {$edge || $ring == 0 ? 1 : 2 * $ring}]} {
          if {![dict exists $grid "$i $j"]} continue
          foreach candidate [dict get $grid "$i $j"] {
            set distance [expr {abs([lindex $xs $candidate] - $x) + abs([lindex $ys $candidate] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
              set best $candidate
              set best_distance $distance
            }
          }
        }
      }
      if {$best >= 0 && $best_distance <= $ring * $cell} break
    }
    set total [expr {$total + $best_distance}]
    set key "[expr {int(([lindex $xs $best] - $x0) / $cell)}] [expr {int(([lindex $ys $best] - $y0) / $cell)}]"
    dict set grid $key [lsearch -all -inline -not -exact [dict get $grid $key] $best]
    set current $best
  }
  return $total
}

# walk every chain from its input port
set listing [open $::env(TRACE_LISTING) w]
set failures {}
set walked {}
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend failures "chain $chain has no connected scan_in port"
    continue
  }
  set flops {}
  set hops {}
  lassign [scan_load [$scan_in getNet]] si cells
  set previous ""
  while {$si ne "NULL"} {
    if {[llength $flops] > 20000} {
      lappend failures "chain $chain does not end"
      break
    }
    set inst [$si getInst]
    set to [pin_location $si]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne ""} {
      set dx [expr {abs([lindex $to 0] - [lindex $from 0])}]
      set dy [expr {abs([lindex $to 1] - [lindex $from 1])}]
      set pair "[$previous getName] [$inst getName]"
      set kept [dict exists $stitch_pairs $pair]
      lappend hops [dict create length [expr {$dx + $dy}] dx $dx dy $dy cells $cells \
        same_leaf [expr {$leaf eq $previous_leaf}] kept $kept stitched [expr {$kept ? [dict get $stitch_pairs $pair] : 0.0}]]
    }
    lassign [centre $inst] x y
    puts $listing [list $chain [llength $flops] [$inst getName] [format %.3f $x] [format %.3f $y] $leaf $cells \
      [expr {$previous eq "" ? 0 : [format %.3f [dict get [lindex $hops end] length]]}]]
    lappend flops [list $inst $x $y $leaf]
    set previous $inst
    set previous_leaf $leaf
    set qn [$inst findITerm QN]
    set from [pin_location $qn]
    if {[$qn getNet] eq "NULL"} break
    lassign [scan_load [$qn getNet]] si cells
  }
  if {[llength $flops] < 2} {
    lappend failures "chain $chain holds [llength $flops] flops"
    continue
  }
  dict set walked $chain [list $flops $hops]
}
close $listing

# leaves over all traced chains
set leaf_chains [dict create]
set leaf_flops [dict create]
dict for {chain entry} $walked {
  foreach flop [lindex $entry 0] {
    set leaf [lindex $flop 3]
    dict incr leaf_flops $leaf
    if {![dict exists $leaf_chains $leaf] || $chain ni [dict get $leaf_chains $leaf]} {
      dict lappend leaf_chains $leaf $chain
    }
  }
}

set report [open $::env(TRACE_REPORT) w]
puts $report "Scan trace of [file normalize $::env(TRACE_DB)] ($level)"
puts $report "Hop lengths are Manhattan from QN to the next SI, places are cell centres, all in um."
if {$stitch_file ne ""} {
  puts $report "Kept pairs are adjacent in the same order in [file normalize $stitch_file]."
}
puts $report "A hop is buffered where QN and SI are not on one net, and crosses leaves where the two clock pins are on\
  different nets."

# hops by kind
puts $report ""
puts $report [format "%5s %6s %9s %7s %7s %6s %7s | %-15s | %-15s | %-15s | %-15s | %-15s" chain hops total "in x" \
  "in y" mean longest "kept pairs" "new pairs" "same leaf" "leaf crossing" "buffered"]
proc kind {hops key value} {
  set chosen [lmap hop $hops { if {[dict get $hop $key] == $value} { dict get $hop length } else continue }]
  format "%5d %9.1f" [llength $chosen] [sum $chosen]
}
set level_total 0.0
set level_hops 0
set summary {}
dict for {chain entry} $walked {
  lassign $entry flops hops
  set lengths [lmap hop $hops { dict get $hop length }]
  set total [sum $lengths]
  set level_total [expr {$level_total + $total}]
  incr level_hops [llength $hops]
  set kept [expr {$stitch_file eq "" ? [format "%15s" "no stitch"] : [kind $hops kept 1]}]
  set new [expr {$stitch_file eq "" ? [format "%15s" "no stitch"] : [kind $hops kept 0]}]
  set buffered [lmap hop $hops { if {[dict get $hop cells]} { dict get $hop length } else continue }]
  puts $report [format "%5d %6d %9.1f %7.1f %7.1f %6.2f %7.1f | %s | %s | %s | %s | %5d %9.1f" $chain [llength $hops] \
    $total [sum [lmap hop $hops { dict get $hop dx }]] [sum [lmap hop $hops { dict get $hop dy }]] \
    [mean $lengths] [tcl::mathfunc::max {*}$lengths] $kept $new [kind $hops same_leaf 1] [kind $hops same_leaf 0] \
    [llength $buffered] [sum $buffered]]
  lappend summary [format "scan trace: %s chain %d, %d hops, %.1f um, mean %.2f um" $level $chain [llength $hops] \
    $total [mean $lengths]]
}
if {$stitch_file ne ""} {
  puts $report ""
  puts $report "Kept and new pairs by leaf (count, um), and the length of the kept pairs at the stitch"
  puts $report [format "%5s | %-15s | %-15s | %-15s | %-15s | %s" chain "kept, same leaf" "kept, crossing" "new, same leaf" \
    "new, crossing" "kept at stitch"]
  dict for {chain entry} $walked {
    set hops [lindex $entry 1]
    set cells {}
    foreach kept {1 0} {
      foreach same {1 0} {
        set chosen [lmap hop $hops {
          if {[dict get $hop kept] == $kept && [dict get $hop same_leaf] == $same} { dict get $hop length } else continue
        }]
        lappend cells [format "%5d %9.1f" [llength $chosen] [sum $chosen]]
      }
    }
    set stitched [sum [lmap hop $hops { dict get $hop stitched }]]
    puts $report [format "%5d | %s | %14.1f" $chain [join $cells " | "] $stitched]
  }
}

# direction of the hops on one leaf and across leaves
puts $report ""
puts $report "Hops on one leaf and across leaves, in x and in y (um)"
puts $report [format "%5s %10s %10s %10s %10s" chain "same x" "same y" "crossing x" "crossing y"]
dict for {chain entry} $walked {
  set row {}
  foreach same {1 0} {
    foreach axis {dx dy} {
      lappend row [sum [lmap hop [lindex $entry 1] {
        if {[dict get $hop same_leaf] == $same} { dict get $hop $axis } else continue
      }]]
    }
  }
  puts $report [format "%5d %10.1f %10.1f %10.1f %10.1f" $chain {*}$row]
}

# Runs of flops between buffered hops, which the reorder takes one at a time and leaves as they are
# under four flops
puts $report ""
puts $report "Runs between buffered hops: count, mean flops, and flops in runs of fewer than four"
puts $report [format "%5s %6s %6s %6s" chain runs mean short]
dict for {chain entry} $walked {
  set runs {}
  set run 1
  foreach hop [lindex $entry 1] {
    if {[dict get $hop cells]} {
      lappend runs $run
      set run 0
    }
    incr run
  }
  lappend runs $run
  set short [tcl::mathop::+ 0 {*}[lmap run $runs { if {$run < 4} { set run } else continue }]]
  puts $report [format "%5d %6d %6.1f %6d" $chain [llength $runs] [mean $runs] $short]
}

# spread of each chain's flops
puts $report ""
puts $report "Spread: the box of the chain's flops, the mean distance of a flop from their centroid and from its\
  nearest flop of the chain, and a greedy nearest-neighbour order of the same flops from the first"
puts $report [format "%5s %6s %29s %8s %8s %9s %9s %8s %10s" chain flops "box (x0 y0 x1 y1)" width height \
  "centroid" "nearest" "greedy" "greedy mean"]
set boxes [dict create]
dict for {chain entry} $walked {
  set flops [lindex $entry 0]
  set points [lmap flop $flops { lrange $flop 1 2 }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
  dict set boxes $chain $box
  lassign $box x0 y0 x1 y1
  set cx [mean $xs]
  set cy [mean $ys]
  set from_centroid [mean [lmap x $xs y $ys { expr {abs($x - $cx) + abs($y - $cy)} }]]

  # nearest flop, on a grid of about two flops a cell
  set cell [expr {max(sqrt(max($x1 - $x0, 1.0) * max($y1 - $y0, 1.0) * 2.0 / [llength $points]), 0.5)}]
  set grid [dict create]
  foreach x $xs y $ys {
    dict lappend grid "[expr {int(($x - $x0) / $cell)}] [expr {int(($y - $y0) / $cell)}]" [list $x $y]
  }
  set nearest {}
  foreach x $xs y $ys {
    set column [expr {int(($x - $x0) / $cell)}]
    set row [expr {int(($y - $y0) / $cell)}]
    set best -1.0
    for {set ring 1} {$ring < 1000} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {![dict exists $grid "$i $j"]} continue
          foreach point [dict get $grid "$i $j"] {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance > 0.0 && ($best < 0 || $distance < $best)} { set best $distance }
          }
        }
      }
      if {$best >= 0 && $best <= $ring * $cell} break
    }
    lappend nearest $best
  }
  set greedy [greedy_length $points]
  puts $report [format "%5d %6d %29s %8.1f %8.1f %9.2f %9.2f %8.1f %10.2f" $chain [llength $flops] \
    [format "%.1f %.1f %.1f %.1f" {*}$box] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $from_centroid [mean $nearest] \
    $greedy [expr {$greedy / ([llength $flops] - 1)}]]
}

# overlap of the chains' boxes
puts $report ""
puts $report "Overlap of the chains' boxes, as a share of the smaller box"
set names [dict keys $boxes]
puts $report [format "%5s %s" "" [join [lmap other $names { format "%7d" $other }] ""]]
foreach chain $names {
  lassign [dict get $boxes $chain] ax0 ay0 ax1 ay1
  set row {}
  foreach other $names {
    lassign [dict get $boxes $other] bx0 by0 bx1 by1
    set width [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0))}]
    set height [expr {max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
    set smaller [expr {min(($ax1 - $ax0) * ($ay1 - $ay0), ($bx1 - $bx0) * ($by1 - $by0))}]
    lappend row [format "%6.0f%%" [expr {$smaller > 0 ? 100.0 * $width * $height / $smaller : 0.0}]]
  }
  puts $report [format "%5d %s" $chain [join $row ""]]
}

# clock leaves
puts $report ""
puts $report "Clock leaves: the leaf nets of each chain's clock pins, flops of the chain per leaf, leaves that other\
  traced chains share, and the mean half-perimeter of the box of a leaf's flops in the chain"
puts $report [format "%5s %7s %8s %8s %8s %12s" chain leaves "mean" "most" "shared" "leaf box"]
dict for {chain entry} $walked {
  set per_leaf [dict create]
  foreach flop [lindex $entry 0] {
    dict lappend per_leaf [lindex $flop 3] [lrange $flop 1 2]
  }
  set counts [lmap {leaf points} $per_leaf { llength $points }]
  set shared [llength [lmap leaf [dict keys $per_leaf] {
    if {[llength [dict get $leaf_chains $leaf]] > 1} { set leaf } else continue
  }]]
  set spans [lmap {leaf points} $per_leaf {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]}
  }]
  puts $report [format "%5d %7d %8.1f %8d %8d %12.1f" $chain [dict size $per_leaf] [mean $counts] \
    [tcl::mathfunc::max {*}$counts] $shared [mean $spans]]
}
puts $report [format "level: %d leaves, %d flops, %.1f flops a leaf, %d leaves on more than one chain" \
  [dict size $leaf_flops] [tcl::mathop::+ {*}[dict values $leaf_flops]] [mean [dict values $leaf_flops]] \
  [llength [lmap {leaf list} $leaf_chains { if {[llength $list] > 1} { set leaf } else continue }]]]
close $report

foreach line $summary {
  puts $line
}
puts [format "scan trace: %s total %.1f um over %d hops" $level $level_total $level_hops]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL scan trace: $level $failure"
  }
  exit 1
}
