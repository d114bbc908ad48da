# CI time

`.ci/run` took 2,116 s on an idle machine at the release, against an aim
of 20 minutes. It was measured again in clean clones with an empty HOME
(`env -i HOME=... PATH=$PATH FLOW_HOME=$FLOW_HOME ./.ci/run`), before the
changes at commit 7e3ed0f and after them at commit 3218c72. The machine
was shared with full-size runs throughout, so every figure below is
loaded. The load averages given are the one-minute figure sampled each
minute of the run, the run itself included. Each recipe line was timed
through a wrapper shell (bash in place of sh) passed in MAKEFLAGS, and
ORFS gives each step's time in its flow log.

## Cause

The longest path of the old `make ci` ran the engine build, the reduced
partitions, the reset and constraint checks, both top flows and the
judge, then `branch-diff-a`, then the six planted faults one after the
other. The checks on sources ran beside the partitions and ended long
before them.

`branch-diff-a` was called without `GRESIK_ROUNDS=1`. The rounds are
hashed into the tree step, so that call built the tool's top a second
time with four rounds (tree step, repairs, route, extraction and four
judges) and reported the branch spread of that run, not of the judged
one:

```
# spread slow func late 18.34 ps (from -39.65 to -21.31)    old CI, four-round run
# spread slow func late 8.56 ps (from -34.61 to -26.05)     judged one-round run
```

Four of the six planted faults (rows 1, 2, 5 and 6) read sources alone,
but waited for the whole flow. Two further items cost a little on the
path: the engine build, which the partitions do not need, and the reset
and constraint checks, which ran before the top flows instead of beside
them.

Within the flow, detailed routing dominates. In the partitions it is 54
to 65% of each ORFS run, and the baseline's route is two thirds of the
top stage. The baseline's detailed route takes 35 to 40 CPU-minutes on
the reduced top, whose router indexes about 1.57 million V1 shapes.

| ORFS stage (run B3) | link_ctrl | crypto_engine | hub |
|---|---|---|---|
| synthesis | 18 s (4%) | 18 s (2%) | 16 s (2%) |
| floorplan | 41 s (8%) | 42 s (6%) | 41 s (6%) |
| placement | 75 s (15%) | 89 s (12%) | 75 s (12%) |
| clock tree | 14 s (3%) | 18 s (2%) | 15 s (2%) |
| global route and repair | 49 s (10%) | 86 s (12%) | 48 s (7%) |
| detailed route | 279 s (54%) | 448 s (61%) | 426 s (65%) |
| fill, report and GDS | 38 s (7%) | 34 s (5%) | 31 s (5%) |
| total | 514 s | 735 s | 652 s |

| top stage (runs B3 and A4) | before | after |
|---|---|---|
| floorplan and placement | 64 s | 74 s |
| baseline tree step | 124 s | 135 s |
| baseline repairs | 20 s | 24 s |
| baseline route | 501 s (4 threads) | 389 s (6 threads) |
| baseline extraction and judge | 27 s | 17 s |
| tool's flow, tree step to judge | 342 s, beside the baseline | 321 s, beside the baseline |

## Fix

| commit | change |
|---|---|
| ef30a30 | planted faults split by what their check reads (`mutants.py run --stage sources` or `--stage flow`, a check with `CONFIG=` reads the flow); a copy gets links to build/full and build/reduced only when its check reads the flow; unit tests in a planted-fault run stop at the first failure |
| e5205a1 | the slow and fast views sessions of a partition run side by side |
| 8260b96 | `ROUTE_THREADS` read when the route recipe runs, so that a target-specific thread count reaches route.tcl |
| 0fbaf03 | checks on sources and their planted faults as one group beside the flow; reset and constraint checks beside the top flows; four judges a top at once; reduced tops routed on 6 threads; stage times in build/ci-times.txt |
| f4d9db2 | `GRESIK_ROUNDS=1` in every reduced step and in the flow's planted faults |
| b7db674 | partitions start with the engine build |
| 37d907d | check-sdc and check-sdc-bad write their constraints to files of their own (see below) |
| 3218c72 | `branch-diff-a` made in the same call as the judge |

The reduced results did not change. Every ORFS step of the three
partitions wrote the same database (the flow log's sha1 column), the
views are byte-identical, and both routed tops, on 4 threads before and
6 after, are byte-identical databases with identical judged figures. The
full-size stamp of the hub was checked on a copy in the CI worktree's
build folder: `make CONFIG=full build/full/partitions/hub/flow.stamp`
left it byte-identical and kept its date, and with one blank line added
to flow/partition/pdn.tcl the same call rewrote it.

## Before and after

B3 ran commit 7e3ed0f with the errors of `check-judge-bad` and of the
`check-sdc` step ignored in its copy of mk/ci.mk, so that every stage ran
(see below). A4 stopped at `check-judge-bad` for the same reason, and its
last stage (`mutants-flow`, 37 s) was run by hand in the same checkout
right after.

| stage | B3, commit 7e3ed0f | A4, commit 3218c72 |
|---|---|---|
| engine build | 26 s, on the path | 25 s, beside the partitions |
| checks on sources | 438 s, beside the flow | 377 s with the faults on sources, beside the flow |
| reduced partitions | 779 s | 633 s |
| reset and constraint checks | 30 s | inside the top stage |
| top flows and judge | 738 s | 640 s, `branch-diff-a` included |
| `check-judge-bad` | 8 s | 6 s |
| `branch-diff-a` | 371 s, the tool's flow again | inside the top stage |
| planted faults after the flow | 249 s, six rows | 37 s, rows 3 and 4 |
| total | 2,204 s | 1,316 s |
| load average, mean (range) | 21 (11 to 32) | 18 (12 to 26) |

The load differed between the runs, and the commits after the fix took
1,316 to 1,739 s (A2 to A4 below), so the difference is not all due to
the changes. The stages taken off the path in B3 add up to about 640 s (the
engine build, the reset and constraint checks, the tool's second flow and
the four faults on sources), or 29% of that run.

| run | commit | total | load average, mean |
|---|---|---|---|
| B1 | 7e3ed0f | stopped at `check-judge-bad` after 2,127 s; its six faults took 411 s after | 24 |
| B2 | 7e3ed0f | stopped after 646 s by the check-sdc race | 26 |
| B3 | 7e3ed0f | 2,204 s | 21 |
| A1 | 0fbaf03 | stopped at `check-judge-bad` after 2,812 s, the tool's flow built again in `branch-diff-a` | 20 |
| A2 | f4d9db2 | 1,519 s and 45 s of flow faults | 19 |
| A3 | 37d907d | 1,702 s and 37 s of flow faults | 30 |
| A4 | 3218c72 | 1,279 s and 37 s of flow faults | 18 |

In A4 the checks on sources ended 877 s before the flow's last stage, so
new tool tests and testbenches in that group add no wall time until they
use that margin, but they do load the machine while the partitions run.

## Failed or unchecked

`check-judge-bad` fails at commit 7e3ed0f, before and after these
changes, with "the slew at u_clk_half/A was not counted on the trunk".
The reduced crypto engine has had 3,933 cells instead of 3,903 since
commit 330347d changed its RTL, and the reduced baseline's divider
output now carries about 79 ps at the slow corner (run B1's database,
with the judge's corner setup), under the bad input's 100 ps limit. A
limit of 60, 70 or 75 ps makes the judge stop with STA-0100 on a port in
the electrical report (measure.tcl line 184). This was not fixed here. Planted fault 4, whose check is `check-judge-bad`,
counts as caught in these runs only because that check fails anyway.

Run B2 failed `check-sdc` with the lane delays of check-sdc-bad's summary
case ("lane delays outside their bounds is '112'"). Both wrote and read
back build/reduced/chip_a/check_sdc_func.sdc, and the old sequence ran
them side by side through the inherited job server. Three runs of the
pair at -j 2 afterwards passed, so the race was not reproduced on demand.

A make call that reaches a top judged by an earlier call runs three of
its four judges again, because the judge's stamp and its four outputs all
come from pattern rules. CI avoids the second call. `make results` and hand runs
still pay for it, which was not changed here.

The idle-machine time after the changes was not measured. Engine builds
in the copies of the planted faults were not shared, and fault 6 is
caught only by test_balance_step_rounding, the 67th of 74 unit tests, so
its row still runs most of the unit tests.

## Second release, on the rebuilt machine

`.ci/run` passed on a clean clone of commit 799e979 with an empty HOME
(ci1) in 8,071 s, beside the full-size partitions and five other runs
(load average 25 to 50): engine 134 s, partitions 2,435 s. A clean clone
of commit b24b1fa (ci4, the flow and tool of the landing, before the test
change below) ran beside the full-size routes:

| stage | ci1, 799e979 (s) | ci4, b24b1fa (s) |
|---|---|---|
| engine | 134 | 123 |
| partitions | 2,435 | 1,185 |
| top | | 1,758 |
| judge-bad | | 124 |
| mutants-flow | 321 | 288 |
| checks (unit tests, sources' planted faults) | | over 4,000, not finished when this was written |
| total | 8,071 | not finished |

The checks became the longest path. `make unit` took 3,747 s of ctest
time at three jobs in ci4, of which 2,162 s was one bad twin,
test_reserve_range_short_bad, which asked the one-stage reserve for a
magnitude beyond the largest range reserve, so that the planner balanced
a pad chain of some 400 ps. The planted faults of the sources run the unit
suite again in a copy, that test included. The twin now keeps the
one-stage reserve's own magnitude (45 s, still failing as it must;
commit 9c2367e). The other new tests take 60 to 200 s each under load
(the small-rise tests and their twins plan the reduced first
arrangement's problem). No run on an idle machine was made after the
change, so the 20-minute aim is not shown to hold.

## Checks and planted faults off the path

The checks were measured again on a clean clone of commit eb5d992 with an
empty HOME (run C1), beside the full-size runs. The unit suite's main
phase took 4,055 s at three jobs. The sources' planted faults took
8,322 s inside the checks stage, because each of their three checks and
five rows copied the tree, built the engine from nothing and ran
`make unit` (or `make unit tool-tests`), the listed misses included, to
catch a fault that one test finds in under two minutes. Much of the unit
suite's time was spent planning the same problem more than once: the twelve
processes of test_plan planned one small problem, and the bad twins of
the small-rise, shortening, range and pad floor tests planned exactly the
problem of their own test.

| commit | change |
|---|---|
| fb9a8ed | each stage of planted faults keeps one copy of the tree under build/mutants, whose engine is built once, so a fault rebuilds only the object it changes; each engine row names the unit test that catches it (`make unit-select`), found by running the suite with the fault planted |
| df2c127 | a plan that several tests or a test and its bad twin check unchanged is planned once per test build and read back from its file (`shared_plan_of` in engine/tests/plan_records.h); the first process checks that the file reads back as written |
| 924b8bb | the two copies are built at the start beside the partitions, the engine build and the unit tests take 6 jobs, and `check-judge-bad`, `check-trunk-bad` and `estimate-check-bad` run in the top call as soon as their judged runs exist |

The engine tests gave the same output as before, line numbers aside, and
the same seven listed misses failed. Run side by side at two jobs each,
the old suite took 2,460 CPU seconds and the new one 1,397. The planted
faults are caught by the named tests:

```
mutant 1: first failure: 1/2 Test #13: test_r2_insertion_vs_sta .........***Failed    0.16 sec
mutant 10: first failure: 1/1 Test #85: test_incremental_pins_once .......***Failed   29.15 sec
mutant 11: first failure: 1/1 Test #63: test_pad_hoist_small_saving ......***Failed   81.71 sec
```

Run C2 is a clean clone of commit 924b8bb with an empty HOME, started 39
minutes before C1 ended. Times are in seconds. The load averages are the
one-minute figure sampled each minute of the run.

| stage | C1, eb5d992 | C2, 924b8bb |
|---|---|---|
| engine build | 331 | 191 |
| copy for the flow's planted faults | | 250, beside the partitions |
| sources' planted faults | 8,322, inside the checks | 595, beside the partitions |
| checks | 8,347, failed | 2,348 |
| unit tests, main phase | 4,055 at 3 jobs | 1,674 at 6 jobs |
| tool tests, then their bad inputs | 1,990, then 1,106 | 1,285, then 997 |
| partitions | 3,290 | 2,128 |
| top | 4,534, stopped | 3,474, bad inputs of the judge, trunk check and estimate included |
| bad inputs after the top | not reached | none |
| flow's planted faults | not reached | 97 |
| total | 8,678, failed | 5,699, passed |
| load average, mean (range) | 31 (11 to 48) | 23 (9 to 37) |

C1 failed in two places. `sim-chip_b-bad-caught` failed because the fault run
hit the testbench's 120 s time-out before it printed its FAIL line, and
the baseline's tree step was ended by SIGTERM after 78 minutes in the
tree builder's buffer characterization. The run's own scripts send no
such signal, and the sender was not found.

## What sets the time now

In C2 the checks ended at 2,539 s, 3,160 s before the flow, so the path
is the partitions, the top and the flow's planted faults. The baseline's
tree step took 2,308 s of the top stage, against 124 and 135 s in runs
B3 and A4. Commit eb5d992 lists the four flavors of BUFx24 and the
sixteen flavored delay cells for the stock tree builder, and its log
stops for most of that time at the characterization:

```
[INFO CTS-0049] Characterization buffer is BUFx24_ASAP7_75t_L.
```

The tool's tree step took 320 s. Detailed routing took 671 s on the
baseline and 331 s on the tool's top, and 11 to 20 minutes of each
partition's ORFS run (49 to 60%). Metrics reports are off in the reduced
partitions. No stage log of the three holds a "Report metrics" line, and
the final report stage took 32 to 51 s.

## Failed or unchecked

No run was made on an idle machine, so the 20-minute aim is not shown to
hold. It can't hold while the baseline's tree step takes half an hour.
The stock tree builder's cell list belongs to the flow and was not
changed here.

The tool tests still run one after the other (mk/tests.mk), 2,282 s with
their bad inputs in C2, and the top testbenches keep their 120 s time-out
under load. Neither was changed here.

The route threads set for CI (6) reach every stage made as a prerequisite
of a route, so the tree step, repairs and global route also ran with
`-threads 6`, as they did before these changes. The job counts were
chosen for 15 cores and not tuned.

A plan field that the plan file does not hold would not reach the tests
that read shared plans. The read-back check catches a field that is
written but read wrongly, not one that is never written.

## After the flavors and the previous-route estimate landed

`.ci/run` passed on a clean clone of commit 21bfe15 with an empty HOME in
2,225 s, beside full-size detailed routes and tree steps of the three
cases (load not sampled). The baseline's tree step had its delay cells cut
back to the four RVT ones before this run.

| stage | seconds |
|---|---|
| engine | 109 |
| flow fault copy | 160 |
| sources' planted faults | 333 |
| partitions | 935 |
| checks | 1,121 |
| top | 1,203 |
| flow's planted faults | 87 |
| total | 2,225 |

An earlier clone of 872b0d7 failed its sources' planted faults on row 6,
whose line had been rewritten in the balance program. Row 6 now plants
the same deletion on the line that replaced it, and
test_balance_step_rounding catches it there as before. The 20-minute aim
is still not shown, since no run was made on a quiet machine.

A clean clone of commit efda028 (the timing jobs' change for unrouted
trunk nets and the shared low-ratio test helpers on top) passed in
2,284 s, also beside full-size runs: engine 153 s, flow fault copy 222 s,
sources' planted faults 451 s, partitions 1,096 s, checks 1,235 s, top
1,116 s, flow's planted faults 71 s.

## Quiet machine, release 2.0

`.ci/run` passed on a clean clone of commit 64cf825 with an empty HOME
(`env -i HOME=<empty folder> PATH=$PATH FLOW_HOME=$FLOW_HOME ./.ci/run`)
in 1,891 s, with nothing else running on the machine. The one-minute load
average, sampled each minute, was 9.3 on the mean and 15.4 at most, the
run itself included. Commit e8b59f4, the release commit, differs from it
only in mk/results.mk, which CI does not read.

| stage | seconds |
|---|---|
| engine | 93 |
| flow fault copy | 142 |
| sources' planted faults | 316 |
| partitions | 904 |
| checks | 1,114 |
| top | 917 |
| flow's planted faults | 70 |
| total | 1,891 |

The longest path is the partitions, the top and the flow's planted faults
(904, 917 and 70 s). The checks ended beside the top. In the partitions,
ORFS's detailed route on four cores took 279 s (link controller), 471 s
(crypto engine) and 457 s (hub), and each of the 19 other steps took 13
to 30 s, of which most is start-up (tap cells and fill took 13 to 15 s
each). In the top stage, the baseline's detailed route on six threads
took 473 s and the tool's 221 s, beside each other, and the tree steps
141 and 166 s. The run is 31.5 minutes against the aim of 20, and no
change was made to the path at this release.

## After the test block mends

`.ci/run` on a clean clone of e88c2a7 with an empty HOME, with no other run
on the machine, passed in 1,184 s (build/ci-times.txt):

    engine 50 s
    mutants-flow-tree 76 s
    mutants-sources 182 s
    partitions 511 s
    checks 693 s
    top 627 s
    mutants-flow 45 s
    ci: 1184 s

At cc19a08, with three full-size detailed routes and sign-off runs
beside it, the same run took 1,676 s. Two earlier runs on that day failed
and were mended before cc19a08: the reduced first arrangement's floorplan
refused u_crypto0 in FS once the re-hardened reduced crypto engine had its
clock pin on the bottom edge, and then calibration-bad and check-top-bad
failed on arrangements written for the old side.

## With the routed round's tool test

`.ci/run` on a clean clone of afd64a3 with an empty HOME passed in
1,671 s, with the netlist drop's full-size routes and sign-off runs beside
it (build/ci-times.txt):

    engine 85 s
    mutants-flow-tree 120 s
    mutants-sources 268 s
    partitions 770 s
    checks 1437 s
    top 857 s
    mutants-flow 44 s
    ci: 1671 s

The checks now hold test_routed_round (281 s, a listed miss) and its bad
twin (309 s), three runs of the tool on mini_top each, and ended beside
the top. No run was made on a quiet machine. An earlier clone of 7f87430
ran the routed round in the reduced tool flow too, because the
full configuration's make exported its switch to CI's reduced makes; it
was stopped before its end with 1 GB of memory left beside three
full-size routes, and afd64a3 sets the switch from the configuration alone.

At aed2586 (the routed round's code in one procedure; no other change to
what CI runs), a clean clone with an empty HOME and nothing else running
on the machine passed in 1,110 s:

    engine 40 s
    mutants-flow-tree 60 s
    mutants-sources 151 s
    partitions 435 s
    top 627 s
    mutants-flow 41 s
    checks 1070 s
    ci: 1110 s

The checks are now the longest path (engine, then checks: 1,110 s), 90 s
inside the aim of 20 minutes; test_routed_round took 212 s and its bad
twin 230 s of them.
