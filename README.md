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

It hardens the reduced configuration of the partitions while it builds the
engine and runs the checks on sources: the unit tests (`make unit`), the
tool-level tests on a small design (`make tool-tests`, `make tcl-bad`),
the view checks on bad inputs, the smoke testbenches of the three
partitions and the top, and the faults of tests/mutants/table.tsv whose
checks read no flow result. It then places the reduced first arrangement,
runs the baseline and the tool (one refinement round) through repair,
routing, extraction and the judge, checks the constraints of both modes
and the partitions' reset synchronizers beside them, judges the baseline
again under a tightened slew limit that its root segment must fail, and
plants the faults whose checks run on the reduced flow. Every check that
is expected to fail on a bad input is run and must fail. The wall time of
each stage is written to build/ci-times.txt and printed at the end.

| target | what it does |
|---|---|
| `make engine` | engine library, command-line driver and Tcl extension in build/engine |
| `make unit` | engine unit tests under ctest |
| `make tool-tests`, `make tcl-bad`, `make tcl-smoke` | the Tcl layer on the small design tests/cases/mini_top |
| `make sim-link_ctrl`, `sim-crypto_engine`, `sim-hub`, `sim-chip_a` | smoke testbenches; each has a `-bad-caught` twin |
| `make model` | the link protocol's Murphi models (outside CI; needs rumur) |
| `make partitions CONFIG=full` | the three partitions hardened, with checked views |
| `make placed-a`, `baseline-a`, `judge-baseline-a`, `judge-tool-a` | the first arrangement, its baseline with three seeds and the tool's run |
| `make hold-groups-a`, `breakdown-a`, `spread-a`, `branch-diff-a` | hold per path group, trunk capacitance by part, and global-route against extracted arrival per net and per branch |
| `make layer-rc-a`, `layer-rc-check-a` | the `-layer_rc` figures fitted on a routed top's extraction, and their check against a fresh fit |
| `make check-sdc`, `check-reset` | the constraints' lane and reset delays against the views, and the partitions' reset synchronizers; each has a `-bad` twin |
| `make signoff-a`, `signoff-a-drc-compare`, `signoff-a-lvs` | signoff on a routed top (`SIGNOFF_FLOW=gresik` or `baseline`), the DRC deck on one set of windows for both tops compared rule by rule, and lvs, antenna and grid |
| `make results` | every full-size result from committed files, sign-off included (about three hours) |

`CONFIG` is `full` (default) or `reduced`. Results go under build/, which
may be a link to a cache folder. Stages are redone when the content of
their inputs changes.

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
| engine, Tcl layer, change list, ECO journal, arrival report | built, version 1.0; 37 unit tests, each with a bad-input twin that must fail (74 under ctest), and 6 tool tests pass |
| refinement on scratch copies, one corner per timer process | built; the release's tree step took 160 s, three rounds, round 3 applied at 6.79 ps on the global route |
| partitions at full size with checked views | link_ctrl 8,314 cells, crypto_engine 17,647, hub 11,115, each closed at both corners (runs/partitions.md); the release checkout rebuilt byte-identical views (runs/release-1.0.md) |
| link protocol model check | `make model` passes (73,668 and 877,586 states) |
| user guide | doc/, followed from a clean clone on the reduced first arrangement |
| reduced configuration in CI, end to end | passed in `make ci` at commit 4f3de01, and fails `check-judge-bad` at commit 7e3ed0f (known issue 17); at commit 4f3de01 the tool gave 12.38 ps of skew (baseline 350.48 ps), 0 cross-partition hold violations, +151.2 ps setup WNS at slow func (baseline -110.1 ps) and 175.43 fF of trunk (baseline 194.74 fF) |
| incremental mode (`-incremental`) | not built; the command stops with GCTS-8 |
| second arrangement and netlist drop | not started (second release) |

## Known issues

Each item gives its best figure and cause. The records are in runs/.

1. **Trunk capacitance on the reduced configuration.** The bar is met at
   full size, but the reduced first arrangement gives 175.43 fF against
   the baseline's 194.74 fF in CI at commit 4f3de01 (90.1%, bar 85%).
   The narrower trunk rule cost 14.5 fF there and saved 8.7 fF at full
   size, which was not traced (runs/chip_a_rule.md). About half of the
   reduced trunk is outside what the tool places.
2. **Wire trim and shared last drivers are not built.** Balance uses
   cells alone, whose slow-to-fast ratio is 1.905 to 2.12. In the first
   arrangement only the hub's and link3's pins face one channel, and their
   insertion delays differ by 11.7 ps at the slow corner, so one driver
   for both would cost that much skew (runs/chip_a_trunk.md).
3. **Global-route against extracted arrivals.** The per-branch spread was
   13.42 ps at the slow corner on the release run, above the 8 ps share of
   the budget: 8.64 ps from short nets inside pad chains and at the
   divider, which the global route gives more capacitance than the
   extraction does, and 5.60 ps from long nets, which extracted 20% below
   to 33% above their estimate (design review T2). The span limit assumes
   10%. Skew after extraction stays under the bar.
4. **Incremental mode is not built** (`-incremental`, `-instances`), so
   the removable reserve is placed but never consumed. With the one-cell
   floor the half-rate group's removable delay at the fast corner is
   5.5 ps short of the reserve's 40 ps (design review T3).
5. **Planner gaps.** The span buffers are downsized after the pads are
   chosen, and the fit in place can only shorten a hoisted chain (design
   review T1, of which the floor choice is built). No unit test covers the
   shortening: two faults planted by hand in it passed all tests. The
   target raise of the fit in place never triggered on any problem run.
   On a small test case, three of six pins ended outside the transition
   band and were listed as unfixable. Without a half-rate group there is
   no reserve, and the mux then drives the first long stretch itself
   (90 to 251 ps of transition on scratch cases). Planted fault 5 is caught
   only because the copy does not build.
6. **The baseline is weak.** The stock tree builder balances each clock
   net alone, so the half-rate group arrives hundreds of ps after the main
   one even with the best stock settings found (runs/arrangement-a/README.md),
   and its hold fix takes 2,701 buffers, against 819 in the tool's flow.
   Hold repair may add up to 40% of the cells in both flows. The stock
   tree builder clones the buffer after the divider, and the baseline's
   tree step runs `repair_design` to bring the divider's output under the
   slew limit (runs/arrangement-a/hold.md).
7. **Lane-input hold at the slow corner.** Hold is repaired at the fast
   corner and then at the slow one at placement parasitics, so routing
   leaves a few lane inputs short (tool 3, baseline 36). The lane inputs'
   min delay is one value for both corners and is about 53 ps pessimistic
   at the slow one, and the timer credits common path pessimism on a
   `-reference_pin` input only up to `u_clk_mux/Y`, so the derate on the
   rest of the link's clock path counts against these paths. They are not
   cross-partition paths.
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
   baseline's. `signoff-a-lvs` fails on both tops for
   reasons of the top flow, not the tool: it places no filler cells, so
   1,340 n-wells of the tool's top and 1,833 of the baseline's reach no
   tap, and the grid check has no power sources to read. asap7 has no
   device-level LVS deck in signoff and no antenna rules.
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
    commit aad23de with an empty HOME and nothing else running on this
    15-core machine, against an aim of 20 minutes, and has not been timed
    on an idle machine since. On the shared machine it took 2,204 s at
    commit 7e3ed0f (load average 21) and 1,316 s (22 min) at commit
    3218c72 (load average 18), with the same reduced results and with
    `check-judge-bad` failing in both (known issue 17, runs/ci-time.md).
    CI no longer builds the tool's flow a second time with four rounds,
    and it runs the engine build, the reset and constraint checks and the
    planted faults on sources beside the flow. The longest path is now the
    reduced partitions and the baseline's top flow, in both of which
    detailed routing takes half to two thirds of the time. The checks on
    sources end about 15 minutes before the flow.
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
17. **The judge's bad input no longer fails.** `check-judge-bad` stops
    CI at commit 7e3ed0f with "the slew at u_clk_half/A was not counted on
    the trunk". Since the crypto engine's RTL changed at commit 330347d,
    the reduced crypto engine has 3,933 cells instead of 3,903, and the
    reduced baseline's divider output carries about 79 ps at the slow
    corner, under the bad input's 100 ps limit. A limit of 60 to 75 ps
    stops the judge with STA-0100, because it looks up the net of a port
    in the electrical report as if it were a pin. Planted fault 4 is
    caught only because this check fails anyway (runs/ci-time.md).
