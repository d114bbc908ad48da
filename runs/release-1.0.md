# Release 1.0: full-size run from a clean checkout

The release figures come from `make results` in a clean clone of main
(/work/release, its build/ a link to an empty cache folder), on this
machine, while other full-size runs shared it. The run was made in three
steps in the same checkout:

| step | commit | what ran | wall time |
|---|---|---|---|
| 1 | a117042 | `make engine model`, `make CONFIG=full -j 3 partitions`, `make CONFIG=full placed-a` | about 2 hours at a load of 40 to 50; the link controller's detailed route was killed once by the out-of-memory killer and run again |
| 2 | 50d2458 | `make results`: the placed database again (the constraints had changed), the baseline's tree, repairs, three routing seeds, extraction and judge, and the tool's run | 41 minutes to the judge; stopped there when the planner change below was adopted |
| 3 | 913b078 | `make results`, which kept the partitions, the placed database and the baseline, whose inputs are the same content at 913b078, and redid the tool's stages, the judge, the trunk figures and sign-off | 34.5 minutes |
| 4 | 4f3de01 | `make results` again after the change list began to tie the supply pins of the tool's cells (signoff's grid check had found 76 of them on no net, since `global_connect` skips dont-touch cells), then `signoff-a-lvs` on the tool's top | about 30 minutes, and 6 for `signoff-a-lvs` |

The partition views rebuilt in step 1 are byte-identical to those of the
earlier full-size runs (Liberty at both corners and LEF of all three
partitions), so the partitions reproduce from committed files. The tool's
change list and DEF at step 3 are byte-identical to those of the scratch
run P (runs/chip_a_trunk.md), and so are its judged figures. At step 4 the
change list differs only by the supply-pin lines and the DEF only in its
supply nets, and every judged figure is the same as at step 3.

## Figures

Judged one corner and mode per fresh OpenROAD process after routing and
OpenRCX extraction, with the 5% derate. Baseline figures are the mean of
its three seeds where they differ (by at most 0.01 ps).

| figure | tool | baseline |
|---|---|---|
| worst skew, slow late and early (ps) | 12.71, 11.14 | 396.35, 354.73 |
| worst skew, fast late and early (ps) | 11.50, 9.41 | 208.83, 187.22 |
| skew on the global route, applied round (ps) | 6.79 | |
| cross-partition hold violations, slow and fast | 0, 0 | 20, 1 |
| cross-partition setup WNS, slow func, slow ref (ps) | +21.51, +346.39 | -343.77, -18.77 |
| cross-partition setup WNS, fast func, fast ref (ps) | +253.55, +578.55 | +67.23, +392.22 |
| lane-input hold misses at slow (worst, ps) | 3 (-12.18) | 36 (-15.56) |
| trunk transition and capacitance violations | 0 | 0 |
| placement legal, router DRC | yes, 0 | yes, 0 |
| total cell area (um2) | 24,424.4 | 24,562.3 |
| hold buffers, fast and slow repair | 87 and 732 | 2,338 and 363 |
| trunk capacitance (fF) | 233.18 | 296.41 |

```
skew     met    tool 12.71 ps, bar 27.00 ps, baseline 396.35 ps
cap      met    tool 233.18 fF, 78.7% of the baseline's 296.41 fF
compare: 0 of 17 items missed
```

The per-branch spread of extracted less global-route arrival was 13.42 ps
at the slow corner and 5.93 ps at the fast one (`branch-diff-a`).
`spread-a` puts 8.64 ps of the slow spread on the short nets inside pad
chains and at the divider and 5.60 ps on the long nets. The fitted layer
figures were within 2.4% of a fresh fit on the release's routes
(`layer-rc-check-a`):

    layer_rc: M6 11.88 ohm/um used, 11.88 fitted (+0.0%), 0.1015 fF/um used, 0.1040 fitted (-2.4%)

## Sign-off

`signoff run --only placement,routing,electrical,equiv` passed on both
tops:

```
PASS  placement    4 of 4 items passed, 3 s
PASS  equiv        6 of 6 items passed, 11 s
PASS  routing      4 of 4 items passed, 31 s
PASS  electrical   9 of 9 items passed, 37 s
```

The kit's deck ran on the same 146 of the die's 729 windows for both tops
(`make -j 2 signoff-a-drc-compare`): every window crossed by a trunk net
of either top, and a seeded draw up to a fifth of the die. No rule that
signoff judges has more markers on the tool's top than on the baseline's.
Two of the deck's stock rules, which signoff does not judge, do:

```
M4.S.5                   388      378      90  10 more, stock
V5.M6.AUX.2             1526     1495     902  31 more, stock
note: stock rules with more markers than the baseline's, not judged: M4.S.5, V5.M6.AUX.2
PASS: no judged rule has more markers than the baseline's, 24996 markers in 17 rules
```

M6.W.3 and M7.W.3, which the earlier double-width trunk broke 24 times
(runs/arrangement-a/signoff.md), have no marker on either top. Whether the
31 extra V5.M6.AUX.2 markers lie on trunk nets was not checked.

## Layout trace and grid

`make CONFIG=full SIGNOFF_FLOW=gresik signoff-a-lvs` ran on the tool's
top of step 4. The supply pins of the tool's cells are now on their nets,
and the two items that still fail are those of the top flow, which places
no filler cells and gives the grid no power sources:

```
N/A   antenna      the kit has no antenna rules
FAIL  grid         5 of 7 items passed, 49 s
        fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
FAIL  lvs          6 of 7 items passed, 368 s
        fail wells: 1340 n-wells reach no tap (fill every row)
```

On the baseline's top of step 2 the same target gave the same two
failures (1,833 n-wells), with its grid pins passing.

## Not run

The DRC deck on every window (about two hours of one top on 6 idle cores),
and a comparison of DRC markers by location rather than by count per rule.
asap7 has no LVS deck in signoff, so the layout trace checks the GDS's
metal and vias to the cells' pins and extracts no device. The reduced
configuration's figures are those of CI (README).
