# First arrangement: judge coverage of the trunk and of hold

The judge of commit 7a8425a was run again on the full-size databases of
build/full/chip_a: the baseline's three seeds and the tool's seed 1. The
commands were those of the judge rule in mk/top.mk (`measure.tcl` once per
corner and mode, then `summarize.tcl`), started from a shell loop so that
no upstream stage could be remade. `compare.tcl build/full/chip_a` and
`compare.tcl build/full/chip_a baseline/seed1` then read the results. The
databases are those of the previous records (tool at commit 82e6daf,
baseline at commit 46ea1fd). These figures are not final, because the
baseline will be frozen again.

## Trunk violations

The judge already counted the root segment. Its trunk is every net reached
from `clk` and `ref_clk` through top cells, so the port nets, the mux, the
divider output (`clk_div_qn`) and the clones of `u_clk_half` are all on it.
The baseline's seed 1 had 4 trunk violations at the slow corner in both
modes since it was first judged. `compare.tcl` printed trunk verdicts for
the tool only, so the baseline's count never appeared in its output, and
the 0 given for the baseline in the status table and in the sign-off record
is wrong. The judge and signoff agree on the pins and the slews:

```
violation  slow  func  slew  clone_1_u_clk_half/A  clk_div_qn  320.00  406.36  trunk
violation  slow  func  slew  u_clk_half/A          clk_div_qn  320.00  392.46  trunk
violation  slow  func  slew  u_clk_div/D           clk_div_qn  320.00  389.47  trunk
violation  slow  func  slew  u_clk_div/QN          clk_div_qn  320.00  389.45  trunk
```

The count is now taken from one `report_check_types` over the whole design.
Every line is parsed, and a line that does not parse stops the judge. Each
violating pin is written to `violations.tsv` with its net, limit and value,
and counts on the trunk when its net is a trunk net (slew and capacitance
only). The limits are those the timer reads, which are the Liberty pin
limits (320 ps of slew on every asap7 pin) and any limit in the SDC. The
partition Liberty files give none, so the partition clock pins are judged
by their reported transition only. `compare.tcl` takes the run to judge as
a second argument and names the worst trunk pin. On the old baseline:

```
trunk    MISSED slow func: 4 transition or capacitance violations on trunk nets, worst slew at clone_1_u_clk_half/A 406.36 against 320.00
trunk    MISSED slow ref: 4 transition or capacitance violations on trunk nets, worst slew at clone_1_u_clk_half/A 406.36 against 320.00
compare: 8 of 17 items missed
```

### Bad input in CI

The reduced baseline has no trunk violation (140.8 ps at `u_clk_half/A`),
so its twin is made by the constraints. `make CONFIG=reduced
check-judge-bad` judges the reduced baseline's seed 1 at slow `func` under
tests/cases/chip_a/bad/func_slew_limit.sdc, which adds a 100 ps slew limit
on every pin. It passes only if `u_clk_half/A` is listed on the trunk, the
trunk count equals the listed pins, and every other line equals the judged
run's. It runs in `ci-flow` after the reduced judge. On this checkout it
listed `u_clk_half/A` (140.80 ps), `u_clk_div/D` and `u_clk_div/QN`
(139.48 ps) and `u_link2/clk` (106.22 ps).

A judge that stops its trunk at sequential cells, which leaves the divider
output out, was run in a copy of the tree and refused:

```
check-judge-bad: the slew at u_clk_half/A was not counted on the trunk
```

A limit given with `set_max_transition -clock_path` was tried first. OpenSTA
did not apply it to `u_clk_div/QN` or `u_clk_half/A` (139 ps passed a
100 ps limit), because they lie on the source path of the generated clock
and not on a clock network. A clock-path limit in the project's SDC would
therefore miss the root segment, in the judge and in signoff alike. The
project's SDC sets no limit.

### Limit below the port nets' transitions

The 100 ps limit held only while the reduced baseline's divider output
stayed above it (item 16 of the README's list at the time), and a lower
limit stopped the judge: `report_check_types` then lists ports, and
`get_nets -of_objects` refuses a port. The judge of commit 799e979 on the
reduced tool top under a 30 ps limit:

```
[ERROR STA-0100] unsupported object type Port.
Error: measure_old.tcl, 186 STA-0100
```

measure.tcl now takes a port's net from its database terminal. The same
run then listed 1,308 violations, 42 on the trunk, among them the port
`ref_clk` (45.32 ps) and `lane_tx_data[48]` (67.34 ps, signal), and every
other line equalled the judged run's.

The limit was set from the slow-corner transitions of the root segment's
clock pins, measured at slow `func` with the extracted SPEF of seed 1 and
the 5% derate on the reduced tool top of this build, and taken from the
records for the reduced baseline and the full first arrangement:

| top | worst root pin | divider output net (`clk_div_qn`) |
|---|---|---|
| reduced, tool | 47.52 ps at `u_clk_mux/B1` (`ref_clk`) | 40.99 ps |
| reduced, baseline, CI at commit d016e8e (not measured again) | over 100 ps | over 100 ps (139.48 ps at commit 7a8425a) |
| full, baseline before the tree step's repair (hold.md) | 406.4 ps at `clone_1_u_clk_half/A` | 389.5 to 406.4 ps |
| full, baseline after that repair, placement parasitics (hold.md) | not recorded | 36 ps on the buffered net to the clone |

The check now uses 25 ps, below the smallest divider-net figure with 30%
to spare, and requires a pin of `clk_div_qn` on the trunk. It takes the
flow to judge from `JUDGE_BAD_FLOW` (the baseline unless named). On the
reduced tool top, `make CONFIG=reduced JUDGE_BAD_FLOW=gresik
check-judge-bad` passed with 1,516 violations, 42 on the trunk:

```
violation  slow  func  slew  u_clk_mux/B1  ref_clk     25.00  47.52  trunk
violation  slow  func  slew  ref_clk       ref_clk     25.00  45.32  trunk
violation  slow  func  slew  u_clk_div/QN  clk_div_qn  25.00  40.99  trunk
check-judge-bad: the judge counted the divider's output net against the tightened limit
```

The same commands failed with the judge of commit 799e979 (STA-0100, as
above) and with a judge whose trunk stops at flip-flops, which listed the
three pins of `clk_div_qn` as `signal`:

```
check-judge-bad: no pin of the divider's output net clk_div_qn was counted on the trunk
```

Not run: the check on the reduced baseline, whose routes were not done
when this was written, and the whole check at full size. The release
build's full first arrangement had not been routed, so the full-size
figures after extraction are not measured.

## Hold by path group

Every hold and removal path is now searched, up to 1,000 per endpoint (the
judge stops if an endpoint reaches that). Each path is put in one group,
and an endpoint counts once in each group that reaches it.

| group | paths |
|---|---|
| resets | starting at `rst_n` or `rst_half_n` |
| lane_inputs | starting at a `lane_rx_*` port |
| lane_outputs | ending at a `lane_tx_*` port |
| cross_partition | starting and ending at partition pins |
| other | the rest (the divider's own loop) |

The cross-partition group must give the same violation count as the search
between partitions that bar 2 uses, or the judge stops. Bar 2 is still
judged on that group alone. The others appear in `figures.tsv`, in the
summary and as `report` lines of `compare.tcl`.

| corner | mode | group | tool violations | tool worst (ps) | baseline violations | baseline worst (ps) |
|---|---|---|---|---|---|---|
| slow | func | lane_inputs | 158 of 324 | -105.50 | 244 of 324 | -64.41 |
| slow | func | resets | 0 | 86.66 | 1 | -79.56 |
| slow | ref | lane_inputs | 160 of 324 | -105.60 | 244 of 324 | -64.41 |
| slow | ref | resets | 0 | 86.66 | 1 | -79.56 |
| fast | func | lane_inputs | 284 of 324 | -73.91 | 324 of 324 | -53.60 |
| fast | func | resets | 0 | 80.56 | 1 | -17.89 |
| fast | ref | lane_inputs | 284 of 324 | -73.91 | 324 of 324 | -53.60 |
| fast | ref | resets | 0 | 80.56 | 1 | -17.89 |

Lane outputs and the other group have no violation in either run at any
corner or mode. Cross-partition hold is unchanged (tool 0, baseline 264).
The reduced baseline's seed 1 has no lane input violation, and one reset
violation at the slow corner (-36.45 ps).

Hold repair found 324 violating endpoints in the tool's flow and 588 in
the baseline's, which is 324 plus its 264 cross-partition ones, and stopped
at its buffer limit (RSZ-0060) in both. The 324 match the lane inputs in
number, but the repair log does not name its endpoints. The worst path of
the tool at the fast corner ends at a link's lane input, where the
partition's own hold time exceeds what the input delay and two hold
buffers give:

```
Startpoint: lane_rx_data[273] (input port clocked by clk_main)
Endpoint: u_link3 (rising edge-triggered flip-flop clocked by clk_main)
  19.3  301.5 v hold1301/Y (BUFx2_ASAP7_75t_R)
   3.0  304.5 v u_link3/lane_rx_data[33] (link_ctrl)
  89.2  378.4   library hold time
        -73.9   slack (VIOLATED)
```

The baseline's reset violation is a removal check at `u_clk_div/SETN`. Its
tree puts three BUFx24 between the mux and the divider's clock pin, so the
divider is clocked 158 ps after the mux output at the slow corner.

## Not run or unchecked

* The reduced tool run was not judged here, because this checkout's cache
  holds no routed reduced database of the tool. `check-judge-bad` uses the
  reduced baseline only.
* Only mutant row 4 was run (`python3 scripts/mutants.py run --only 4`,
  caught in 54 s: the judge stops with "u_crypto0/clk has 0 rising clock
  arrivals"). The other rows need the reduced partitions, which this
  checkout's cache does not hold.
* `make check-top-bad` is not part of `make ci`. Its fixture was given the
  new hold figures, and the summary still refuses it with the engine
  message only.
