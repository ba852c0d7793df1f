# Scan chains of the spine reordered once the tree stands, so that each shift hop stays on one
# clock leaf where it can. The chains were stitched by place before the tree existed, and a hop
# between two leaves, often behind two clock gates, took 10 to 20 ps of skew at FF, which hold
# repair then paid for in buffers. Each chain keeps its flops, its first and its last flop; the
# others are grouped by clock gate, then by leaf, each group where its flops stood on average.

# The scan input that a net reaches through buffers and inverters, which repair put on some of
# the flops' outputs
proc scan_load {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return NULL
}

# clock gate or port above a leaf, through tree buffers
proc clock_branch {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc leaf_crossings {order} {
  set crossings 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]
    if {[[[lindex $order $index] findITerm CLK] getNet] ne $previous} { incr crossings }
  }
  return $crossings
}

proc reorder {segment} {
  if {[llength $segment] < 4} { return $segment }
  set gate_places [dict create]
  set leaf_places [dict create]
  set keys {}
  set index 0
  foreach inst [lrange $segment 1 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    set gate [clock_branch $leaf]
    dict lappend gate_places $gate $index
    dict lappend leaf_places [$leaf getName] $index
    lappend keys [list $inst $gate [$leaf getName] $index]
    incr index
  }
  set mean {{values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }}
  set keys [lmap key $keys {
    lassign $key inst gate leaf index
    list $inst [apply $mean [dict get $gate_places $gate]] [apply $mean [dict get $leaf_places $leaf]] $index
  }]
  set keys [lsort -real -index 3 $keys]
  set keys [lsort -real -index 2 $keys]
  set keys [lsort -real -index 1 $keys]
  concat [list [lindex $segment 0]] [lmap key $keys { lindex $key 0 }] [list [lindex $segment end]]
}

# A hop that runs through a buffer or an inverter is kept as it is, and the flops between two
# such hops are reordered among themselves.
foreach chain $top_chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || $scan_out eq "NULL"} {
    fail "scan order: chain $chain has no scan_in or scan_out"
  }
  set order {}
  set direct {}
  set net [$scan_in getNet]
  set si [scan_load $net]
  while {$si ne "NULL"} {
    if {[llength $order] > 20000} {
      fail "scan order: chain $chain does not end"
    }
    lappend order [$si getInst]
    lappend direct [expr {[$si getNet] eq $net}]
    set net [[[$si getInst] findITerm QN] getNet]
    set si [expr {$net eq "NULL" ? "NULL" : [scan_load $net]}]
  }
  if {[llength $order] < 2} {
    fail "scan order: chain $chain holds [llength $order] flops"
  }

  # The walk must end where scan_out is driven.
  set reached 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[lsearch -exact [lmap bterm [$current getBTerms] { $bterm getName }] [$scan_out getName]] >= 0} {
      set reached 1
      break
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {!$reached} {
    fail "scan order: chain $chain ends on [[lindex $order end] getName], which does not reach [$scan_out getName]"
  }
  set before [leaf_crossings $order]

  set new_order {}
  set segment {}
  foreach inst $order link $direct {
    if {!$link && [llength $segment]} {
      lappend new_order {*}[reorder $segment]
      set segment {}
    }
    lappend segment $inst
  }
  lappend new_order {*}[reorder $segment]
  if {[llength $new_order] != [llength $order] || [lsort [lmap inst $new_order { $inst getName }]] ne [lsort [lmap inst $order { $inst getName }]]} {
    fail "scan order: chain $chain lost or gained flops"
  }

  set moved 0
  foreach inst $new_order link $direct previous [concat NULL [lrange $new_order 0 end-1]] {
    if {!$link || $previous eq "NULL"} continue
    set si [$inst findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {[$si getNet] eq $net} continue
    $si disconnect
    $si connect $net
    incr moved
  }
  set segments [expr {[llength [lsearch -all $direct 0]]}]
  puts "scan order: chain $chain, [llength $order] flops in $segments segments, $moved scan inputs moved,\
    leaf crossings $before before and [leaf_crossings $new_order] after"
}
