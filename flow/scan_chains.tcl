# Scan chains by place, shared by both levels and by the placement and tree stages. A level's
# flops are cut into bands of equal count across the direction of travel, one chain a band. Each
# band is cut again into an outbound and a return lane, so that a chain starts and ends beside
# its ports. Within a lane the flops go by clock leaf and then by place: a leaf's flops in one
# piece, cut into pieces of at most scan_piece_length along the lane where the leaf spreads
# further, the pieces in the order of their centres, and each piece in a serpentine of its own.
# Coordinates are (u, v): u along the lanes and v across them.

# {inst u v leaf}, in database units
proc scan_entry {inst across} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} { fail "scan: [$inst getName] has no clock" }
  if {$across eq "y"} {
    list $inst $x $y [$leaf getName]
  } else {
    list $inst $y $x [$leaf getName]
  }
}

proc scan_split {entries count} {
  set total [llength $entries]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $entries [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  }
  return $parts
}

# Points {id u v ...} in a serpentine of columns along u, each about as wide as the points'
# spacing, starting on the side of v nearer to previous_v
proc scan_serpentine {entries forward previous_v} {
  set us [lmap entry $entries { lindex $entry 1 }]
  set vs [lmap entry $entries { lindex $entry 2 }]
  set u_low [tcl::mathfunc::min {*}$us]
  set u_high [tcl::mathfunc::max {*}$us]
  set v_low [tcl::mathfunc::min {*}$vs]
  set v_high [tcl::mathfunc::max {*}$vs]
  set area [expr {max(1.0, double($u_high - $u_low) * ($v_high - $v_low))}]
  set width [expr {sqrt(3.0 * $area / [llength $entries])}]
  set width [expr {min(max($width, $::scan_column_min * $::scan_dbu), $::scan_column_max * $::scan_dbu)}]

  set columns [dict create]
  foreach entry $entries {
    set offset [expr {$forward ? [lindex $entry 1] - $u_low : $u_high - [lindex $entry 1]}]
    dict lappend columns [expr {int($offset / $width)}] $entry
  }
  set rising [expr {abs($previous_v - $v_low) <= abs($previous_v - $v_high)}]
  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 2 [dict get $columns $column]]
    if {!$rising} { set members [lreverse $members] }
    lappend order {*}$members
    set rising [expr {!$rising}]
  }
  return $order
}

proc scan_path_length {entries} {
  set length 0
  for {set index 1} {$index < [llength $entries]} {incr index} {
    set a [lindex $entries [expr {$index - 1}]]
    set b [lindex $entries $index]
    incr length [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
  }
  return $length
}

# A piece in the shortest of four serpentines (columns along u or across it, started from
# either side), counted from the previous flop (u, v) to the next piece's centre
proc scan_piece {entries previous next} {
  set best {}
  set best_cost 0
  foreach axis {along across} {
    set points [expr {$axis eq "along" ? $entries : [lmap entry $entries { lreplace $entry 1 2 [lindex $entry 2] [lindex $entry 1] }]}]
    foreach forward {1 0} {
      foreach side {low high} {
        set start [expr {$side eq "low" ? -1e12 : 1e12}]
        set order [scan_serpentine $points $forward $start]
        if {$axis eq "across"} {
          set order [lmap entry $order { lreplace $entry 1 2 [lindex $entry 2] [lindex $entry 1] }]
        }
        set cost [scan_path_length [concat [list [concat x $previous]] $order [list [concat x $next]]]]
        if {![llength $best] || $cost < $best_cost} {
          set best $order
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

proc scan_lane {entries forward previous} {
  set leaves [dict create]
  foreach entry $entries {
    dict lappend leaves [lindex $entry 3] $entry
  }

  # pieces of each leaf, each at its centre
  set pieces {}
  dict for {leaf members} $leaves {
    set members [lsort -integer -index 1 $members]
    set length [expr {[lindex $members end 1] - [lindex $members 0 1]}]
    set count [expr {max(1, int(ceil(double($length) / ($::scan_piece_length * $::scan_dbu))))}]
    foreach piece [scan_split $members [expr {min($count, [llength $members])}]] {
      if {![llength $piece]} continue
      set size [llength $piece]
      set u [expr {round([tcl::mathop::+ {*}[lmap entry $piece { lindex $entry 1 }]] / double($size))}]
      set v [expr {round([tcl::mathop::+ {*}[lmap entry $piece { lindex $entry 2 }]] / double($size))}]
      lappend pieces [list [llength $pieces] $u $v $piece]
    }
  }

  # The pieces in a serpentine of their own along the lane
  set pieces [scan_serpentine $pieces $forward [lindex $previous 1]]
  set order {}
  foreach piece $pieces next [lrange $pieces 1 end] {
    set after [expr {[llength $next] ? [lrange $next 1 2] : [lrange $piece 1 2]}]
    set members [scan_piece [lindex $piece 3] $previous $after]
    lappend order {*}$members
    set previous [lrange [lindex $members end] 1 2]
  }
  return $order
}

# Chains of equal length over the flops, in the order of the chain numbers' ports across the lanes
proc scan_order_chains {flops chains across} {
  set ::scan_dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set entries [lsort -integer -index 2 [lmap inst $flops { scan_entry $inst $across }]]
  if {[llength $entries] < 2 * [llength $chains]} {
    fail "scan: [llength $entries] flops for [llength $chains] chains"
  }
  set orders [dict create]
  foreach chain $chains band [scan_split $entries [llength $chains]] {
    lassign [scan_split $band 2] outbound return
    set outbound [scan_lane $outbound 1 [list [lindex $outbound 0 1] [lindex $outbound 0 2]]]
    set return [scan_lane $return 0 [lrange [lindex $outbound end] 1 2]]
    set order [lmap entry [concat $outbound $return] { lindex $entry 0 }]

    # A synchronizer's first stage may not end a chain: it goes one place back.
    if {[string match {*meta*} [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    dict set orders $chain $order
  }
  return $orders
}

# The net that feeds a chain's first scan input from its port, through any port buffer
proc scan_head_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {[ _ ] {}} [$port getName]]_net"]
    $port connect $net
    return $net
  }
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master]} { return $net }
      if {[string match BUF* $master]} { set next [[[$iterm getInst] findITerm Y] getNet] }
    }
    if {$next eq "NULL"} { return $net }
    set net $next
  }
}

# The pin that the last flop drives towards scan_out: the port itself, or the input of the port
# buffer that repair put in front of it
proc scan_tail_pin {port} {
  set pin $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

proc scan_qn_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Connect each chain in its order. Scan inputs that a chain held before are disconnected, and
# the tie cells and buffers left without a load are removed.
proc scan_stitch_chains {block orders} {
  set dead_nets {}
  dict for {chain order} $orders {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "scan: chain $chain has no scan_in or scan_out port"
    }
    set previous [scan_head_net $block $scan_in]
    set tail [scan_tail_pin $scan_out]
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old eq $previous} {
        set previous [scan_qn_net $block $inst]
        continue
      }
      if {$old ne "NULL"} {
        $si disconnect
        lappend dead_nets [$old getName]
      }
      $si connect $previous
      set previous [scan_qn_net $block $inst]
    }

    set old [$tail getNet]
    if {$old ne $previous} {
      $tail disconnect
      $tail connect $previous
      if {$old ne "NULL"} { lappend dead_nets [$old getName] }
    }
    puts "scan: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }

  set removed 0
  while {[llength $dead_nets]} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads]} continue
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set flop_driven 0
    foreach iterm $drivers {
      set inst [$iterm getInst]
      if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set flop_driven 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend dead_nets [[$input getNet] getName] }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    if {!$flop_driven} { odb::dbNet_destroy $net }
  }
  puts "scan: $removed tie cells and buffers left without a load removed"
}

# Manhattan length of each chain, from pin to pin, in um
proc scan_chain_lengths {block orders} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set lengths [dict create]
  dict for {chain order} $orders {
    set total 0.0
    for {set index 1} {$index < [llength $order]} {incr index} {
      lassign [[[lindex $order [expr {$index - 1}]] findITerm QN] getAvgXY] found x0 y0
      lassign [[[lindex $order $index] findITerm SI] getAvgXY] found x1 y1
      set total [expr {$total + (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
    dict set lengths $chain $total
  }
  return $lengths
}

proc scan_leaf_crossings {order} {
  set crossings 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]
    if {[[[lindex $order $index] findITerm CLK] getNet] ne $previous} { incr crossings }
  }
  return $crossings
}
