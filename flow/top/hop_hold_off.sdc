# Route stage only: the partition-to-spine hops out of hold repair on global routes (see route.tcl)
set_false_path -hold -through [get_pins -of_objects [get_cells {u_part_nw u_part_ne u_part_sw u_part_se}] -filter "direction == output"]
