# Bank partition, full height on the east of the top

set blocks {}
set facing_ports {}
# Inputs that face a block pin in the top
set block_pin_ports {rw_ready db_*}

# layers
set top_layer M6

# floorplan
set utilization 0.52
set core_height 224.64

# macros
# Slices follow the lanes of the top: 49.68 um lanes on a 56.16 um pitch.
set macro_halo 2.0
set macro_margin 2.0
set slice_pitch 56.16
set slice_height 49.68
set forward_width 16.0

# placement
set place_density 0.68

# hold
# The records come from the crossbar registers beside each slice, so they
# keep their budget's hold alone (see read_constraints).
set register_fed_inputs {rec_*}

# Hold margin of the tree stage (ps)
# With 8 ps, the stage's hold repair reached the repair's buffer limit
# (12,184 buffers) with fast hold still 30 ps short, and the global route
# stage's setup repair then missed by 22 ps where hold buffers took the
# room. With 4 ps, the margin of the global route stage, the tree stage
# meets hold within the limit. The routed stages keep theirs.
set tree_hold_margin 4

# clock tree
# Slew that the tree is built to on every clock pin (ps), inside the
# constraints' clock-path limit of 80 ps for what routing adds.
set clock_tree_slew 60

# queue field fence
# Slice 0 has only a thin strip above its macros, and the placement put
# the ring, entry and lane bits of its input queue west of them. The gated
# trees of the queue's entries then crossed the macros, their routed edges
# reached 150 to 190 ps, and the buffers that mended them left 39 port
# registers up to 64 ps from the mean clock arrival. Those 288 flops are
# fenced east of the macros, in 12 by 28 um, about three times their area.
# Fencing the whole queue there pushed the slice's other logic out of its
# band and left 6.2% of the global routes over capacity.
set fenced_inputs {0}
set fence_width 12.0
set fence_height 28.0

# routed repair
# The global route stage evens out the trees on the global routes, and
# the ECO stage repairs setup, hold and limits on extracted wires and
# buffers the clock nets that are still slow (see eco.tcl).
set route_tree_repair 1
set routed_repair 1
