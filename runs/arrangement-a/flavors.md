# First arrangement: the tool with threshold flavors and the estimate from the previous route

The tool's run at commit a1cc808, with the case's estimate figures fitted
on its own baseline seed 1 (runs/estimate/previous-route-a.md), routed on
seed 1 and judged one corner and mode per fresh process against the
baseline frozen again with BUFx24's four flavors, all three of its seeds
(runs/refreeze-flavors.md). compare.tcl gives 0 of 17 items missed:

```
skew     met    tool 25.16 ps, bar 27.00 ps, baseline 374.45 ps
hold     met    slow func: 0 violations, baseline 3
setup    met    slow func: tool 29.50 ps, baseline mean -325.58 ps over -325.90, -325.42, -325.43, noise 0.48 ps
hold     met    fast func: 0 violations, baseline 1
area     met    tool 24424.918 um2, 99.33% of the baseline's 24590.109 um2
cap      met    tool 226.97 fF, 77.1% of the baseline's 294.24 fF
compare: 0 of 17 items missed
```

The table below gives the same run against the baseline's seed 1. The tree step
took 637 s with four rounds and four timer jobs, and the detailed route
876 s.

| bar | tool, seed 1 | baseline, seed 1 | verdict |
|---|---|---|---|
| worst skew (ps) | 25.16 (slow func early) | 374.45 | met, bar 27.00 |
| cross hold violations, slow / fast | 0 / 0 | 3 / 1 | met |
| cross setup WNS, slow func (ps) | +29.50 | -325.90 | met |
| cross setup WNS, fast func (ps) | +268.44 | +64.01 | met |
| trunk violations, placement legal, router DRC | 0, yes, 0 | 0, yes, 0 | met |
| total cell area (um2) | 24,424.9, 99.33% | 24,590.1 | met |
| trunk capacitance, slow (fF) | 226.97, 77.1% | 294.24 | met |

```
gresik-cts: skew 14.51 ps, capacitance trunk 234.86 fF, trims 0.00 fF, shared 0.00 fF, bar 250.10 fF of baseline 294.24 fF, margin 15.24 fF
gresik-cts: balance band 3.86 ps, 26 of 72 rows outside it
gresik-cts: trunk flavors LVT 22, RVT 4, SLVT 7
gresik-cts: trunk leakage fast 300.526 nW
```

Against the landed tool with RVT cells and the layer figures fitted on its
own routes (17.85 ps, 233.52 fF), the skew is 7.3 ps worse and the trunk
6.6 fF lighter.

## The estimate's check

`make CONFIG=full estimate-check-a` fails: the spread of extracted less
estimated arrival over the branches is 20.74 ps at slow func late, against
the 8 ps share (9.87 to 10.91 ps at the fast corner). Every branch came out
40 to 60 ps earlier after extraction than the figures estimate at the slow
corner (u_hub -60.41 ps, u_crypto3 -39.67 ps), so the estimate is heavy as a
whole. The fit rests on four nets of the tree rule, which alone set the
trunk's own clock, neighbour and net figures. The next means that the
architecture names, a round on a scratch detailed route, was not tried.
The skew bar holds because the error is mostly common to every branch.

The tree step was run again at commit 8835e95, whose timing jobs time a
trunk net without a global route on its pins, as the netlist drop's
incremental run needs. It planned the same trunk (14.51 ps, 234.86 fF).

The trunk picture is trunk-tool-flavors.png (`make picture-a`).
