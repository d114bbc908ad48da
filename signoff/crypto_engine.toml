include = "signoff/partition.limits.toml"
design = "signoff/crypto_engine.json"

[vars]
results = "build/reduced/partitions/crypto_engine/results/asap7/crypto_engine/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"
