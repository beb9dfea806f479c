# Lane settings with a utilization target above the specification's start

set blocks {}

# layers
set top_layer M6

# floorplan
set utilization 0.80
set core_height 42.0

# macros
set macro_halo 2.0
set table_margin 2.0
set buffer_margin 2.0
set buffer_channel 6.0

# placement
set place_density 0.70
