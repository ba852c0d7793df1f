# rdm_part layout settings, by stage

# floorplan
# The outline was fixed at RTL freeze (52% of the frozen netlist); the specification derives it.
set outline {109.458 109.890}
set utilization 0.52
set bank_gap 6.0
set macro_halo {1.0 0.54}
set band_share [expr {1.0 / 6}]
set pin_layer M4
set pin_edge west

# power grid
set bank_strap_width 0.408
set bank_strap_pitch 2.0

# taps
set tap_distance 25

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.62
set scan_chains 4

# Scan order: a leaf's flops form one piece of a chain up to this length along its lane, and a
# piece's serpentine columns are about as wide as the flops' spacing, within these bounds (um)
set scan_piece_length 12.0
set scan_column_min 1.0
set scan_column_max 6.0

# setup repair
# Repair aims 30 ps above the fast grade's setup target of 10 ps at SS, rather than at zero, where
# it stopped with whatever slack was left. The flow's extraction has read about 9 ps below the
# sign-off's, and the worst slack has moved 10 to 15 ps between runs of near recipes.
set setup_margin 40

# spare cells
# The pitch puts the clusters at 1.2% to 1.4% of the level's cell area, and the reach keeps every
# row within 20 um of a cluster's centre, so that each kind lies within 25 um of every cell.
set spare_pitch 24
set spare_reach 20
set spare_vt R
