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
and the partitions' reset synchronizers beside them, judges the baseline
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
| `make signoff-a`, `signoff-a-drc-compare`, `signoff-a-lvs` | signoff on a routed top (`SIGNOFF_FLOW=gresik` or `baseline`), the DRC deck on one set of windows for both tops compared per rule and per via and per mm of each top's own clock network, and lvs, antenna and grid |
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

The second release is under way and release 2.0 has not been made. The
tool now takes the four threshold flavors (SLVT, LVT, RVT and SRAM) of its
12 cells as its first means of low-ratio delay, times its rounds with
estimate figures fitted on each case's own previous route (the baseline's
seed 1), and lists every branch outside the balance band with its cause.
The baselines were frozen again with the four flavors of BUFx24, and every
partition, placed top and baseline was built again on this machine from
empty (runs/refreeze-flavors.md). Each top was judged one corner and mode
per fresh OpenROAD process after routing and OpenRCX extraction, with the
5% derate. The main period is 675 ps in every case, so the skew bar is
27 ps.

| bar | first arrangement, a1cc808 | second arrangement, a1cc808 | netlist drop, incremental, 8835e95 |
|---|---|---|---|
| 1. skew, worst corner, mode and side | 25.16 ps (baseline 374.45) | 23.56 ps (baseline 285.66) | 18.10 ps (baseline 398.25) |
| 2. cross-partition hold violations | 0 (baseline 3 slow, 1 fast) | 0 (baseline 0) | 0 (baseline 0 slow, 1 fast) |
| 2. cross-partition setup WNS, slow func | +29.50 ps (baseline mean -325.58, noise 0.48) | -133.08 ps (baseline mean -425.66, noise 0.08) | +7.58 ps (baseline mean -350.56) |
| 3. trunk violations, placement legal, router DRC | 0, yes, 0 | 0, yes, 0 | 0, yes, 0 |
| 3. total cell area | 99.33% | 99.56% | 99.25% |
| 4. trunk capacitance, slow corner | 226.97 fF, 77.1% (baseline 294.24) | 266.77 fF, 76.7% (baseline 347.74) | 225.55 fF, 76.6% (baseline 294.56) |

Every case meets the four bars on seed 1 of the tool, judged by
compare.tcl against its re-frozen baseline's three seeds (0 of 17 items
missed in each; runs/arrangement-a/flavors.md, runs/arrangement-b/flavors.md,
runs/drop/flavors.md). The drop's tool run from scratch meets them too
(25.63 ps, 229.84 fF, 78.0%). The second arrangement's trunk carries no
wire trim: four SRAM-threshold cells on the main group's stretch and SLVT
pads meet the nearer group's low-ratio wants. The drop's incremental run
keeps every change-list line of the main group byte for byte and chose no
flavor swap, since the crypto engines' rise needs less delay. Both
arrangements and the drop's scratch run were made at a1cc808, and the
tool's tree step at 8835e95 planned the same trunks again (the second
arrangement's top was routed and judged again there with identical
figures).

| item | state |
|---|---|
| engine, Tcl layer, change list, ECO journal, arrival report | built, version 2.0 in the build and the Tcl package; 133 unit tests under ctest with their bad twins, nine of them listed misses (known issue 17), and 17 tool tests, each run again on a bad input that must fail |
| threshold flavors | the 48 cells of flow/top/cells.tcl are balance elements; the farther group's stretch takes slower flavors where the nearer group wants a low ratio, each choice checked for transition with its own tables; plan file version 3 lists each cell's flavor and the trunk's leakage per corner (368.7 nW at the fast corner on the second arrangement) |
| trunk rule | double spacing at minimum width; a width outside the clock layer's width table is refused with GCTS-8 (test_w2_trunk_width) |
| post-route estimate | `make estimate-fit-route` fits each case's figures on its baseline seed 1 and refuses the tool's routes; the test tops' flow uses them and stops without them; the check misses the 8 ps share on every case (9.37 to 20.74 ps, known issue 2) |
| incremental mode | flavor swap in place first, with dont-touch cleared and set again on every swapped cell (test_w5_swap_replay, test_w5_swap_fail_after); on the full-size drop every bar is met, with no swap chosen |
| partitions at full size with checked views | link_ctrl 8,314 cells, crypto_engine 17,647, hub 11,115, hub_b 14,245, the drop 17,740, each closed at both corners (runs/partitions.md), built again on this machine with the same figures |
| link protocol model check | `make model` passes (73,668 and 877,586 states) |
| reduced configuration in CI, end to end | `.ci/run` passed on a clean clone of commit efda028 in 2,284 s beside full-size runs (runs/ci-time.md); the 20-minute aim is not shown on a quiet machine (known issue 13) |
| release 2.0 | not made: the tool's seeds 2 and 3, the release run from a clean checkout and the second release's full-size sign-off are open |

## Known issues

Each item gives its best figure and cause. The records are in runs/.

1. **Trunk capacitance on the reduced configuration.** The bar is met at
   full size on the first arrangement, but the reduced first arrangement
   gives 182.07 fF against the baseline's 194.72 fF in CI at commit
   d016e8e (93.5%, bar 85%), with one refinement round and 23.79 ps of
   skew (12.38 ps and 175.43 fF at commit 4f3de01). The narrower trunk
   rule cost 14.5 fF there and saved 8.7 fF at full size, which was not
   traced (runs/chip_a_rule.md). About half of the reduced trunk is
   outside what the tool places.
2. **Global-route against extracted arrivals (design review T2, V1, W4).**
   The estimate's figures are now fitted on each case's previous route,
   the baseline's seed 1 of the same placed database, over every net with
   wire on M6 and M7 (runs/estimate/previous-route-a.md, -b.md). On the
   first arrangement the spread of extracted less estimated arrival is
   20.74 ps against the 8 ps share (every branch 40 to 60 ps earlier after
   extraction than estimated, runs/arrangement-a/flavors.md). The fits rest
   on four or five nets of the tree rule, which alone set the trunk's own
   figures, and on the reduced first arrangement the same procedure left
   8.10 ps (a development build, with no run record). On the second arrangement it is 18.76 ps (every branch 30 to
   49 ps earlier than estimated, runs/arrangement-b/flavors.md), and on the
   netlist drop 9.37 ps (incremental) and 15.85 ps (from scratch). The
   scratch detailed-route round that the architecture names as the next
   means was not built.
   Both arrangements meet the skew bar because the error is mostly common
   to every branch.
3. **Low-ratio delay and the reserve.** Flavors now meet the second
   arrangement's nearer-group wants with no wire trim. In the engine tests,
   `test_w1_crypto_wants` still ends two crypto branches 1.99 ps from their
   targets at the fast corner against half the band's 1.93 ps, without
   listing them, and `test_w1_below_floor_named` names a want below every
   floor but no longer centres its error (about 8.0 ps slow and 0.2 ps
   fast). The stretch's flavor choice covers only the farther group's start
   and its span buffers before the first merge, and enumerates at most
   4,096 assignments. Flavors of one branch track each other across
   process less well than one flavor does, which the flat 5% derate does
   not model. The one-stage reserve is the default, and every first plan
   reports the rises it takes back within the band; a range asked for with
   `-reserve_ratio` is sized and checked (GCTS-10). On the full-size tops
   the arrival report lists 61 of 80 rows (second arrangement) and 26 of
   72 (first) outside the 3.86 ps band, mostly measured errors of up to
   8.6 ps against the plan after the applied round.
4. **Planner gaps.** The fit in place can only shorten a hoisted chain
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
5. **The baseline is weak.** The stock tree builder balances each clock
   net alone, so the half-rate group arrives hundreds of ps after the main
   one even with the best stock settings found (runs/arrangement-a/README.md),
   and its hold fix takes 2,701 buffers, against 819 in the tool's flow.
   Hold repair may add up to 40% of the cells in both flows. The stock
   tree builder clones the buffer after the divider, and the baseline's
   tree step runs `repair_design` to bring the divider's output under the
   slew limit (runs/arrangement-a/hold.md).
6. **Hold left after the repair at the global routes.** Both flows repair
   hold again at the global routes' parasitics with 25 ps of margin at the
   slow corner and 10 ps at the fast one, margins taken from the reduced
   tops. At full size no path of the tool's tops misses hold in any case.
   The first arrangement's baseline keeps one cross-partition miss at the
   fast corner (-3.60 ps), and the drop's baseline two at slow and one at
   fast (-7.36 ps worst), all met at the global routes' estimate. The
   second arrangement's baseline misses the removal check of the divider's
   asynchronous set at the slow corner (-11.40 ps), a root-segment path that
   the repair does not touch. The lane inputs' min delay is one value for
   both corners, about 53 ps pessimistic at the slow one.
7. **Partition views carry scalar clock tree path arcs.** They are written
   at a stated clock transition (40 ps slow, 25 ps fast). The tool keeps
   each pin inside 40 plus or minus 10 ps, which bounds the error to about
   2 ps, but the judge's latency can't follow a pin outside the band.
8. **Sign-off gaps.** The top flow writes no GDS, so `signoff-a-drc`
   streams one. The DRC deck ran on 146 of the die's 729 windows (every
   window that a trunk net of either top crosses, and a seeded draw up to
   a fifth), the same windows for both tops, and the comparison went by
   marker counts per rule. It now also counts the markers on each top's own
   clock network per via and per mm of its wire, and a judged rule fails on
   any excess there too, but it has not yet been run on two routed tops
   (item 19). signoff's own DRC draws its windows from each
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
9. **Cell counts.** The link controller came to 8,314 cells against an
   estimate of 14,000, and the reduced crypto engine to 3,903 against
   2,000. As placed, the first arrangement holds 115,617 cells against an
   estimate of about 139,000 and the second 118,052 against about 149,000.
   None was padded nor cut.
10. **Partitions.** Fast-corner hold ends 1.6 to 9.6 ps positive after
    extraction (1.6 ps on hub_b), below the 10 ps the flow repairs to. The fakeram7 macros
    have one Liberty view, used at both corners. No sign-off run was made
    on the partitions themselves.
11. **mini_top.** The small test design's skew rose from 8.6 to 13.0 ps
    (bar 24 ps) when the fanout split was added, and u_link0 is listed
    unfixable there by a ratio margin of 0.01.
12. **Model check cut down.** The pipeline model leaves out the receive
    input register at both ends. The copy with it passed 4 million states
    without error and was stopped at 10 minutes, so it is not a full check.
13. **CI time.** `.ci/run` passed on a clean clone of commit efda028 in
    2,284 s (21bfe15 in 2,225 s) beside full-size routes (runs/ci-time.md), against the aim of
    20 minutes. The planted faults now rebuild only the changed object and
    run the test that catches each, and shared plans halved the unit
    suite's CPU time. The flow is the longest path (partitions 935 s, top
    1,203 s). No run on an idle machine was made.
14. **Order of freezing.** The full-size partitions' sources and settings
    were committed before the tool's first full-size run, but the tool was
    run and tuned on the reduced first arrangement before that
    arrangement's baseline figures were committed to runs/. The full
    arrangement's baseline was judged after the tool's first full-size
    runs, and frozen again at this release after the constraints were
    fixed (every port delay had been 0), after the tool had been tuned on
    the earlier baseline. The baseline flow itself was not changed by the
    tool's results.
15. **Checks with known limits.** The judge's path groups are keyed on
    the test top's port names. `check-reset` does not check the reset
    pins' polarity, the clock edge or other uses of the first
    synchronizer stage. The reset hold exception rests on that structural
    check and no testbench assertion, since the simulations have no
    delays.
16. **check-judge-bad's limit is not measured at full size.** The check
    judges seed 1 of the baseline (or of `JUDGE_BAD_FLOW`) under a 25 ps
    slew limit and requires a pin of the divider's output net on the trunk.
    The limit lies below the net's transition on the reduced tool top
    (40.99 ps), on the reduced baseline (over 100 ps in CI at commit
    d016e8e) and on the full first arrangement's baseline after its tree
    step's repair (36 ps, recorded at placement parasitics). The full-size
    figures after extraction were not available, the reduced baseline was
    not judged again, and the check was run on the reduced tool top only
    (runs/arrangement-a/judge.md). The judge now finds a port's net through
    its database terminal, so a limit that port nets break no longer stops
    it (STA-0100).
17. **Listed unit test misses.** Nine engine tests written from the
    specification fail and stay registered under the label miss; `make
    unit` reports them and fails if one of them passes.
    `test_u1_trim_balance` (wants at 1.3 and 1.5 on the RVT list met only
    to 3.3 to 6.4 ps against half the band's 1.93 ps), `test_u1_trim_delay`
    (the returning trim of a pair puts its load one row over),
    `test_v3_shared_trim` (branches end up to 3.7 ps from their targets on
    the RVT list), `test_v3_below_floor` (a want below the floor is listed
    but its error not centred on one branch), `test_reserve_small_rise_23`,
    `_30` and `_50` (9.48 to 9.81 ps planned against the test's 8 ps, which
    leaves out the derate share), and of the flavor tests
    `test_w1_crypto_wants` and `test_w1_below_floor_named` (known issue 3).
    `test_w1_ratio_13`, `_15`, `test_w1_sram_span` and
    `test_w1_plan_flavors` pass. None of the seven earlier misses passes
    with flavors, because they use the RVT list.
18. **The second arrangement's direct links.** A link controller's received
    payload leaves only through its crypto port, which moves a word per
    half-rate cycle, and the hub's link ports take a word on every main
    cycle. Links 3 to 5 therefore send the hub their status words, and
    their crypto ports are tied off, so their lane payload is not forwarded
    (tests/cases/chip_b/README.rst). A hub_b configuration of the hub's
    testbench was not built, because that testbench fixes the port counts.
19. **Second release's sign-off at full size.** lvs, grid and the well
    check were run on the rebuilt first arrangement's baseline and tool
    tops and on the second arrangement's fourth attempt: grid passed on
    all three, lvs is open on signoff's well item alone (it counts taps
    among the top's own masters, signoff/pending), and no n-well with
    logic lacks a tap (2,726 and 2,738 n-wells). The DRC comparison per
    rule and per via and per mm of each top's own clock network (design
    review U4) was not run on a full-size top of the second release, nor
    was any sign-off item on the netlist drop's tops or the second
    arrangement's baseline. Its bad input runs in CI. `make results`
    routes and judges the tool's seeds 2 and 3 for every tool flow, checked
    with `make -n` only. The release run from a clean checkout has not been
    made.
20. **Order of runs on the second arrangement.** The tool's tree step on
    chip_b was started once by mistake before its baseline record landed,
    and stopped within a minute, before any result; its folder was deleted
    unread (runs/arrangement-b/README.md).
21. **Repeated code.** The drop's crypto_engine.sv is a whole copy of the
    frozen one with the result stage added, kept apart so that the first
    hardening's sources stay frozen. The incremental mode now writes and
    replays its change-list lines through changes.tcl's procs and plans its
    rounds through the refinement loop of a full run, both tree step
    scripts take their settings from flow/top/gresik_settings.tcl, and the
    two top testbenches include one scoreboard, one set of clock and reset
    checks and one command stream from tests/cases/chip_a/tb. The change
    lists, deltas and DEFs of the tool tests and the tool's change list on
    the reduced first arrangement came out byte-identical to those of the
    files before, with which the full-size runs above were made. The
    `duplicates` tool still lists the following, which
    were left. The top testbenches keep their own parameters, clocks, port
    wiring and run sequence (about 25 runs of 6 to 57 lines), because these
    differ in the counts and names of the partitions and in chip_b's direct
    links. The chip_a and chip_b top RTL are each frozen with their placed
    tops. The three fakeram7 models must each carry their macro's name, and
    hub_b.sv repeats the hub's port list to fix its port counts. The
    extension's Tcl commands each check their arguments in the usual few
    lines. A full and an incremental run end with the same seven lines
    except for what they apply (the change list or the delta), and the
    three case blocks of mk/results.mk differ in their targets. Of the
    second release's additions, `duplicates --change --base 799e979` lists
    35 pairs: 28 between the generated calibration cases' params.mk and
    arrangement tables (written by one generator, kept as files so that
    each case is built like any other), 6 between engine test files and
    the Liberty generators of tests/cases/engine (a few lines of problem
    set-up each), and the wire walk of tcl/gresik/environment.tcl against
    flow/top/layer_rc.tcl (12 lines), left because the flow's fit does not
    load the tool's package.
22. **Runs not repeated with flavors.** The tool's seeds 2 and 3 were not
    routed on either arrangement, and no sign-off item or DRC comparison
    was made on the tops of this tool. The capacitance by part was made for
    the second arrangement only (runs/arrangement-b/flavors.md); each case
    has its trunk picture in runs/. The calibration
    target rewrites each top's wall time when it is made again with nothing
    to do, so the recorded build times of the calibration tops are in
    doc/test_blocks.rst only.
23. **Unrouted trunk nets and flavor swaps at full size.** The drop's
    incremental run at commit a1cc808 stopped in its first timing job,
    because the net from the divider's buffer to the first reserve cell has
    its pins in one gcell and gets no global route, so no estimated
    parasitics. Commit 8835e95 times such a net on its pins, and the run
    then met every bar; that excusal has no tool test of its own. No flavor
    swap has been chosen by the engine on a full-size case, so the swap
    path is covered at full size only by the tool tests' written plans.
24. **Re-freeze and breakdown order.** Only seed 1 of each baseline was
    committed before the tool's runs with flavors (seeds 2 and 3 followed,
    runs/refreeze-flavors.md), and each plan's margin takes seed 1's trunk
    capacitance. The stock tree builder keeps the RVT
    delay cells, because every one it inserts is removed after the tree
    and its characterization with the sixteen flavored ones ran over
    25 minutes. The capacitance by part of the fourth RVT attempt and of
    the RVT baseline was not made: their routes were given up when one was
    stopped by the out-of-memory killer beside the new baselines.
25. **User guide's worked example.** It was made at commit 3709a13 with
    the calibration figures (`-estimate flow/top/estimate.tsv`) and was
    not run again with the case's own figures
    (flow/top/estimate_chip_a_reduced.tsv), so its comparison against the
    flow's change list no longer holds as written.
