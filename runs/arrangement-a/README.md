# First arrangement: start and baseline

These runs build the first arrangement (`chip_a`, four link controllers, four
crypto engines and the hub) from the partition views and judge the stock
baseline. Everything below was run on this machine with
`make placed-a`, `make judge-baseline-a` and `make explore-a`, with
`CONFIG=reduced` and `CONFIG=full`. The main period is 675 ps in both
configurations (the link controller's closing period; the hub closed at 650
ps in the reduced configuration) and the reference clock is 1000 ps, so the
skew bar is 27 ps.

## Placed database

| configuration | die (um) | top cells | top cell area (um2) | placement run (s) |
|---|---|---|---|---|
| reduced | 169.3 by 231.9 | 6,859 (274 without tap and end cells) | 212.9 | 66 |
| full | 260.3 by 260.6 | 8,441 (658 without tap and end cells) | 275.9 | 49 |

Both flows start from this database. The top cells are the clock root,
port buffers, the repeaters from `repair_design`, and tap and end cells.

## Baseline tree settings

The settings were screened on the reduced configuration, each with a fresh
tree from the placed database, global routing and the judge's measurement
in the `func` mode (`make explore-a`).

| setting | change | skew slow late/early (ps) | skew fast late/early (ps) | trunk capacitance (fF) | cross setup WNS slow (ps) | worst cross hold fast (ps) |
|---|---|---|---|---|---|---|
| stock | RVT buffers and root buffer only | 559.50 / 499.85 | 304.47 / 271.94 | 254.44 | -286.57 | -217.88 |
| wire | clock wire RC of M6 and M7 | 559.50 / 499.85 | 304.47 / 271.94 | 254.44 | -286.57 | -217.88 |
| delay | and delay cells in the list | 559.50 / 499.85 | 304.47 / 271.94 | 254.44 | -286.57 | -217.88 |
| ndr | and `-apply_ndr full` | 559.50 / 499.85 | 304.47 / 271.94 | 254.44 | -286.57 | -217.88 |
| derate | delay cells, `-delay_buffer_derate 0.01` | 559.50 / 499.85 | 304.47 / 271.94 | 254.44 | -286.57 | -217.88 |
| derate_half | delay cells, `-delay_buffer_derate 0.5` | 559.50 / 499.85 | 304.47 / 271.94 | 254.44 | -286.57 | -217.88 |
| balance | delay cells, `-balance_levels` | 559.50 / 499.85 | 304.47 / 271.94 | 254.44 | -286.57 | -217.88 |
| distance | delay cells, `-distance_between_buffers 50` | 559.50 / 499.85 | 304.47 / 271.94 | 254.44 | -286.57 | -217.88 |
| unpad | `ndr` and the divider pads removed | 425.34 / 380.24 | 230.75 / 206.49 | 244.16 | -153.34 | -144.64 |

Wire layers (`set_wire_rc -clock` on M6 and M7), delay cells in the buffer
list, a double-width rule on every tree net (`-apply_ndr full`),
`-delay_buffer_derate`, `-balance_levels` and
`-distance_between_buffers 50` all gave the same tree, since nine sinks
leave the builder one topology. The skew comes from the root. The builder
treats the divider's clock pin as a register sink and pads it with four or
five delay buffers up to the partitions' insertion delay, and that delay
then adds to the divider and the buffer after it in front of every crypto
engine. Removing those pads after the tree (`remove_buffers`) cut the skew
by 134 ps at the slow corner and the trunk capacitance by 10 fF. The
baseline keeps the removal and `-apply_ndr full`, which cost nothing here.
On the first floorplan the same screening gave 592 ps of slow-corner skew
with the pads and 432 ps without them, and the rule there moved skew by
3 ps.

## Baseline results

### Reduced configuration

Judged from `figures.tsv` of each seed. The three seeds gave
byte-identical SPEF files (beyond the header) and the same figures.

| corner | mode | skew late (ps) | skew early (ps) | cross setup WNS (ps) | worst cross hold (ps) | cross hold violations | trunk violations |
|---|---|---|---|---|---|---|---|
| slow | func | 350.51 | 312.30 | -144.09 | 2.41 | 0 | 0 |
| slow | ref | 350.50 | 312.30 | 180.86 | 2.36 | 0 | 0 |
| fast | func | 183.58 | 163.76 | 219.30 | -1.98 | 3 | 0 |
| fast | ref | 183.58 | 163.76 | 544.31 | -1.97 | 3 | 0 |

| figure | value |
|---|---|
| trunk capacitance, slow (fF) | 194.56 |
| trunk nets | 14 |
| top cell area (um2) | 319.798 |
| partition cell area (um2) | 8648.800 |
| total cell area (um2) | 8968.598 |
| hold buffers added | 1383 |
| cells added by setup repair | 8 |
| router DRC violations | 0 |
| placement legal (1 = yes) | 1 |

The skew is 350 ps at the slow corner against a bar of 27 ps. The crypto
engines' clock arrives about 510 ps after the edge and the main partitions'
about 185 ps. The difference is the divider's own branch of the tree, its
clock-to-output and the buffer after it, which the stock builder does not
count as part of the crypto engines' latency. The slow-corner clock
transition at the partition pins ranges from 35 to 106 ps. Setup misses on
the paths from the links into the crypto engines follow from that skew, and
hold repair has to pad the paths in the other direction:

    [INFO RSZ-0046] Found 204 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1383 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The first floorplan (links at the corners) gave 349 and 184 ps of skew at
the slow and fast corners, 184 fF of trunk capacitance and 1,204 hold
buffers, the same on all three seeds. Its repair had run at a 650 ps period
and its judging at 675 ps, because the repair stages did not yet count the
constraints and the period among their inputs. They do now.

### Rerun noise

The detailed router's `-or_seed` is the only seed after placement. The
tree, the repair steps and global routing take none, and rebuilding the
tree and both repairs from the same placed database gave byte-identical
databases. The three seed values gave the same routes and the same SPEF on
both floorplans of the reduced configuration, so the rerun noise of
cross-partition setup WNS is 0 ps there. Whether the seed acts only
together with `-or_k` was not checked.

### Full size

The full-size baseline was judged later, beside the tool's run, in full.md. The lines below describe the state when this section was written. Its three seeds were
routing side by side, two threads each, when it was written. Before routing,
at placement parasitics with the 5% derate, setup repair left a worst slack
of -605 ps at the slow corner, and hold repair stopped at its buffer limit
after 1,698 cells with a worst slack of -196 ps at the fast corner. An
earlier full-size run of the same flow, before the half-rate clock was
defined on the clones of its buffer, routed with no DRC violation in about
38 minutes per seed.

### Run times

| stage | reduced (s) | full (s) |
|---|---|---|
| floorplan | 12 | 12 |
| placement | 49 | 49 |
| tree (baseline) | 155 | 119 |
| setup repair | 10 | 7 |
| hold repair | 8 | 7 |
| global and detailed routing | 1,768 (one thread), 1,186 (two) | 2,263 (two threads) |
| extraction | 17 | not measured |
| judge, one corner and mode | 7 to 9 | not measured |


## Runs that failed, and what changed

The first tree run listed the buffers and delay cells in all three
threshold voltages. Buffer characterization had not finished after 30
minutes and the run was stopped. The trunk cell list (`flow/top/cells.tcl`)
now holds RVT cells only, and the tree step takes about two minutes.

The first judged baseline left 54 hold violations at the slow corner and 71
at the fast one, although hold repair had ended with positive slack. Repair
had run without the judge's 5% derate. Both repair sessions now apply it.
With the derate, hold repair stops at its buffer limit:

    [INFO RSZ-0032] Inserted 1464 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The flow now keeps the buffers inserted up to the limit and goes on, and the
judge reports what is left.

A partition run removed its views while a top run was routing, and the next
stage stopped on a missing LEF (ORD-0001). The top now copies the views into
its own build folder when their content changes, and every stage reads the
copy.

The first floorplan placed the link controllers at the corners and the
crypto engines beside the hub. The crypto engine is wider than the hub (18
um in the reduced configuration, 25 um at full size), so its corners came
within 3 um of the neighbouring crypto engine at the channel crossings, and
at full size the channels beside the hub had to be 22 um to keep 10 um at
the crossing. The check in the floorplan stage refused both. The crypto
engines now sit at the corners and the links beside the hub, and every
channel is 12.0 to 13.5 um.

The link controller's and the crypto engine's clock pins moved between the
reduced and the full views (right and top edges, then the left edge). The
orientation of every copy is now derived from its master's clock pin.

At full size the stock tree builder cloned the buffer after the divider and
gave the clone two of the four crypto engines. The clone carried no
generated clock, so those engines were unclocked, and the judge stopped:

    Error: measure.tcl, 80 judge: u_crypto0/clk has 0 rising clock arrivals ()

The half-rate clock is now defined on the buffer and on every clone of it
(`clone_*_u_clk_half/Y`), in both modes. Holding the root cells with
`set_dont_touch` did not stop the cloning, and it made the builder's own
clock net repair fail on the port net (RSZ-3006). The reduced tree has no
clone, so its results stand.

The first screening of the final floorplan left the removal of the divider
pads on in every setting, because the setting lists did not name it. Each
list now does.

## Not run or not checked

- `signoff run` was not used for the top. Placement legality comes from
  `check_placement`, DRC from the detailed router's final count, and the
  electrical checks from `report_check_types`.
- The two corners read the same SPEF, because the kit has one set of
  extraction rules.
- Logic equivalence between the placed and the routed netlists was not
  checked.
- Hold is repaired at the fast corner only, as the flow prescribes, so the
  slow-corner hold misses of the baseline stay.
- The `ref` mode is judged but not repaired.

## Stock tree builder and hold

The stock tree builder balances each clock net alone, so the half-rate
group arrives hundreds of ps after the main one even with the best stock
settings found (Baseline tree settings above), and its hold fix took 2,701
buffers against 819 in the tool's flow on the first release's runs. Hold
repair may add up to 40% of the cells in both flows. The stock builder
clones the buffer after the divider, and the baseline's tree step runs
`repair_design` to bring the divider's output under the slew limit
(runs/arrangement-a/hold.md). The second arrangement's baseline misses the
removal check of the divider's asynchronous set at the slow corner
(-11.40 ps), a root-segment path that the repair does not touch.
