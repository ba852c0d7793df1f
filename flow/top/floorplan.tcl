# rdm_top floorplan: die, partitions, spine rows, ports, taps, power grid and scan flops
# Environment: TOP_NETLIST (synthesized netlist), PART_LEF (partition abstract), TOP_OUT (stage folder)
# Optional: PART_LIB (partition timing view at SS)

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
set out $::env(TOP_OUT)
set_thread_count 4

read_kit_lefs
read_lef $::env(PART_LEF)
read_corner_libraries SS
if {[info exists ::env(PART_LIB)]} {
  read_liberty $::env(PART_LIB)
}
read_verilog $::env(TOP_NETLIST)
link_design rdm_top
read_sdc $flow_dir/../constraints/rdm_top_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
proc micron {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc master_area {master} { expr {[micron [$master getWidth]] * [micron [$master getHeight]]} }

set partitions {u_part_nw u_part_ne u_part_sw u_part_se}
foreach name $partitions {
  if {[set inst [$block findInst $name]] eq "NULL" || ![[$inst getMaster] isBlock]} {
    fail "floorplan: $name is missing or not a block"
  }
}
set part_master [[$block findInst u_part_ne] getMaster]
set part_width [micron [$part_master getWidth]]
set part_height [micron [$part_master getHeight]]

# Spine. It fills the fixed die between the partitions and runs the full height of the two
# stacked partitions and their channel. Its cells and the area of the scan swap are counted to
# show the utilization that the netlist gives on it.
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# Partitions stand on the 48 nm grid of M4, so their pins lie on the top's M4 tracks. The spine
# starts and ends on a grid of sites and vertical tracks, and its rows on the M2 track pattern.
set row_height [micron [$site getHeight]]
set site_width [micron [$site getWidth]]
set x_grid 0.432
set y_grid 0.048
set spine_height [expr {2 * $part_height + $channel}]
lassign $die_size die_width die_height
set margin_x [snap_up $edge_margin $x_grid]
set west_x $margin_x
set spine_x0 [snap_up [expr {$west_x + $part_width}] $x_grid]
set spine_x1 [snap_down [expr {$die_width - $part_width - $margin_x}] $x_grid]
set spine_width [expr {$spine_x1 - $spine_x0}]
set core_y0 [snap_up $edge_margin $row_height]
set south_y [snap_up $core_y0 $y_grid]
set north_y [snap_down [expr {$south_y + $part_height + $channel}] $y_grid]
set channel [expr {$north_y - $south_y - $part_height}]
set core_y1 [snap_up [expr {$north_y + $part_height}] $row_height]
if {$core_y1 + $edge_margin > $die_height + 1e-6} {
  fail "floorplan: the partitions and channel need [expr {$core_y1 + $edge_margin}] um, more than the die's $die_height um"
}
puts [format "spine: %.3f x %.2f um, cells %.1f um2 + scan swap %.1f um2, %.1f%% used (planned %.0f%%)" \
  $spine_width $spine_height $cell_area $scan_area \
  [expr {100 * ($cell_area + $scan_area) / ($spine_width * $spine_height)}] [expr {100 * $spine_utilization}]]
puts [format "die: %.3f x %.3f um, partitions %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $part_width $part_height $channel]

# The core spans the die inside the margins, so that the grid above M6 covers the partitions.
# Rows exist only in the spine, so the channels carry nothing but the grid.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_y0 [expr {$die_width - $margin_x}] $core_y1] -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl
set spine_low [expr {round($spine_x0 * $dbu)}]
set spine_high [expr {round($spine_x1 * $dbu)}]
foreach row [$block getRows] {
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set sites [expr {($spine_high - $spine_low) / [$site getWidth]}]
  odb::dbRow_create $block $name $site $spine_low [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
puts "rows: [llength [$block getRows]] rows of [micron [expr {$spine_high - $spine_low}]] um in the spine"

# Partitions. The master has its pins on its west edge, so the east pair stands R0 and the west
# pair is mirrored (MY): every pin edge faces the spine.
place_macro -macro_name u_part_sw -location [list $west_x $south_y] -orientation MY -exact
place_macro -macro_name u_part_nw -location [list $west_x $north_y] -orientation MY -exact
place_macro -macro_name u_part_se -location [list $spine_x1 $south_y] -orientation R0 -exact
place_macro -macro_name u_part_ne -location [list $spine_x1 $north_y] -orientation R0 -exact
foreach name $partitions {
  [$block findInst $name] setPlacementStatus FIRM
}

# Ports. The west-to-east buses come in on M6 in the partitions' bands: ingest over u_part_nw's
# south band, decoder 0 over u_part_ne's south band and decoder 1 over u_part_se's north band.
# They are placed once the grid stands, whose M6 straps in the spine their tracks must clear.
# The bus, clocks, resets and scan enter the spine from its north and south ends.
set band [expr {$part_height * $band_share}]
set band_margin 1.0
proc spread_pins {names layer_name edge low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set tracks [lmap track $tracks {
    if {$track >= round($low * $::dbu) && $track <= round($high * $::dbu)} { set track } else continue
  }]
  set count [llength $names]
  set step [expr {[llength $tracks] / $count}]
  if {$step < 2} {
    fail "pins: $count pins do not fit on the $edge edge between $low and $high um"
  }
  set index [expr {([llength $tracks] - $step * ($count - 1)) / 2}]
  foreach name $names {
    set position [micron [lindex $tracks $index]]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index $step
  }
  puts [format "pins: %d on the %s edge, %s, %.3f to %.3f um, every %d tracks" \
    $count $edge $layer_name $low $high $step]
}
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend names [$bterm getName]
      }
    }
  }
  lsort -dictionary $names
}
set spine_pin_low [expr {$spine_x0 + 1.0}]
set spine_pin_high [expr {$spine_x1 - 1.0}]
spread_pins [port_names {ahb_* hclk hresetn}] $spine_pin_layer north $spine_pin_low $spine_pin_high
spread_pins [port_names {clk rst_n scan_* test_mode}] $spine_pin_layer south $spine_pin_low $spine_pin_high

# taps in the spine
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source $flow_dir/top/scan_swap.tcl
source $flow_dir/top/guides.tcl
source $flow_dir/top/power.tcl

# Bus ports. Every bus output's wire keeps as much M6 clear on either side as its band allows, up
# to the reach of the extraction's coupling. A decoder bus of 74 wires fits its band about three
# tracks apart. The ingest band carries ing_ready alone at its top, clear of the inputs below it.
source $flow_dir/top/bus_routes.tcl
set clearance [bus_clearance $platform_dir/rcx_patterns.rules]
set m6_width [expr {[[[ord::get_db_tech] findLayer M6] getWidth] / double($dbu)}]
set ingest_low [expr {$north_y + $band_margin}]
set ingest_high [expr {$north_y + $band - $band_margin}]
set west_span [list 0 [expr {$spine_x0 + 0.5}]]
set east_span [list [expr {$spine_x1 - 0.5}] $die_width]
set ready_track [lindex [clear_tracks $ingest_low $ingest_high $clearance {*}$west_span] end]
if {$ready_track eq ""} {
  fail "pins: no clear M6 track for ing_ready"
}
place_pin -pin_name ing_ready -layer M6 -location [list 0 [micron $ready_track]] -force_to_die_boundary
spread_pins [lmap name [port_names {ing_*}] { if {$name eq "ing_ready"} continue; set name }] $bus_pin_layer west \
  $ingest_low [expr {[micron $ready_track] - $clearance - $m6_width}]
place_bus_band [port_names {dec0_*}] east [expr {$north_y + $band_margin}] [expr {$north_y + $band - $band_margin}] \
  $clearance {*}$east_span
place_bus_band [port_names {dec1_*}] east [expr {$south_y + $part_height - $band + $band_margin}] \
  [expr {$south_y + $part_height - $band_margin}] $clearance {*}$east_span
puts [format "pins: bus outputs keep up to %.3f um of M6 clear on either side" $clearance]
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} { $bterm getName } else continue
}]
if {[llength $unplaced]} {
  fail "pins: no edge for [join $unplaced {, }]"
}

# With the grid in place, the core shrinks to the spine, where the rows are, so that placement
# sees only the spine's free area.
set spine_core [odb::Rect]
$spine_core init $spine_low [expr {round($core_y0 * $dbu)}] $spine_high [expr {round($core_y1 * $dbu)}]
$block setCoreArea $spine_core

write_stage $out 1_floorplan
