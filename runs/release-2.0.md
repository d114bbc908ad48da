# Release 2.0: full-size run from a clean checkout

The release figures come from `make results` in a clean clone of main at
commit e8b59f4 (/work/release, its build/ a link to an empty cache
folder), on the 15-core machine with nothing else running when it began.
Its tool code is that of 8835e95, and version 2.0 is in the build. The run
was made as the steps of `make results`, each as a make call of its own so
that each step's wall time is known: the engine, the model check, the
partitions, then the second arrangement beside the first arrangement and
the netlist drop. The drop's make builds the first arrangement's placed
database and tool tree itself, so those two are built once before the
first arrangement and the drop run side by side (commit e8b59f4, which
changed `make results` in the same way).

## Wall time

| step | started (UTC) | wall time |
|---|---|---|
| `make engine` | 00:17 | 109 s |
| `make model` | 00:19 | 317 s |
| `make CONFIG=full results-partitions` | 00:24 | 8,172 s (to 02:46) |
| `make CONFIG=full placed-a` | 01:48 | 59 s |
| the first arrangement's tool tree (`build/full/chip_a/gresik/cts/chip_a.odb`) | 01:49 | 573 s |
| `make CONFIG=full results-b` | 01:51 | 3,987 s, failed in the tool's tree step (below) |
| `make CONFIG=full results-a` | 01:58 | running |
| `make CONFIG=full results-d` | 02:46 | stopped at 03:03 (below) |
| `make CONFIG=full results-b` again, commit 5ecf951 | 03:04 | running |
| `make CONFIG=full results-d` again, commit 5ecf951 | 03:04 | running |

The partitions were built with `-j 5`, each ORFS run on four cores. The
drop's crypto engine starts from the crypto engine's kept floorplan, so
it began only when that partition was done, and the step took 2 hours
16 minutes. Rather than wait for it, each case was started as soon as the
views of its own partitions were in place (a partition's views are moved
into place whole, after their checks): the first arrangement at 01:48,
the second at 01:51 and the drop once `results-partitions` had ended. The
cases read the partition views by content and start no partition build
(`make -n` of `placed-a`, `placed-b` and the second arrangement's
baseline showed no partition step). Each ORFS run took (summary.txt):

| partition | flow (minutes) |
|---|---|
| link_ctrl | 64 |
| crypto_engine | 83 |
| hub | 77 |
| hub_b | 87 |
| crypto_drop | 58 |

The Liberty files at both corners and the abstract of all five
partitions are byte-identical to those of the earlier full-size builds on
this machine (runs/refreeze-flavors.md), so the partitions reproduce from
committed files. Their summaries differ only in the flow's wall time.

## Reduced configuration in CI

The quiet-machine CI run at commit 64cf825 (runs/ci-time.md), whose tool
and flow are those of the release, judged the reduced first arrangement
with one refinement round:

| figure | tool | baseline |
|---|---|---|
| worst skew (ps) | 14.66 | 350.48 |
| trunk capacitance, slow (fF) | 177.55, 91.2% | 194.72 |
| cross-partition setup WNS, slow func (ps) | +172.08 | -110.04 |

`make CONFIG=reduced GRESIK_ROUNDS=1 estimate-check-a`, run afterwards in
the same checkout, gave a spread of 9.82 ps at slow func late against the
8 ps share (7.68 to 9.82 ps over the eight corner, mode and side
combinations), so the check fails on the reduced first arrangement too.

## Failed: two makes on one tree step

The second arrangement's first `results-b` routed and judged the
baseline's three seeds (noise 0.08 ps on setup, as frozen), but the
tool's tree step stopped twice:

```
Error: cts.tcl, 8 GCTS-8: .../chip_b/gresik/cts/trunk/scratch/collect/job0.out is cut short
Error: cts.tcl, 8 GCTS-8: timing job .../scratch/collect/job1.tcl failed: ... [ERROR STA-1670] .../job1.out.spef.scaled line 23674, syntax error
```

`results-b` made `judge-baseline-b judge-tool-b picture-b` from a make
whose TOP was the default, chip_a, so each of the three ran a make of its
own with TOP=chip_b. `judge-tool-b` and `picture-b` both need the tool's
tree step, and the two makes ran it at once in the same folder, each
overwriting the other's timing jobs. The first arrangement was not
exposed, since its targets are plain prerequisites of a make whose TOP is
chip_a. The drop's `results-d` had the same fault and was stopped before
any of its tool stages or routes ended. Commit 5ecf951 makes each case's
flows in one make of that top (TOP=chip_b, TOP=chip_a_drop). The failed
tree steps' folders were removed, and both cases were made again from
the same checkout at that commit. Its tool code is the same as at
e8b59f4, and the stages already made (placement, the baselines) were
kept, since their inputs' content did not change.

## First arrangement

Judged one corner and mode per fresh OpenROAD process after routing and
OpenRCX extraction, with the 5% derate. The tool's change list is
byte-identical to that of the earlier run at the same tool code
(runs/arrangement-a/flavors.md), and its seed 1 gave the same figures.
The tree step planned 14.51 ps of skew on global routes (worst at slow
ref early).

| figure | tool seed 1 | seed 2 | seed 3 | baseline seeds 1, 2, 3 |
|---|---|---|---|---|
| worst skew (ps) | 25.16 | 25.07 | 25.16 | 374.45, 373.92, 373.91 |
| cross setup WNS, slow func (ps) | +29.50 | +29.58 | +29.50 | -325.90, -325.42, -325.43 |
| cross hold violations, slow and fast, each mode | 0, 0 | 0, 0 | 0, 0 | 3, 1 |
| total cell area (um2) | 24,424.9 | 24,424.9 | 24,424.9 | 24,590.1 |
| trunk capacitance, slow (fF) | 226.97 (77.1%) | 226.96 | 226.97 | 294.24, 294.86, 294.87 |
| router DRC, placement legal, trunk violations | 0, yes, 0 | 0, yes, 0 | 0, yes, 0 | 0, yes |

```
run                     skew_ps     trunk_fF  setup_slow_ps       area_um2
gresik/seed1              25.16       226.97          29.50      24424.918
gresik/seed2              25.07       226.96          29.58      24424.918
gresik/seed3              25.16       226.97          29.50      24424.918
compare: 0 of 51 items missed
```

`check-judge-bad` judged the extracted tops at slow func under the 25 ps
limit (run from a checkout of main on the release build): the divider's
output net clk_div_qn carries 42.03 ps on the tool's seed 1 and 86.87 ps
on the baseline's, so the check's limit lies below it on both, and both
runs counted its pins as trunk violations and left every other figure
unchanged. On the second arrangement's baseline it carries 75.90 ps.

Trunk capacitance by part, seed 1, slow corner (`make breakdown-a`, fF):

| part | baseline | tool |
|---|---|---|
| partition pins | 92.97 | 92.96 |
| root cells | 2.45 | 2.45 |
| wire over partitions | 13.33 | 11.97 |
| wire in channels | 147.51 | 93.79 |
| pads | 0.00 | 11.65 |
| reserve | 0.00 | 3.66 |
| tree buffers | 19.39 | 10.48 |
| dummy loads | 9.51 | 0.00 |
| repeaters | 9.09 | 0.00 |
| total | 294.24 | 226.97 |

The estimate's check on the tool's seed 1 (`estimate-check-a`) fails as
before, with every branch 36 to 60 ps earlier after extraction than
estimated at the slow corner:

```
# spread slow func late 20.74 ps (from -60.41 to -39.67)
# spread fast func late 10.91 ps (from -33.70 to -22.79)
estimate_check: spread 20.74 ps at slow func late exceeds the extraction share of 8.00 ps
```

`spread-a` stopped on its own consistency check, because it rebuilds the
global route with the platform's figures while the tool timed its rounds
with the case's estimate figures:

```
spread_nets: rebuilt global route gives 483.18 ps at u_crypto0/clk, the tool measured 468.63
```

signoff 1.6d, `--only placement,routing,electrical,equiv`, seed 1 of each:

```
tool       PASS placement 4 of 4, equiv 6 of 6, electrical 9 of 9, routing 4 of 4
baseline   PASS placement 4 of 4, equiv 6 of 6, electrical 9 of 9, routing 4 of 4
```

The routing item notes that nets with a non-default rule were held to the
LEF's spacing, not to that rule's, and the electrical item that neither
Liberty nor the SDC limits fanout.

DRC comparison (`make -j 2 signoff-a-drc-compare`), the kit's deck on the
same 146 windows of both tops' seed 1, with each top's own clock network
grown by one pitch:

```
own shapes: tool 226 vias, 0.763 mm, 460 shapes; baseline 234 vias, 1.184 mm, 448 shapes
rule             kind      tool    base on tool on base  tool/via  base/via  tool/mm  base/mm  verdict
LIG.S.4-5        stock     2701    2701      15      23    0.0664    0.0983    19.65    19.43  per mm
M1.S.2           stock      214     215       2       1    0.0088    0.0043     2.62     0.84  per via, per mm
M5.S.5           stock       76      52       2       6    0.0088    0.0256     2.62     5.07  24 more
V1.S.4           stock     3095    3095      12       8    0.0531    0.0342    15.72     6.76  per via, per mm
V5.M6.AUX.2      stock     1710    1567      38      47    0.1681    0.2009    49.77    39.71  143 more, per mm
VT.AUX.2         judged       0       1       0       1    0.0000    0.0043     0.00     0.84  ok
PASS: no judged rule has more markers, or more per via or per mm on the tool's shapes, than the baseline; 24111 markers in 23 rules, 5 stock rules listed
```

No judged rule has an excess. Five stock rules, which signoff does not
judge, have more markers on the tool's top or more per via or per mm of
its own shapes. The markers on the tool's shapes lie on its M7 wires of
gcts_net_half_11 and gcts_net_half_4 (LIG.S.4-5, M1.S.2, V1.S.4, all
counted where a lower-layer marker falls inside the grown M7 wire), on
two SLVT BUFx4 cells (M5.S.5) and on M5 to M6 vias of gcts_net_half_4
and gcts_net_main_7 (V5.M6.AUX.2). The stock V5.M6.AUX.2 excess of the
first release (31 more) is now 143 more over the whole windows, with
fewer markers per via on the tool's shapes than on the baseline's. Its
cause was not traced beyond these locations.

Of the deck's rules, only VT.AUX.2 (LVT, SLVT and SRAMVT may not overlap)
reads the threshold layers themselves. The NSELECT and PSELECT rules of
the same section and the SRAM rules key on the select and SRAMDRC layers.
This top's trunk holds LVT 22, RVT 4 and SLVT 7 cells, abutting cells of
other flavors in the rows, and VT.AUX.2 has no marker on it (one on the
baseline's, not on its clock network). The SRAM-threshold cells are on the
second arrangement's trunk (SRAM 4, LVT 17, SLVT 22, RVT 3), whose
comparison has not run yet.

`make CONFIG=full SIGNOFF_FLOW=gresik signoff-a-lvs signoff-a-wells` on
the tool's seed 1:

```
N/A   antenna      the kit has no antenna rules
PASS  grid         7 of 7 items passed, 111 s
OPEN  lvs          6 of 7 items passed, 727 s
        fail wells: 774 n-wells reach no tap (fill every row): 130.188,157.71 um, ...
well_taps: 2726 n-wells, 0 with logic and no tap
```

signoff's well item stays open for the cause listed in signoff/pending: it
takes taps only among the masters that the top places, so the
partitions' own taps go unseen. `signoff-a-wells`, which counts every tap
master of the kit, finds no n-well with logic and no tap. asap7 has no LVS
deck in signoff, so the lvs item traces the GDS's metal and vias to the
cells' pins and extracts no device.

## State at this record

The baseline's lvs of the first arrangement was running when this record
was written. The second arrangement's tool flows had their tree step done
(change list byte-identical to the earlier run's) and waited for route
slots. The drop's three baseline seeds were routed, and its incremental and
scratch flows were being routed. Their judges, comparisons and sign-off
are not in this record.

## Failed: the baseline's lvs, on cells the stream left out

`make CONFIG=full SIGNOFF_FLOW=baseline signoff-a-lvs` failed:

```
PASS  grid         7 of 7 items passed, 97 s
FAIL  lvs          1 of 3 items passed, 447 s
        fail gds/cells: 74 cells differ between the GDS and the database: clkbuf_1_0_0_clk_main (BUFx24_ASAP7_75t_SRAM) is not at its place in the GDS, FILLER_601_3070 (DECAPx10_ASAP7_75t_SRAM) is not at its place in the GDS, ...
```

The stream (`def2stream.py` with a technology file written by
`generate_klayout_tech.py`) was given the LEFs of the RVT, LVT and SLVT
cells only, so the baseline's SRAM-threshold clock buffers and fill cells
were left out of its GDS with no error. The tool's first-arrangement top
holds no SRAM-threshold cell, and its lvs passed the same item. The DRC
comparison above therefore ran on a baseline GDS without those 74 cells.
Commit abc92af gives the stream and the well check the SRAM-threshold
LEF as well and hashes the kit's LEFs into the stream, and the
first arrangement's lvs, well check and DRC comparison were started again
from the release checkout at that commit.

## Second arrangement and netlist drop

Both were made again at commit 5ecf951 (above). Their tree steps wrote
change lists byte-identical to the earlier runs' at the same tool code,
and compare.tcl judged each of the tool's three seeds against the
baseline's three:

```
second arrangement
run                     skew_ps     trunk_fF  setup_slow_ps       area_um2
gresik/seed1              23.56       266.77        -133.08      25588.558
gresik/seed2              23.46       266.70        -133.51      25588.558
gresik/seed3              23.46       266.79        -133.73      25588.558
compare: 0 of 51 items missed

netlist drop, incremental
incremental/seed1         18.10       225.55           7.58      24511.491
incremental/seed2         18.10       225.55           7.59      24511.491
incremental/seed3         18.09       225.55           7.59      24511.491
compare: 0 of 51 items missed

netlist drop, from scratch
gresik/seed1              25.63       229.84          13.82      24514.144
gresik/seed2              25.60       229.91          13.88      24514.144
gresik/seed3              25.53       230.03          13.92      24514.144
compare: 0 of 51 items missed
```

| figure | second arrangement, baseline seeds 1, 2, 3 | drop, baseline seeds 1, 2, 3 |
|---|---|---|
| worst skew (ps) | 285.66, 285.61, 285.63 | 398.25 on each |
| cross setup WNS, slow func (ps) | -425.71, -425.63, -425.64 | -350.56 on each |
| cross hold violations, slow and fast | 0, 0 | 0, 1 |
| total cell area (um2) | 25,701.9 | 24,697.9 |
| trunk capacitance, slow (fF) | 347.74, 347.92, 347.93 | 294.56, 294.56, 294.65 |

The second arrangement's tool meets the setup bar against its baseline
but misses timing by itself on every seed (runs/arrangement-b/setup-paths.md).
The plans' skew on global routes was 16.58 ps (second arrangement), 19.63
ps (drop, incremental) and 13.96 ps (drop, from scratch).

At commit abc92af the first arrangement's baseline streamed with every
cell, and `make CONFIG=full SIGNOFF_FLOW=baseline signoff-a-lvs
signoff-a-wells` gave:

```
PASS  grid         7 of 7 items passed, 102 s
OPEN  lvs          6 of 7 items passed, 603 s
        fail wells: 811 n-wells reach no tap (fill every row): ...
well_taps: 2726 n-wells, 0 with logic and no tap
```

The second arrangement's and the drop's tops passed signoff's placement,
routing, electrical and equivalence items (tool and baseline of each, and
both of the drop's tool tops), in `results-b` and `results-d` at commit
5ecf951.

`check-judge-bad` on the remaining extracted tops (seed 1, slow func,
25 ps limit) passed on each, with the divider's output net clk_div_qn at:

| top | clk_div_qn transition (ps) |
|---|---|
| second arrangement, tool | 41.98 |
| drop, incremental | 42.02 |
| drop, from scratch | 42.12 |
| drop, baseline | 85.90 |

The first arrangement's DRC comparison at commit abc92af was started
after its lvs and stopped by hand after 20 of its windows, so that the
second arrangement's and the drop's comparisons, which ran at the same
time on the same cores, could end first. It has not been made again.

## DRC comparison of the second arrangement and the drop

Both were streamed at commit abc92af, with every threshold flavor's LEF,
and compared on one set of windows per case (152 for the second
arrangement, 146 for the drop). No judged rule has an excess on any of
the three tool tops, and VT.AUX.2, the one rule of the deck on the
threshold layers, has no marker on any of them, the second arrangement's
four SRAM-threshold trunk cells included.

```
== chip_b gresik against baseline
own shapes: tool 311 vias, 0.984 mm, 644 shapes; baseline 251 vias, 1.557 mm, 482 shapes
M4.S.3           stock       21      20       0       0    0.0000    0.0000     0.00     0.00  1 more
M4.S.4           stock        7       6       0       0    0.0000    0.0000     0.00     0.00  1 more
M5.S.5           stock       80      60       0       0    0.0000    0.0000     0.00     0.00  20 more
V5.M6.AUX.2      stock     2299    2194      50      63    0.1608    0.2510    50.82    40.45  105 more, per mm
PASS: no judged rule has more markers, or more per via or per mm on the tool's shapes, than the baseline; 24331 markers in 17 rules, 9 stock rules listed
== chip_a_drop incremental against baseline
own shapes: tool 206 vias, 0.759 mm, 420 shapes; baseline 237 vias, 1.184 mm, 454 shapes
M4.S.3           stock        9       8       0       0    0.0000    0.0000     0.00     0.00  1 more
M4.S.4           stock        1       0       0       0    0.0000    0.0000     0.00     0.00  1 more
M5.S.5           stock       70      42       2       2    0.0097    0.0084     2.64     1.69  28 more, per via, per mm
V5.M6.AUX.2      stock     1647    1488      34      34    0.1650    0.1435    44.82    28.71  159 more, per via, per mm
PASS: no judged rule has more markers, or more per via or per mm on the tool's shapes, than the baseline; 25634 markers in 17 rules, 9 stock rules listed
== chip_a_drop gresik against baseline
own shapes: tool 239 vias, 0.760 mm, 493 shapes; baseline 237 vias, 1.184 mm, 454 shapes
M4.S.3           stock        9       8       0       0    0.0000    0.0000     0.00     0.00  1 more
M4.S.4           stock        1       0       0       0    0.0000    0.0000     0.00     0.00  1 more
M5.S.5           stock       50      42       0       2    0.0000    0.0084     0.00     1.69  8 more
V5.M6.AUX.2      stock     1587    1488      44      34    0.1841    0.1435    57.93    28.71  99 more, per via, per mm
PASS: no judged rule has more markers, or more per via or per mm on the tool's shapes, than the baseline; 25562 markers in 17 rules, 8 stock rules listed
```

Their lvs, grid and well checks were still to run when this record was
written.
