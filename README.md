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
the view checks on bad inputs, the DRC comparison on small written inputs, the smoke testbenches of the three
partitions and both tops, and the faults of tests/mutants/table.tsv whose
checks read no flow result. It then places the reduced first arrangement,
runs the baseline and the tool (one refinement round) through repair,
routing, extraction and the judge, checks the constraints of both modes
the partitions' reset synchronizers and their outputs towards the other
clock domain at a reset (`check-crossing`) beside them, judges the baseline
again under a tightened slew limit that its root segment must fail, and
requires the trunk check of the repair after global routing to refuse a
resized trunk buffer (`check-trunk-bad`), the post-route estimate's check
to refuse figures with doubled capacitance (`estimate-check-bad`) and the
floorplan to refuse bad calibration arrangements (`calibration-bad`), and
plants the faults whose checks run on the reduced flow. Every check that
is expected to fail on a bad input is run and must fail. The wall time of
each stage is written to build/ci-times.txt and printed at the end.

| target | what it does |
|---|---|
| `make engine` | engine library, command-line driver and Tcl extension in build/engine |
| `make unit` | engine unit tests under ctest |
| `make tool-tests`, `make tcl-bad`, `make tcl-smoke` | the Tcl layer on the small design tests/cases/mini_top |
| `make sim-link_ctrl`, `sim-crypto_engine`, `sim-hub`, `sim-chip_a`, `sim-chip_b` | smoke testbenches; each has a `-bad-caught` twin |
| `make model` | the link protocol's Murphi models (outside CI; needs rumur) |
| `make partitions CONFIG=full`, `partitions-second` | the first release's three partitions, and the six-link hub and the crypto engine's netlist drop, hardened with checked views |
| `make placed-a`, `baseline-a`, `judge-baseline-a`, `judge-tool-a`, `picture-a` | the first arrangement, its baseline with three seeds, the tool's run and the pictures of the placement and each trunk |
| the same with `-b` and `-d` | the second arrangement and the netlist drop, whose tool runs are the incremental one and one from scratch; `TOP=chip_b` or `TOP=chip_a_drop` with the plain names does the same |
| `make hold-groups-a`, `breakdown-a` (`-b`, `-d`), `spread-a`, `branch-diff-a` | hold per path group, trunk capacitance by part, and global-route against extracted arrival per net and per branch |
| `make estimate-fit-route TOP=...`, `estimate-fit-route-bad`, `estimate-terms-check` | a case's estimate figures fitted on its baseline seed 1 (every net with wire on M6 and M7), the refusal of a tool route, and the fit's terms against the timing jobs' measure |
| `make trace`, `estimate-check-a`, `-b`, `-d`, `estimate-check-calibration`, `estimate-fit` | the per-net trace of a routed top, the post-route estimate's check on a top against the extraction share, and its fit on the calibration tops; `estimate-check-bad` must fail |
| `make check-sdc`, `check-reset` | the constraints' lane and reset delays against the views, and the partitions' reset synchronizers; each has a `-bad` twin |
| `make check-crossing`, `check-crossing-second`, `check-crossing-bad` | timed with the preset and clear arcs on, no path from `rst_n` to a valid, data or phase output towards the other clock domain, and at most the listed registers taking each ready input from it (flow/partition/crossing_outputs.txt), on the first release's partitions and on hub_b and the drop; the bad twin must fail |
| `make signoff-a`, `signoff-a-drc-compare`, `signoff-a-lvs` | signoff on a routed top (`SIGNOFF_FLOW=gresik` or `baseline`), the DRC deck on one set of windows for both tops compared per rule and per via and per mm of each top's own clock network, and lvs, antenna and grid |
| `make signoff-ir-partitions`, `signoff-a-ir`, `signoff-d-ir`, `signoff-ir-bad` | signoff's power and static IR-drop checks on each partition against its share of the limit (2% of the supply) and on a top against the top's (3%), each with a workload bench on the final netlist; the bad twin thins the link controller's grid and must fail |
| `make drc-compare-bad` | the DRC comparison on small written inputs (tests/cases/drc_compare), which must pass clean and fail on each bad input |
| `make signoff-a-wells` | every n-well of the streamed top holding a tap of any threshold voltage, in place of signoff's well item; its `-bad` twin strips the fill |
| `make signoff-b`, `signoff-d` | the same signoff targets on the second arrangement and the netlist drop (`signoff-b-lvs`, `signoff-d-drc-compare` and so on); `SIGNOFF_FLOW` may also be `incremental` on the drop, and the drop's comparison takes both of the tool's tops against the baseline's |
| `make calibration`, `calibration-tops` | the calibration floorplans of the post-route estimate (tests/cases/calibration, written by `scripts/calibration_cases.py`) built through the tool's flow to extraction and never judged, and the list of their databases, SPEF and arrival reports in build/reduced/calibration/tops.tsv |
| `make results` | every full-size result of the three cases from committed files: the partitions first, then `results-a`, `results-b` and `results-d` side by side, their detailed routes taking three slots at most (`scripts/route-slot`); every flow of a case, the baseline and each tool flow, is routed and judged on seeds 1 to 3, and the case's comparison judges each of the tool's seeds against the baseline |

`CONFIG` is `full` (default) or `reduced`. `TOOL_SEEDS` names the detailed
route seeds of the tool's flows for `tool` and `judge-tool` (default 1, and
1 2 3 in `make results`). Results go under build/, which may be a link to a
cache folder. Stages are redone when the content of their inputs changes.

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

The tool ends its refinement with a routed round (specification, Routed
round): the best plan on global routes is taken through the flow's own
repair, route and extraction steps on a scratch copy, each branch's routed
offset is carried into further rounds on global routes, and the best of
those is routed again; the better routed plan is applied. The runs below
were made in a clean clone of main on the re-hardened partitions
(runs/rehardened.md) with their baselines of that record: the tool's runs
of both arrangements at 4e32aae, and the drop's baseline and both of its
tool runs at 7f87430, after its placed database was given the supply's
connection rules, which changed no figure of its baseline
(runs/routed-round.md). The routed round's code was
refactored after those runs without a change of behaviour: the same
mini_top run gave the same rounds, routes and skews before and after, and
the tool tests pass as before. Each top was judged one corner and
mode per fresh OpenROAD process after routing and OpenRCX extraction, with
the 5% derate. The main period is 675 ps in every case, so the skew bar is
27 ps. Figures are given for the tool's seeds 1, 2 and 3, and the routed
round's skew of the applied plan in parentheses.

| bar | first arrangement | second arrangement | netlist drop, incremental | netlist drop, from scratch |
|---|---|---|---|---|
| 1. skew, worst corner, mode and side (routed round) | 12.30, 12.32, 12.30 ps (12.64); baseline 372.21 | 15.11, 15.11, 15.11 ps (14.61); baseline 347.58 | 10.01, 9.89, 9.86 ps (9.96); baseline 407.72 | 12.58, 12.59, 12.58 ps (12.58) |
| 2. cross-partition hold violations | 0 on every seed (baseline 0) | 0 (baseline 0) | 0 (baseline 2 slow, 0 fast) | 0 |
| 2. cross-partition setup WNS, slow func | -14.28, -14.26, -14.27 ps (baseline mean -353.26, noise 0.04) | -174.78, -174.83, -174.83 ps (baseline mean -447.54, noise 0.62) | -76.40, -76.50, -76.53 ps (baseline mean -385.38, noise 0.74) | -97.21, -97.22, -97.21 ps |
| 3. trunk violations, placement legal, router DRC | 0, yes, 0 | 0, yes, 0 | 0, yes, 0 | 0, yes, 0 |
| 3. total cell area | 99.37% | 99.54% | 99.29% | 99.30% |
| 4. trunk capacitance, slow corner | 230.49, 230.56, 230.57 fF, 79.7% (baseline 289.10) | 261.50, 261.48, 261.48 fF, 83.5% (baseline 313.05) | 232.04, 231.86, 231.86 fF, 75.7% (baseline 306.67) | 229.10, 229.10, 229.10 fF, 74.7% (same baseline) |

compare.tcl judged each of the tool's seeds against the baseline's three,
and no case misses any of the 51 items. The drop's incremental run starts
from the first arrangement's tool tree above. Without the routed round the
same tool gave 14.92, 28.02, 22.08 and 24.52 ps on seed 1 of the first
arrangement, the second and the drop's two runs (runs/rehardened.md): the
second arrangement's two clock groups came out of extraction about 20 ps
apart, which no round on global routes could see. The refitted pads cost
setup slack on the first arrangement (-14.28 against -6.96 ps) and the
drop (-97.21 and -76.40 against -45.23 and -51.25 ps), still far better
than the baselines. The routed round adds two routes of the whole top to
the tree step (known issue 22).

| item | state |
|---|---|
| engine, Tcl layer, change list, ECO journal, arrival report | built, version 2.0 in the build and the Tcl package; 133 unit tests under ctest with their bad twins, nine of them listed misses (known issue 5), and 18 tool tests, each run again on a bad input that must fail, one of them a listed miss (test_routed_round, known issue 5) |
| routed round | `-route_script`; the test tops' `flow/top/trunk_route.tcl` runs the flow's repairs, global route and its repairs, detailed route on seed 1 and extraction, and its routes previewed the judged skew within 0.5 ps on every case at full size (runs/routed-round.md); at full size only (known issue 22) |
| threshold flavors | the 48 cells of flow/top/cells.tcl are balance elements; the farther group's stretch takes slower flavors where the nearer group wants a low ratio, each choice checked for transition with its own tables; plan file version 3 lists each cell's flavor and the trunk's leakage per corner (368.7 nW at the fast corner on the second arrangement) |
| trunk rule | double spacing at minimum width; a width outside the clock layer's width table is refused with GCTS-8 (test_w2_trunk_width) |
| post-route estimate | `make estimate-fit-route` fits each case's figures on its baseline seed 1 and refuses the tool's routes; the check misses the 8 ps share on every case (known issue 1), and the routed round measures what it leaves |
| incremental mode | flavor swap in place first, with dont-touch cleared and set again on every swapped cell (test_w5_swap_replay, test_w5_swap_fail_after); on the full-size drop every bar is met, with no swap chosen |
| partitions at full size with checked views | link_ctrl 8,276 cells, crypto_engine 17,625, hub 11,115, hub_b 14,245, the drop 17,435, each closed at both corners after the RTL mends (runs/partitions.md); `check-reset` and `check-crossing` pass on each |
| test block RTL | the link controller's fault count, status messages and NAK rule mended, and every output towards the other clock domain changes only at its own clock's edges or, for a ready, is taken in one register; each mend has a testbench test that failed before it (runs/test-block-defects.md); every block and top simulation and its planted fault pass |
| IR drop | 2% of the supply for a partition's grid and 3% for the top's; the full-size partitions drop 0.50 to 0.72% and the first arrangement's baseline top 2.81%, its tool top 3.55% after the routed round (3.56% before), over the top's share (runs/ir-drop.md, known issue 23); the other cases were not judged (known issue 19) |
| link protocol model check | `make model` passes (59,864 and 729,505 states) with the NAK rule of the mended RTL |
| reduced configuration in CI, end to end | `.ci/run` passed on a clean clone of commit aed2586 with an empty HOME in 1,110 s with nothing else running, inside the aim of 20 minutes, and at afd64a3 in 1,671 s beside the full-size runs (runs/ci-time.md, known issue 13) |
| sign-off at full size | on seed 1 of every top laid out again (runs/routed-round.md): signoff's placement, routing, electrical and equivalence items pass on the tool's tops of both arrangements and on the drop's baseline and both tool tops, and passed on the arrangements' baselines on the same layout before (runs/rehardened.md); the DRC comparison passes on both arrangements and on both of the drop's tool tops; grid passes on every baseline and tool top; lvs is open on signoff's well item alone on every top, and `signoff-a-wells` and its twins find no n-well without a tap (known issue 8); signoff's ir fails on the first arrangement's tool top (known issue 23) and was not run on the others |
| layout on the re-hardened partitions | every case's baseline and tool flows routed and judged on seeds 1 to 3, the arrangements' baselines recorded before the tool ran (runs/rehardened.md); the drop's baseline was routed again beside its tool runs after the supply fix, with the figures of its record (runs/routed-round.md) |

## Known issues

Each item gives its best figure, its cause and its record in runs/.

1. **The post-route estimate misses the extraction share** (design review
   T2, V1, W4). The spread of extracted less estimated arrival over the
   branches is 20.74 ps on the first arrangement, 18.76 ps on the second,
   9.37 and 15.85 ps on the drop's incremental and scratch tops, and
   9.82 ps on the reduced first arrangement, against 8 ps
   (runs/arrangement-a/flavors.md, runs/arrangement-b/flavors.md,
   runs/drop/flavors.md, runs/release-2.0.md). The fits rest on the four
   or five nets of the tree rule in each previous route, and they regress
   resistance on terms that can't change a wire's resistance. These
   spreads are those of the previous layout; `make estimate-check-a` and
   its twins were not run on the re-hardened partitions. There the
   estimate left the second arrangement's two clock groups about 20 ps
   apart after extraction, and the routed round (specification, Routed
   round) now measures that error on a route of the plan at full size, so
   the skew no longer rests on the estimate alone. The reduced
   configuration still does (known issue 22).
2. **Trunk capacitance on the reduced configuration.** The reduced first
   arrangement gives 177.55 fF against the baseline's 194.72 fF (91.2%,
   bar 85%) with one refinement round in the quiet CI run at commit
   64cf825 (runs/release-2.0.md). About half of the reduced trunk is
   outside what the tool places. Every full-size case meets the bar.
3. **Branches outside the balance band.** In the engine tests,
   `test_w1_crypto_wants` ends two crypto branches 1.99 ps from their
   targets at the fast corner against half the band's 1.93 ps without
   listing them, and `test_w1_below_floor_named` names a want below every
   floor but does not centre its error (about 8.0 ps slow and 0.2 ps
   fast). On mini_top the plan leaves u_hub and u_crypto1 6.58 ps off
   their targets with no unfixable line. On the full-size tops the arrival
   report lists 61 of 80 rows (second arrangement) and 26 of 72 (first)
   outside the 3.86 ps band, mostly measured errors of up to 8.6 ps against
   the plan after the applied round. The stretch's flavor choice covers
   only the farther group's start and its span buffers before the first
   merge, and enumerates at most 4,096 assignments. Flavors of one branch
   track each other across process less well than one flavor does, which
   the flat 5% derate does not model.
4. **Planner gaps.** The fit in place can only shorten a hoisted chain
   (design review T1), and its target raise never triggered on any
   problem run. On a small test case three of six pins ended outside the
   transition band and were listed as unfixable. Without a half-rate group
   there is no reserve, and the mux then drives the first long stretch
   itself (90 to 251 ps of transition on scratch cases).
5. **Listed unit test misses.** Nine engine tests written from the
   specification fail and stay registered under the label miss; `make
   unit` reports them and fails if one of them passes:
   `test_u1_trim_balance` (wants at 1.3 and 1.5 on the RVT list met only
   to 3.3 to 6.4 ps against half the band's 1.93 ps), `test_u1_trim_delay`
   (the returning trim of a pair puts its load one row over),
   `test_v3_shared_trim` (branches up to 3.7 ps from their targets on the
   RVT list), `test_v3_below_floor` (a want below the floor is listed but
   its error not centred on one branch), `test_reserve_small_rise_23`,
   `_30` and `_50` (9.48 to 9.81 ps planned against the test's 8 ps, which
   leaves out the derate share), `test_w1_crypto_wants` and
   `test_w1_below_floor_named` (item 3). One tool test is listed the same
   way in tests/tool/misses.tsv, with the failure it must keep giving:
   `test_routed_round` scales the half-rate group's trunk parasitics by
   1.4 and the main group's by 0.8 after the global route on mini_top. The
   plan lands at 36.88 ps on that route without the routed round and at
   22.61 ps with it (bar 24 ps), against the test's bound of 20.04 ps (the
   global-route plan's own 17.37 ps plus the model share), because the
   refitted plan leaves u_crypto0 and u_hub 6.94 ps off their targets,
   left by the balance. The test was written from the specification
   before the tool ran it, and its bound set after its first result; other
   factors (1.3 and 0.85, 1.6 and 0.7) pass, and were not taken.
6. **Setup on the second arrangement.** The tool's top meets the setup
   bar against the baseline (-176.37 ps against -447.54 ps at slow func on
   the re-hardened partitions, -133.08 against -425.66 ps before) but
   misses timing by itself. The path below was traced on the previous
   layout. Its worst cross-partition endpoints run
   from u_crypto0's half-rate outputs to the hub's crypto inputs over a
   top-level wire with no cell on it. On the worst one the clock reaches
   u_crypto0's pin at 453.54 ps and the hub's at 465.65 ps, so the capture
   is already the later, while the data takes 829 ps: 496 ps in the crypto
   engine's output arc into 83 fF at 539 ps of transition, and 333 ps of
   wire. The flow's setup repair at placement and at the global routes
   ends with RSZ-0062 and inserts no buffer on these nets, for a cause not
   traced. Arrivals moved within the skew bar could gain at most the
   3.44 ps left under 27 ps (runs/arrangement-b/setup-paths.md).
7. **Partition views carry scalar clock tree path arcs**, written at a
   stated clock transition (40 ps slow, 25 ps fast). The tool keeps each
   pin inside 40 plus or minus 10 ps, which bounds the error to about 2 ps,
   but the judge's latency can't follow a pin outside the band.
8. **Sign-off gaps.** The DRC deck runs on the windows that a trunk net
   of either top crosses and a seeded draw up to a fifth of the die, not
   on every window (about 11 CPU-hours a top). Stock rules of the deck are
   reported but not judged (design review T4). signoff's well item counts
   taps only among the masters that the top places, and the partitions
   use another tap master, so `make signoff-a-wells` (and `-b`, `-d`)
   stands in for it (signoff/pending). asap7 has no device-level LVS deck
   in signoff and no antenna rules. The partition Liberty files have no
   max_transition, so signoff's electrical check does not judge slew at
   partition clock pins, and the project's judge does. Release 2.0's
   sign-off results are in runs/release-2.0.md, and those of the present
   layout in runs/routed-round.md.
9. **Stale and failing checks.** `spread-a` stops in the release run
   ("rebuilt global route gives 483.18 ps at u_crypto0/clk, the tool
   measured 468.63"), because it rebuilds the global route without the
   case's estimate figures that the tool now times with. check-judge-bad's
   25 ps limit lies below the divider net's transition on every extracted
   top of the release run (41.98 to 42.12 ps on the tool's tops, 75.90 to
   86.87 ps on the baselines, runs/release-2.0.md), and the check passes
   on each.
10. **Hold and the lane constraints.** No cross-partition path of the
    tool's tops misses hold at full size. The lane inputs' min delay is
    one value for both corners, about 53 ps pessimistic at the slow one.
    Fast-corner hold inside the partitions ends 1.6 to 6.7 ps positive
    after extraction (1.6 ps on hub_b), below the 10 ps the flow repairs
    to. The fakeram7 macros have one Liberty view, used at both corners.
    On the partitions themselves only signoff's power, ir and lvs checks
    were run (runs/ir-drop.md).
11. **mini_top.** The small test design's skew rose from 8.6 to 13.0 ps
    (bar 24 ps) when the fanout split was added, and u_link0 is listed
    unfixable there by a ratio margin of 0.01.
12. **Model check cut down.** The pipeline model leaves out the receive
    input register at both ends. The copy with it passed 4 million states
    without error and was stopped at 10 minutes, so it is not a full check.
13. **CI time.** `.ci/run` took 1,110 s on a clean clone of aed2586 with
    nothing else running, 90 s inside the aim of 20 minutes, and 1,671 s at
    afd64a3 beside the full-size runs (runs/ci-time.md). The longest path
    is now the checks (1,070 s, of which the routed round's tool test and
    its bad twin take 442 s), with the reduced partitions and top flows
    (1,062 s) close behind, so a slower machine or a busy one misses the
    aim.
14. **Checks with known limits.** The judge's path groups are keyed on
    the test top's port names. `check-reset` does not check the reset
    pins' polarity, the clock edge or other uses of the first
    synchronizer stage. The reset hold exception rests on that structural
    check and no testbench assertion, since the simulations have no
    delays.
15. **Order of freezing.** The tool was run and tuned on the reduced first
    arrangement before that arrangement's baseline figures were committed,
    and the full arrangement's baseline was first judged after the tool's
    first full-size runs (runs/arrangement-a/README.md). Of the re-frozen
    baselines only seed 1 was committed before the tool's runs with
    flavors (runs/refreeze-flavors.md).
16. **Unrouted trunk nets and flavor swaps at full size.** A trunk net
    whose pins share one gcell gets no global route and is timed on its
    pins (the drop's incremental run), with no tool test of its own. No
    flavor swap has been chosen on a full-size case, so the swap path is
    covered only by the tool tests' written plans.
17. **The second arrangement's direct links.** A link controller's received
    payload leaves only through its crypto port, which moves a word per
    half-rate cycle, while the hub's link ports take a word every main
    cycle. Links 3 to 5 therefore send the hub their status words, and
    their crypto ports are tied off (tests/cases/chip_b/README.rst). A
    hub_b configuration of the hub's testbench was not built.
18. **Repeated code.** `duplicates` still lists the drop's
    crypto_engine.sv (a copy of the frozen one with the result stage, kept
    so that the first hardening stays frozen), the top testbenches'
    parameters, clocks and port wiring (about 25 runs of 6 to 57 lines),
    the three fakeram7 models and hub_b.sv's port list, the extension's
    argument checks, the closing lines of a full and an incremental run,
    the three case blocks of mk/results.mk, the generated calibration
    cases (28 pairs), six engine test set-ups against the Liberty
    generators of tests/cases/engine, and the wire walk of
    tcl/gresik/environment.tcl against flow/top/layer_rc.tcl (12 lines),
    since the flow's fit does not load the tool's package. The setup-path
    report opens its session with the judge's first seven lines
    (flow/judge/setup_paths.tcl against measure.tcl). The four workload benches of
    the IR-drop runs share their clock, reset and activity preamble (about
    20 lines each), not factored out, and the new
    reset tests of the block testbenches repeat their stimulus steps
    (`duplicates` lists 132 pairs in all).
19. **IR drop judged in part.** The limit is shared out as 2% of the
    supply for a partition's own grid and 3% for the top's (specification,
    Budgets, Supply drop). The full-size link controller, crypto engine and
    hub drop 0.60%, 0.50% and 0.72% on their own grids, and the first
    arrangement's baseline top 2.81% (19.70 mV at u_link0's pins), so a
    link cell sees at most 3.42% (runs/ir-drop.md). The tool's top fails
    the top's share (known issue 23). The second arrangement (no workload
    bench, and hub_b has no signoff configuration) and the netlist drop
    were not judged. The top puts
    about 2% of the supply between the links' pins and the crypto engines',
    and its effect on skew and hold is not derived, since the kit's
    Liberty files give no delay change per volt of supply.
20. **Reset crossings checked in part.** `check-crossing` finds no path
    from `rst_n` to a valid, data or phase output towards the other clock
    domain and bounds the registers that take each ready input, on every
    full-size and reduced partition (runs/crossing-check.md,
    runs/partitions.md). That the crypto engine's two registers on
    `out_ready` are the bits of one Gray-coded pointer rests on the RTL,
    since the synthesis renames them, and no simulation without delays can
    show a capture torn between registers. The hub testbench's engine model
    still clears `cry_valid` and `phase` at once at its reset, so only the
    top testbenches cover a result taken at an engine's reset. At a main
    reset the top scoreboard lets every earlier word on the line-to-engine
    stream be lost, which is looser than the documents.
21. **Clock pin sides of the reduced partitions.** The partition flow lets
    the pin placer choose the clock pin's edge, and the reduced crypto
    engine's moved from the top edge to the bottom when its RTL changed,
    which stopped the reduced first arrangement's floorplan until its
    arrangement table was turned to match (tests/cases/chip_a/README.rst).
    The full-size partitions kept their sides.
22. **The routed round's limits.** Each route runs the flow's steps after
    the tree, so the tree step took 32 minutes on the first arrangement and
    39 on the second (about 5 before), and 64 and 76 minutes on the drop's
    runs from scratch and incremental, made beside the drop's baseline
    routes and CI. The reduced
    configuration, and so CI's end-to-end run, does not use it, and
    `flow/top/trunk_route.tcl` runs only at full size; CI runs the round on
    mini_top's stand-in route alone (`test_routed_round`). The scratch copy
    is read from DEF with the change list, and the flow then starts from
    another order of instances and nets: the second arrangement's previous
    plan gave 31.93 ps on the tool's route and 28.01 ps through the same
    scripts from the tree step's database, and the applied plan 14.61 ps
    routed against 15.11 ps judged. The cause was not traced further. The
    route is seed 1's; the other seeds stayed within 0.15 ps of it on the
    tool's tops. Before this round the second arrangement missed the skew
    bar on the re-hardened partitions (28.02 to 28.15 ps, runs/rehardened.md).
23. **IR drop on the first arrangement's tool top.** signoff's ir check
    fails on it: 3.55% of the supply (24.9 mV on VDD) at the hold buffer
    hold1018 in a channel at (210.3, 161.7) um after the routed round, and
    3.56% at hold1024 on the same spot before, against the top's 3% share,
    where the baseline top drops 2.81% (runs/ir-drop.md). The cell is one
    that the flow's hold repair placed; why the grid is weak at that spot
    was not traced. The drop at that cell stays under the 5% bar, since no
    partition grid lies under it. Not mended.
