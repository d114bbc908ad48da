# trunk cells, shared by the baseline and the tool
# Only RVT is listed. With the LVT and SLVT copies as well, the tree
# builder's buffer characterization had not finished after 30 minutes.
set trunk_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set trunk_inverters {INVx4_ASAP7_75t_R INVx8_ASAP7_75t_R INVx13_ASAP7_75t_R}
set trunk_delays {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set trunk_cells [concat $trunk_buffers $trunk_inverters $trunk_delays]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# rise of the half-rate partitions' insertion delay that the tool's reserve
# must take back, slow and fast ps: one more buffer level in a partition's
# own tree, as the crypto engine's netlist drop measured (22.7 and 16.0 ps)
set trunk_reserve {24 17}
