kind = "block"
kit = "asap7"

# a partition's own share of the IR-drop limit, measured from its M5 pins
[limits]
ir_drop_pct = 2
