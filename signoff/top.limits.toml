kind = "block"
kit = "asap7"

# the top's share of the IR-drop limit, from its M6 supply pins down to the
# partitions' pins and its own cells
[limits]
ir_drop_pct = 3
