# First arrangement, reduced: repair at the global routes, fill and supply pins

The top flow repaired timing only at placement parasitics, placed no filler
cells and gave the top no supply pins. Routing therefore left a few
lane-input hold misses at the slow corner in both flows, signoff's layout
trace found n-wells of the top's cells that reached no tap, and its grid
check had no sources. The architecture asks both flows to repair again
after global routing, as the stock flow does, to fill the rows and to give
the grid its pins.

## Changes

Global routing is now a stage of its own (`FLOW/global_route/`). The
design is repaired there at the parasitics of the global routes in three
sessions, each with one corner loaded: `repair_design` and setup repair at
the slow corner, then hold repair at the fast corner and at the slow one.
Each session legalizes and reroutes what moved, with the trunk cells
locked. The stage ends by comparing every dont-touch cell and net with the
tree step's database, and fails on any difference. Detailed routing reads
the repaired global routes and is followed by the platform's filler and
decap cells in all three threshold voltages. The M6 straps of the top grid
are now its VDD and VSS pins (`define_pdn_grid -pins M6`, as in the
platform's own grid). The placed database did not change with the pins:
its cell list, masters, places and orientations are identical to those
placed without them, and the tool wrote a byte-identical change list.

## Runs

Both tops were built from the same reduced partitions (the crypto
engine's RTL had just changed, so its reduced run was redone first) with
`make CONFIG=reduced TOP_THREADS=4 -j 2 judge-tool-a
build/reduced/chip_a/baseline/seed1/figures.tsv`, once from a clean export
of commit 7e3ed0f (before) and once at commit 0578d48 (after). Sign-off
was run with `signoff-a-lvs` and `signoff-a` on each top.

The first run after the change stopped in the fill step:

```
[ERROR DPL-0050] No fillers found for LVTN.
```

The port buffers are LVT cells, and a gap beside them takes fillers of the
same implant. The fill list now holds all three threshold voltages.

The second run repaired hold at the global routes with the 5 ps margin of
the repair before routing. It removed only a few lane-input misses (table
below, "margin 5"), because the global routes give short nets more
capacitance than the extraction does. On the lane input with the worst
miss the two parasitics gave:

```
                 global route   extracted
hold400/Y             42.41       35.50
hold401/Y             39.88       33.75
u_link3/clk arrival  523.14      487.14
slack                 10.38       -1.13
```

Over every endpoint below 40 ps at both, the extracted hold slack was
lower than the estimate by up to 22.0 ps at the slow corner (mean 6.3) and
9.2 ps at the fast one (mean 3.1) on the tool's top, and by up to 15.0 and
9.1 ps on the baseline's. The hold margin at the global routes is
therefore 25 ps at the slow corner and 10 ps at the fast one, in both
flows. With it, the slow session's repair read:

```
tool      [INFO RSZ-0046] Found 96 endpoints with hold violations.
          [INFO RSZ-0032] Inserted 96 hold buffers.
          worst slack min 27.34
baseline  [INFO RSZ-0046] Found 123 endpoints with hold violations.
          [INFO RSZ-0032] Inserted 123 hold buffers.
          worst slack min 26.69
```

The fast session found no endpoint below its margin on either top. Setup
repair found nothing to do on the tool's top. On the baseline's it could
not repair 66 endpoints, all from crypto engines to the hub, where the
stock tree leaves the crypto engines late (`left_setup.txt`, worst
`-137.76 u_hub/cry_data[39] u_crypto2/out_data[7]` at the global routes).
They are the cross-partition setup WNS of the baseline and are left as
they are.

The trunk comparison passed on the tool's top (`trunk_state: 72
dont-touch cells and nets`, none changed). The baseline has no dont-touch
cell or net, so the comparison holds nothing there.

## Figures

Seed 1 of each flow, judged after routing and extraction. Hold misses are
the judge's per-group hold, one corner and mode per process. No
cross-partition, lane-output, reset or other hold miss occurred in any
run.

| figure | tool before | tool, margin 5 | tool after | baseline before | baseline, margin 5 | baseline after |
|---|---|---|---|---|---|---|
| lane-input hold misses, slow func | 3 | 2 | 0 | 4 | 1 | 0 |
| lane-input hold misses, slow ref | 5 | 4 | 0 | 4 | 1 | 0 |
| worst lane-input hold, slow func (ps) | -1.13 | -1.13 | +11.03 | -4.54 | -1.79 | +11.67 |
| worst lane-input hold, fast func (ps) | +30.04 | +30.04 | +37.06 | +25.88 | +28.84 | +38.12 |
| worst cross-partition hold, slow and fast func (ps) | 64.23, 46.68 | 64.23, 46.68 | 64.27, 46.71 | 32.18, 24.30 | 32.12, 24.20 | 32.17, 24.30 |
| cross-partition setup WNS, slow func (ps) | 95.66 | 95.66 | 95.67 | -134.85 | -134.85 | -134.86 |
| skew, worst (ps) | 17.54 | 17.54 | 17.54 | 300.47 | 300.47 | 300.48 |
| trunk capacitance, slow (fF) | 176.88 | 176.88 | 176.87 | 186.62 | 186.62 | 186.56 |
| hold buffers before routing | 270 | 270 | 270 | 600 | 600 | 600 |
| cells added at the global routes (setup, hold) | | 0, 1 | 0, 96 | | 0, 2 | 0, 123 |
| top cells, fill left out | 7,175 | 7,176 | 7,271 | 7,482 | 7,484 | 7,605 |
| total cell area (um2) | 8,911.5 | 8,911.6 | 8,918.5 | 8,935.9 | 8,936.0 | 8,944.8 |
| filler and decap cells | 0 | 51,444 | 51,523 | 0 | 51,432 | 51,541 |
| router DRC, placement legal | 0, yes | 0, yes | 0, yes | 0, yes | 0, yes | 0, yes |

The tool's total cell area is 99.71% of the baseline's after the change
(99.73% before). Its trunk capacitance is 94.8% of the baseline's, above
the 85% bar, as on the reduced configuration before (known issue 1 of the
README). The partitions here are those rebuilt with the crypto engine's
new RTL, so these figures differ from the README's CI figures.

## Sign-off

| check | tool before | tool after | baseline before | baseline after |
|---|---|---|---|---|
| grid | fail, fed/VDD and fed/VSS have no block pin | pass, 7 of 7 | fail, the same | pass, 7 of 7 |
| lvs, wells | fail, 645 n-wells reach no tap | fail, 495 | fail, 687 | fail, 495 |
| lvs, other items | pass | pass | pass | pass |
| antenna | N/A, the kit has no antenna rules | N/A | N/A | N/A |
| `signoff-a-wells` (every tap master) | 150 untied, all in the top | 0 | 192, all in the top | 0 |
| placement, routing, electrical, equiv | not run | pass | not run | pass |

The 495 wells that signoff still reports lie inside the partitions (83 in
the hub, 204 in the four link controllers and 208 in the four crypto
engines). signoff takes a tap only among the masters that the top itself
places, and the top's taps are `TAPCELL_ASAP7_75t_R` while the partitions
were tapped with `TAPCELL_ASAP7_75t_L`. Counting the wells with the top's
masters alone, as signoff does, gives the same 495 on both tops after the
change, all inside the partitions. Counting every tap master of the kit
gives none. Before the change, signoff's 645 and 687 were the 150 and 192
untied wells of the top's own rows, which the stand-in check finds, plus
the same 495. `signoff/pending` lists the item as a tool fault, and
`signoff/well_taps.py` (`make signoff-a-wells`) stands in for it:

```
well_taps: 2401 n-wells, 0 with logic and no tap
```

With that row, `signoff-a-lvs` ends with lvs open and grid passed on both
tops:

```
N/A   antenna      the kit has no antenna rules
PASS  grid         7 of 7 items passed, 41 s
OPEN  lvs          6 of 7 items passed, 113 s
        fail wells: 495 n-wells reach no tap (fill every row): ... [open: tool: ...]
```

The routing check passed with the decap cells in place, so the cells put
in after routing broke no spacing to the wires.

`make -j2 CONFIG=reduced SIGNOFF_DRC_CORES=2 signoff-a-drc-compare` ran
the kit's deck on the same 82 of the die's 408 windows for both tops after
the change, and `signoff-a-drc-compare-bad` still failed on its planted
marker:

```
M4.S.5                    48       46       8  2 more, stock
V5.M6.AUX.2              537      537     164  ok
note: stock rules with more markers than the baseline's, not judged: M4.S.5
PASS: no judged rule has more markers than the baseline's, 10553 markers in 12 rules
```

The deck was also run by hand (`signoff/drc_windows.py` with the same
trunk boxes, share and seed) on the baseline's top from before the change,
which gave the same 82 windows. Compared with the baseline after the
change, every rule has the same count, except GATE.S.1, whose 4 markers
in gaps of the rows are gone with the fill. The fill, the pins and the
new repair therefore added no marker on these windows.

## Checks on bad inputs

`make CONFIG=reduced check-trunk-bad` resizes one trunk buffer of the
tool's repaired database and runs the trunk comparison on it:

```
trunk_state: lost: cell gcts_main_buf_7 BUFx4_ASAP7_75t_R R0 67662 139860
trunk_state: new: cell gcts_main_buf_7 BUFx8_ASAP7_75t_R R0 67662 139860
Error: trunk_state.tcl, 34 trunk_state: 2 lines of the trunk differ from build/reduced/chip_a/gresik/global_route/trunk_cts.txt
check-trunk-bad: the resized trunk buffer was refused
```

`make CONFIG=reduced SIGNOFF_FLOW=gresik signoff-a-wells-bad` removes the
filler and decap cells from the tool's streamed layout and requires the
well check to fail:

```
strip_fill: 51523 cells removed
well_taps: 4740 n-wells, 209 with logic and no tap
well_taps: 209 in top, first at 162.567,122.7825 um
```

`make CONFIG=reduced SIGNOFF_FLOW=baseline signoff-a-bad` still failed
placement and equivalence on its broken copy of the baseline's top, fill
included. `check-top-bad` and `branch-diff-a` ran as before.

## Not run or not checked

- `make CONFIG=reduced check-judge-bad` fails, before the change as well
  as after it (run on the clean export of commit 7e3ed0f too). With the
  rebuilt crypto engine, the baseline's divider output no longer exceeds
  the bad constraints' 100 ps slew limit, so `u_clk_half/A` is not listed,
  and only `u_link0/clk` is counted on the trunk. The check's bad input
  must be made again for the new partitions. Nothing was changed here.

- The full-size tops were not rebuilt. Their figures in the README and in
  release-1.0.md predate this change, and the full-size baseline must be
  frozen again with it.
- Seeds 2 and 3 of the baseline were not routed, so the rerun noise was
  not measured with the new flow.
- The hold margins of 10 and 25 ps come from the reduced tops. The spread
  between estimated and extracted hold slack was not measured at full
  size.
- `make hold-groups-a` still sorts hold buffers into path groups only for
  the repair before routing. The buffers added at the global routes are
  counted, not sorted.
- The trunk comparison covers dont-touch objects only, so it says nothing
  about the baseline's tree.
- CI (`make ci`) was not run. Its reduced flow now takes the global-route
  stage (under a minute per flow here) in addition.
