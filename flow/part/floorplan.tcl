# rdm_part floorplan: outline, macros, pins, taps, power grid and scan flops
# Environment: PART_NETLIST (synthesized netlist), PART_OUT (stage folder)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/part/settings.tcl
set out $::env(PART_OUT)

read_kit_lefs
read_corner_libraries SS
read_verilog $::env(PART_NETLIST)
link_design rdm_part
read_sdc $flow_dir/../constraints/rdm_part_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}

proc micron {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round(floor($value / $step + 1e-9)) * $step} }
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}
proc master_area {master} { expr {[micron [$master getWidth]] * [micron [$master getHeight]]} }

# Outline, fixed in the settings. The cells, the area that the scan swap below adds and the
# macros are counted to show the utilization that the netlist gives on it.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set used_area [expr {$cell_area + $scan_area + $macro_area}]
set row_height [micron [$site getHeight]]
set site_width [micron [$site getWidth]]
lassign $outline width height
if {abs($height / $row_height - round($height / $row_height)) > 1e-6 ||
    abs($width / $site_width - round($width / $site_width)) > 1e-6} {
  fail "floorplan: the outline $width x $height um is not in whole sites and rows"
}
puts [format "outline: cells %.1f um2 + scan swap %.1f um2 + macros %.1f um2 = %.1f um2" \
  $cell_area $scan_area $macro_area $used_area]
puts [format "outline: %.3f x %.3f um (%.1f um2), %.1f%% used at the floorplan (specified %.0f%%)" \
  $width $height [expr {$width * $height}] [expr {100 * $used_area / ($width * $height)}] [expr {100 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# Banks. Two rows of four fill the east part of the north and south edges. Each macro has its
# pins on its west edge, facing a gap that leads into the central band, where its pipeline is
# placed. The north row stands R0 and the south row MX, so the read and write data pins, which lie
# in the macros' lower half, face the central band in both rows.
set banks [instances_of fakeregfile_128x64]
set bank_width [micron [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [micron [[[lindex $banks 0] getMaster] getHeight]]
set bank_pitch [expr {$bank_width + $bank_gap}]
set north_y [snap [expr {$height - $bank_height}] $row_height]
foreach bank $banks {
  regexp {\d+} [$bank getName] index
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  set x [snap [expr {$width - (4 - $column) * $bank_pitch + $bank_gap}] $site_width]
  if {$row == 0} {
    place_macro -macro_name [$bank getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$bank getName] -location [list $x 0] -orientation MX
  }
}
set bank_west [expr {$width - 4 * $bank_pitch + $bank_gap}]
puts [format "banks: pitch %.2f um, west edge of the bank area at x = %.2f um" $bank_pitch $bank_west]

# Descriptor memory. The address generator reads it every beat slot, so it sits at mid-height a
# third of the way across the logic west of the banks, its pins facing the partition's pin edge.
set desc [lindex [instances_of fakeram_32x46] 0]
set desc_height [micron [[$desc getMaster] getHeight]]
place_macro -macro_name [$desc getName] \
  -location [list [snap [expr {$bank_west / 3}] $site_width] [snap [expr {($height - $desc_height) / 2}] $row_height]] \
  -orientation R0

# Pins. Every signal pin is on the west edge, which faces the spine, grouped by interface and kept
# between the two M6 bands. Groups run from north to south with a gap between them.
set groups {
  {beat_*}
  {desc_*}
  {clk rst_n}
  {drain_*}
  {done_* free_*}
  {scan_en test_mode scan_in* scan_out*}
}
set ordered {}
foreach group $groups {
  set members {}
  foreach pattern $group {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $members && [$bterm getSigType] eq "SIGNAL"} {
        lappend members $name
      }
    }
  }
  lappend ordered [lsort -dictionary $members]
}
set pin_count [llength [concat {*}$ordered]]
if {$pin_count != [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] eq "SIGNAL"} { set bterm } else continue }]]} {
  fail "pins: the groups hold $pin_count pins, not every signal port"
}
set band [expr {$height * $band_share}]
set group_gap 1.0
set usable [expr {$height - 2 * $band - ([llength $groups] - 1) * $group_gap}]
set pin_pitch [expr {min(0.384, [snap [expr {$usable / $pin_count}] 0.048])}]
set y [expr {$height / 2 + ($pin_count * $pin_pitch + ([llength $groups] - 1) * $group_gap) / 2}]
foreach members $ordered {
  foreach name $members {
    place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
  set y [expr {$y - $group_gap}]
}
puts [format "pins: %d on the west edge at a pitch of %.3f um" $pin_count $pin_pitch]

# Bands for the top. The top carries its west-to-east buses on M6 over the partition, in a band a
# sixth of the height along each of the north and south edges.
set m6 [[ord::get_db_tech] findLayer M6]
foreach {low high} [list 0 $band [expr {$height - $band}] $height] {
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] [expr {round($width * $dbu)}] [expr {round($high * $dbu)}]
}
puts [format "bands: M6 kept free below y = %.3f and above y = %.3f um" $band [expr {$height - $band}]]

# taps and row cuts around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

source $flow_dir/part/power.tcl
source $flow_dir/part/scan_swap.tcl

write_stage $out 1_floorplan
