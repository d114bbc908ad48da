# MAIN_PERIOD is the slower closing period of the link controller and the
# hub, and is checked against their summaries
# REF_PERIOD is the reference clock of the ref mode
DATA_W_full = 64
DATA_W_reduced = 16
MAIN_PERIOD_full = 675
MAIN_PERIOD_reduced = 675
REF_PERIOD_full = 1000
REF_PERIOD_reduced = 1000

# partitions: masters, copies, and which close the main period
MASTERS = link_ctrl crypto_engine hub
INSTANCES = link_ctrl 4 crypto_engine 4 hub 1
MAIN_MASTERS = link_ctrl hub
HALF_MASTERS = crypto_engine

# baseline trunk capacitance, seed 1 of the frozen records (fF)
BASELINE_TRUNK_FF_full = 294.24
BASELINE_TRUNK_FF_reduced = 194.72
