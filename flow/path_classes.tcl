# Setup slack at SS of every endpoint under a bound, on a routed level and the flow's extraction
# Environment: PATH_LEVEL (part or top), PATH_DB, PATH_SPEF, PATH_REPORT (file to write),
# PATH_SLACK_MAX (ps); for the top also PART_LEF and PART_VIEWS

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
set_thread_count 4

set level $::env(PATH_LEVEL)
foreach name {PATH_DB PATH_SPEF} {
  if {![file exists $::env($name)]} {
    fail "paths: no file $::env($name) ($name)"
  }
}

read_corner_libraries SS
if {$level eq "top"} {
  read_liberty $::env(PART_VIEWS)/rdm_part_SS.lib
  read_kit_lefs
  read_lef $::env(PART_LEF)
}
read_db $::env(PATH_DB)

# parasitics before and after the constraints, since the port budgets count from the mean arrival
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rdm_${level}_func.sdc
read_spef $::env(PATH_SPEF)
set_propagated_clock [all_clocks]

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(PATH_SLACK_MAX)]
set report [open $::env(PATH_REPORT) w]
puts $report "# rdm_$level, func at SS, period [format %.0f [get_property [get_clocks clk] period]] ps, endpoints under $::env(PATH_SLACK_MAX) ps"
foreach path $paths {
  puts $report [format "%.1f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts "paths: rdm_$level, [llength $paths] endpoints under $::env(PATH_SLACK_MAX) ps"
