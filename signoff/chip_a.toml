include = "signoff/top.limits.toml"
design = "signoff/chip_a.json"

[vars]
views = "build/reduced/partitions"
routed = "build/reduced/chip_a/baseline/seed1/route/chip_a.odb"
placed = "build/signoff/chip_a-reduced-baseline-seed1-placed/placed.v"
gds = "build/signoff/chip_a-reduced-baseline-seed1-gds/chip_a.gds"
# the netlist drop takes its views from the case's own copy, which holds no
# GDS, and the drop's crypto layout from the partition build crypto_drop
layouts = "$views"
crypto_layout = "$layouts/crypto_engine"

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
model = ["$layouts/link_ctrl/views/link_ctrl.v"]
lib = { slow = "$views/link_ctrl/views/link_ctrl_slow.lib", fast = "$views/link_ctrl/views/link_ctrl_fast.lib", typical = "$views/link_ctrl/views/link_ctrl_slow.lib" }

[[macro]]
name = "crypto_engine"
lef = "$views/crypto_engine/views/crypto_engine.lef"
gds = "$crypto_layout/views/crypto_engine.gds"
model = ["$crypto_layout/views/crypto_engine.v"]
lib = { slow = "$views/crypto_engine/views/crypto_engine_slow.lib", fast = "$views/crypto_engine/views/crypto_engine_fast.lib", typical = "$views/crypto_engine/views/crypto_engine_slow.lib" }

[[macro]]
name = "hub"
lef = "$views/hub/views/hub.lef"
gds = "$layouts/hub/views/hub.gds"
model = ["$layouts/hub/views/hub.v"]
lib = { slow = "$views/hub/views/hub_slow.lib", fast = "$views/hub/views/hub_fast.lib", typical = "$views/hub/views/hub_slow.lib" }

# The SRAMs inside the partitions, for the workload's simulation. Each
# partition is simulated as its own final netlist, so that a reduced top
# gets the reduced widths that its RTL parameters do not give.
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

# The lane delays follow the link controller's view, which the constraints
# read from PARTITIONS_DIR.
[[mode]]
name = "func"
sdc = ["tests/cases/chip_a/sdc/func.sdc"]
corners = ["SS", "FF"]
vars = { MAIN_PERIOD = "675", REF_PERIOD = "1000", PARTITIONS_DIR = "$views" }

[[mode]]
name = "ref"
sdc = ["tests/cases/chip_a/sdc/ref.sdc"]
corners = ["SS", "FF"]
vars = { MAIN_PERIOD = "675", REF_PERIOD = "1000", PARTITIONS_DIR = "$views" }
