# Standard cells and spare pins of a routed database, for scripts/spare_map.py
# Environment: MAP_DB (database), MAP_OUT (table); the top also reads PART_LEF

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

read_kit_lefs
if {[info exists ::env(PART_LEF)]} {
  read_lef $::env(PART_LEF)
}
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set table [open $::env(MAP_OUT) w]
puts $table "core\t[$block getName]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  puts $table [format "cell\t%s\t%s\t%s\t%.3f\t%.3f\t%.4f" [$inst getName] [$master getName] [$inst getPlacementStatus] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name -
    set driver -
    set loads 0
    if {$net ne "NULL"} {
      set net_name [$net getName]
      set output [$net getFirstOutput]
      if {$output ne "NULL"} {
        set driver [[[$output getInst] getMaster] getName]
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal] || [[$other getMTerm] getIoType] eq "INPUT"} { incr loads }
      }
      incr loads [llength [$net getBTerms]]
    }
    puts $table [format "pin\t%s\t%s\t%s\t%s\t%s\t%d\t%d" [$inst getName] [[$iterm getMTerm] getName] \
      [[$iterm getMTerm] getIoType] $net_name $driver $loads [$inst isDoNotTouch]]
  }
}
close $table
puts "spare-map: [$block getName] written to $::env(MAP_OUT)"
