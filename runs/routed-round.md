# Routed round

On the re-hardened partitions the second arrangement's tool top missed the
skew bar on every seed (28.02, 28.05 and 28.15 ps, bar 27 ps) with 10.40 ps
planned on global routes (runs/rehardened.md). After extraction every
main-clock branch arrived 6.4 to 15.5 ps earlier than planned and every
crypto engine 5.4 to 6.2 ps later. The tool now ends its refinement with a
routed round (specification, Routed round): the best global-route plan is
routed and extracted on a scratch copy, each branch's routed offset is
carried into further global-route rounds, and the best of those is routed
again. The better routed plan is applied.

All runs below were made in a clean clone of main (build/ a link to the
cache folder of the re-hardened layout), partitions, placed databases,
baselines and estimate figures unchanged from runs/rehardened.md.

## Cause

A first version (commit c2b4b7b) routed the tree step's design alone,
before the flow's repairs, and refitted the pads once on the routed error.
On the second arrangement its route of the previous plan gave 17.88 ps,
where the flow's seed 1 of the same plan had given 28.02 ps. Timed with the
tool's own jobs, that route put every main branch 11 to 16 ps later than
the flow's seed 1 and the crypto engines within 0.3 ps (slow func late):

| branch | route of the tree step's design (ps) | flow's seed 1 (ps) | difference (ps) |
|---|---|---|---|
| u_crypto0 | 422.57 | 422.43 | +0.14 |
| u_crypto2 | 417.02 | 421.29 | -4.27 |
| u_hub | 434.92 | 419.12 | +15.80 |
| u_link2 | 419.03 | 406.67 | +12.36 |

Pin by pin, the main group's difference starts at the 120 um net that
gcts_main_pad_2 drives (its sink's slew 50.6 ps against 41.9 ps) and grows
over the next two long stretches. Those three nets extracted 2.40, 1.86
and 1.33 fF heavier beside the unrepaired signal routes, and no other
trunk net moved by more than 1.9 fF. The flow's repairs after the tree
(1,308 hold buffers on this top) move the signal routes beside the trunk,
so a route without them does not preview the judged top. The same design
taken through the flow's own repair, global route and repair, detailed
route (seed 1) and extraction scripts gave arrivals equal to the flow's
seed 1 to 0.01 ps at every branch (28.01 ps worst skew).

The single refit also carried the engine's own error on the new pads,
which the global-route rounds otherwise refine: on the first arrangement
it made the routed skew worse (15.18 ps to 17.12 ps, worst error 10.81 ps),
and on the second its refit routed at 23.71 ps, so the first route's plan
was kept there.

The fix (commit 4e32aae): the route script of the test tops
(flow/top/trunk_route.tcl) runs the flow's own steps after the tree, and
after the first route the global-route rounds run again with each branch's
routed offset added to its measured latency.

## Netlist drop's supply pins

signoff's grid item failed on the drop's baseline top, seed 1:

```
FAIL  grid         6 of 7 items passed, 46 s
        fail pins: 149528 supply pins are on no net of their kind (global_connect ties cells that were added late): input1/VDD, input1/VSS, ...
```

The drop's placed database is written as DEF from the first arrangement's
and read back over the drop's views (flow/top/replace_views.tcl). DEF holds
no global connection rules, so that database had none (the first
arrangement's has two), and the route step's global_connect left the fill
and every cell added after placement on no supply net: 149,528 of 165,122
supply pins of the routed baseline, and 144,430 of 160,088 on the tool's
top. The layout and timing are not affected. Since commit 7f87430 the rules
are added again after the DEF is read, and every flow of the drop was run
again from its placed database. The baseline's routed top then had no
supply pin off its net, and its judged figures equal the record of
runs/rehardened.md on every seed (skew 407.72, 406.93 and 406.94 ps, setup
-385.87, -385.13 and -385.14 ps, trunk 306.67, 306.28 and 306.32 fF). The
baseline was routed again beside the tool's runs, which were not tuned on
it.

## Tool runs

`make CONFIG=full TOP=chip_b TOOL_SEEDS="1 2 3" judge-tool picture`, the
same for chip_a, and `TOP=chip_a_drop` for the run from scratch and the
incremental run, at commit 4e32aae (the drop's at 7f87430). The tree
step's notes:

```
chip_b
# round 5: worst skew 9.79 ps, 36% of the bar, worst error 8.16 ps, with the first route's offsets
# route1: plan of round 3, routed skew 31.93 ps, 118% of the bar, worst error 24.96 ps, route 837 s
# route2: plan of round 5, routed skew 14.61 ps, 54% of the bar, worst error 12.83 ps, route 818 s
# route2 is applied, the plan of round 5
chip_a
# route1: plan of round 2, routed skew 14.13 ps, 52% of the bar, worst error 28.24 ps, route 689 s
# route2: plan of round 4, routed skew 12.64 ps, 47% of the bar, worst error 7.11 ps, route 705 s
chip_a_drop, from scratch
# route1: plan of round 2, routed skew 24.52 ps, 91% of the bar, worst error 43.06 ps, route 712 s
# route2: plan of round 4, routed skew 12.58 ps, 47% of the bar, worst error 5.19 ps, route 660 s
```

Each route, with the flow's repairs, took 11 to 14 minutes beside the
other cases' routes, so the tree step took 1,923 s on the first
arrangement and 2,314 s on the second, against 259 s and 377 s before.
The drop's tree steps, run again after its supply fix beside its
baseline's routes and a CI run, took 3,870 s (from scratch) and 4,556 s
(incremental). The incremental run's notes:

```
# round 2: worst skew 49.88 ps, 185% of the bar, worst error of a re-solved instance 2.52 ps, largest move of a kept instance +0.27 ps u_link1 slow func late
# round 5: worst skew 9.35 ps, 35% of the bar, worst error of a re-solved instance 2.37 ps, largest move of a kept instance +0.27 ps u_link1 slow func late, with the first route's offsets
# route1: plan of round 2, routed skew 42.35 ps, 157% of the bar, worst error 35.45 ps, route 1428 s
# route2: plan of round 5, routed skew 9.96 ps, 37% of the bar, worst error 7.42 ps, route 1564 s
```

The first arrangement's applied plan was balanced on its routed offsets,
so on global routes alone its kept branches look far apart to the drop's
re-solve (49.88 ps planned), and the drop's own first route confirms it
(42.35 ps). With the first route's offsets the rounds land at 9.35 ps and
the second route at 9.96 ps.

Judged on seeds 1 to 3 (figures.tsv of each run) and compared against the
baselines of runs/rehardened.md with compare.tcl:

```
run                    skew_ps  trunk_fF  setup_slow_ps  area_um2
chip_a gresik/seed1      12.30    230.49         -14.28  24444.482
chip_a gresik/seed2      12.32    230.56         -14.26  24444.482
chip_a gresik/seed3      12.30    230.57         -14.27  24444.482
compare: 0 of 51 items missed
chip_b gresik/seed1      15.11    261.50        -174.78  25581.041
chip_b gresik/seed2      15.11    261.48        -174.83  25581.041
chip_b gresik/seed3      15.11    261.48        -174.83  25581.041
compare: 0 of 51 items missed
drop gresik/seed1        12.58    229.10         -97.21  24403.947
drop gresik/seed2        12.59    229.10         -97.22  24403.947
drop gresik/seed3        12.58    229.10         -97.21  24403.947
compare: 0 of 51 items missed
drop incremental/seed1   10.01    232.04         -76.40  24403.247
drop incremental/seed2    9.89    231.86         -76.50  24403.247
drop incremental/seed3    9.86    231.86         -76.53  24403.247
compare: 0 of 51 items missed
```

| figure | first arrangement | second arrangement | drop, incremental | drop, from scratch |
|---|---|---|---|---|
| skew without the routed round, seed 1 (ps) | 14.92 | 28.02 (bar 27) | 22.08 | 24.52 |
| routed skew of the applied plan (ps) | 12.64 | 14.61 | 9.96 | 12.58 |
| judged skew, seeds 1, 2, 3 (ps) | 12.30, 12.32, 12.30 | 15.11, 15.11, 15.11 | 10.01, 9.89, 9.86 | 12.58, 12.59, 12.58 |
| trunk capacitance, slow (fF, share of the baseline) | 230.49 (79.7%) | 261.50 (83.5%) | 232.04 (75.7%) | 229.10 (74.7%) |
| cross-partition setup WNS, slow func (ps) | -14.28 (baseline -353.26) | -174.78 (baseline -447.54) | -76.40 (baseline -385.38) | -97.21 |
| cross-partition hold violations, router DRC, placement legal, trunk violations | 0, 0, yes, 0 | 0, 0, yes, 0 | 0, 0, yes, 0 | 0, 0, yes, 0 |

The refitted pads cost setup slack on the first arrangement (-6.96 to
-14.28 ps) and on the drop (-51.25 to -76.40 ps incremental, -45.23 to
-97.21 ps from scratch), still far better than the baselines. The setup
paths were not traced.

## Sign-off

On seed 1 of each top laid out again, with signoff 1.6d in fresh
processes (`make CONFIG=full SIGNOFF_FLOW=... signoff-a`, `-lvs`,
`-wells`, and `-j 2 signoff-a-drc-compare`, the same for `-b` and `-d`):

| top | placement, routing, electrical, equiv | DRC comparison | grid | lvs | n-wells without a tap (`-wells`) |
|---|---|---|---|---|---|
| first arrangement, tool | pass | pass, 146 windows, 25,466 markers in 17 rules | pass | open, well item alone | 0 of 2,732 |
| first arrangement, baseline | pass (runs/rehardened.md) | (the same comparison) | pass | open, well item alone | 0 of 2,732 |
| second arrangement, tool | pass | pass, 152 windows, 27,589 markers in 17 rules | pass | open, well item alone | 0 of 2,745 |
| second arrangement, baseline | pass (runs/rehardened.md) | (the same comparison) | pass | open, well item alone | 0 of 2,745 |
| drop, baseline | pass | (both comparisons) | pass | open, well item alone | 0 of 2,732 |
| drop, from scratch | pass | pass, 146 windows, 26,134 markers in 17 rules | pass | open, well item alone | 0 of 2,732 |
| drop, incremental | pass | pass, 146 windows, 26,230 markers in 17 rules | pass | open, well item alone | 0 of 2,732 |

signoff's well item counts taps only among the masters that the top places
(README known issue 8), and `-wells`, which counts every tap master of the
kit, stands in for it. No judged rule of the deck has more markers, or more
per via or per mm of the tool's own clock shapes, than the baseline. The
deck's stock rules are reported and not judged (README known issue 8). Of
them V5.M6.AUX.2 has the most markers on the tool's shapes: 52 against the
baseline's 53 on the first arrangement (67.93 against 44.67 per mm of
clock wire) and 40 against 136 on the second, and on the drop's tops 33
and 47 against 61. Each top's windows took 15 to 36 minutes on six jobs.
signoff's ir check on the first arrangement's tool top fails as before
(runs/ir-drop.md), and ir was not run on the other tops (README known
issue 19).

## Open

- route1 of the second arrangement's previous plan gave 31.93 ps through
  the tool's scratch copy, written as DEF and read back with the change
  list, against 28.01 ps for the same plan taken through the same scripts
  from the tree step's database. The repairs and the router then start
  from another order of instances and nets. The cause was not traced
  further.
- The tool test written for the routed round (test_routed_round) is a
  listed miss: on mini_top the refit plan leaves two branches 6.94 ps off
  their targets, left by the balance, and lands at 22.61 ps on the test's
  route against the test's bound of 20.04 ps (36.88 ps without the routed
  round).
- The reduced configuration, and so CI's end-to-end run, does not use the
  routed round, and flow/top/trunk_route.tcl runs at full size only.
