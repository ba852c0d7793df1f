# Hold-repair cells of one stage, each traced to the endpoint that it delays and the class of path
# that endpoint closes, with the slack before and after the repair
# Environment: TRACE_LEVEL (part or top), TRACE_DB (stage database), TRACE_KEEP (file of hold cell
# names from earlier stages, which stay), TRACE_PARASITICS (placement, global_route, or a SPEF),
# TRACE_OUT (table per endpoint); the top also PART_LEF and PART_VIEWS

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
set level $::env(TRACE_LEVEL)
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/scenes.tcl
set sdc_dir $flow_dir/../constraints

read_scene_libraries
if {$level eq "top"} {
  read_kit_lefs
  read_lef $::env(PART_LEF)
}
read_db $::env(TRACE_DB)
define_scenes $sdc_dir
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc load_parasitics {} {
  set source $::env(TRACE_PARASITICS)
  if {$source eq "placement"} {
    estimate_parasitics -placement
  } elseif {$source eq "global_route"} {
    global_route
    estimate_parasitics -global_routing
  } else {
    read_spef $source
  }
}
load_parasitics
reread_constraints $sdc_dir
load_parasitics

# cells of this stage
set keep [dict create]
if {$::env(TRACE_KEEP) ne ""} {
  set input [open $::env(TRACE_KEEP)]
  foreach name [split [read $input] \n] {
    if {$name ne ""} { dict set keep $name 1 }
  }
  close $input
}
set stage_cells {}
set cell_master [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name] && ![dict exists $keep $name]} {
    lappend stage_cells $inst
    dict set cell_master $name [[$inst getMaster] getName]
  }
}
# A stage that added no hold cell leaves an empty table with a cell list that says so.
if {![llength $stage_cells]} {
  set output [open $::env(TRACE_OUT).cells w]
  puts $output none
  close $output
  set output [open $::env(TRACE_OUT) w]
  puts $output [join {endpoint scene slack_before slack_after startpoint start_clock end_clock data_before requirement_before} \t]
  close $output
  puts "trace: no hold cells of this stage in $::env(TRACE_DB)"
  exit 0
}
puts "trace: [llength $stage_cells] hold cells of this stage"

# Loads past a chain of hold cells: the pins that the chain delays
proc hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}
proc chain_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[hold_cell $load_inst]} {
          lappend pending $load_inst
        } else {
          lappend loads [$load_inst getName]/[[$load getMTerm] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
      }
    }
  }
  lsort -unique $loads
}

# Endpoints behind a load: the load itself where it is a timing endpoint, else the endpoints of
# its fanout
proc load_endpoints {name} {
  if {[string first / $name] < 0} { return [list $name] }
  set pin [get_pins $name]
  set ends [lmap end [get_fanout -from $pin -endpoints_only -flat] { get_full_name $end }]
  if {![llength $ends]} { return [list $name] }
  return $ends
}

set cell_ends [dict create]
set all_ends [dict create]
foreach inst $stage_cells {
  set ends {}
  foreach load [chain_loads $inst] {
    lappend ends {*}[load_endpoints $load]
  }
  set ends [lsort -unique $ends]
  if {![llength $ends]} {
    fail "trace: [$inst getName] reaches no endpoint"
  }
  dict set cell_ends [$inst getName] $ends
  foreach end $ends { dict set all_ends $end 1 }
}
puts "trace: [dict size $all_ends] endpoints behind them"

# Worst hold path at each endpoint in every scene: slack, start, clocks, the data path's delay and
# the requirement against the launch clock's arrival
proc end_figures {ends} {
  set figures [dict create]
  foreach mode $::scene_modes {
    foreach corner $::scene_corners {
      set scene ${mode}_$corner
      foreach end $ends {
        if {[string first / $end] < 0} {
          set pin [get_ports $end]
        } else {
          set pin [get_pins $end]
        }
        set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$slack eq "" || $slack > 1e20} continue
        set start [get_property $path startpoint]
        set start_name [get_full_name $start]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        set points [get_property $path points]
        set launch [get_property [lindex $points 0] arrival]
        set arrival [get_property $path arrival]
        set required [get_property $path required]
        set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
        set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
        dict set figures $end $scene [list $slack $start_name $start_clock $end_clock \
          [expr {$arrival - $launch}] [expr {$required - $launch}]]
      }
    }
  }
  return $figures
}

set ends [dict keys $all_ends]
set after [end_figures $ends]

# the same endpoints with this stage's hold cells taken out
set names [lmap inst $stage_cells { $inst getName }]
remove_buffers [get_cells $names]
load_parasitics
set before [end_figures $ends]

# Tables: each cell with the endpoints behind it, and each endpoint with its worst scene before
# the repair
set output [open $::env(TRACE_OUT).cells w]
dict for {cell cell_end_list} $cell_ends {
  puts $output [join [list $cell [dict get $cell_master $cell] {*}$cell_end_list] \t]
}
close $output
set output [open $::env(TRACE_OUT) w]
puts $output [join {endpoint scene slack_before slack_after startpoint start_clock end_clock data_before requirement_before} \t]
foreach end $ends {
  if {![dict exists $before $end]} {
    puts $output [join [list $end - - - - - - - -] \t]
    continue
  }
  set worst ""
  dict for {scene figures} [dict get $before $end] {
    if {$worst eq "" || [lindex $figures 0] < [lindex $worst_figures 0]} {
      set worst $scene
      set worst_figures $figures
    }
  }
  lassign $worst_figures slack start start_clock end_clock data requirement
  set slack_after [expr {[dict exists $after $end $worst] ? [lindex [dict get $after $end $worst] 0] : "-"}]
  puts $output [join [list $end $worst [format %.1f $slack] \
    [expr {$slack_after eq "-" ? "-" : [format %.1f $slack_after]}] $start $start_clock $end_clock \
    [format %.1f $data] [format %.1f $requirement]] \t]
}
close $output
puts "trace: table of [llength $ends] endpoints in $::env(TRACE_OUT)"
