include = "signoff/partition.limits.toml"
design = "signoff/hub.json"

[vars]
results = "build/reduced/partitions/hub/results/asap7/hub/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
