# Route stage only: the partition-to-spine hops back in hold timing after the repair
unset_path_exceptions -hold -through [get_pins -of_objects [get_cells {u_part_nw u_part_ne u_part_sw u_part_se}] -filter "direction == output"]
