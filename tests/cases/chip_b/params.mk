# MAIN_PERIOD is the slower closing period of the link controller and the
# six-link hub, and is checked against their summaries
# REF_PERIOD is the reference clock of the ref mode
# chip_b is built at full size only, so it has no reduced values
DATA_W_full = 64
MAIN_PERIOD_full = 675
REF_PERIOD_full = 1000
