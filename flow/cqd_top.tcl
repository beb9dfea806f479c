# Top level: four lane copies, the bank partition and the column between them

set blocks {cqd_lane cqd_bank}

# layers
set top_layer M7

# floorplan
# Lanes stack on the west edge and the bank partition stands on the east
# edge, with only the die margin outside them. The channels beside the
# column carry the records and broadcasts and hold top cells. Those
# between the lanes carry only the register ring, a lane's scan ports and
# supply, so they are narrower and have no rows.
set channel 12.0
set lane_channel 6.48
set column_width 32.0
set die_margin 2.0
# Ports that face a partition pin across the die margin
set facing_ports {cpl* rw* db_*}
set block_pin_ports {}

# macros
set macro_halo 2.0

# placement
# Placement leaves the netlist alone. Its repair passes buffer the column's
# long nets on rough places, for edges sharper than any limit asks, and the
# repair stage meets the limits on the placed cells.
set place_density 0.60
set placement_repair 0
set data_slew_limit 150

# clock tree
# Slew that the tree is built to on every clock pin (ps), inside the
# constraints' clock-path limit of 80 ps for what routing adds.
set clock_tree_slew 70
# Cell of the stage that clocks the top's registers after the nets that the
# partition clock branches tap (see partition_clocks.tcl)
set register_delay_cell BUFx12f_ASAP7_75t_L
