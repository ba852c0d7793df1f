# rdm_top layout settings, by stage

# partition abstract
set band_share [expr {1.0 / 6}]
set pin_strip_margin 0.2

# floorplan
# The die was fixed at RTL freeze: the partition outline placed four times, the 10 um channel and
# the spine of the frozen netlist at 50%. The specification derives it.
set die_size {296.352 231.930}
set spine_utilization 0.50
set channel 10.0
set edge_margin 1.0
set spine_pin_layer M5
set bus_pin_layer M6

# power grid
set feed_pitch 40.0
set feed_pad 16.0

# taps
set tap_distance 25

# routing
set min_routing_layer M2
set max_routing_layer M7
set route_adjustment 0.25

# clock trees
# The root buffer drives about 115 um of trunk from the south edge to the middle of the spine.
set root_drive 12

# The partition branch is balanced to within half a delay buffer (BUFx4, 21.7 ps at SS) of a gap
# 3 ps early at SS. Against the spine's hop registers the partitions came 5 to 6 ps later at FF than
# at SS on trial layouts, since the branch is mostly wire, so the early SS gap splits that.
set branch_tolerance 12.0
set branch_target -3.0

# placement
set place_density 0.60
set top_chains {4 5 6 7}
set fabric_chain 7
set scan_piece_length 12.0
set scan_column_min 1.0
set scan_column_max 6.0

# setup repair
# Repair aims 30 ps above the fast grade's setup target of 10 ps at SS, as in the partition, rather
# than at zero, where it stopped with whatever slack was left.
set setup_margin 40

# spare cells
# The pitch puts the clusters at 1.2% to 1.4% of the level's cell area, and the reach keeps every
# row within 20 um of a cluster's centre, so that each kind lies within 25 um of every cell.
set spare_pitch 20
set spare_reach 20
set spare_vt R
