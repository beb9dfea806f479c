# Lane partition, placed four times in the top

set blocks {}
set facing_ports {}
# Inputs that face a block pin in the top
set block_pin_ports {cpl_*}

# layers
set top_layer M6

# floorplan
set utilization 0.54
set core_height 49.68

# macros
set macro_halo 2.0
set table_margin 2.0
set buffer_margin 2.0
set buffer_channel 6.0

# placement
set place_density 0.70

# hold
# Levels, retires and grants come from the top's repeater and grant
# registers, so they keep their budget's hold alone (see read_constraints).
set register_fed_inputs {occ_* ret_* alloc_grant_*}
# The kit's LVT delay cells HB1xp67 to HB4xp67 give up to two and a half
# times the delay of a BUFx2 on a short net for 0.8 to 1.4 times its area.
# With them the lane took 4,464 hold cells instead of 5,742 (run record
# Delay cells for hold). The bank's tree stage, with them, undid a batch of
# 5,000 hold fixes whose setup cost it could not win back, and its hold was
# still 22 ps short after the ECO, so the bank keeps plain buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# clock tree
# Slew that the tree is built to on every clock pin (ps), inside the
# constraints' clock-path limit of 80 ps for what routing adds.
set clock_tree_slew 60
