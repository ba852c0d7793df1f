# Spare cells for metal-only changes, put into the gaps that global placement leaves

# kind, cell and count in every cluster
set spare_kinds {
  inv   INVx2   2
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2  XOR2x2  1
  xnor2 XNOR2x2 1
  buf   BUFx4   1
  and2  AND2x2  1
  flop  SDFHx1  2
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}

# Free stretches of every row: the row less the placement blockages and the cells placed there,
# or with "fixed" only the macros, taps and other fixed cells. Rows are cut around the macros and
# their halos by the floorplan.
proc spare_free_rows {block {which all}} {
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set obstacles [dict create]
  set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} continue
    if {$which eq "fixed" && $status ni {FIXED FIRM LOCKED COVER}} continue
    lappend boxes [$inst getBBox]
  }

  # obstacles by row band, so that each row meets only its own
  foreach box $boxes {
    set first [expr {[$box yMin] / $row_height}]
    set last [expr {([$box yMax] - 1) / $row_height}]
    for {set band $first} {$band <= $last} {incr band} {
      dict lappend obstacles $band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box yMin]
    set high [$box yMax]
    set stretches [list [list [$box xMin] [$box xMax]]]
    set near {}
    for {set band [expr {$low / $row_height - 1}]} {$band <= $high / $row_height + 1} {incr band} {
      if {[dict exists $obstacles $band]} { lappend near {*}[dict get $obstacles $band] }
    }
    foreach obstacle [lsort -unique $near] {
      lassign $obstacle x_min y_min x_max y_max
      if {$y_min >= $high || $y_max <= $low} continue
      set cut {}
      foreach stretch $stretches {
        lassign $stretch left right
        if {$x_max <= $left || $x_min >= $right} {
          lappend cut $stretch
          continue
        }
        if {$x_min > $left} { lappend cut [list $left $x_min] }
        if {$x_max < $right} { lappend cut [list $x_max $right] }
      }
      set stretches $cut
    }
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach stretch $stretches {
      lassign $stretch left right
      # align to the row's sites
      set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
      set right [expr {$origin + (($right - $origin) / $site_width) * $site_width}]
      if {$right - $left < $site_width} continue
      lappend rows [list $low $high [$row getOrient] $site_width $left $right]
    }
  }
  return $rows
}

# Cells of one cluster, each put at the free place nearest the cluster's point. Rows are 0.27 um
# apart, so a cluster grows up and down a few rows as well as along them.
proc spare_cluster {block index target_x target_y} {
  upvar 1 free free
  set db [ord::get_db]
  set name [format spare_c%02d $index]
  set cells {}
  foreach {kind cell count} $::spare_kinds {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list ${name}_${kind}_$copy ${cell}_ASAP7_75t_$::spare_vt]
    }
  }
  lappend cells [list ${name}_tie TIELOx1_ASAP7_75t_$::spare_vt]

  set placed {}
  foreach entry $cells {
    lassign $entry inst_name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "spares: no cell $master_name" }
    set width [$master getWidth]
    set best -1
    set best_distance 1e30
    set index_free 0
    foreach stretch $free {
      lassign $stretch low high orient site_width left right
      if {abs(($low + $high) / 2 - $target_y) >= $best_distance} {
        incr index_free
        continue
      }
      if {$right - $left >= $width} {
        set x [expr {min(max($target_x - $width / 2, $left), $right - $width)}]
        set x [expr {$left + (($x - $left) / $site_width) * $site_width}]
        set distance [expr {hypot($x + $width / 2 - $target_x, ($low + $high) / 2 - $target_y)}]
        if {$distance < $best_distance} {
          set best $index_free
          set best_distance $distance
          set best_x $x
        }
      }
      incr index_free
    }
    if {$best < 0} { fail "spares: no room for $inst_name" }
    lassign [lindex $free $best] low high orient site_width left right
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $best_x $low
    $inst setPlacementStatus FIRM
    lappend placed $inst
    set pieces {}
    if {$best_x - $left >= $site_width} { lappend pieces [list $low $high $orient $site_width $left $best_x] }
    if {$right - ($best_x + $width) >= $site_width} {
      lappend pieces [list $low $high $orient $site_width [expr {$best_x + $width}] $right]
    }
    set free [lreplace $free $best $best {*}$pieces]

    # The rest gather round the first, so that a point over a macro gives one cluster on one side.
    if {[llength $placed] == 1} {
      set target_x [expr {$best_x + $width / 2}]
      set target_y [expr {($low + $high) / 2}]
    }
  }

  # Every input on the cluster's tie net. Outputs stay open, flops included, and the flops'
  # clock pins are tied too, so that no clock reaches them.
  set net [odb::dbNet_create $block ${name}_tie0]
  [[lindex $placed end] findITerm L] connect $net
  foreach inst [lrange $placed 0 end-1] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }
  $net setDoNotTouch 1
  foreach inst $placed {
    $inst setDoNotTouch 1
  }
  return $placed
}

proc spare_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Clusters on a grid of the given pitch over the rows' extent, each in the gaps nearest its point,
# then one more at the row point farthest from every cluster until all are within reach. Grid
# points with no row within half a pitch get no cluster. The grid and the reach count on the rows
# less the fixed cells, and the cells go into the gaps between the placed ones.
proc place_spares {pitch reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch * $dbu)}]
  set reach [expr {$reach * $dbu}]
  set layout [spare_free_rows $block fixed]
  set free [spare_free_rows $block]
  set samples {}
  foreach stretch $layout {
    lassign $stretch low high orient site_width left right
    for {set x $left} {$x <= $right} {incr x [expr {2 * $dbu}]} {
      lappend samples [list $x [expr {($low + $high) / 2}]]
    }
    lappend samples [list $right [expr {($low + $high) / 2}]]
  }

  set x_low [tcl::mathfunc::min {*}[lmap stretch $layout { lindex $stretch 4 }]]
  set x_high [tcl::mathfunc::max {*}[lmap stretch $layout { lindex $stretch 5 }]]
  set y_low [tcl::mathfunc::min {*}[lmap stretch $layout { lindex $stretch 0 }]]
  set y_high [tcl::mathfunc::max {*}[lmap stretch $layout { lindex $stretch 1 }]]
  set columns [expr {max(1, int(ceil(double($x_high - $x_low) / $pitch)))}]
  set lines [expr {max(1, int(ceil(double($y_high - $y_low) / $pitch)))}]
  set step_x [expr {double($x_high - $x_low) / $columns}]
  set step_y [expr {double($y_high - $y_low) / $lines}]

  set clusters {}
  set index 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x_low + ($column + 0.5) * $step_x)}]
      set y [expr {round($y_low + ($line + 0.5) * $step_y)}]
      set near 0
      foreach stretch $layout {
        lassign $stretch low high orient site_width left right
        set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
        set dy [expr {abs(($low + $high) / 2 - $y)}]
        if {hypot($dx, $dy) <= $pitch / 2.0} { set near 1; break }
      }
      if {!$near} continue
      lappend clusters [spare_cluster $block $index $x $y]
      incr index
    }
  }

  # gaps the grid leaves, such as the far ends of narrow channels
  while 1 {
    set centres [lmap cluster $clusters { spare_centre $cluster }]
    set worst 0
    foreach sample $samples {
      lassign $sample x y
      set nearest 1e30
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_sample $sample
      }
    }
    if {$worst <= $reach} break
    lappend clusters [spare_cluster $block $index {*}$worst_sample]
    incr index
  }

  set area 0
  foreach cluster $clusters {
    foreach inst $cluster {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "spares: %d clusters of %d cells on a %.1f um grid, %.1f um2, every row within %.1f um of a cluster's centre" \
    [llength $clusters] [llength [lindex $clusters 0]] [expr {$pitch / double($dbu)}] $area [expr {$worst / $dbu}]]
}
