# trunk cells
# The tool takes the four threshold flavors of every size. Flavors share
# footprint and pins and differ in their slow-to-fast delay ratio.
set trunk_flavors {SL L R SRAM}
set trunk_buffers {}
foreach size {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24} {
  foreach flavor $trunk_flavors { lappend trunk_buffers ${size}_ASAP7_75t_$flavor }
}
set trunk_inverters {}
foreach size {INVx4 INVx8 INVx13} {
  foreach flavor $trunk_flavors { lappend trunk_inverters ${size}_ASAP7_75t_$flavor }
}
set trunk_delays {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach flavor $trunk_flavors { lappend trunk_delays ${size}_ASAP7_75t_$flavor }
}
set trunk_cells [concat $trunk_buffers $trunk_inverters $trunk_delays]

# stock tree builder
# The four flavors of the one size it kept in its RVT runs on both
# arrangements. With every LVT and SLVT buffer listed, its buffer
# characterization had not finished after 30 minutes.
set baseline_buffers [lmap flavor $trunk_flavors {string cat BUFx24_ASAP7_75t_ $flavor}]

# Its delay cells stay RVT. The flow removes every delay cell it inserts
# right after the tree (they pad the divider), so their flavor never reaches
# the judged top, and with the four flavors of each as well its
# characterization had not finished after 25 minutes.
set baseline_delays [lsearch -all -inline $trunk_delays *_R]

# The SRAM-threshold copies are loaded for the trunk alone, so repair keeps
# the RVT, LVT and SLVT cells it used before they were loaded.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SRAM}

# rise of the half-rate partitions' insertion delay that the tool's reserve
# must take back, slow and fast ps: one more buffer level in a partition's
# own tree, as the crypto engine's netlist drop measured (22.7 and 16.0 ps)
set trunk_reserve {24 17}
