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

## First arrangement, tool with the release 2.0 estimate figures

The tool's first run on the new views (commit 978652f, its estimate figures
fitted on the release 2.0 baseline route) missed the skew bar on every
seed:

```
run                     skew_ps     trunk_fF  setup_slow_ps       area_um2
gresik/seed1              44.14       231.77          16.39      24442.441
gresik/seed2              44.15       231.77          16.39      24442.441
gresik/seed3              44.15       231.75          16.40      24442.441
compare: 3 of 51 items missed
```

Its rounds did not settle: measured on global routes, the branches came
10 to 36 ps off their predicted arrivals in round 1 (u_link3 +35.04 ps and
u_hub +26.59 ps at slow func early) and up to 18 ps off in round 3, and
the plan applied (round 2) already spread the latencies over 23.9 ps at
slow func early:

```
u_crypto2  slow func early  latency 592.73  planned 586.73  error +6.01   off_band
u_link3    slow func early  latency 568.84  planned 580.36  error -11.52  off_band
```

The old figures gave 8.44 fF rms (worst +35.4 fF) over the nets of the new
baseline's seed 1, against 3.44 fF once fitted on it
(`make estimate-fit-route TOP=chip_a`), and the second arrangement's 15.05
fF against 5.48 fF. Both fits were committed (f4f302e) before either
case's next tool run; the plan's spread on global routes then fell to 10.59
ps (first arrangement) and 10.40 ps (second), worst at slow func late.

## Netlist drop

The drop's runs were made at b080451 with its own estimate figures of the
release 2.0 record. The run from scratch meets every bar; the incremental
run started from the first arrangement's tool tree of the attempt above
and inherits its skew:

```
run                     skew_ps     trunk_fF  setup_slow_ps       area_um2
gresik/seed1              24.52       229.56         -45.23      24403.932
gresik/seed2              24.56       229.58         -45.24      24403.932
gresik/seed3              24.55       229.58         -45.23      24403.932
compare: 0 of 51 items missed

incremental/seed1         41.44       230.08         -38.34      24412.578
incremental/seed2         41.47       230.08         -38.38      24412.578
incremental/seed3         41.44       230.08         -38.34      24412.578
compare: 3 of 51 items missed (skew on each seed)
```

No cross-partition hold violation on any of these seeds, router DRC 0,
placement legal, no trunk violation. The plans' bar-4 margin still reads
the release 2.0 baselines' trunk capacitance (BASELINE_TRUNK_FF in each
case's params.mk); compare.tcl judges bar 4 against the new baselines.

## Tool runs with the refitted figures

At commit f4f302e (the refitted figures of both arrangements; tool code,
top flow and case sources as at 018cfef), `make CONFIG=full TOP=chip_a
TOOL_SEEDS="1 2 3" judge-tool picture`, the same for chip_b, and
compare.tcl on each case's three tool seeds:

```
== chip_a
run                     skew_ps     trunk_fF  setup_slow_ps       area_um2
gresik/seed1              14.92       228.21          -6.96      24444.176
gresik/seed2              14.14       227.99          -7.09      24444.176
gresik/seed3              14.92       228.22          -6.95      24444.176
compare: 0 of 51 items missed

== chip_b
run                     skew_ps     trunk_fF  setup_slow_ps       area_um2
gresik/seed1              28.02       262.05        -176.37      25580.195
gresik/seed2              28.05       262.16        -176.38      25580.195
gresik/seed3              28.15       262.11        -176.38      25580.195
compare: 3 of 51 items missed (skew on each seed)
```

| figure | first arrangement | second arrangement |
|---|---|---|
| skew planned on global routes, worst (ps) | 10.59, slow late | 10.40, slow late |
| judged skew, seeds 1, 2, 3 (ps) | 14.92, 14.14, 14.92 | 28.02, 28.05, 28.15 (bar 27) |
| trunk capacitance, slow (fF, share of the baseline) | 228.21 (78.9%) | 262.05 (83.7%) |
| cross-partition setup WNS, slow func (ps) | -6.96 (baseline -353.26) | -176.37 (baseline -447.54) |
| cross-partition hold violations | 0 on every seed | 0 on every seed |
| router DRC, placement legal, trunk violations | 0, yes, 0 | 0, yes, 0 |

The second arrangement misses the skew bar by 1.02 ps. After extraction
every main-clock branch arrives 6.4 to 15.5 ps earlier than its plan on
global routes and every crypto engine 5.4 to 6.2 ps later (slow func late,
seed 1), so the two groups part by about 20 ps while each group's own
spread stays at 13.5 ps (main) and 1.9 ps (half-rate):

```
u_crypto1 clk_half judged 603.55 planned 597.32 diff  6.23
u_hub     clk_main judged 586.75 planned 601.43 diff -14.68
u_link2   clk_main judged 575.54 planned 591.03 diff -15.49
u_link3   clk_main judged 589.07 planned 595.47 diff  -6.40
```

This is the post-route estimate's error (README known issue 1), here
opposite in sign between the two clock groups. No other attempt was made
on the new views.

The drop's incremental run was made again at f4f302e from the first
arrangement's tool tree above (its own estimate figures unchanged):

```
run                     skew_ps     trunk_fF  setup_slow_ps       area_um2
incremental/seed1         22.08       231.13         -51.25      24402.736
incremental/seed2         22.32       231.04         -50.98      24402.736
incremental/seed3         22.16       231.16         -51.13      24402.736
compare: 0 of 51 items missed
```

No cross-partition hold violation, router DRC 0, placement legal, no
trunk violation, trunk 75.4% of the drop's baseline.

## Sign-off of the new layout

On seed 1 of each top, `make CONFIG=full signoff-a`, `signoff-b` and
`signoff-d` (signoff 1.6d, items placement, routing, electrical, equiv)
passed for the baselines and the tools' tops of both arrangements and for
the drop's baseline and both of its tool tops (the incremental one at
f4f302e). On the first arrangement's tool
top `signoff-a-lvs signoff-a-wells` gave grid PASS (7 of 7), lvs OPEN (6 of
7, signoff's well item alone, which counts taps only among the top's own
masters) and `well_taps: 2732 n-wells, 0 with logic and no tap`. Not made
on the new layout: the DRC comparisons, and lvs, grid and the well check
of the other tops.
