# Scan chains of the spine, stitched by place after the first global placement. Chains 0 to 3
# run through the partitions in the RTL. The spine's clk flops are shared out over chains 4 to
# 6 in vertical slices of equal count, and its hclk flops make chain 7. Each chain climbs the
# west half of its slice and comes back down the east half, so that it starts and ends near the
# south edge, where scan_in and scan_out are. No chain ends on a synchronizer's first stage.

# The clock that reaches a register, through the clock gates.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  fail "scan: no clock port reaches [$inst getName]"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  switch [clock_of $inst] {
    clk     { lappend core_flops [list $inst {*}[location $inst]] }
    hclk    { lappend fabric_flops [list $inst {*}[location $inst]] }
    default { fail "scan: [$inst getName] is on neither clk nor hclk" }
  }
}

# A slice is cut at its median x into a climbing west half and a descending east half.
proc serpentine {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  set order [lmap entry [concat $west $east] { lindex $entry 0 }]
  if {[string match {*.meta*} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  return $order
}

set core_chains [lrange $top_chains 0 end-1]
set slices [llength $core_chains]
if {[llength $core_flops] < 2 * $slices || [llength $fabric_flops] < 2} {
  fail "scan: too few flops for the chains ([llength $core_flops] on clk, [llength $fabric_flops] on hclk)"
}
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set chains {}
for {set slice 0} {$slice < $slices} {incr slice} {
  set first [expr {$slice * $total / $slices}]
  set last [expr {($slice + 1) * $total / $slices - 1}]
  dict set chains [lindex $core_chains $slice] [serpentine [lrange $core_flops $first $last]]
}
dict set chains $fabric_chain [serpentine $fabric_flops]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set dead_nets {}
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan: chain $chain has no scan_in or scan_out port"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  # The scan output was tied low in the netlist; it now follows the last flop.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && $old ne $previous} {
    lappend dead_nets [$old getName]
  }
  puts "scan: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Tie cells and buffers left without a load go.
set removed 0
while {[llength $dead_nets]} {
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
