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
top, then hardens the reduced configuration of the partitions, places the
reduced first arrangement, runs the baseline and the tool through repair,
routing, extraction and the judge, checks the constraints of both modes,
and plants the faults listed in tests/mutants/table.tsv. Every check that
is expected to fail on a bad input is run and must fail.

| target | what it does |
|---|---|
| `make engine` | engine library, command-line driver and Tcl extension in build/engine |
| `make unit` | engine unit tests under ctest |
| `make tool-tests`, `make tcl-bad`, `make tcl-smoke` | the Tcl layer on the small design tests/cases/mini_top |
| `make sim-link_ctrl`, `sim-crypto_engine`, `sim-hub`, `sim-chip_a` | smoke testbenches; each has a `-bad-caught` twin |
| `make model` | the link protocol's Murphi models (outside CI; needs rumur) |
| `make partitions CONFIG=full` | the three partitions hardened, with checked views |
| `make placed-a`, `baseline-a`, `judge-baseline-a`, `judge-tool-a` | the first arrangement, its baseline with three seeds and the tool's run |
| `make results` | every full-size result from committed files (about two hours) |

`CONFIG` is `full` (default) or `reduced`. Results go under build/, which
may be a link to a cache folder. Stages are redone when the content of
their inputs changes.

## Status

Figures for the tool come from commit 82e6daf (the full first arrangement,
`make CONFIG=full judge-tool-a`, run on this machine) and the baseline's
from the same placed database with the flow of commit 46ea1fd (the three
seeds of `make CONFIG=full judge-baseline-a`). Both were judged one corner
and mode per fresh OpenROAD process after routing and OpenRCX extraction,
with the 5% derate. The main period is 675 ps, so the skew bar is 27 ps in
both modes. runs/ holds the records, a few report lines and pictures.
These figures were taken with every port delay of the constraints at 0.
After the fix, the tool's run and two of the baseline's three seeds were
judged again (runs/arrangement-a/hold.md): the tool gave 14.1 ps of skew,
+21.0 ps of setup WNS at slow func and 243.9 fF of trunk, and the baseline
390.0 ps, -329.9 ps and 280.2 fF, with 6 and 7 fast-corner
cross-partition hold violations. The table below has not been redone
from the new runs.

| bar | tool | baseline | verdict |
|---|---|---|---|
| 1. skew, worst corner, mode and side | 15.3 ps | 505.9 ps | met (bar 27 ps), no instance unfixable |
| 2. cross-partition hold violations | 0 at every corner and mode | 264 | met |
| 2. cross-partition setup WNS, slow func | +13.6 ps | -452.6 ps (rerun noise 0 ps) | met |
| 3. trunk transition and capacitance violations | 0 | 4 at the slow corner (root segment) | met |
| 3. placement legal, router DRC | yes, 0 | yes, 0 | met |
| 3. total cell area | 24,491.8 um2 | 24,490.3 um2 | met (100.01%) |
| 4. trunk capacitance, slow corner | 250.0 fF | 290.1 fF | missed: 86.2%, bar 85% |

The setup WNS is met at the other corners and modes too (slow ref +338.5
against -127.6 ps, fast func +261.8 against +37.5 ps, fast ref +586.8
against +362.5 ps). `signoff run --only placement,routing,electrical,equiv`
passes on the tool's full-size top (runs/arrangement-a/signoff.md).

| item | state |
|---|---|
| engine, Tcl layer, change list, ECO journal, arrival report | built; 30 unit tests, each with a bad-input twin that must fail (60 under ctest), and 6 tool tests pass |
| refinement on scratch copies, one corner per timer process | built; the full run took 194 s for the tree step, four rounds, round 3 applied |
| partitions at full size with checked views | link_ctrl 8,314 cells, crypto_engine 17,647, hub 11,115, each closed at both corners (runs/partitions.md) |
| link protocol model check | `make model` passes (73,668 and 877,586 states) |
| first arrangement, baseline with three seeds | routed, extracted and judged at full size and reduced |
| reduced configuration in CI, end to end | passes in `make ci`; at commit f69b8f0 with one refinement round the tool gave 16.4 ps of skew (baseline 350.5 ps), 0 hold violations, +169.8 ps setup WNS at slow func (baseline -144.1 ps) and 178.1 fF of trunk (baseline 194.6 fF) |
| incremental mode (`-incremental`) | not built; the command stops with GCTS-8 |
| second arrangement and netlist drop | not started (second release) |

## Known issues

Each item gives its best figure and cause. The records are in runs/.

1. **Trunk capacitance bar missed.** Best 250.0 fF against the baseline's
   290.1 fF at full size (86.2%, bar 85%), and 180.2 fF against 194.6 fF
   on the reduced configuration (92.6%). Three attempts were made and
   measured end to end (runs/chip_a_trunk.md): pads from cells of low
   input capacitance per ps (kept), span buffers downsized (kept), and
   the reserve and shared-chain buffers downsized (no gain beyond the
   routing noise). About half of the reduced trunk is outside what the
   tool places (partition pins, root cells, port nets). Every branch still
   carries a two-cell pad floor and its own last driver, and wire trim is
   not built.
2. **Wire trim is not built.** Balance uses cells alone, whose slow-to-fast
   delay ratio is 1.87 to 2.12 on asap7. BUFx12f with 60 um of wire reached
   1.75 only, and a wider ratio needs 150 um or more of guaranteed room.
3. **Global-route against extracted arrivals.** The per-branch spread was
   13.2 ps at the slow corner on the final full run, above the 8 ps share
   of the budget (7.3 ps on the run of commit 46ea1fd, whose trunk had
   300.4 fF and 11.1 ps of skew). Skew after extraction stays under the
   bar. The `-layer_rc` figures of the tool's step come from one reduced
   extraction.
4. **Incremental mode is not built** (`-incremental`, `-instances`), so
   review finding R7's removable reserve is placed but never consumed.
5. **Rerun noise.** The detailed router's seed is the only seed after
   placement, and it acts only with `-or_k`, so the three baseline seeds
   of the table gave byte-identical SPEF at both sizes and 0 ps of noise.
   The flow now routes with `-or_k 0.1`. Seeds 1 and 2 of the new full
   baseline differ by 0.04 ps in slow func setup WNS. The third seed was
   not finished when this was written.
6. **The baseline is weak.** The stock tree builder balances each clock
   net alone, so the half-rate group arrives hundreds of ps after the main
   one (505.9 ps of skew at full size, 390.0 ps once the divider's output
   is buffered) even with the best stock settings found
   (runs/arrangement-a/README.md). Its hold fix at full size takes
   2,338 buffers, 28% of the design's cells, against 87 in the tool's flow,
   so hold repair may add up to 40% in both flows. It stopped at the
   default limit of 20% before, when every port delay of the constraints
   was 0 (runs/arrangement-a/hold.md).
7. **Partition views carry scalar clock tree path arcs.** They are written
   at a stated clock transition (40 ps slow, 25 ps fast). The tool keeps
   each pin inside 40 plus or minus 10 ps, which bounds the error to about
   2 ps, but the judge's latency can't follow a pin outside the band.
8. **Sign-off gaps.** signoff needs a GDS for DRC and the top flow writes
   none, so `signoff-a-drc` streams one. The deck ran on the reduced
   baseline only (a fifth of its windows); it was not run at full size.
   The partition Liberty files have no max_transition, so signoff's
   electrical check does not judge slew at partition clock pins; the
   project's judge does. Trunk nets are held to the LEF's spacing there,
   not to the trunk rule's. LVS, antenna and grid checks were not run.
9. **Baseline root segment.** The stock tree builder clones the buffer
   after the divider, and on the first full-size baseline the divider
   output reached 406 ps of slew at the slow corner against the 320 ps
   limit. The judge counted these four pins on the baseline's trunk, but
   the comparison printed trunk verdicts for the tool only, so an earlier
   version of this table gave the baseline 0 (runs/arrangement-a/judge.md).
   The baseline's tree step now runs `repair_design`, which buffers that
   net, and signoff's electrical check passes on the new baseline's seed 1
   (worst slew 197.5 ps at SS).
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
14. **CI time.** `.ci/run` took 1,319 s (22 min) on a clean clone of
    commit f69b8f0 with an empty HOME, against an aim of 20 minutes, on
    this 15-core machine while full-size runs shared it. Hardening the
    three reduced partitions is most of it.
15. **Order of freezing.** The full-size partitions' sources and settings
    were committed before the tool's first full-size run, but the tool was run
    and tuned on the reduced first arrangement before that arrangement's
    baseline figures were committed to runs/, and the full arrangement's
    baseline was judged after the tool's first full-size runs. The
    baseline flow itself was not changed by the tool's results.
16. **Slow-corner hold of the lane inputs.** Hold is repaired at the fast
    corner only, and the lane inputs' min delay, one value for both
    corners, is about 53 ps pessimistic at the slow one. After repair, at
    placement parasitics, 146 lane inputs of the baseline (worst -33.7 ps)
    and all 324 of the tool's flow (worst -62.9 ps) stay below 0 at the
    slow corner. They are not cross-partition paths, so no bar counts
    them. Part of each miss is the 5% derate on the link's clock path: the
    timer credits common path pessimism on a `-reference_pin` input only
    up to `u_clk_mux/Y` (6.3 ps at the fast corner), although launch and
    capture share the whole path to the link's pin, and the tool's longer
    trunk loses more to it.
