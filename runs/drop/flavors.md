# Netlist drop: the tool with threshold flavors

## From scratch

The tool's run from scratch on the drop's placed database at commit
a1cc808, with the drop's estimate figures fitted on its own baseline seed 1
(runs/estimate/previous-route-a.md), routed on seed 1 and judged one corner
and mode per fresh process. The table reads it against the re-frozen
baseline's seed 1 (runs/refreeze-flavors.md). compare.tcl against all three
seeds gives 0 of 17 items missed, and the run again at commit 8835e95 came
out with the same figures.

| bar | tool, seed 1 | baseline, seed 1 | verdict |
|---|---|---|---|
| worst skew (ps) | 25.63 | 398.25 | met, bar 27.00 |
| cross hold violations, slow / fast | 0 / 0 | 0 / 1 | met |
| cross setup WNS, slow func (ps) | +13.82 | -350.56 | met |
| cross setup WNS, fast func (ps) | +243.71 | | met |
| trunk violations, placement legal, router DRC | 0, yes, 0 | 0, yes, 0 | met |
| total cell area (um2) | 24,514.1, 99.26% | 24,697.9 | met |
| trunk capacitance, slow (fF) | 229.84, 78.0% | 294.56 | met |

## Incremental

The incremental run at commit a1cc808 replayed the first arrangement's
change list and stopped in its first timing job:

```
Error: cts.tcl, 8 GCTS-8: timing job job0.tcl: the estimator wrote 21 of 22 trunk nets to .../collect/job0.out.spef
```

The missing net was clk_half, from the divider's buffer to the first
reserve cell, whose pins share one gcell, so it has no global route and
the estimator writes no parasitics for it. The timing jobs now time such a
net on its pins, name any other missing net, and stop when no trunk net is
routed (commit 8835e95). With that change the tool's tree step on the
first arrangement and both of the drop's runs were started again.

The incremental run at commit 8835e95, judged by compare.tcl against the
baseline's three seeds:

```
skew     met    incremental/seed1 18.10 ps, bar 27.00 ps, baseline 398.25 ps
setup    met    slow func: incremental/seed1 7.58 ps, baseline mean -350.56 ps over -350.56, -350.56, -350.56, noise 0.00 ps
hold     met    every corner and mode: 0 violations
drc      met    incremental/seed1 0, baseline 0 router violations
area     met    incremental/seed1 24511.491 um2, 99.25% of the baseline's 24697.940 um2
cap      met    incremental/seed1 225.55 fF, 76.6% of the baseline's 294.56 fF
compare: 0 of 17 items missed
```

Its tree step took 836 s and planned 19.63 ps. The crypto engines' rise
needs less delay, which no flavor swap of a kept pad gives, so no swap was
chosen and the half-rate segments were planned again. Every line of the
first arrangement's change list that names the main group (194 lines) is
byte-identical in the drop's change list, so no segment feeding a link or
the hub changed; the 338 differing lines all belong to the half-rate
group. The report lists all 72 rows outside the 3.86 ps balance band, each
with its cause.

## The estimate's check

`make CONFIG=full estimate-check-d` at commit 818eeae fails the 8 ps share
on both tops: 9.37 ps at slow func late on the incremental top and
15.85 ps at slow ref late on the top from scratch.

The incremental top's trunk picture is trunk-incremental-flavors.png.
