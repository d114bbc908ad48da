# written by flow/top/layer_rc.tcl (make layer-rc-a) from build/full/chip_a/gresik/seed1/route/chip_a.odb
# 52 nets of rule gresik_trunk, 862 um on the clock layers
# M6 width 1.00 spacing 2.00: 11.88 ohm and 0.1015 fF per um extracted
# M7 width 1.00 spacing 2.00: 11.88 ohm and 0.1015 fF per um extracted
# lower layers 29.15 ohm and 0.1115 fF per um, 15.5 ohm and 0.032 fF a via
# fit rms over the nets 24.7 ohm and 0.496 fF
set trunk_rule {1.0 2.0}
set trunk_layer_rc {M6 {0.01188 0.10147} M7 {0.01188 0.10147}}
