# Post-route estimate at full size

The calibrated estimate (flow/top/estimate.tsv of commit f14de5d, eight
calibration tops) was used by the tree step of both arrangements in the
checkout /work/runs at commit 3b69635, four refinement rounds, with the
planner's shared low-ratio trim in place. The partitions, placed databases
and baselines were rebuilt from empty on this machine in the same checkout.

## First arrangement

The tree step planned 18.43 ps of skew and 225.74 fF of trunk on the global
routes (round 3 of 4 applied). After routing and extraction the judge
measured:

| figure | planned | extracted | bar |
|---|---|---|---|
| worst skew (slow, late) | 18.43 ps | **50.69 ps** | 27 ps |
| trunk capacitance, slow | 225.74 fF | **285.20 fF**, 97.1% of 293.86 fF | 249.78 fF |
| cross-partition setup WNS, slow func | | +42.83 ps | baseline -341.30 ps |
| cross-partition hold violations | | 0 at every corner and mode | 0 |

The spread of extracted less estimated arrival over the branches
(`branch_diff.tcl` on the applied round's arrivals):

```
# spread slow func late 41.40 ps (from 1.34 to 42.74)
# spread fast func late 34.78 ps (from 2.38 to 37.16)
```

The hub's branch came out 42.74 ps later than estimated, the links 13.27
to 23.07 ps later, the crypto engines 1.34 to 7.34 ps later.

## Cause

`make trace` on the routed top (37 trunk nets, 159.1 fF of extracted wire,
of which 47.7 fF coupling) against the estimate's terms, long nets only:

| net | global route, clock / lower (um) | routed, clock / lower (um) | vias | estimated / extracted (fF) | estimated / extracted (ohm) |
|---|---|---|---|---|---|
| gcts_net_main_14 | 79.2 / 0.0 | 83.5 / 1.1 | 24 | 7.54 / 11.98 | 1236 / 1313 |
| gcts_net_main_15 | 73.0 / 0.0 | 63.2 / 16.9 | 9 | 6.94 / 11.08 | 1149 / 1180 |
| gcts_net_main_8 | 107.7 / 0.0 | 109.2 / 0.1 | 14 | 11.09 / 15.91 | 1578 / 1492 |
| gcts_net_main_9 | 98.6 / 3.4 | 0.0 / 104.1 | 5 | 10.05 / 11.61 | 1554 / 3185 |
| gcts_net_main_7 | 180.7 / 0.0 | 180.7 / 0.8 | 43 | 19.04 / 21.29 | 2635 / 2810 |
| gcts_net_main_11 | 0.0 / 23.4 | 0.0 / 22.8 | 3 | 2.55 / 3.57 | 401 / 726 |
| gcts_net_main_13 | 0.0 / 29.6 | 0.0 / 30.9 | 5 | 3.24 / 2.99 | 489 / 1048 |
| gcts_net_half_3 | 177.3 / 0.0 | 177.0 / 0.9 | 30 | 18.23 / 17.24 | 2712 / 2656 |

Three things the calibration set did not show:

- The main group's nets over the partitions carry 43 to 60% more
  capacitance than estimated (`gcts_net_main_14`, `_15`, `_8`), although
  the global route gave them no neighbouring routes. The reduced
  calibration tops have far fewer signal routes over their partitions, so
  the neighbour term was fitted where that coupling hardly occurs.
- The router moved `gcts_net_main_9` from the clock layers to the layers
  below them along its whole length, and it extracted twice the estimated
  resistance. Short nets routed below the clock layers extract 726 to
  1,048 ohm against 401 to 489 estimated: the fit's 14.0 ohm per um below
  M6 comes from calibration nets that hold little wire there.
- The engine's layer figures (0.0854 fF per um, the routed fit on the
  calibration nets) planned the trunk 59.5 fF lighter than it extracted.

The half-rate group's long net (`gcts_net_half_3`) and the clock ports'
nets were estimated within 1 fF and 160 ohm.

## Decision

The calibrated estimate fails its own check at full size on the first
arrangement (41.40 ps against the 8 ps share) and takes two bars with it,
where the figures fitted on the first arrangement's own routes had left
17.85 ps of skew. The test tops' tree step was set back to those figures
at commit b24b1fa, and the option `-estimate` and its figures stay in the
tool, off by default. This was the third attempt at the second
arrangement's skew.
