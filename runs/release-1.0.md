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

The partition views rebuilt in step 1 are byte-identical to those of the
earlier full-size runs (Liberty at both corners and LEF of all three
partitions), so the partitions reproduce from committed files. The tool's
change list and DEF at step 3 are byte-identical to those of the scratch
run P (runs/chip_a_trunk.md), and so are its judged figures.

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

## Not run

LVS, antenna and grid (`signoff-a-lvs`) were not run on the release's
databases. On the earlier databases lvs failed on both tops only because
the top flow places no filler cells, the grid check had no power sources,
and the kit has no antenna rules (runs/arrangement-a/signoff.md). The
supply pins of the cells added after the grid are now connected before
the routed database is written, which the earlier grid check had found
missing, but no grid check was run since. The reduced configuration's
figures are those of CI (README).
