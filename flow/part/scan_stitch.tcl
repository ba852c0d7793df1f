# Scan chains of the partition by place: four horizontal bands from south to north, each out to
# the east edge and back, so that every chain starts and ends by its ports on the west edge. The
# partition has one clock, so every chain holds one clock domain. After the tree the same script
# stitches the chains again, by leaf and place.

source $flow_dir/scan_chains.tcl

set flops [lmap inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { set inst } else continue
}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chains $chain }
set orders [scan_order_chains $flops $chains y]
scan_stitch_chains $block $orders
set lengths [scan_chain_lengths $block $orders]
dict for {chain order} $orders {
  puts [format "scan: chain %d, %d flops, %.1f um, %d leaf crossings" $chain [llength $order] [dict get $lengths $chain] \
    [scan_leaf_crossings $order]]
}
