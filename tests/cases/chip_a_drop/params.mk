# The first arrangement after the crypto engine's netlist drop: its placed
# database with the drop's views in the four crypto copies.
include tests/cases/chip_a/params.mk
DESIGN = chip_a
PLACED_FROM = chip_a
TOP_SDC_DIR = tests/cases/chip_a/sdc
VIEWS_crypto_engine = crypto_drop
BASELINE_TRUNK_FF_full = 294.56

# the tool's incremental run on the four changed copies, beside its run
# from scratch on the new views
TOP_FLOWS = baseline gresik incremental
CHANGED_INSTANCES = u_crypto0 u_crypto1 u_crypto2 u_crypto3
