# Trunk rule, layer figures and capacitance at full size

These runs took the tool's trunk rule from double width and spacing to
double spacing at minimum width, fitted the `-layer_rc` figures on the
full-size extraction, broke the trunk capacitance down by part, and traced
the spread of extracted less global-route arrival to its nets. All of them
start from build/full/chip_a/placed/chip_a.odb, the same placed database as
the runs recorded under "First arrangement at full size: baseline and
tool", and use the baseline judged there.

## Rule against extraction

The trunk nets of the routed top of commit 82e6daf (double width and
spacing) were extracted as routed, and again after the rule's width on M6
and M7 was set back to the minimum, which keeps each wire's centre line
(`make CONFIG=full layer-rc-a LAYER_RC_WIDTH=1`). The fit covers 56 nets and
773 um of wire on the clock layers.

| trunk wire on the same routes | double width | minimum width |
|---|---|---|
| resistance, all nets (ohm) | 19,754 | 19,753 |
| capacitance, all nets (fF) | 116.24 | 114.48 |
| clock layers, one fit (ohm and fF per um) | 11.08, 0.1080 | 11.08, 0.1080 |

The kit's extraction rules give each layer one width (0.032 um on M6 and
M7), and OpenRCX takes the resistance per um from them whatever the drawn
width:

    Metal 6 RESOVER 0
    DIST count 55 width 0.032
    0 0 0 0.0118795

The 1.8 fF that the narrower wire saved sit on lower layers and vias. The
judge sees no other difference between the two rules, so the default is
now the narrower one, which routes on the LEF's own width. The earlier
figure of 15 ohm per um for the trunk folded the vias (about 16 to 21 ohm
each) into the wire.

## Full run with the narrower rule

`make CONFIG=full judge-tool-a` was run at the content of commit 691cced
(rule `{1 2}`, figures fitted per layer on the routes above). It is
compared with the run of commit 82e6daf. Both were judged one corner and
mode per process after OpenRCX extraction, and `flow/judge/compare.tcl`
now reports 0 of 17 items missed:

```
cap      met    tool 241.27 fF, 83.2% of the baseline's 290.06 fF
compare: 0 of 17 items missed
```

| figure | commit 82e6daf | commit 691cced |
|---|---|---|
| trunk capacitance (fF, bar 246.55) | 250.00 | 241.27 |
| skew, slow late and early (ps) | 15.27, 15.18 | 9.03, 8.54 |
| skew, fast late and early (ps) | 13.16, 10.28 | 8.74, 6.81 |
| skew on the global route, applied round (ps) | 8.13 | 12.75 |
| last-round model error (ps) | 2.22 | 2.16 |
| spread of extracted less global-route arrival, slow late (ps) | 13.16 | 11.69 |
| spread, fast late (ps) | 7.58 | 4.44 |
| cross-partition setup WNS, slow func (ps) | 13.63 | -26.73 |
| cross-partition setup WNS, slow ref, fast func, fast ref (ps) | 338.5, 261.8, 586.8 | 298.1, 233.8, 558.8 |
| cross-partition hold violations | 0 | 0 |
| trunk and electrical violations, router DRC | 0 | 0 |
| total cell area (um2) | 24,491.8 | 24,491.5 |
| planned latency target, slow (ps) | 734.4 | 762.6 |
| tree step (s) | 194 | 260 |

The refinement of the new run:

```
# round 1: worst skew 13.52 ps, 50% of the bar, worst error 8.95 ps
# round 2: worst skew 12.89 ps, 48% of the bar, worst error 2.14 ps
# round 3: worst skew 12.75 ps, 47% of the bar, worst error 2.16 ps
# round 4: worst skew 12.89 ps, 48% of the bar, worst error 2.07 ps
# round 3 is applied
```

The setup WNS at slow func fell by 40 ps, still far better than the
baseline's -452.6 ps. The planned target rose by 28 ps at the slow corner,
so the derated trunk delay that cross paths do not share grew with it. Its
cause in the plan was not traced.

## Figures fitted on the new routes

The per-layer fit on the routes of commit 691cced moved M7 from 0.115 to
0.093 fF per um, and `make CONFIG=full layer-rc-check-a` failed:

    layer_rc: M7 11.10 ohm/um used, 12.17 fitted (-8.8%), 0.1147 fF/um used, 0.0931 fitted (+23.2%)
    layer_rc: a figure in use is more than 10% off the fit

Every long trunk net runs on both layers, so the split between them is
poorly fixed by ten or so nets. Commit eb3af56 fits one figure for both
clock layers, refitted on those routes (11.88 ohm and 0.1015 fF per um),
and the flow was run again from the same placed database. On its own
routes the check then passes:

    layer_rc: M6 11.88 ohm/um used, 11.88 fitted (+0.0%), 0.1015 fF/um used, 0.1062 fitted (-4.4%)

| figure | commit 691cced | commit eb3af56 |
|---|---|---|
| trunk capacitance (fF, bar 246.55) | 241.27 | 241.96 |
| skew, slow late and early (ps) | 9.03, 8.54 | 11.76, 11.07 |
| skew, fast late and early (ps) | 8.74, 6.81 | 9.23, 7.31 |
| skew on the global route, applied round (ps) | 12.75 | 10.38 |
| worst error of the last round (ps) | 2.07 | 0.68 |
| spread of extracted less global-route arrival, slow late (ps) | 11.69 | 11.07 |
| cross-partition setup WNS, slow func (ps) | -26.73 | 6.58 |
| cross-partition hold violations | 0 | 0 |
| trunk and electrical violations, router DRC | 0 | 0 |
| total cell area (um2) | 24,491.5 | 24,491.2 |
| tree step, routing (s) | 260, 1,133 | 130, 1,387 |

```
# round 1: worst skew 10.38 ps, 38% of the bar, worst error 9.08 ps
# round 2: worst skew 14.06 ps, 52% of the bar, worst error 0.68 ps
# round 1 is applied
cap      met    tool 241.96 fF, 83.4% of the baseline's 290.06 fF
compare: 0 of 17 items missed
```

Round 2 was worse on the global route than round 1, so the refinement
stopped there and round 1 was applied.

## Where the capacitance is

`make CONFIG=full breakdown-a` reads each trunk net of the routed top with
its slow-corner SPEF and splits it into wire and input pins. The parts add
up to the judge's figure, which the target checks.

| part (fF) | baseline seed 1 | commit 82e6daf | commit 691cced | commit eb3af56 |
|---|---|---|---|---|
| partition clock pins | 92.97 | 92.96 | 92.96 | 92.96 |
| root cell inputs (mux, divider, generated-clock cell) | 2.45 | 2.45 | 2.45 | 2.45 |
| wire of the clock port nets | 40.74 | 22.54 | 23.26 | 24.71 |
| wire of the repeaters' nets on the port nets | 36.87 | | | |
| other wire | 82.67 | 93.70 | 88.75 | 89.33 |
| pads below the group starts | | 23.97 | 22.01 | 20.66 |
| reserve and its main-group copy | | 2.64 | 2.64 | 2.64 |
| tree buffers (span, split and last drivers) | 19.67 | 11.74 | 9.21 | 9.21 |
| dummy loads of the stock tree builder | 9.51 | | | |
| repeaters (repair buffers on the port nets) | 5.19 | | | |
| total | 290.06 | 250.00 | 241.27 | 241.96 |

In the baseline, repair buffered each clock port net once (`wire654`,
`wire655`), and those nets carry 77.6 fF of wire between port and mux. The
tool's root nets are dont-touch and carry 23.3 fF. Of the new run's saving,
4.2 fF came from wire and 4.5 fF from pad and tree-buffer pins (32 pads and
13 buffers against 37 and 12).

## Global route against extraction

`make CONFIG=full spread-a` rebuilds the global-route estimate of the
applied round on the tree step's database, with the layer figures that the
tool's problem file records, and checks that it gives the tool's arrivals
at every partition pin within 0.05 ps. It then follows the slow late
arrival from the clock port to each partition pin, once on that estimate
and once on the extraction, and puts each change on the net it belongs to.
The columns are the pin, the change on nets shared by all branches, the
branch's own change, its short and last nets, its long nets, and the nets.
On the run of commit 82e6daf, kept beside the new one and read with
`SPREAD_FROM`:

```
u_crypto0/clk	-46.69	-12.96	-17.77	4.81	clk_div_qn(0.5/0.2fF)-4.52 clk_half(0.2/0.0fF)-2.09 gcts_net_half_1(0.2/0.0fF)-2.02 gcts_net_half_2(11.0/11.9fF)+2.59 gcts_net_half_3(13.3/13.6fF)+2.22 gcts_net_half_4(0.1/0.0fF)-0.56 gcts_net_half_5(0.2/0.0fF)-2.73 gcts_net_half_6(0.1/0.0fF)-2.69 gcts_net_half_7(2.4/1.1fF)-3.16
u_crypto2/clk	-46.69	-1.28	-10.18	8.90	clk_div_qn(0.5/0.2fF)-4.52 clk_half(0.2/0.0fF)-2.09 gcts_net_half_1(0.2/0.0fF)-2.02 gcts_net_half_2(11.0/11.9fF)+2.61 gcts_net_half_12(14.0/18.0fF)+6.29 gcts_net_half_13(0.1/0.1fF)+3.10 gcts_net_half_14(0.1/0.1fF)-0.91 gcts_net_half_15(0.2/0.2fF)-1.44 gcts_net_half_16(2.2/1.2fF)-2.30
u_link1/clk	-46.75	0.26	-4.52	4.78	gcts_net_main_1(0.1/0.0fF)-2.90 gcts_net_main_2(6.6/7.6fF)+0.05 gcts_net_main_3(0.2/0.0fF)+0.34 gcts_net_main_4(0.1/0.0fF)-0.48 gcts_net_main_5(0.3/0.0fF)-0.80 gcts_net_main_6(0.2/0.2fF)-0.43 gcts_net_main_7(18.6/24.8fF)+4.73 gcts_net_main_29(0.1/0.1fF)+4.22 gcts_net_main_30(0.2/0.1fF)-0.96 gcts_net_main_31(3.7/1.9fF)-3.51
# spread of short and last nets 13.28 ps
# spread of long nets 9.02 ps
# spread 13.22 ps
```

Each net is listed with its wire capacitance on the global route and in
the SPEF, and the change of arrival it carries. Short nets inside pad chains
and at the divider are given 0.1 to 0.5 fF by the global route and 0.0 to
0.3 fF by the extraction, and the last nets 2.2 to 3.9 fF against 1.0 to
3.1 fF, so every weak stage comes out 1 to 4.5 ps faster. Long nets came out
20% below to 33% above the estimate (gcts_net_main_7 has 9.1 fF of coupling
to signal nets, and gcts_net_half_12 has 15.3 fF to ground over 143 um
where gcts_net_half_3 has 11.3 fF over 135 um). Over the branches the short and last
nets spread by 13.3, 3.8 and 4.8 ps on commits 82e6daf, 691cced and
eb3af56, and the long nets by 9.0, 8.4 and 6.3 ps.

No fix was made. Timing the short nets in the refinement rounds from their
pin positions would remove the first part, but it belongs in the timing
jobs, which this change left alone. The long-net part exceeds the 8 ps share
on its own. The specification's Budgets section now states the share
against these measurements.

## Run-to-run spread

The tool's flow was run again from the same placed database at the content
of commit 691cced. The tree step wrote a byte-identical database, change
list and `rounds.tsv`, so the stages after it were not redone and every
figure came out the same. The detailed router was then run on the same
repaired database with seed 2 (`make CONFIG=full
build/full/chip_a/gresik/seed2/figures.tsv`, 1,213 s). Its SPEF differs
from seed 1 in the header date only, and its figures are identical. With
these inputs the flow is deterministic, so the run-to-run spread of trunk
capacitance is 0 fF, and the 5.3 fF between 241.27 fF and the bar of
246.55 fF is not eroded by reruns. It is eroded by any change of the
tool's inputs: the plan and routes moved by 8.7 fF between the runs of
commits 82e6daf and 691cced, whose trunk figures and rule differ.

## Reduced configuration

The reduced configuration was run as CI runs it (`make CONFIG=reduced
GRESIK_ROUNDS=1 judge-tool-a`) and judged against its baseline of 194.56
fF. The README gives 178.1 fF for the same command at commit f69b8f0, with
the double-width rule and the old figures, and no tool change lies between
that commit and the start of this work.

| run | trunk capacitance (fF) | worst skew (ps) | spread, slow late (ps) |
|---|---|---|---|
| commit f69b8f0, rule {2 2}, old figures | 178.1 | 16.4 | |
| commit eb3af56, rule {1 2}, one round | 192.57 | 16.61 | 6.63 |
| rule {1 2} with the old figures (0.0149 and 0.0966), one round | 194.88 | 14.21 | |
| commit eb3af56, four rounds allowed (round 2 applied) | 191.31 | 16.64 | 9.06 |
| commit eb3af56 code, rule {2 2} with the old figures, one round | 178.05 | 16.37 | |

The last run put the settings of commit f69b8f0 back into
`flow/top/layer_rc_trunk.tcl` for one run and reproduced its figures
(178.05 fF, 16.37 ps, setup WNS +169.79 ps at slow func), so the tool's
code changes leave the double-width case as it was. At the old figures the
two rules should time alike in the engine and the estimate, so the 17 fF
most likely lie in what the narrower rule does to the routes. Against the
last run, the narrower rule's first run carries 27.1 fF in pads (17.8 fF)
and 70.7 fF in other wire (64.0 fF). The cause was not traced. The rule
thus saved 8 fF at full size and cost 14.5 fF on the reduced chip, which
puts its effect within the size of the changes that a different route
brings, and the reduced trunk is now at 99% of its baseline. The scratch
runs edited `flow/top/layer_rc_trunk.tcl` for their tree step only. The
folder of the third was overwritten by the fourth, which `make
CONFIG=reduced branch-diff-a` started because `GRESIK_ROUNDS` is not among
the tree step's hashed inputs.

## Not run

`make ci` was not run at this state; only its tool flow on the reduced
configuration, the unit tests, `make tool-tests` and `make tcl-bad` were.
signoff was not run on the new trunk.
The rule's effect on resistance could not be measured, since the extraction
does not model width.
