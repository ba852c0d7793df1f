# Scan chains of the spine by place. Chains 0 to 3 run through the partitions in the RTL. The
# spine's clk flops are shared out over chains 4 to 6 in vertical slices of equal count, and its
# hclk flops make chain 7. Each chain climbs the west half of its slice and comes back down the
# east half, so that it starts and ends near the south edge, where scan_in and scan_out are.
# After the tree the same script stitches the chains again, by leaf and place.

source $flow_dir/scan_chains.tcl

# The clock that reaches a register, through the tree and the clock gates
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

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  switch [clock_of $inst] {
    clk     { lappend core_flops $inst }
    hclk    { lappend fabric_flops $inst }
    default { fail "scan: [$inst getName] is on neither clk nor hclk" }
  }
}

set orders [scan_order_chains $core_flops [lsearch -all -inline -not -exact $top_chains $fabric_chain] x]
set orders [dict merge $orders [scan_order_chains $fabric_flops [list $fabric_chain] x]]
scan_stitch_chains $block $orders
set lengths [scan_chain_lengths $block $orders]
dict for {chain order} $orders {
  puts [format "scan: chain %d, %d flops, %.1f um, %d leaf crossings" $chain [llength $order] [dict get $lengths $chain] \
    [scan_leaf_crossings $order]]
}
