# The partitions' bands carry the top's buses alone on M6, so none of their M6 tracks is kept back
# for the router there.
proc open_bands {block} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set band [expr {([$box yMax] - [$box yMin]) * $::band_share}]
    foreach {low high} [list [$box yMin] [expr {[$box yMin] + $band}] [expr {[$box yMax] - $band}] [$box yMax]] {
      set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {$high / double($dbu)}]] -layer M6 -adjustment 0.0
    }
  }
}
