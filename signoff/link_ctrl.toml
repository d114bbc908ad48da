include = "signoff/partition.limits.toml"
design = "signoff/link_ctrl.json"

[vars]
results = "build/reduced/partitions/link_ctrl/results/asap7/link_ctrl/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram7_256x34"
