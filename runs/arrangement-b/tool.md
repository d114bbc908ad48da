# Second arrangement: the tool's first run

The tool's first run on the second arrangement started after its baseline
record had landed (commit 13a2f39), in the checkout /work/runs at that
commit, by `make CONFIG=full -j 2 judge-tool-b`, with the first release's
one-stage reserve (70 and 40 ps, no range check) and four refinement
rounds. It misses two bars.

## Figures

```
skew     MISSED tool 34.89 ps, bar 27.00 ps, baseline 371.04 ps
setup    met    slow func: tool -111.10 ps, baseline mean -504.96 ps over -504.98, -504.95, -504.95, noise 0.03 ps
area     met    tool 25603.955 um2, 99.64% of the baseline's 25696.086 um2
cap      MISSED tool 279.36 fF, 87.8% of the baseline's 318.03 fF
compare: 2 of 17 items missed
```

| corner | mode | skew late (ps) | skew early (ps) | cross setup WNS (ps) | worst cross hold (ps) | cross hold violations | trunk violations |
|---|---|---|---|---|---|---|---|
| slow | func | 32.00 | 29.95 | -111.10 | 59.06 | 0 | 0 |
| slow | ref | 32.00 | 29.95 | 213.77 | 58.93 | 0 | 0 |
| fast | func | 34.89 | 31.46 | 143.54 | 15.97 | 0 | 0 |
| fast | ref | 34.89 | 31.46 | 468.54 | 15.91 | 0 | 0 |

Bars 2 and 3 are met: no cross-partition hold violation at any corner and
mode, setup WNS better than the baseline's everywhere, no trunk violation,
placement legal, 0 router DRC and 99.64% of the baseline's cell area.
signoff's placement, routing, electrical and equiv checks passed
(runs/arrangement-b/README.md, Sign-off).

## Causes

The tree step planned 16.42 ps of skew on the global routes (round 3 of 4,
260 s with the first three rounds at 28.34, 17.22 and 16.42 ps). After
routing and extraction the main group's branches came out 12.6 to 21.9 ps
later at the fast corner than on the global routes, while the crypto
engines' came out within 3 ps of them (`branch_diff.tcl` on seed 1):

```
# spread slow func late 39.58 ps (from -5.76 to 33.82)
# spread fast func late 23.88 ps (from -2.00 to 21.88)
```

so the per-branch spread of extracted less global-route arrival is 39.6 ps
at the slow corner, against 17.3 ps on the first arrangement's run of this
release and the budget's 8 ps share. The main group reaches 365.6 um from
the root, and its long stretches extracted slower than the layer figures
fitted on the first arrangement's trunk predict. This is the extraction
share of design review T2 on the longer trunk, and it is not settled.

The planner also listed all three crypto engines as unfixable: each wants
(100.3 to 107.9, 67.8 to 74.9) ps of delay, a ratio of 1.44 to 1.48 below
the 1.905 of its own pads, and the trims above them left 1.7 to 6.2 ps at
the slow corner and -5.2 to -7.0 ps at the fast one. No trim was placed in
this plan. This is the two groups' difference in wire delay of design
review U2, which the plan reports by branch as intended but does not yet
close.

The trunk holds 50 cells. Its capacitance (279.36 fF) is 9.1 fF over the
bar of 270.3 fF.

## Second attempt, layer figures fitted on this case

The layer figures of the tool's timing jobs (`flow/top/layer_rc_trunk.tcl`)
were fitted on the first arrangement's trunk. Fitted the same way on the
first run's routes of this case (`flow/top/layer_rc.tcl` on
build/full/chip_b/gresik/seed1/route/chip_b.odb), the trunk's clock layers
come to 11.77 ohm and 0.1316 fF per um, against 11.88 ohm and 0.1015 fF per
um in use, 30% more capacitance. The first arrangement's routes of this
release fitted again give 0.1009 fF per um, so the difference belongs to
this floorplan, whose main trunk runs over the partitions for most of its
length.

The tool's flow was run again on this case in a scratch checkout of commit
bc3527b with that fit in place of the committed file, which was not
changed, so this attempt is not reproducible from committed files:

```
skew     MISSED tool 31.36 ps, bar 27.00 ps, baseline 371.04 ps
setup    met    slow func: tool -164.09 ps, baseline mean -504.96 ps over -504.98, -504.95, -504.95, noise 0.03 ps
cap      met    tool 267.88 fF, 84.2% of the baseline's 318.03 fF
compare: 1 of 17 items missed
# spread slow func late 21.25 ps (from -23.94 to -2.69)
```

The tree step planned 18.59 ps on the global routes (round 3 of 4). The
route-to-extraction spread fell from 39.6 to 21.3 ps at the slow corner and
the trunk capacitance met its bar, but the skew stayed 4.4 ps over it, and
the crypto engines were again listed short of wire delay. Fitting the layer
figures for each case from a first route, or on both arrangements' routes
together, is the next step, with the groups' wire difference of design
review U2.

## Not checked

Seeds 2 and 3 were not routed. The DRC comparison, lvs and grid were not
run on the tool's top.

## Third attempt, the calibrated estimate and the shared trim

The third attempt changed both causes of the first two at the tool: the
timing jobs applied the post-route estimate fitted on the eight calibration
floorplans (runs/estimate/calibration.md, committed at f14de5d before this
run), and the planner laid the crypto engines' common low-ratio delay once,
as a trim on the half-rate group's start. It ran in /work/runs at commit
3b69635 on a placed database rebuilt from empty on this machine, four
refinement rounds (1,435 s for the tree step), by
`make CONFIG=full TOP=chip_b build/full/chip_b/gresik/seed1/figures.tsv`.

The tree step planned 14.62 ps of skew (round 2 of 4 applied, round 1 at
37.32 ps with a worst error of 36.02 ps) and 234.60 fF of trunk, of which
17.13 fF is one 175 um shared trim (`gcts_half_trim_0`), against bar 4's
270.33 fF. The three crypto engines were still listed short of low-ratio
delay by 2.8 to 5.9 ps at the slow corner.

```
skew     MISSED tool 40.47 ps, bar 27.00 ps (baseline record 371.04 ps)
setup    met    slow func: tool -233.42 ps, baseline record mean -504.96 ps, noise 0.03 ps
cap      MISSED tool 286.59 fF, 90.1% of the baseline record's 318.03 fF
hold     0 cross-partition violations at every corner and mode
area     25,601.80 um2, router DRC 0, placement legal, 0 trunk violations
```

This time the main group, whose trunk runs over the partitions, came out
within -2.08 to +3.20 ps of the estimate, and the half-rate group 35.20 to
35.52 ps late:

```
# spread slow func late 37.60 ps (from -2.08 to 35.52)
```

The whole difference sits on the shared trim's net. `gcts_net_half_2`
(179.5 um on the clock layers, the trim and its driver's stretch) was
estimated at 17.22 fF and extracted at 26.41 fF, 0.144 fF per um, where its
global route saw 11.1 um of neighbouring routes. A trim is laid along a
channel, beside the top's own cells and the repair's signal wires, which
the calibration tops' trunks, with no trim of that length, did not sample.
The other half-rate nets were within 1.7 fF.

The baseline was not rebuilt for this case on this machine (its seed-1
route was stopped to free the machine for the first arrangement), so the
run is judged against the frozen record's figures by hand, not by
`compare.tcl`. Seeds 2 and 3 of the tool were not routed.

## Fourth attempt, the first arrangement's layer figures and the shared trim

After the calibrated estimate failed on both arrangements, the flow's tree
step went back to the layer figures fitted on the first arrangement's
trunk (commit b24b1fa), keeping the planner's shared low-ratio trim. The
tool's flow ran on a copy of the rebuilt placed database in a second
checkout of commit 4e16807 (same tool and flow files as b24b1fa), four
refinement rounds (669 s for the tree step, round 2 applied).

The tree step planned 9.92 ps of skew and 259.97 fF of trunk, of which
19.94 fF is one 175 um shared trim on the half-rate group's start, a bar 4
margin of 10.36 fF on its own model.

```
skew     met    tool 15.37 ps (slow, early side), bar 27.00 ps (baseline record 371.04 ps)
setup    met    slow func: tool -170.68 ps, baseline record mean -504.96 ps, noise 0.03 ps
cap      MISSED tool 302.39 fF, 95.1% of the baseline record's 318.03 fF (bar 270.33 fF)
hold     0 cross-partition violations at every corner and mode
area     25,602.25 um2, 99.64% of the baseline record's, router DRC 0, placement legal, 0 trunk violations
```

| corner | skew late (ps) | skew early (ps) | cross setup WNS, func (ps) |
|---|---|---|---|
| slow | 11.86 | 15.37 | -170.68 |
| fast | 8.49 | 9.71 | +98.17 |

Every branch came out late against the global routes, so the skew held
while the trunk grew by 42.4 fF:

```
# spread slow func late 18.11 ps (from 16.45 to 34.56)
```

The crypto engines came out 18.87 to 25.67 ps late, the main group 16.45
to 34.56 ps. This is the first attempt that meets the skew bar. The
capacitance bar is missed by 32.1 fF: the layer figures of the first
arrangement's trunk (0.1015 fF per um) are light for this floorplan's
trunk over the partitions (0.1316 fF per um in attempt 1's routes), so the
planner's 259.97 fF extracted as 302.39 fF, and the shared trim adds about
20 fF of wire that the first attempt did not have (279.36 fF there).

Sign-off on this top (`make CONFIG=full SIGNOFF_FLOW=gresik signoff-b-lvs
signoff-b-wells`): grid passed (7 of 7 items, 112 s), lvs open on
signoff's well item alone (6 of 7, 912 s, the row in signoff/pending), and
`well_taps: 2738 n-wells, 0 with logic and no tap`. The trunk is drawn in
trunk-tool-attempt4.png.

The baseline was not rebuilt for this case, so the run is judged against
the frozen record by hand. Seeds 2 and 3 of the tool, the DRC comparison,
signoff's other items and the capacitance by part were not run.
