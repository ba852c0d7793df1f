# Picture of revision 02's change over the dispatcher and register file, from a DEF that keeps only
# the changed nets' wires (scripts/eco_def.py), for openroad with QT_QPA_PLATFORM=offscreen
# Environment: PICTURE_DEF, PICTURE_PNG, PART_LEF

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
read_kit_lefs
read_lef $::env(PART_LEF)
read_def $::env(PICTURE_DEF)

save_image -area {120 150 195 235} -resolution 0.06 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
