# Settings of the functional change

# Spare cells
# A cluster holds two flops, two each of NAND, NOR and inverter, a mux and a
# buffer. Clusters follow the flops, one for every 1,500 flops of a unit
# and at least one for each unit.
set spare_cells {sg13g2_dfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_buf_1 1}
set spare_flops_per_cluster 1500
set spare_tie_fanout 6
set spare_unit_flops_min 20

# Port buffers
# At 120 MHz the timing model reads evt_valid's hold 28 ps pessimistic
# against the block with the placed buffer_1, over the view check's 25 ps.
set change_port_buffers [expr {$::env(GRADE) eq "120" ? {evt_valid sg13g2_buf_4} : {}}]

# Placement of the change
set change_net_reach 10

# Fill of the change
set change_fill_prefix ECO_FILLER_
