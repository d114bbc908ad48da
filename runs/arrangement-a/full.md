# First arrangement at full size: baseline and tool

Both flows start from build/full/chip_a/placed/chip_a.odb (placed at 08:27
from the committed floorplan; 8,441 top cells, 260.3 by 260.6 um). The
baseline ran `make CONFIG=full TOP_THREADS=3 -j 3 judge-baseline-a` at
commit 46ea1fd. The tool ran `make CONFIG=full judge-tool-a` at commit
82e6daf in a separate worktree holding copies of the same partition views
and placed database. Both were routed, extracted with OpenRCX and judged one
corner and mode per process with the 5% derate. `flow/judge/compare.tcl`
then gave:

```
skew     met    tool 15.27 ps, bar 27.00 ps, baseline 505.87 ps
hold     met    slow func: 0 violations, baseline 264
setup    met    slow func: tool 13.63 ps, baseline mean -452.62 ps over -452.62, -452.62, -452.62, noise 0.00 ps
area     met    tool 24491.840 um2, 100.01% of the baseline's 24490.309 um2
cap      MISSED tool 250.00 fF, 86.2% of the baseline's 290.06 fF
compare: 1 of 17 items missed
```

| corner | mode | tool skew late/early (ps) | baseline skew late/early (ps) | tool setup WNS (ps) | baseline setup WNS (ps) | tool / baseline hold violations |
|---|---|---|---|---|---|---|
| slow | func | 15.27 / 15.18 | 505.87 / 455.81 | 13.63 | -452.62 | 0 / 264 |
| slow | ref | 15.27 / 15.18 | 505.87 / 455.81 | 338.53 | -127.62 | 0 / 264 |
| fast | func | 13.16 / 10.28 | 242.03 / 218.45 | 261.83 | 37.50 | 0 / 264 |
| fast | ref | 13.16 / 10.28 | 242.03 / 218.45 | 586.83 | 362.50 | 0 / 264 |

| figure | tool | baseline |
|---|---|---|
| trunk capacitance, slow (fF) | 250.00 | 290.06 |
| total cell area (um2) | 24,491.8 | 24,490.3 |
| top cell area (um2) | 408.2 | 406.7 |
| hold buffers | 1,704 (stopped at the limit, RSZ-0060) | 1,698 (stopped at the limit) |
| router DRC violations | 0 | 0 |
| placement legal | yes | yes |
| tree step (s) | 194 | 119 |
| routing (s) | 619 (four threads) | 1,618 to 2,263 (three threads, three seeds side by side) |

The three baseline seeds gave byte-identical SPEF, so the rerun noise of
cross-partition setup WNS is 0 ps. The tool's refinement on scratch copies:

```
# round 1: worst skew 9.26 ps, 34% of the bar, worst error 9.75 ps
# round 2: worst skew 8.30 ps, 31% of the bar, worst error 2.38 ps
# round 3: worst skew 8.13 ps, 30% of the bar, worst error 2.22 ps
# round 4: worst skew 9.80 ps, 36% of the bar, worst error 1.10 ps
# round 3 is applied
```

## Global route against extraction

`make CONFIG=full branch-diff-a` compares each branch's global-route arrival
of the applied round with its extracted arrival. The common shift (about 50
ps earlier after extraction) moves every branch alike. The spread is what
counts against the 8 ps share of the budget:

| corner | side | spread, commit 82e6daf (ps) | spread, commit 46ea1fd (ps) |
|---|---|---|---|
| slow | late | 13.16 | 7.31 |
| slow | early | 12.72 | 6.88 |
| fast | late | 7.58 | 5.13 |
| fast | early | 6.83 | 4.60 |

The run of commit 46ea1fd, before the capacitance work, had 11.1 ps of skew
and 300.4 fF of trunk. The smaller pads and span buffers of 82e6daf cut 50
fF and doubled the spread at the slow corner, which the skew absorbed
(15.3 ps against the 27 ps bar). The spread now exceeds its share of the
budget. It was not traced further.

## Budget as measured

| share | budget (ps) | measured (ps) |
|---|---|---|
| balance band after refinement, worst skew on the global route | 4 (offset window) + 4 (band) | 8.13 |
| engine model against the timer, last round's worst error | 3 | 2.22 |
| global-route against extracted, spread at the slow corner | 8 | 13.16 |
| total, worst skew after extraction | 27 | 15.27 |

## Later runs

hold.md records the hold analysis of these runs, the constraints fixed
after it, and the tool's flow judged again on them.

## Not run

The DRC deck was not run at full size (runs/arrangement-a/signoff.md).
The hold endpoints that stopped repair at its buffer limit were not
analysed in either flow. Pictures: trunk-baseline-full.png and
trunk-tool-full.png are drawn by flow/top/picture.tcl and picture.py
(`make build/full/chip_a/<flow>/seed1/trunk.png`).
