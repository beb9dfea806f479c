# Top level: four lane copies, the bank partition and the column between them

set blocks {cqd_lane cqd_bank}

# layers
set top_layer M7

# floorplan
# Lanes stack on the west with channels between them and beside the
# column, which holds the top's own cells.
set channel 12.0
set column_width 32.0
set die_margin 2.0
# Rows on the west, east and south edges hold the buffers of the ports
# that lead straight into a partition. Narrower rows beside a partition
# get no taps.
set port_rows 16.5

# macros
set macro_halo 2.0

# placement
set place_density 0.60
