# Hold slack of every near-critical endpoint of a routed database, by a stage's estimate and on the
# sign-off's extracted wires, for the hold margin of each stage
# Environment: GAP_LEVEL (part or top), GAP_DB (routed database), GAP_ESTIMATE (placement,
# global_route or the flow's SPEF), GAP_SPEF_SS and GAP_SPEF_FF (the sign-off's parasitics),
# GAP_OUT (table); the top also PART_LEF and PART_VIEWS

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
set level $::env(GAP_LEVEL)
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/scenes.tcl
set sdc_dir $flow_dir/../constraints

read_scene_libraries
if {$level eq "top"} {
  read_kit_lefs
  read_lef $::env(PART_LEF)
}
read_db $::env(GAP_DB)
define_scenes $sdc_dir
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

proc end_slacks {scenes} {
  set slacks [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 60] {
      dict set slacks [get_full_name [get_property $path endpoint]] $scene [get_property $path slack]
    }
  }
  return $slacks
}

set scenes {}
foreach mode $scene_modes {
  foreach corner $scene_corners { lappend scenes ${mode}_$corner }
}

# the estimate of the stage: placement, or global routes
proc stage_estimate {} {
  if {$::env(GAP_ESTIMATE) eq "global_route"} {
    estimate_parasitics -global_routing
  } elseif {[file exists $::env(GAP_ESTIMATE)]} {
    read_spef $::env(GAP_ESTIMATE)
  } else {
    estimate_parasitics -placement
  }
}
if {$::env(GAP_ESTIMATE) eq "global_route"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route
}
stage_estimate
reread_constraints $sdc_dir
stage_estimate
set estimate [end_slacks $scenes]

set extracted [dict create]
foreach corner $scene_corners {
  read_spef $::env(GAP_SPEF_$corner)
  set corner_scenes [lsearch -all -inline $scenes *_$corner]
  set extracted [dict merge $extracted [end_slacks $corner_scenes]]
}
if {![dict size $extracted]} {
  fail "gap: no endpoint within 60 ps of zero on the extracted wires"
}

# endpoints in either reading, each scene with both slacks where both lists have it
set output [open $::env(GAP_OUT) w]
puts $output [join {endpoint scene estimate extracted} \t]
foreach end [lsort -unique [concat [dict keys $estimate] [dict keys $extracted]]] {
  foreach scene $scenes {
    set first [expr {[dict exists $estimate $end $scene] ? [format %.1f [dict get $estimate $end $scene]] : "-"}]
    set second [expr {[dict exists $extracted $end $scene] ? [format %.1f [dict get $extracted $end $scene]] : "-"}]
    if {$first eq "-" && $second eq "-"} continue
    puts $output [join [list $end $scene $first $second] \t]
  }
}
close $output
puts "gap: [dict size $extracted] endpoints within 60 ps on extracted wires, table in $::env(GAP_OUT)"
