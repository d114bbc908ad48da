# First arrangement on the rebuilt machine

The machine was replaced, so the partitions, the placed database, the
baseline and the tool's run were built again from empty in one checkout
(/work/runs): partitions at commit 799e979, the placed database and
baseline seed 1 from commit 14b57a6, and the tool's run at commit b24b1fa,
whose tree step times its rounds with the layer figures fitted on this
arrangement's trunk (flow/top/layer_rc_trunk.tcl). Between them the
planner gained the shared low-ratio trim, the Tcl layer was factored and
the judge's port lookup fixed. The run with the calibrated estimate at
commit 3b69635 is recorded in runs/estimate/full-size.md.

## Figures

| figure | frozen record | baseline seed 1, rebuilt | tool, b24b1fa | bar |
|---|---|---|---|---|
| worst skew (ps) | 392.32 | 392.32 | 17.85 (15.29 fast) | 27 |
| cross-partition hold violations, slow / fast | 0 / 1 | 0 / 1 (-3.60 ps) | 0 / 0 (worst +34.41 ps) | 0 |
| cross-partition setup WNS, slow func (ps) | -341.30 mean, noise 0.43 | -341.59 | +26.64 | no worse than the baseline |
| trunk violations, placement legal, router DRC | 0, yes, 0 | 0, yes, 0 | 0, yes, 0 | 0, yes, no new |
| total cell area (um2) | | 24,581.99 | 24,433.55, 99.40% | 101% |
| trunk capacitance, slow (fF) | 293.86 (seed 1) | 293.86 | 233.52, 79.5% | 249.78 |

The rebuilt baseline's seed 1 matches its record, and the tool's top came
out with the same skew and trunk capacitance as its run at commit c8632a8
(17.85 ps, 233.52 fF). The tree step planned 7.19 ps and 205.58 fF on the
global routes (round 3 of 4, 524 s), placed no trim, and reports a bar 4
margin of 44.21 fF on its own model. The spread of extracted less
global-route arrival over the branches is 17.31 ps at the slow corner, as
before.

```
gresik-cts: skew 7.19 ps, capacitance trunk 205.58 fF, trims 0.00 fF, shared 0.00 fF,
  bar 249.78 fF of baseline 293.86 fF, margin 44.21 fF, reserve range 6.00 ps slow 2.00 ps fast, ratios 1.25 to 3.00
# spread slow func late 17.31 ps (from -60.41 to -43.10)
```

## Sign-off

`make CONFIG=full SIGNOFF_FLOW=baseline signoff-a-lvs signoff-a-wells` on
the rebuilt baseline: grid passed (7 of 7 items, 756 s), lvs open on 6 of
7 items (1,448 s; the well item that stands in signoff/pending, since it
counts taps among the top's own masters only), antenna not applicable, and
`well_taps: 2726 n-wells, 0 with logic and no tap`. The same on the tool's top (`SIGNOFF_FLOW=gresik`): grid passed (7 of 7,
86 s), lvs open on the same well item alone (6 of 7, 759 s), and
`well_taps: 2726 n-wells, 0 with logic and no tap`.

## Not run

Baseline seeds 2 and 3 were started and stopped to keep the machine's
memory for the tool's routes, so `compare.tcl`, which needs all three, was
not run; the bars above are read from the judged figures against the
frozen record's noise. The tool's seeds 2 and 3, the DRC comparison and
signoff's placement, routing, electrical and equiv items were not run on
these tops.
