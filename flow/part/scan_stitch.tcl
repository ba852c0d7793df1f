# Scan chains, stitched by place after the first global placement. The flops are shared out
# into horizontal slices of equal count, one chain each from south to north, and each chain
# runs through its slice in an even number of strips that alternate in direction, so that it
# starts and ends near the west edge, where scan_in and scan_out are. The partition has a single
# clock, so every chain holds one clock domain. No chain may end on a synchronizer's first stage.

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

set flops [lmap inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { set inst } else continue
}]
set flops [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[location $inst] }]]
set total [llength $flops]
if {$total < 2 * $scan_chains} {
  fail "scan: only $total scan flops for $scan_chains chains"
}

set strips 4
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slice [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $slice [expr {$strip * [llength $slice] / $strips}] [expr {($strip + 1) * [llength $slice] / $strips - 1}]]
    set part [lsort -integer -index 1 $part]
    if {$strip % 2} { set part [lreverse $part] }
    lappend order {*}[lmap entry $part { lindex $entry 0 }]
  }

  # A synchronizer's first stage may not end a chain: move it one place back.
  if {[string match {*meta*} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  lappend chains $order
}

proc net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan: chain $chain has no scan_in or scan_out port"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN]]
  }

  # The scan output was tied low in the netlist; it now follows the last flop.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && $old ne $previous} {
    lappend dead_nets [$old getName]
  }
  puts "scan: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}

# Tie cells and buffers left without a load go.
set removed 0
while {[info exists dead_nets] && [llength $dead_nets]} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend dead_nets [[$input getNet] getName] }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: $removed tie cells and buffers removed from the scan outputs"
