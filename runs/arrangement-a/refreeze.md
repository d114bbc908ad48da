# First arrangement: baseline frozen again after the flow change

Both flows now repair setup and hold again at the global routes, one
corner a session, place filler cells after detailed routing, and give the
top VDD and VSS pins on its M6 straps (runs/arrangement-a/post-route.md
for the reduced configuration). The change touches the baseline flow, so
the first arrangement's baseline was frozen again at full size, its three
seeds rerun, and the tool's run judged against it.

## Runs

All in one checkout of main on this machine, beside other full-size runs:
the placed database at commit a0eeaef, the baseline's tree, repairs,
routes and extraction at a0eeaef (seeds 1 and 2, first run killed by the
out-of-memory killer at five routes at once) and 9ba22a4 (the same stock
flow, with the routes taking slots), the tool's run from the tree step on
at c8632a8, and every judge at 6a206d1. Between those commits the stock
flow's scripts are the same content.

The placed database is not byte-identical to the release's. Its
components and nets are identical. Only the new supply pins and the
special nets that now reach them differ.

## Baseline before and after

The release's figures are those of runs/release-1.0.md (commit 4f3de01).

| figure | release 1.0 | frozen again | cause |
|---|---|---|---|
| worst skew, slow late (ps) | 396.35 | 392.32 to 392.33 | routing after the new repair |
| cross-partition hold violations, slow / fast | 20 / 1 | 0 / 1 | hold repaired at the global routes with 25 ps of margin at the slow corner |
| worst cross-partition hold, fast (ps) | | -3.60 | met at the global routes' parasitics, 10 ps margin |
| lane-input hold misses, slow | 36 | 0 | as above |
| cross setup WNS, slow func (ps) | -343.77 | -341.59, -341.16, -341.16 | |
| rerun noise of setup WNS (ps) | 0.01 | 0.43 | |
| hold buffers, placement / global routes | 2,701 / none | 2,701 / 270 | |
| filler and decap cells | none | 70,591 | counted apart from cell area |
| total cell area (um2) | 24,562.3 | 24,582.0 | the hold buffers at the global routes |
| trunk capacitance, seeds 1 to 3 (fF) | 296.39 to 296.42 | 293.85 to 293.98 | |
| trunk violations, router DRC, placement | 0, 0, legal | 0, 0, legal | |

The one hold miss left at the fast corner was met at the global routes'
parasitics, where the repair keeps 10 ps of margin, so the extraction took at least 13.6 ps from it.
The margins come from the reduced
configuration, where extraction took up to 9.2 ps at the fast corner.

## Tool against the frozen baseline

The tool's run (seed 1) with the engine of this release and the first
release's one-stage reserve, judged one corner and mode per fresh process:

```
skew     met    tool 17.85 ps, bar 27.00 ps, baseline 392.32 ps
setup    met    slow func: tool 26.64 ps, baseline mean -341.30 ps over -341.59, -341.16, -341.16, noise 0.43 ps
hold     met    fast func: 0 violations, baseline 1
area     met    tool 24433.549 um2, 99.40% of the baseline's 24581.988 um2
cap      met    tool 233.52 fF, 79.5% of the baseline's 293.86 fF
compare: 0 of 17 items missed
```

| corner | mode | skew late (ps) | skew early (ps) | cross setup WNS (ps) | worst cross hold (ps) | cross hold violations | trunk violations |
|---|---|---|---|---|---|---|---|
| slow | func | 17.85 | 14.88 | 26.64 | 60.04 | 0 | 0 |
| slow | ref | 17.85 | 14.88 | 351.46 | 59.86 | 0 | 0 |
| fast | func | 15.29 | 12.95 | 272.22 | 34.41 | 0 | 0 |
| fast | ref | 15.29 | 12.95 | 597.22 | 34.41 | 0 | 0 |

The capacitance margin is 16.3 fF (bar 249.8 fF at 85% of 293.86 fF). The
baseline's three seeds spread by 0.13 fF. The tool was routed with seed 1
only at this run; at the release its seeds 1 to 3 gave the same 233.18 fF.
No lane input and no other path of the tool's top misses hold after the
repair at the global routes, which added 128 hold buffers to its 819 at
placement.

The skew rose from 12.71 to 17.85 ps. The tree step planned 7.19 ps on the
global routes (round 3), and the per-branch spread of extracted less
global-route arrival was 17.31 ps at the slow corner (`branch-diff-a`,
13.42 ps at the release), above the 8 ps share of the budget (known
issue on the extraction share).

## Not checked

Sign-off, the DRC comparison and lvs were not run again on these tops.
The tool's seeds 2 and 3 were not routed.
