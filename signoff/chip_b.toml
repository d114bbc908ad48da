include = "signoff/top.limits.toml"
design = "signoff/chip_b.json"

[vars]
views = "build/full/chip_b/views"
layouts = "build/full/partitions"
routed = "build/full/chip_b/baseline/seed1/route/chip_b.odb"
placed = "build/signoff/chip_b-full-baseline-seed1-placed/placed.v"
gds = "build/signoff/chip_b-full-baseline-seed1-gds/chip_b.gds"

[files]
synth = "$placed"
odb = "$routed"
gds = "$gds"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "FF"
role = "fast"

# The partitions are characterized at the slow and fast corners only. The
# typical corner is listed because equivalence reads cell functions there,
# and it takes the slow partition views, so no mode is timed at it.
[[corner]]
name = "TT"
role = "typical"

[[macro]]
name = "link_ctrl"
lef = "$views/link_ctrl/views/link_ctrl.lef"
gds = "$layouts/link_ctrl/views/link_ctrl.gds"
lib = { slow = "$views/link_ctrl/views/link_ctrl_slow.lib", fast = "$views/link_ctrl/views/link_ctrl_fast.lib", typical = "$views/link_ctrl/views/link_ctrl_slow.lib" }

[[macro]]
name = "crypto_engine"
lef = "$views/crypto_engine/views/crypto_engine.lef"
gds = "$layouts/crypto_engine/views/crypto_engine.gds"
lib = { slow = "$views/crypto_engine/views/crypto_engine_slow.lib", fast = "$views/crypto_engine/views/crypto_engine_fast.lib", typical = "$views/crypto_engine/views/crypto_engine_slow.lib" }

[[macro]]
name = "hub_b"
lef = "$views/hub_b/views/hub_b.lef"
gds = "$layouts/hub_b/views/hub_b.gds"
lib = { slow = "$views/hub_b/views/hub_b_slow.lib", fast = "$views/hub_b/views/hub_b_fast.lib", typical = "$views/hub_b/views/hub_b_slow.lib" }

# The lane delays follow the link controller's view, which the constraints
# read from PARTITIONS_DIR.
[[mode]]
name = "func"
sdc = ["tests/cases/chip_b/sdc/func.sdc"]
corners = ["SS", "FF"]
vars = { MAIN_PERIOD = "675", REF_PERIOD = "1000", PARTITIONS_DIR = "$views" }

[[mode]]
name = "ref"
sdc = ["tests/cases/chip_b/sdc/ref.sdc"]
corners = ["SS", "FF"]
vars = { MAIN_PERIOD = "675", REF_PERIOD = "1000", PARTITIONS_DIR = "$views" }
