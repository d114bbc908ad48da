# Post-route estimate: first calibration fit

The figures of `flow/top/estimate.tsv` were fitted by `make estimate-fit` on
the three calibration tops whose routes and extraction were complete at the
time, all of them 5 by 2 outlines of the reduced configuration built by the
tool's flow with one refinement round and the first arrangement's
`-layer_rc` figures. The other five calibration tops (square and tall
outlines) were still routing and are not in the fit. No judged chip was
used. The reduced first arrangement of the CI build (commit d016e8e) was
traced and checked, never fitted.

## Cause

`make trace` on the four reduced tops (134 calibration nets and 47 of the
first arrangement) splits each trunk net's extracted capacitance into ground
and coupling. Grouped by kind:

| nets | count | global route (fF) | extracted (fF) | ground (fF) | coupling (fF) | extracted less global route (fF) |
|---|---|---|---|---|---|---|
| clock port nets | 8 | 5.73 | 3.39 | 2.24 | 1.15 | -5.69 to -0.37 |
| between adjacent cells (under 2 um) | 104 | 0.16 | 0.03 | 0.03 | 0.00 | -0.33 to -0.01 |
| to a pin, 2 to 20 um | 41 | 0.77 | 0.42 | 0.40 | 0.01 | -0.56 to -0.06 |
| long, coupling over 1 fF | 12 | 8.85 | 10.10 | 6.33 | 3.76 | -0.95 to +2.89 |
| long, coupling under 1 fF | 16 | 11.35 | 10.67 | 10.47 | 0.20 | -1.25 to +0.40 |

The global route puts a short net on one or two gcells (0.57 um) of the
clock layers where the router lays 0.1 um on M1 to M3, so every short net
is heavy by 0.1 to 0.3 fF, and a branch is early after extraction by the
number of short nets and weak drivers it holds. The port nets are routed
globally on the lower layers at the platform's 0.15 to 0.19 fF per um and
come out on M6, but they are common to every branch. On long nets the
ground capacitance is 0.094 to 0.101 fF per um of routed wire, the upper end
with a strap of the same layer within 0.3 um along the whole route. The
coupling to signal wires varies from nothing to 5.7 fF on a 47 um net
(`gcts_net_main_7` of long_right_15), and it follows the other nets'
global routes in the same gcells (the `neighbour` term), which run mostly
over partitions where M6 and M7 are the only free layers. Resistance
follows the via count, which the global route does not give: a net with
31 vias extracted 294 ohm over the fit (`gcts_net_main_6`, long_right_15).

## Fit

Least squares over the 134 nets, of the extracted total capacitance (ground
and coupling) and resistance, on the terms measured along each net's
global route as the timing jobs measure them (strap reach 0.5 um):

| term | capacitance | resistance |
|---|---|---|
| clock, per um on M6 and M7 | 0.0939 fF | 13.47 ohm |
| lower, per um below M6 | 0.0959 fF | 15.01 ohm |
| over, per um over a partition | 0.0291 fF | 2.96 ohm |
| beside, per um with a strap within 0.5 um | 0.0091 fF | 0.41 ohm |
| neighbour, per um of other nets' routes in the same gcells | 0.0046 fF | 0.13 ohm |
| net, each | 0.0029 fF | 68.2 ohm |

The `layer_rc` lines give the clock layers 0.01398 kohm and 0.10536 fF per
um, the mean of the fit per um of clock wire over the calibration nets.

Residual of the net capacitance, fit against the figures each top was run
with (`build/reduced/estimate/calibration/fit.txt`):

| top | nets | rms (fF) | worst (fF) | rms before (fF) | worst before (fF) |
|---|---|---|---|---|---|
| long_bottom_20 | 47 | 0.194 | -0.878 | 0.552 | +2.051 |
| long_left_10 | 40 | 0.329 | +1.275 | 0.961 | -3.716 |
| long_right_15 | 47 | 0.294 | +1.578 | 0.595 | +2.889 |
| square_centre_10, not in the fit | 44 | 0.663 | +3.508 | 1.041 | -4.677 |
| reduced first arrangement, not in the fit | 47 | 0.732 | -3.565 | 1.109 | -5.687 |

## Check

`make estimate-check` on each top: the routed top timed on its SPEF by the
tool's own timing jobs (these agree with the judge's `instances.tsv` on the
first arrangement within 0.01 ps), against the tree step's database timed
again on global routes. Before is the arrivals of the tool's applied round
with the first arrangement's figures, after is the same trunk timed with
the fitted figures. Worst spread over the branches of extracted less
estimated arrival, over both corners, modes and derate sides, against the
8 ps share:

| top | before (ps) | after (ps) | in the fit |
|---|---|---|---|
| long_bottom_20 | 13.44 | 4.81 | yes |
| long_left_10 | 9.67 | 6.18 | yes |
| long_right_15 | 15.18 | **10.65, missed** | yes |
| square_centre_10 | 10.62 | 3.98 | no |
| square_left_15 | 10.13 | **11.14, missed** | no |
| square_right_20 | 10.97 | 4.75 | no |
| reduced first arrangement (CI build) | 7.57 | **9.26, missed** | no |

The figures of the first arrangement had been fitted on its own full-size
routes, so its before figure is in sample. On long_right_15 the hub's branch
is 8.55 ps late after extraction at the slow corner against 0.28 to 4.18 ps
for the others, and on the first arrangement the hub's is +5.76 ps against
-3.50 to +3.75. On the first arrangement the hub's own nets
(`gcts_net_main_9` to `_11`) are within 0.03 fF of the estimate, and the
231 um net that feeds the hub, `u_link0` and `u_link3` (`gcts_net_main_8`)
is within 0.08 fF in total. Timed pin by pin at the slow corner (func,
late side), the estimate with the fitted figures and the extraction part on
that net:

```
pin                  estimated  extracted  difference
gcts_main_buf_7/Y       428.07     425.42       -2.65   driver of gcts_net_main_8
gcts_main_pad_8/A       435.29     437.57       +2.28   towards u_hub, slew 46.7 against 54.7 ps
gcts_main_pad_11/A      433.57     430.18       -3.39   towards u_link0
gcts_main_pad_17/A      434.43     435.95       +1.52   towards u_link3
u_hub/clk               560.72     566.48       +5.76
u_link0/clk             557.32     553.82       -3.50
```

The whole spread arises on that one net, between its sinks: the hub's sink
is 4.93 ps later than its driver against the estimate, `u_link0`'s 0.74 ps
earlier. The net was routed with 45 vias and extracted 3,533 ohm against
the 3,277 ohm of the fit. A scale per net keeps the global route's tree and
shares the extra resistance evenly, so it can't move one sink against
another. The global route's layer changes do not predict the routed via
count (as a resistance term they cut the fit's rms by 0 to 12 ohm).

`make estimate-check-bad` doubles every capacitance figure and checks the
first arrangement again. It was refused with a spread of 47.43 ps at the
slow corner, against 9.26 ps with the committed figures.

On square_left_15 the main group comes out 1.6 to 7.9 ps late against
the estimate and the half-rate group 1.7 to 3.3 ps early, the hub's branch
again the latest; this top was not traced pin by pin. long_left_10 was
being routed again in its checkout at the end of this work (its route
inputs changed at 02:27); the fit and the check used its routes of 02:07.

## Not run

The two tall calibration tops (tall_bottom_10, tall_centre_20), which were
still routing, the full-size tops of both
arrangements, a run of the test tops' flow with the new figures in its
rounds (the after column re-times the trunk that the first figures planned;
`build_clock_trunk -estimate` was run only on the small test design, two
rounds, to see that it works), and a term that predicts the routed vias.

## Second fit, all eight calibration tops

The first fit was replaced before any full-size run used it. Two things
changed, both at commit dc5d370 and the commit that follows it.

The tree step of the reduced first arrangement, run with the first fit,
planned 27.56 ps in its one round, against 18.23 ps in CI with the old
figures: the engine predicted every main branch 17.8 to 21.8 ps later at
the slow corner than its timing jobs measured. The layer figures had been
the mean of the environment fit per um of clock wire (13.98 ohm and
0.10536 fF per um), which holds the nets' vias and per-net terms, while the
engine adds the platform's vias and lower layers itself. The layer figures
are now a fit of the engine's own model on the routed nets (extracted
resistance and capacitance against um on the clock layers, um below them
and vias, nets with at least 20 um on the clock layers). With the routed
fit on the first three tops (12.05 ohm and 0.0935 fF per um) the tree step
still planned 31.60 ps in one round, the main branches 18.5 to 24.0 ps
early against the engine. The engine times the short nets between the
cells of a chain like any other wire, while the extraction, and the
estimate, give them almost nothing (table above), so a branch with more
pads runs earlier than the engine predicts. The refinement rounds feed
that back; one round, as in CI, does not.

The fit was then run again on all eight tops once the tall ones had routed
(`make estimate-fit CALIBRATION_ROOT=<calibration checkout>`, 349 nets):

| term | capacitance | resistance |
|---|---|---|
| clock, per um on M6 and M7 | 0.0953 fF | 13.85 ohm |
| lower, per um below M6 | 0.1091 fF | 14.02 ohm |
| over, per um over a partition | -0.0003 fF | 1.11 ohm |
| beside, per um with a strap within 0.5 um | 0.0059 fF | -0.07 ohm |
| neighbour, per um of other nets' routes in the same gcells | 0.0090 fF | 0.29 ohm |
| net, each | 0.0049 fF | 73.2 ohm |

With the tall and square outlines in, the partitions' own term falls to
nothing and the neighbours' routes carry the difference: a trunk over a
partition is heavier because the signal routes crowd M6 and M7 there, not
because of the partition. The layer figures are 12.36 ohm and 0.0854 fF
per um. Residual of the net capacitance, fit against the figures each top
was built with:

| top | nets | rms (fF) | worst (fF) | rms before (fF) | worst before (fF) |
|---|---|---|---|---|---|
| long_bottom_20 | 47 | 0.236 | -1.098 | 0.552 | +2.051 |
| long_left_10 | 40 | 0.418 | +2.021 | 0.961 | -3.716 |
| long_right_15 | 47 | 0.324 | +1.381 | 0.595 | +2.889 |
| square_centre_10 | 44 | 0.494 | +2.815 | 1.041 | -4.677 |
| square_left_15 | 41 | 0.531 | +2.612 | 0.641 | -2.389 |
| square_right_20 | 38 | 0.586 | -2.890 | 0.860 | -2.817 |
| tall_bottom_10 | 43 | 0.463 | -1.823 | 0.848 | -3.449 |
| tall_centre_20 | 49 | 0.311 | +1.216 | 1.018 | -4.958 |

Every calibration top is now in the fit, so a check on them is in sample.
Both arrangements stay out of sample. The calibration tops were built with
the first arrangement's old figures in their rounds and one round each;
the fit reads their geometry and extraction, not their arrivals.
