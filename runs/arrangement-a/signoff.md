# First arrangement: sign-off checks of the top

The routed top of the first arrangement is judged by `signoff run --only`
for placement legality, the router's rule check, the electrical limits and
logic equivalence, and by the kit's DRC deck on a GDS streamed from the
routed database. The DRC deck is also run on one set of windows for the
tool's top and the baseline's, and the two are compared rule by rule.
Everything writes under `build/signoff/`, each run in a folder of its own,
because a signoff run empties its `--out` folder first.

| target | what it runs |
|---|---|
| `signoff-a` | placement, routing, electrical and equiv on `SIGNOFF_FLOW`, `SIGNOFF_SEED` |
| `signoff-a-lvs` | lvs, antenna and grid on the streamed GDS |
| `signoff-a-drc` | signoff's own DRC on the windows that it draws |
| `signoff-a-drc-compare` | the deck on one window set for both tops, then the comparison |
| `signoff-a-bad` | placement and equivalence on a broken copy of the top, which must fail |
| `signoff-a-drc-compare-bad` | the comparison on a marker list with an extra rule, which must fail |

`SIGNOFF_TOP` and `SIGNOFF_VIEWS` can name a top built in another checkout,
which is then only read. `SIGNOFF_TOP_gresik` and `SIGNOFF_TOP_baseline`
set it for one flow alone, which the comparison needs when the two tops
were built in different checkouts. `signoff-a-drc-compare` should be run
with `-j2` so that both tops are checked at once, each on
`SIGNOFF_DRC_CORES` (6) processes.

## DRC windows

signoff cuts an asap7 die into windows of 10 um and runs the flow's KLayout
deck on each window alone, with every shape within 0.6 um of it and the
nearest tap cell. Above 36 windows it checks 36 or a fifth of them,
whichever is more. The windows are ranked by a hash of the top's name,
`--seed` and the window, weighted by the number of signal wires in the
window. No option runs every window or a given list, and because the
weights come from each top's own wiring, the tool's top and the baseline's
get different windows.

The full-size die (260.3 by 260.6 um) has 27 by 27 windows, 729 in all. A
window takes about 57 s of CPU time (the 292 windows of the two runs below
took 278 minutes), so the whole die would take about 2 hours per top on 6
idle cores, and about 8 hours at the load that this machine carried.
`signoff-a-drc-compare` therefore checks a sample, the same for both tops:

* every window that a routed shape of a trunk net of either top touches, and
* windows drawn uniformly from the rest with a fixed seed
  (`SIGNOFF_DRC_SEED`, 1), until a fifth of the die is reached
  (`SIGNOFF_DRC_SHARE`, 0.2).

Trunk nets are the nets reached from the `clk` and `ref_clk` ports through
top cells, down to the partition clock pins, as the project's judge counts
them. This takes in the nets driven by `gcts_*` cells and the root
segment's nets on the tool's top, and the clock nets from the ports to the
partition pins on the baseline. `signoff/trunk_boxes.tcl` writes their
wire and via boxes from the routed database, and `signoff/drc_windows.py`
cuts the windows and runs the deck in the same way as signoff. A marker is
kept if it touches its own window, and a marker seen from two windows is
counted once.

| top | trunk nets | trunk shapes | windows touched |
|---|---|---|---|
| tool | 56 | 578 | 71 |
| baseline | 17 | 409 | 82 |
| both | | | 98, and 48 drawn, 146 in all |

`signoff/drc_compare.py` fails when a rule has more markers on the tool's
top than on the baseline's. Rules in signoff's own list of rules that
stock blocks break (read from the installed signoff) are reported and not
failed, as signoff does not judge them either. Both runs must have checked
the same windows with the same number of rules, or the comparison stops.
The `moved` column counts the tool's markers at places where the baseline
has no marker of that rule. It follows any rerouted wire and decides
nothing.

## Full size, old databases

These runs were made on the databases routed before the constraints were
fixed: the tool's run of commit 82e6daf (`/var/cache/gresik-wt/full/chip_a`)
and baseline seed 1 with the flow of commit 46ea1fd
(`/var/cache/gresik-build/full/chip_a`). Both will be rebuilt, and every
target below must be run again on the final databases. The scripts are
those of commit 17f5d84 for the DRC runs, 0f65d95 for the comparison and
d6b2c32 for its bad twin. The machine carried a load of 40 to 50 on its 15 cores from other runs, so
the times below are long.

```
make CONFIG=full SIGNOFF_FLOW=gresik SIGNOFF_TOP=/var/cache/gresik-wt/full/chip_a signoff-a
make CONFIG=full SIGNOFF_FLOW=baseline SIGNOFF_TOP=/var/cache/gresik-build/full/chip_a signoff-a
make -j2 CONFIG=full SIGNOFF_TOP_gresik=/var/cache/gresik-wt/full/chip_a \
  SIGNOFF_TOP_baseline=/var/cache/gresik-build/full/chip_a signoff-a-drc-compare
make CONFIG=full SIGNOFF_TOP_gresik=/var/cache/gresik-wt/full/chip_a \
  SIGNOFF_TOP_baseline=/var/cache/gresik-build/full/chip_a signoff-a-drc-compare-bad
```

lvs, antenna and grid were run by hand with `-j 2` and the same arguments
that `signoff-a-lvs` passes, before that target was written.

| check | tool, commit 82e6daf | baseline, seed 1 |
|---|---|---|
| placement | pass (2,414 cells placed), 3 s | pass (2,375 cells placed), 3 s |
| routing | pass (0 router violations, 0 opens in 4,127 nets, 0 shorts), 65 s | pass (0 router violations, 0 opens in 4,087 nets, 0 shorts), 111 s |
| electrical | pass (worst slew 188 ps at `u_clk_div/SETN`, limit 320), 48 s | fail (4 pins over the 320 ps slew limit at SS), 63 s |
| equiv | pass (324 outputs, 1 register, 1,421 partition inputs), 18 s | pass (the same counts), 18 s |
| antenna | N/A, the kit has no antenna rules | N/A |
| grid | fail, 4,818 supply pins on no net, no feed, 49 s | fail, 4,740 supply pins on no net, no feed, 269 s |
| lvs | fail, 1,593 n-wells reach no tap, 1,203 s | fail, 1,596 n-wells reach no tap, 2,392 s |
| drc, own sample of 146 windows | fail, M6.W.3 and M7.W.3 new, 5,875 s | reference, 5,867 s |
| drc, signoff's draw | running, see below | running |

```
FAIL  electrical   7 of 9 items passed, 63 s
        fail slew/func/SS: 4 pins over; worst clone_1_u_clk_half/A 0.4064 ns (at most 0.32), u_clk_half/A 0.3925 ns (at most 0.32)
```

The baseline's tree builder cloned the buffer after the divider, and the
divider's output net then carries a slew over the limit at the slow corner.
This is the baseline flow's fault and is being mended there.

### DRC comparison

Both runs checked the same 146 windows (98 near a trunk, 48 drawn) with
258 rules, side by side in 98 minutes.

| rule | tool | baseline | moved | verdict |
|---|---|---|---|---|
| M6.W.3 | 22 | 0 | 22 | new |
| M7.W.3 | 2 | 0 | 2 | new |
| M4.S.3 | 13 | 12 | 1 | 1 more, stock |
| M4.S.4 | 3 | 2 | 1 | 1 more, stock |
| M5.S.5 | 54 | 36 | 54 | 18 more, stock |
| V5.M6.AUX.2 | 1,550 | 1,435 | 905 | 115 more, stock |
| V6.M7.AUX.2 | 26 | 0 | 26 | 26 more, stock |
| GATE.S.1 | 49 | 53 | 22 | ok |
| M4.S.5 | 356 | 404 | 62 | ok |
| 11 other rules | 22,925 | 22,925 | 0 | ok |
| all | 25,000 | 24,867 | | |

```
note: stock rules with more markers than the baseline's, not judged: M4.S.3, M4.S.4, M5.S.5, V5.M6.AUX.2, V6.M7.AUX.2
FAIL: 2 rules with markers beyond the baseline's: M6.W.3, M7.W.3
```

Every M6.W.3, M7.W.3 and V6.M7.AUX.2 marker lies on a trunk net of the
tool (`clk`, `ref_clk`, `gcts_net_main_2`, `gcts_net_main_7`,
`gcts_net_main_31`, `gcts_net_half_2`, `gcts_net_half_3` and
`gcts_net_half_12`). The deck forbids an M6 or M7 wire whose width is an
even multiple of the layer's 32 nm minimum, and the trunk rule
`gresik_trunk` draws these wires at double width, 64 nm. Each end of such a
wire gives a marker. The baseline's tree rule keeps the default width and
doubles only the spacing, so it has none. signoff does not list M6.W.3 or
M7.W.3 among the stock rules, so its own DRC fails the tool's top in any
window it draws over such a wire end. The fix belongs to the
tool's rule: an odd multiple of the minimum width (96 nm) or the default
width with double spacing. The extraction figures that the tool's
`-layer_rc` uses then change with it. Nothing was changed here.

### LVS and grid

signoff's lvs on asap7 extracts no devices. It holds the GDS to the
database and traces metal and vias to every pin. On both tops the GDS
matched the database (0 missing wires, vias or pins, 0 differing cells),
with 0 opens, 0 shorts and every one of the 653 ports labelled. The
partitions were traced to their pins and not checked inside.

Both tops fail the same two ways, and neither is caused by the tool:

* `wells`: the top flow places no filler cells, so the n-wells of the cells
  in the channels are not joined to a tap cell where a row has gaps
  (first place 130.188, 160.41 um). The top holds only logic, tie and tap
  cells. The placement check passes, since it measures each cell's
  distance to a tap and not the drawn well.
* `grid`: the supply pins of the 653 port buffers and repeaters are on no
  net already in the placed database (1,306 pins), and after routing those
  of every trunk, repair and hold buffer are too (4,818 pins on the tool's
  top, 4,740 on the baseline's). The top flow runs no `global_connect` after adding
  cells. The rails reach the cells in the GDS, which is why the trace finds
  no open. `fed/VDD` and `fed/VSS` fail because the top's grid has no block
  pins and the configuration gives no `power.sources`.

The top flow has since placed filler cells after routing and made the M6
straps the top's supply pins. The reduced tops' lvs and grid results with
that flow are in post-route.md.

## Bad input

`make signoff-a-bad` writes a copy of the routed database in which the
clock pins of `u_link0` and `u_crypto0` are swapped and `u_clk_div` is
moved off the site grid (`flow/judge/bad_top.tcl`), runs placement and
equivalence on it, and passes only if both fail. On the reduced baseline:

```
FAIL  placement    3 of 4 items passed, 4 s
        fail legal: check_placement: site aligned (1): u_clk_div
FAIL  equiv        5 of 6 items passed, 15 s
        fail macros: 2 of 461 macro inputs differ from the synthesised netlist: u_link0/clk, u_crypto0/clk
```

`make signoff-a-drc-compare-bad` compares the baseline's markers with
themselves, which must pass, then adds one M3.W.1 marker to a copy and
requires the comparison to fail on that rule alone. On the full-size
baseline run above it passed:

```
PASS: no judged rule has more markers than the baseline's, 24867 markers in 17 rules
FAIL: 1 rules with markers beyond the baseline's: M3.W.1
```

## Reduced configuration

| check | reduced, baseline seed 1 |
|---|---|
| placement | pass (check_placement clean, 1,674 cells placed) |
| routing | pass (0 router violations, 0 opens in 2,234 nets, 0 shorts) |
| electrical | pass (worst slew 140.8 ps at `u_clk_half/A`, limit 320) |
| equiv | pass (132 outputs, 1 register, 461 partition inputs) |
| drc | pass (0 markers outside the stock rules, 82 of 408 windows) |

```
PASS  drc          3 of 3 items passed, 988 s
        note: the deck ran on 82 of the die's 408 windows; --seed draws others
        note: 11694 markers lie in 13 rules that stock blocks break too, and are not judged
```

No routed database of the tool existed under `build/reduced/chip_a/gresik`
when these checks were run, so the reduced tool run was not judged.

## What signoff could not serve

The top flow writes no GDS, so `drc` and `lvs` stop with "the configuration
has no files.gds". The routed database is therefore written as DEF and
streamed with the flow's `def2stream.py`, the kit's cell GDS and each
partition's own GDS, in about 10 s per top. The fakeram macros have no
layout in the kit and are streamed as empty cells, so the deck sees no SRAM
interior.

Equivalence reads cell functions at a typical corner, which the partitions
lack. A `TT` corner is therefore listed with the slow partition views, and
both modes are timed at `SS` and `FF` only. The reference netlist is written
from the placed database by `flow/judge/netlist.tcl`, with taps and other
cells without signal pins left out as signoff leaves them out of its own.

Partitions are black boxes to every check but DRC. Equivalence proves each
input of each partition, its clock pin included, equal to the placed
netlist, and says nothing about the partitions' interiors.

## Limits of these checks

* The DRC comparison covers a fifth of the die. Windows away from the trunk
  are drawn uniformly, so most of them lie over the partitions, where the
  two tops are the same. Top-level signal wires that the router moved away
  from the trunk are checked only where a drawn window falls.
* signoff's own DRC (`signoff-a-drc`, 146 windows of its own draw per top)
  was started on both tops only after the comparison had finished, with
  `SIGNOFF_CORES=6`, and had not ended when this record was written. Its
  verdicts go to `build/signoff/chip_a-full-gresik-seed1-drc/report.json`
  and `build/signoff/chip_a-full-baseline-seed1-drc/report.json`. Its draw
  differs between the tops, so it gives signoff's verdict and no
  comparison.
* The partition Liberty files give no `max_transition` on their pins, so the
  electrical check judges slew at the trunk drivers' outputs and at cell
  inputs, but not at the partition clock pins. Those transitions come from
  the project's judge.
* The routing check holds trunk nets to the LEF's spacing, not to the double
  spacing of their non-default rule.
* The timing groups other than `electrical`, and power and IR drop, were
  not run.
