# written by flow/top/layer_rc.tcl from chip_a.odb
# 56 nets of rule gresik_trunk, 773 um on the clock layers
# M6 width 1.00 spacing 2.00: 11.07 ohm and 0.1054 fF per um extracted
# M7 width 1.00 spacing 2.00: 11.10 ohm and 0.1147 fF per um extracted
# lower layers 20.25 ohm and 0.1005 fF per um, 20.7 ohm and 0.037 fF a via
# fit rms over the nets 54.0 ohm and 0.419 fF
set trunk_rule {1.0 2.0}
set trunk_layer_rc {M6 {0.01107 0.10535} M7 {0.01110 0.11468}}
