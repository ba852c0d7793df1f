# Revision 01's timing on the paths that revision 02 changes, on the base's extracted wires, in a
# session of its own so that the change's routing does not see these parasitics
# Environment: TOP_OUT (base stage folder), ECO_OUT (revision 02's folder), PART_LEF, PART_VIEWS

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/scenes.tcl
set base $::env(TOP_OUT)
set out $::env(ECO_OUT)
set sdc_dir $flow_dir/../constraints
set_thread_count 4

read_scene_libraries
read_kit_lefs
read_lef $::env(PART_LEF)
read_db $base/5_eco.odb
define_scenes $sdc_dir
source $platform_dir/setRC.tcl
read_spef $base/5_eco.spef
reread_constraints $sdc_dir
read_spef $base/5_eco.spef
report_scenes $out/reports/rev01_scenes.txt

# the hold term and the two read-data bits that revision 02 joins
set changed [get_nets {_016455_ net5982 _015281_}]
if {[llength $changed] != 3} { fail "rev01 paths: [llength $changed] of the 3 changed nets found" }
report_checks -path_delay max -scenes func_SS -through [get_nets _016455_] -digits 1 -fields {slew cap fanout} \
  > $out/reports/rev01_paths.txt
report_checks -path_delay max -scenes func_SS -through [get_nets {net5982 _015281_}] -digits 1 \
  -fields {slew cap fanout} >> $out/reports/rev01_paths.txt
report_checks -path_delay min -scenes func_FF -through $changed -digits 1 >> $out/reports/rev01_paths.txt
puts "rev01 paths: [exec grep -c slack $out/reports/rev01_paths.txt] paths in $out/reports/rev01_paths.txt"
