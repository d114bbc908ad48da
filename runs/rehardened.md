# Cases laid out again on the re-hardened partitions

Every case was placed, routed and judged again on the partitions hardened
after the link controller and reset crossing mends (runs/partitions.md,
section Re-hardening), in a clean clone of main (/work/release, its build/ a
link to an empty cache folder) at commit 018cfef, whose top flow, tool and
case sources are those of the release 2.0 run (runs/release-2.0.md). Each
case's baseline was judged on seeds 1 to 3 and recorded here before the
tool ran on the new views. Figures are from each run's figures.tsv, judged
one corner and mode per fresh OpenROAD process after OpenRCX extraction,
with the 5% derate.

## Baselines

| figure | first arrangement, seeds 1, 2, 3 | release 2.0 record, seed 1 |
|---|---|---|
| worst skew (ps) | 372.21, 372.17, 372.21 | 374.45 |
| cross-partition setup WNS, slow func (ps) | -353.27, -353.24, -353.28 | -325.90 |
| cross-partition hold violations, slow and fast | 0, 0 on every seed | 3, 1 |
| trunk capacitance, slow (fF) | 289.10, 289.22, 289.09 | 294.24 |
| total cell area (um2) | 24,598.4 | 24,590.1 |
| router DRC, placement legal, trunk violations | 0, yes, 0 | 0, yes, 0 |

The first arrangement's baseline routes took 1,531 to 1,553 s each, three
at once. The noise over its three seeds is 0.04 ps on skew and on the slow
func setup WNS (noise.tsv).

| figure | netlist drop, seeds 1, 2, 3 | release 2.0 record, seeds 1, 2, 3 |
|---|---|---|
| worst skew (ps) | 407.72, 406.93, 406.94 | 398.25 on each |
| cross-partition setup WNS, slow func (ps) | -385.87, -385.13, -385.14 | -350.56 on each |
| cross-partition hold violations, slow and fast | 2, 0 on every seed | 0, 1 |
| trunk capacitance, slow (fF) | 306.67, 306.28, 306.32 | 294.56, 294.56, 294.65 |
| total cell area (um2) | 24,576.6 | 24,697.9 |
| router DRC, placement legal, trunk violations | 0, yes, 0 | 0, yes, 0 |

The drop's noise over its three seeds is 0.79 ps on skew and 0.74 ps on
the slow func setup WNS.

| figure | second arrangement, seeds 1, 2, 3 | release 2.0 record (re-frozen), seeds 1, 2, 3 |
|---|---|---|
| worst skew (ps) | 347.58, 347.68, 348.83 | 285.66, 285.61, 285.63 |
| cross-partition setup WNS, slow func (ps) | -447.56, -447.84, -447.22 | -425.71, -425.63, -425.64 |
| cross-partition hold violations, slow and fast | 0, 0 on every seed | 0, 0 |
| trunk capacitance, slow (fF) | 313.05, 312.95, 313.18 | 347.74, 347.92, 347.93 |
| total cell area (um2) | 25,699.6 | 25,701.9 |
| router DRC, placement legal, trunk violations | 0, yes, 0 | 0, yes, 0 |

The second arrangement's routes took 2,396 to 2,450 s each. Its noise over
the three seeds is 1.25 ps on skew and 0.62 ps on the slow func setup WNS.
