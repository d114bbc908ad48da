# Netlist drop: the tool with threshold flavors

## From scratch

The tool's run from scratch on the drop's placed database at commit
a1cc808, with the drop's estimate figures fitted on its own baseline seed 1
(runs/estimate/previous-route-a.md), routed on seed 1 and judged one corner
and mode per fresh process. The baseline's seeds 2 and 3 were not routed,
so compare.tcl was not run and the bars are read against the re-frozen
baseline's seed 1 (runs/refreeze-flavors.md).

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
