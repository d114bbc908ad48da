# Baselines frozen again with the threshold flavors

The stock tree builder now takes BUFx24 in its four threshold flavors
(SLVT, LVT, RVT and SRAM) where its RVT runs on both arrangements kept
BUFx24 alone, beside the four RVT delay cells it had before. Every delay
cell it inserts pads the divider and is removed right after the tree, so
their flavor never reaches the judged top. With the sixteen flavored delay
cells as well, its buffer characterization had run 25 minutes on the
second arrangement (over 30 CPU minutes, under a load of 30) when it was
stopped, so they were left RVT (commit 6ca46eb). The SRAM-threshold LEF,
Liberty, GDS and fillers are loaded for the tool's trunk, and both flows'
repair keeps its RVT, LVT and SLVT list with every SRAM-threshold cell
dont_use outside the trunk (commit eb5d992). The placed databases were
built again with that setup from partitions rebuilt on this machine, whose
figures equal the earlier ones (crypto engine 178.85 and 116.17 ps of max
clock tree path).

The baseline flow's files are those of commit 6ca46eb in every run below,
from a checkout of main on this machine, judged one corner and mode per
fresh process with the 5% derate.

## Seed 1, before and after

Before is the frozen record of each case (runs/arrangement-a/refreeze.md,
runs/arrangement-b/README.md).

| figure | first arrangement, before | after | second arrangement, before | after |
|---|---|---|---|---|
| worst skew, slow late (ps) | 392.32 | 374.45 | 371.04 | 285.66 |
| cross setup WNS, slow func (ps) | -341.59 | -325.90 | -504.98 | -425.71 |
| cross setup WNS, fast func (ps) | | 64.01 | -79.75 | -6.41 |
| cross hold violations, slow / fast | 0 / 1 | 3 / 1 | 0 / 0 | 0 / 0 |
| worst cross hold, slow / fast (ps) | | -11.90 / -1.28 | 68.08 / 22.16 | 106.56 / 49.47 |
| trunk capacitance, slow (fF) | 293.86 | 294.24 | 318.03 | 347.74 |
| total cell area (um2) | 24,582.0 | 24,590.1 | 25,696.1 | 25,701.9 |
| trunk nets | | 21 | 20 | 20 |
| router DRC violations, placement legal | 0, yes | 0, yes | 0, yes | 0, yes |
| tree step (s) | | 410 | 224 | 391 |
| detailed route, seed 1 (s) | | 2,450 | 27 minutes | 2,588 |

The second arrangement's trunk grew by 29.7 fF and its skew fell by 85 ps
with the four flavors of BUFx24 to choose from, and its bar 4 limit is now
295.58 fF (85% of 347.74 fF, seed 1). The first arrangement's trunk stayed
within 0.4 fF. The first arrangement now has three slow-corner
cross-partition hold violations where it had none.

The netlist drop's baseline, seed 1, against its frozen record
(runs/drop/README.md):

| figure | before | after |
|---|---|---|
| worst skew, slow late (ps) | 414.76 | 398.25 |
| cross setup WNS, slow func (ps) | -361.42 | -350.56 |
| cross hold violations, slow / fast | 2 / 1 | 0 / 1 |
| trunk capacitance, slow (fF) | 300.94 | 294.56 |
| total cell area (um2) | 24,691.1 | 24,697.9 |
| router DRC violations, placement legal | 0, yes | 0, yes |
| detailed route, seed 1 (s) | | 2,185 |

The second arrangement's seeds 2 and 3, routed after the tool's run
began: worst skew 285.61 and 285.63 ps, cross setup WNS at slow func
-425.63 and -425.64 ps (noise 0.08 ps over the three seeds), trunk
capacitance 347.92 and 347.93 fF, total cell area 25,701.9 um2 on both.

## Seeds 2 and 3

Routed after the tool's runs began, with the same baseline flow.

| figure | first arrangement, seeds 2 / 3 | netlist drop, seeds 2 / 3 |
|---|---|---|
| worst skew (ps) | 373.92 / 373.91 | 398.25 / 398.25 |
| cross setup WNS, slow func (ps) | -325.42 / -325.43 | -350.56 / -350.56 |
| cross hold violations, slow / fast | 3 / 1 on both | 0 / 1 on both |
| trunk capacitance, slow (fF) | 294.86 / 294.87 | 294.56 / 294.65 |
| total cell area (um2) | 24,590.1 on both | 24,697.9 on both |

Only the seed-1 figures were committed before the tool's runs, and each
case's plan margin takes seed 1's trunk capacitance (params.mk of the case)
in place of the three seeds' mean. compare.tcl reads all three seeds.
