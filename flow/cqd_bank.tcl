# Bank partition, full height on the east of the top

set blocks {}

# layers
set top_layer M6

# floorplan
set utilization 0.52
set core_height 232.0

# macros
# Slices follow the lanes of the top: 49 um lanes with 12 um channels.
set macro_halo 2.0
set macro_margin 2.0
set slice_pitch 61.0
set slice_height 49.0
set forward_width 16.0

# placement
set place_density 0.68
