# Second arrangement: the tool with threshold flavors and the estimate from the previous route

The tool's run at commit a1cc808 (engine with the four threshold flavors,
the case's estimate figures fitted on its baseline seed 1 and committed at
667216d, trunk rule of double spacing at minimum width), routed on seed 1
and judged one corner and mode per fresh process against the baseline
frozen again with BUFx24's four flavors (runs/refreeze-flavors.md), all
three of its seeds. The tree step took 814 s with four refinement rounds
and six timer jobs, and the detailed route 1,126 s.

```
skew     met    tool 23.56 ps, bar 27.00 ps, baseline 285.66 ps
hold     met    slow func: 0 violations, baseline 0
setup    met    slow func: tool -133.08 ps, baseline mean -425.66 ps over -425.71, -425.63, -425.64, noise 0.08 ps
hold     met    fast func: 0 violations, baseline 0
setup    met    fast func: tool 133.60 ps, baseline mean -6.38 ps over -6.41, -6.36, -6.36, noise 0.05 ps
trunk    met    slow func: 0 transition or capacitance violations on trunk nets
legal    met    check_placement
drc      met    tool 0, baseline 0 router violations
area     met    tool 25588.558 um2, 99.56% of the baseline's 25701.859 um2
cap      met    tool 266.77 fF, 76.7% of the baseline's 347.74 fF
compare: 0 of 17 items missed
```

(The ref mode's lines, all met, are left out here.)

## Plan

```
gresik-cts: skew 16.58 ps, capacitance trunk 269.61 fF, trims 0.00 fF, shared 0.00 fF, bar 295.58 fF of baseline 347.74 fF, margin 25.97 fF
gresik-cts: trunk flavors SRAM 4, LVT 17, SLVT 22, RVT 3
gresik-cts: trunk leakage fast 368.742 nW
# round 1: worst skew 26.47 ps, 98% of the bar, worst error 48.65 ps
# round 2: worst skew 24.58 ps, 91% of the bar, worst error 15.09 ps
# round 3: worst skew 16.58 ps, 61% of the bar, worst error 8.68 ps
# round 4: worst skew 22.45 ps, 83% of the bar, worst error 14.03 ps
# round 3 is applied
```

The nearer group's low-ratio wants are now met by flavors with no wire
trim: four SRAM-threshold cells on the main group's stretch and SLVT pads
on the crypto branches. The trunk extracted 266.77 fF against 269.61 fF
planned, where the fourth attempt (RVT cells, the first arrangement's layer
figures, a 175 um shared trim) extracted 302.39 fF against about 260 fF
planned. Bar 4 is met with both the new baseline (76.7%) and the old
record's 318.03 fF (83.9%).

The arrival report lists 61 of its 80 rows outside the balance band, each
with its cause. Most are measured errors of up to 8.6 ps against the plan
after the applied round, whose feedback tolerance had halved to 0.96 ps,
and one main branch is planned 2.79 ps off its target by the balance:

```
u_link0	slow	func	late	...	off_band	planned +2.79 ps off its target at corner slow, left by the balance; measured +8.56 ps off the plan after round 3 of 4, feedback tolerance 0.96 ps (model error on global routes)
u_crypto2	slow	func	late	...	off_band	measured +5.63 ps off the plan after round 3 of 4, feedback tolerance 0.96 ps (model error on global routes)
```

## The estimate's check

`make CONFIG=full estimate-check-b` fails: the spread of extracted less
estimated arrival is 18.76 ps at slow func late against the 8 ps share
(13.65 to 15.17 ps at the fast corner). Every branch came out 30 to 49 ps
earlier after extraction than estimated (u_link3 -30.50 ps, u_link2
-49.26 ps), so the figures fitted on the baseline's route are heavy for
the trunk, as on the first arrangement.

## Capacitance by part

`make CONFIG=full breakdown-b`, seed 1 of each flow, slow corner (fF):

| part | baseline | tool |
|---|---|---|
| partition pins | 102.17 | 102.16 |
| root cells | 2.45 | 2.45 |
| wire over partitions | 5.88 | 6.27 |
| wire in channels | 187.71 | 126.40 |
| trims | 0.00 | 0.00 |
| pads | 0.00 | 13.71 |
| reserve | 0.00 | 3.66 |
| tree buffers | 19.39 | 12.11 |
| dummy loads | 19.98 | 0.00 |
| repeaters | 10.17 | 0.00 |
| total | 347.74 | 266.77 |

The tool saves 61 fF of channel wire and the stock builder's dummy loads
and repeaters, and spends 17 fF on pads and the reserve. The trunk
pictures are trunk-tool-flavors.png and trunk-baseline-flavors.png
(`make picture-b`).

## Not run The breakdown of the fourth attempt and of the RVT baseline,
asked for before any change, was not made: both of their routes were
started on the flow before flavors, and the baseline's was stopped by the
out-of-memory killer beside the new baselines, so both were given up to
keep memory for the runs above. Seeds 2 and 3 of the tool, signoff, lvs,
grid, the well check and the DRC comparison were not run.

The tool was run again from the tree step at commit 02e01b3, whose tool code is that of 8835e95 (the timing jobs time a trunk net without a global route on its pins). It planned the same trunk and the judged figures came out identical, so every case now has its figures from one tool.
