# gresik-cts

gresik-cts builds the top-level clock trunk of an ASAP7 chip made of
hardened partitions. It runs in the OpenROAD shell at the top level's
clock-tree step, after the partitions are placed and before signal routing,
and drives the trunk through the channels so that the skew between
partitions stays under 4% of the main period at the slow and fast corners,
in both modes, with the half-rate clock aligned to the main one. Its outputs
are the edited DEF, a Tcl change list that replays on a fresh database, and
an arrival report per instance, corner, mode and derate side.

The engine is a C++ library with no OpenROAD dependency (engine/), loaded
into `openroad` as a Tcl stubs extension (ext/) behind the `gresik` package
(tcl/gresik/). The reference manual is the gresik-cts specification in
doc/. The test blocks are described there under Test blocks and in the
partitions' own documents, and the review of the plan under Design
review. The gresik-cts user guide, also in doc/, covers the inputs the
tool needs, its commands and errors, and a worked example on the reduced
first arrangement from a clean checkout.

```
lappend auto_path [file normalize tcl]
package require gresik
build_clock_trunk -clock_ports {clk ref_clk} -modes {func func.sdc ref ref.sdc} \
    -corners {slow fast} -setup_script corners.tcl -cells $trunk_cells -out build/trunk
```

## Build and test

The tools are taken from the machine: OpenROAD, Yosys, Icarus Verilog,
KLayout and OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform.
`.ci/run` installs the Debian packages it needs (a C++ compiler, CMake, the
Tcl and zlib headers) and then runs the test command:

```
make ci
```

It builds the engine, runs the unit tests (`make unit`), the tool-level
tests on a small design (`make tool-tests`, `make tcl-bad`), the view
checks on bad inputs, the smoke testbenches of the three partitions and the
tops, then hardens the reduced configuration of the partitions, places the
reduced first arrangement, runs the baseline and the tool through repair,
routing, extraction and the judge, checks the constraints of both modes
and the partitions' reset synchronizers, judges the baseline again under a
tightened slew limit that its root segment must fail, requires the trunk
check of the repair after global routing to refuse a resized trunk buffer
(`check-trunk-bad`), and plants the
faults listed in tests/mutants/table.tsv. Every check that
is expected to fail on a bad input is run and must fail.

| target | what it does |
|---|---|
| `make engine` | engine library, command-line driver and Tcl extension in build/engine |
| `make unit` | engine unit tests under ctest |
| `make tool-tests`, `make tcl-bad`, `make tcl-smoke` | the Tcl layer on the small design tests/cases/mini_top |
| `make sim-link_ctrl`, `sim-crypto_engine`, `sim-hub`, `sim-chip_a`, `sim-chip_b` | smoke testbenches; each has a `-bad-caught` twin |
| `make model` | the link protocol's Murphi models (outside CI; needs rumur) |
| `make partitions CONFIG=full` | the three partitions hardened, with checked views |
| `make placed-a`, `baseline-a`, `judge-baseline-a`, `judge-tool-a` | the first arrangement, its baseline with three seeds and the tool's run |
| `make hold-groups-a`, `breakdown-a`, `spread-a`, `branch-diff-a` | hold per path group, trunk capacitance by part, and global-route against extracted arrival per net and per branch |
| `make layer-rc-a`, `layer-rc-check-a` | the `-layer_rc` figures fitted on a routed top's extraction, and their check against a fresh fit |
| `make check-sdc`, `check-reset` | the constraints' lane and reset delays against the views, and the partitions' reset synchronizers; each has a `-bad` twin |
| `make signoff-a`, `signoff-a-drc-compare`, `signoff-a-lvs` | signoff on a routed top (`SIGNOFF_FLOW=gresik` or `baseline`), the DRC deck on one set of windows for both tops compared rule by rule, and lvs, antenna and grid |
| `make signoff-a-wells` | every n-well of the streamed top holding a tap of any threshold voltage, in place of signoff's well item; its `-bad` twin strips the fill |
| `make signoff-b`, `signoff-d` | the same signoff targets on the second arrangement and the netlist drop (`signoff-b-lvs`, `signoff-d-drc-compare` and so on); `SIGNOFF_FLOW` may also be `incremental` on the drop |
| `make results` | every full-size result from committed files, sign-off included (about three hours) |

`CONFIG` is `full` (default) or `reduced`. Results go under build/, which
may be a link to a cache folder. Stages are redone when the content of
their inputs changes.

Each row of the fault table names a line, a fault from a fixed list of
operators (relational, arithmetic, logical, constant and delete) and the
check that must catch it. `scripts/mutants.py draw` adds rows, and
`scripts/mutants.py run` plants each one in a copy of the tree. Every
check is first run once on an unmodified copy and must pass there, so a
check that already fails catches nothing. A row whose copy does not build
is kept with the status `left` and its reason, and is not planted again.
Rows 5, 7, 8 and 9 left for this reason, and rows 10 and 11 were drawn in
their place. A fault shown to be equivalent would be kept as `equivalent`
in the same way, and another row drawn.

## Status

The figures come from the release run, `make results` in a clean checkout
on this machine, last at commit 4f3de01 (runs/release-1.0.md). Its
partitions, placed database and baseline were built in that checkout at
commits a117042 and 50d2458, whose inputs to those stages are the same
content, so `make results` kept them and redid the tool's stages, the judge
and sign-off. Each top was judged one corner and mode per fresh OpenROAD
process after routing and OpenRCX extraction, with the 5% derate. The main
period is 675 ps, so the skew bar is 27 ps in both modes.

| bar | tool | baseline (three seeds) | verdict |
|---|---|---|---|
| 1. skew, worst corner, mode and side | 12.71 ps | 396.35 ps | met (bar 27 ps), no instance unfixable |
| 2. cross-partition hold violations | 0 at every corner and mode | 20 at slow, 1 at fast | met |
| 2. cross-partition setup WNS, slow func | +21.51 ps | -343.77 ps (rerun noise 0.01 ps) | met |
| 3. trunk transition and capacitance violations | 0 | 0 | met |
| 3. placement legal, router DRC | yes, 0 | yes, 0 | met |
| 3. new DRC violations, the kit's deck on 146 windows | no judged rule over the baseline's; two stock rules over it (M4.S.5 +10, V5.M6.AUX.2 +31) | 24,996 markers in the same 17 rules | met on the rules signoff judges |
| 3. total cell area | 24,424.4 um2 | 24,562.3 um2 | met (99.44%) |
| 4. trunk capacitance, slow corner | 233.18 fF | 296.41 fF | met (78.7%, bar 85%; margin 18.8 fF) |

The setup WNS is met at the other corners and modes too (slow ref +346.4
against -18.8 ps, fast func +253.6 against +67.2 ps, fast ref +578.6
against +392.2 ps). Hold on the paths that do not cross partitions is
reported too: 3 lane inputs of the tool's top miss at the slow corner
(worst -12.2 ps) against 36 of the baseline's (worst -15.6 ps), and no
other path misses in either. `signoff run --only
placement,routing,electrical,equiv` passes on both tops. Routed with seeds 2
and 3 as well (in a scratch checkout of the same content, outside the
release run), the tool's top kept 233.18 fF of trunk and moved by 0.04 ps
of skew, and the baseline's three seeds gave 296.39 to 296.42 fF, so the
18.8 fF margin of the capacitance bar is far above the rerun spread.

| part of the trunk capacitance (fF) | tool | baseline |
|---|---|---|
| partition clock pins | 92.96 | 92.97 |
| root cell inputs | 2.45 | 2.45 |
| wire of the clock port nets | 23.55 | 41.60 |
| wire of the repair buffers' nets on the port nets | | 58.20 |
| other wire | 87.37 | 62.93 |
| pads, reserve, tree buffers | 26.85 | 19.67 |
| dummy loads and repair buffers of the stock flow | | 18.60 |

| item | state |
|---|---|
| engine, Tcl layer, change list, ECO journal, arrival report | built, version 1.0; 41 unit tests, each with a bad-input twin that must fail (82 under ctest), and 6 tool tests pass |
| refinement on scratch copies, one corner per timer process | built; the release's tree step took 160 s, three rounds, round 3 applied at 6.79 ps on the global route |
| partitions at full size with checked views | link_ctrl 8,314 cells, crypto_engine 17,647, hub 11,115, each closed at both corners (runs/partitions.md); the release checkout rebuilt byte-identical views (runs/release-1.0.md) |
| link protocol model check | `make model` passes (73,668 and 877,586 states) |
| user guide | doc/, followed from a clean clone on the reduced first arrangement, its crypto netlist drop included |
| reduced configuration in CI, end to end | passes in `make ci`; at commit 4f3de01 the tool gave 12.38 ps of skew (baseline 350.48 ps), 0 cross-partition hold violations, +151.2 ps setup WNS at slow func (baseline -110.1 ps) and 175.43 fF of trunk (baseline 194.74 fF) |
| wire trim and the reserve sized for a rise range | built in the engine (plan version 2); on the reduced first arrangement after the change the tool gave 30.41 ps of skew and 236.65 fF of trunk, both past their bars (known issue 4); no full-size run since |
| incremental mode (`-incremental`, `-instances`) | built; run on mini_top (a crypto drop of 34/17 ps re-solved at 12.56 ps of skew, delta and whole change list replayed to the tool's DEF) and on the reduced first arrangement's crypto netlist drop (a rise of 6.63/5.75 ps re-solved at 11.50 ps on global routes and 21.95 ps after extraction, both replays equal to the tool's DEF, user guide), not at full size |
| second arrangement and netlist drop | not started (second release) |

## Known issues

Each item gives its best figure and cause. The records are in runs/.

1. **Trunk capacitance on the reduced configuration.** The bar is met at
   full size, but the reduced first arrangement gives 175.43 fF against
   the baseline's 194.74 fF in CI at commit 4f3de01 (90.1%, bar 85%).
   The narrower trunk rule cost 14.5 fF there and saved 8.7 fF at full
   size, which was not traced (runs/chip_a_rule.md). About half of the
   reduced trunk is outside what the tool places.
2. **Shared last drivers are not built, and a branch's own pads are
   cells alone.** Wire trims go only into the chains at merge points and
   into the reserve, so a single branch keeps the cells' ratios of 1.905 to
   2.12. In the first arrangement only the hub's and link3's pins face one
   channel, and their insertion delays differ by 11.7 ps at the slow
   corner, so one driver for both would cost that much skew
   (runs/chip_a_trunk.md).
3. **Global-route against extracted arrivals.** The per-branch spread was
   13.42 ps at the slow corner on the release run, above the 8 ps share of
   the budget: 8.64 ps from short nets inside pad chains and at the
   divider, which the global route gives more capacitance than the
   extraction does, and 5.60 ps from long nets, which extracted 20% below
   to 33% above their estimate (design review T2). The span limit assumes
   10%. Skew after extraction stays under the bar.
4. **Incremental mode is untried at full size.** It was run on mini_top
   and on the reduced first arrangement, whose crypto netlist drop rose by
   only 6.63 and 5.75 ps and left the reserve whole. It keeps each re-solved instance's previous offset instead of
   solving the schedule again. A re-solved subtree that hangs from a kept
   net changes that net's load: re-solving u_link0 and u_link1 on mini_top
   would have moved the kept u_hub by 19.6 ps, and the command stopped with
   GCTS-9. Balance has cells alone, so a rise at the partitions' own ratio
   of about 1.5 is balanced worse (mini_top, 30/20 ps: 17.21 ps of skew
   against 12.56 ps for 34/17 ps). The reserve search plans a subtree up to
   nine times without feedback, and its run time at full size is not
   known. With the one-cell floor the half-rate group's removable delay at
   the fast corner is 5.5 ps short of the reserve's 40 ps (design review
   T3).
4a. **The reserve sized for rises at 1.3 to 2.1 fails two bars on the
   reduced first arrangement.** To take out rises down to a ratio of 1.3
   the reserve needs trim wire, and its copy on the main start doubles it.
   On the reduced first arrangement it held four trims of 50 um per group,
   and the tool's top came to 236.65 fF of trunk (baseline 194.74 fF) and
   30.41 ps of skew after extraction (bar 27 ps), against 175.43 fF and
   12.38 ps at the release. The skew was 11.96 ps on the global route, so
   most of the loss is the route-to-extraction spread of the new long nets,
   which was not traced (runs/reserve_range.md). On the full first
   arrangement's cell list the engine sizes it at 56.1 fF with its copy,
   about 51 fF more than before, against 18.8 fF of margin; no full-size
   run was made. `-reserve_ratio {}` gives the first release's reserve,
   which has no such check.
5. **Planner gaps.** The fit in place can only shorten a hoisted chain
   (design review T1, of which the floor choice is built, and the
   downsizing of span buffers before the wants was built and taken out
   again). `test_t1_shortening` covers the shortening and fails on two
   faults planted in it by hand, one that lets feedback rounds shorten and
   one that drops the span buffer from the end of a shortened chain. The
   target raise of the fit in place never triggered on any problem run.
   On a small test case, three of six pins ended outside the transition
   band and were listed as unfixable. Without a half-rate group there is
   no reserve, and the mux then drives the first long stretch itself
   (90 to 251 ps of transition on scratch cases).
6. **The baseline is weak.** The stock tree builder balances each clock
   net alone, so the half-rate group arrives hundreds of ps after the main
   one even with the best stock settings found (runs/arrangement-a/README.md),
   and its hold fix takes 2,701 buffers, against 819 in the tool's flow.
   Hold repair may add up to 40% of the cells in both flows. The stock
   tree builder clones the buffer after the divider, and the baseline's
   tree step runs `repair_design` to bring the divider's output under the
   slew limit (runs/arrangement-a/hold.md).
7. **Lane-input hold at the slow corner.** The lane inputs' min delay is
   one value for both corners and is about 53 ps pessimistic at the slow
   one, and the timer credits common path pessimism on a `-reference_pin`
   input only up to `u_clk_mux/Y`, so the derate on the rest of the
   link's clock path counts against these paths. They are not
   cross-partition paths. At the release, repaired at placement
   parasitics only, routing left 3 of the tool's and 36 of the baseline's
   short. Both flows now repair hold again at the global routes' parasitics,
   with a 25 ps margin at the slow corner because the extracted hold slack
   came out up to 22 ps below that estimate. On the reduced tops this
   leaves no hold miss in any group (runs/arrangement-a/post-route.md).
   The margin was not checked at full size.
8. **Partition views carry scalar clock tree path arcs.** They are written
   at a stated clock transition (40 ps slow, 25 ps fast). The tool keeps
   each pin inside 40 plus or minus 10 ps, which bounds the error to about
   2 ps, but the judge's latency can't follow a pin outside the band.
9. **Sign-off gaps.** The top flow writes no GDS, so `signoff-a-drc`
   streams one. The DRC deck ran on 146 of the die's 729 windows (every
   window that a trunk net of either top crosses, and a seeded draw up to
   a fifth), the same windows for both tops, and the comparison goes by
   marker counts per rule. signoff's own DRC draws its windows from each
   top's wiring and takes no list. Stock rules of the deck are reported
   but not judged (design review T4), and on the release run the tool's
   top had 10 more M4.S.5 and 31 more V5.M6.AUX.2 markers than the
   baseline's. The top flow now places filler cells after routing and
   gives the top VDD and VSS pins, so on the reduced tops the grid check
   passes and no n-well of the top's own cells misses a tap. signoff's
   well item still fails on both tops, because it counts a tap only among
   the masters that the top places, and the partitions use another tap
   master than the top. It stands in `signoff/pending`, and
   `signoff-a-wells` checks the wells in its place
   (runs/arrangement-a/post-route.md). asap7 has no device-level LVS deck
   in signoff and no antenna rules.
   The partition Liberty files have no
   max_transition, so signoff's electrical check does not judge slew at
   partition clock pins; the project's judge does.
10. **Cell counts.** The link controller came to 8,314 cells against an
    estimate of 14,000, and the reduced crypto engine to 3,903 against
    2,000. Neither was padded nor cut.
11. **Partitions.** Fast-corner hold ends 5.6 to 9.6 ps positive after
    extraction, below the 10 ps the flow repairs to. The fakeram7 macros
    have one Liberty view, used at both corners. No sign-off run was made
    on the partitions themselves.
12. **mini_top.** The small test design's skew rose from 8.6 to 13.0 ps
    (bar 24 ps) when the fanout split was added, and u_link0 is listed
    unfixable there by a ratio margin of 0.01.
13. **Model check cut down.** The pipeline model leaves out the receive
    input register at both ends. The copy with it passed 4 million states
    without error and was stopped at 10 minutes, so it is not a full check.
14. **CI time.** `.ci/run` took 2,116 s (35 min) on a clean clone of
    commit aad23de with an empty HOME, with nothing else running on this
    15-core machine, against an aim of 20 minutes (1,805 s at commit
    4f3de01 while the release run shared the machine, and 1,319 s at
    commit f69b8f0 before this release's checks were added). Hardening the
    three reduced partitions is the largest part. The share of each check
    added at this release was not measured.
15. **Order of freezing.** The full-size partitions' sources and settings
    were committed before the tool's first full-size run, but the tool was
    run and tuned on the reduced first arrangement before that
    arrangement's baseline figures were committed to runs/. The full
    arrangement's baseline was judged after the tool's first full-size
    runs, and frozen again at this release after the constraints were
    fixed (every port delay had been 0), after the tool had been tuned on
    the earlier baseline. The baseline flow itself was not changed by the
    tool's results.
16. **Checks with known limits.** The judge's path groups are keyed on
    the test top's port names. `check-reset` does not check the reset
    pins' polarity, the clock edge or other uses of the first
    synchronizer stage. The reset hold exception rests on that structural
    check and no testbench assertion, since the simulations have no
    delays.
17. **Full-size figures predate the flow change.** Both flows now repair
    at the parasitics of the global routes, place filler cells and give
    the top its supply pins. Only the reduced tops were run with this
    flow (runs/arrangement-a/post-route.md). The full-size baseline must
    be frozen again with it, and the figures above, which come from the
    release run, were not run again.
18. **check-judge-bad.** With the crypto engine's rebuilt reduced views,
    the baseline's divider output stays under the 100 ps slew limit of
    the bad constraints, so the check finds no violation at
    `u_clk_half/A` and fails, on main as well
    (runs/arrangement-a/post-route.md). Its bad input has not been made
    again.
