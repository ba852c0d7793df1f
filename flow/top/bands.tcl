# The partitions' bands carry the top's buses alone on M6, so none of their M6 tracks is kept back
# for the router there. The bus outputs' drivers stand in the spine's last few microns beside each
# band, and the band is opened that far into the spine too.
proc open_bands {block} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(5.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set band [expr {([$box yMax] - [$box yMin]) * $::band_share}]
    set west [expr {max([$box xMin] - $reach, [[$block getDieArea] xMin]) / double($dbu)}]
    set east [expr {min([$box xMax] + $reach, [[$block getDieArea] xMax]) / double($dbu)}]
    foreach {low high} [list [$box yMin] [expr {[$box yMin] + $band}] [expr {[$box yMax] - $band}] [$box yMax]] {
      set_global_routing_region_adjustment [list $west [expr {$low / double($dbu)}] $east [expr {$high / double($dbu)}]] \
        -layer M6 -adjustment 0.0
    }
  }
}
