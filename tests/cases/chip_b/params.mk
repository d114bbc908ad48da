# MAIN_PERIOD is the slower closing period of the link controller and the
# six-link hub, and is checked against their summaries
# REF_PERIOD is the reference clock of the ref mode
# chip_b is built at full size only, so it has no reduced values
DATA_W_full = 64
MAIN_PERIOD_full = 675
REF_PERIOD_full = 1000

# partitions: masters, copies, and which close the main period
MASTERS = link_ctrl crypto_engine hub_b
INSTANCES = link_ctrl 6 crypto_engine 3 hub_b 1
MAIN_MASTERS = link_ctrl hub_b
HALF_MASTERS = crypto_engine

# baseline trunk capacitance, seed 1 of the frozen record (fF)
BASELINE_TRUNK_FF_full = 347.74
