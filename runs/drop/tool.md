# Netlist drop: the tool's incremental run and its run from scratch

Both runs started from the drop's placed database after its baseline
record had landed (commit 4f9dbef), in the checkout /work/runs at that
commit, by `make CONFIG=full -j 2 judge-tool-d`, with the first release's
one-stage reserve (70 and 40 ps, no range check) and four refinement
rounds. The incremental flow replays the first arrangement's change list,
made at commit c8632a8 by the tool's run judged in runs/arrangement-a/refreeze.md,
and runs `build_clock_trunk -incremental` on u_crypto0 to u_crypto3. The
run from scratch plans the whole trunk on the drop's views. Both then take
the same repair, routing, extraction and judge as the baseline.

## Figures

| figure | incremental | from scratch | baseline (three seeds) |
|---|---|---|---|
| worst skew (ps) | 13.16 (slow late) | 19.48 (slow late) | 414.76 |
| skew on the global routes, applied round (ps) | 12.23 (round 1) | 9.34 (round 2) | |
| cross-partition hold violations | 0 at every corner and mode | 0 | 2 slow, 1 fast |
| cross setup WNS, slow func (ps) | +21.83 | -12.16 | -361.42 (noise 0.01) |
| trunk transition and capacitance violations | 0 | 0 | 0 |
| placement legal, router DRC | yes, 0 | yes, 0 | yes, 0 |
| total cell area (um2) | 24,520.7 (99.31%) | 24,530.9 (99.35%) | 24,691.1 |
| trunk capacitance, slow (fF) | 233.73 (77.7%) | 242.17 (80.5%) | 300.94 |
| trunk cells | 38, of which 13 new | 50, all new | |
| tree step (s) | 184 | 158 | |

```
incremental/seed1: compare: 0 of 17 items missed
tool (from scratch): compare: 0 of 17 items missed
```

| corner | mode | skew late (ps) | skew early (ps) | cross setup WNS (ps) | worst cross hold (ps) | cross hold violations |
|---|---|---|---|---|---|---|
| slow | func | 13.16 | 8.33 | 21.83 | 60.75 | 0 |
| slow | ref | 13.16 | 8.33 | 346.65 | 60.57 | 0 |
| fast | func | 12.80 | 10.94 | 257.06 | 33.17 | 0 |
| fast | ref | 12.80 | 10.95 | 582.06 | 33.17 | 0 |

Every bar is met by both runs against the drop's own baseline. The
incremental run keeps less skew, less trunk and better setup than the run
from scratch, because it keeps the first arrangement's main group, which
was refined on its own routes, and re-plans only the half-rate group.

## What changed

The change list of the incremental run has the same length as the first
arrangement's (606 lines). Every line that differs belongs to an object of
the half-rate group or to a crypto engine's clock pin: 13 cells and 13 nets
of the half-rate group were removed and 13 cells and 13 nets added under new
names, the start net `clk_half` took the new connections, and no line of a
main-group cell or net, nor of a link's or the hub's clock pin, changed. The
delta holds 292 lines. The incremental run's own measurement of the kept
instances moved them by +0.00 ps in both rounds (`rounds.tsv`).

After routing and extraction, the arrivals of the links and the hub moved
against the first arrangement's tool run by at most +0.60 ps at the slow
corner and +0.38 ps at the fast one (u_link0, late side), in both modes,
against the engine model's share of 3 ps.

The drop's rise (22.72 and 15.99 ps) was absorbed by the crypto branches'
own pads, each of which went from an HB2xp67 to an HB1xp67. The reserve was
planned again with the same cells (HB2xp67 and BUFx24) and was not
consumed. The plan's worst re-solved error was 4.36 ps in
round 1 and 1.92 ps in round 2, whose planned skew was no better, so round 1
was applied.

## Sign-off

`signoff run --only placement,routing,electrical,equiv` passed on both of
the tool's tops (runs/drop/README.md, Sign-off).

## Not checked

The DRC comparison by rule and per via and per mm of trunk wire, lvs and
grid were not run on these tops. Seeds 2 and 3 were not routed. The
reserve sized for a rise range was not used (README known issues).
