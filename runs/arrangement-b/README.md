# Second arrangement: start and baseline

The second arrangement (`chip_b`, six link controllers, three crypto engines
and the six-link hub `hub_b` in a 5 by 2 array) was built from committed
files on this machine with `make CONFIG=full placed-b` and
`make CONFIG=full judge-baseline-b`, in a checkout of commit a0eeaef for
placement, the tree, repair, routing and extraction, and of commit 6a206d1
for the judge, whose stock flow is the same content (the judge had counted
nine partitions and stopped on chip_b's ten). Its sources and settings are those of
tests/cases/chip_b at this record's commit. The tool had not been run on
it when this record was written, except for one start of its tree step
that was stopped within a minute, before any result, and whose folder was
deleted unread.

## Placed database

The floorplan comes from tests/cases/chip_b/arrangement.tsv through the
shared floorplan script. The links fill the upper row, the crypto engines
sit below links 0 to 2, and the hub and link 5 close the lower row. Every
clock pin is on the left of its master, so column 0 (u_link0 and
u_crypto0) is mirrored. The root and the clock ports are on the left edge,
in the channel between the two rows.

| figure | value |
|---|---|
| die (um) | 418.9 by 171.7 (2.44 to 1) |
| channels (um) | 12.0 to 19.1 |
| farthest clock pin from the root, main group (um) | 365.6 |
| farthest clock pin from the root, half-rate group (um) | 154.5 |
| farthest pin against the first arrangement's 228.2 um | 1.60 times |
| top cells, without tap and end cells | 982 |
| partition cells | 117,070 (6 x 8,314, 3 x 17,647, 14,245) |
| cells as placed | 118,052, against an estimate of about 149,000 |
| placement run (s) | 92 |

The design was neither padded nor cut to reach the estimate. Links 3 to 5
have no crypto engine. A link controller's received payload leaves only
through its crypto port, which moves a word per half-rate cycle, while the
hub's link ports take a word on every main cycle that has valid and ready.
So links 3 to 5 send the hub their status words on their hub ports, the
hub sends them transmit payload, and their crypto ports are tied off
(README.rst of the case). Every kind of cross-partition path (link to
crypto engine, crypto engine to hub, link to hub and hub to link) is present
in both directions.

## Baseline

The stock flow of the first arrangement, unchanged: the stock tree builder
with the divider's pads removed and its clock net repair, setup and hold
repair at placement parasitics, repair again at the global routes (hold
margin 25 ps slow, 10 ps fast), detailed routing with three seeds, fillers,
OpenRCX extraction, and the judge one corner and mode per process.

Judged from `figures.tsv` of seed 1, one corner and mode per fresh process
with the 5% derate:

| corner | mode | skew late (ps) | skew early (ps) | cross setup WNS (ps) | worst cross hold (ps) | cross hold violations | trunk violations |
|---|---|---|---|---|---|---|---|
| slow | func | 371.04 | 329.85 | -504.98 | 68.08 | 0 | 0 |
| slow | ref | 371.04 | 329.85 | -179.98 | 68.08 | 0 | 0 |
| fast | func | 204.16 | 181.92 | -79.75 | 22.16 | 0 | 0 |
| fast | ref | 204.16 | 181.92 | 245.25 | 22.16 | 0 | 0 |

| figure | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| worst skew, slow late (ps) | 371.04 | 371.01 | 371.01 |
| cross setup WNS, slow func (ps) | -504.98 | -504.95 | -504.95 |
| cross setup WNS, fast func (ps) | -79.75 | -79.73 | -79.73 |
| cross hold violations, every corner and mode | 0 | 0 | 0 |
| trunk capacitance, slow (fF) | 318.03 | 317.97 | 317.98 |
| total cell area (um2) | 25,696.1 | 25,696.1 | 25,696.1 |
| trunk nets | 20 | 20 | 20 |
| router DRC violations, placement legal | 0, yes | 0, yes | 0, yes |

The rerun noise of cross-partition setup WNS is 0.03 ps at the slow corner
(`build/full/chip_b/baseline/noise.tsv`), and every figure of the three seeds
lies within 0.06 ps or 0.06 fF. The bars for the tool on this case are
therefore a skew of at most 27 ps, no cross-partition hold violation,
setup WNS no worse than -504.98 ps at slow func less the noise, trunk
capacitance at most 270.3 fF (85% of the seeds' mean of 317.99 fF), and a
total cell area at most 25,953.0 um2.

The skew is set by the root as in the first arrangement: the stock builder
does not count the divider's branch as part of the crypto engines' latency,
so the half-rate group arrives about 370 ps after the main group at the slow
corner. Setup repair at the global routes left 197 crypto-to-hub endpoints
failing at the slow corner (`left_setup.txt`). Hold repair added 2,676
buffers at placement and 729 at the global routes.

One path outside the cross-partition group misses hold at the slow func
corner: the removal check of the divider's asynchronous set (`rst_half_n`
to `u_clk_div/SETN`), at -11.40 ps. It belongs to the root segment, which
the tool keeps as it is, and repair at the global routes does not repair
recovery and removal checks.

## Not checked

The DRC deck, lvs and grid were not run on this case. The run times of the stages were about 136 s for the tree,
17 s for the repairs at placement, 75 s for the global routes with their
repair, and 27 minutes for each detailed route with four threads beside
other runs.

## Sign-off

signoff's placement, routing, electrical and equiv checks were run on the
baseline's seed 1 and on the tool's top, each in its own folder under
`build/signoff/`:

```
make CONFIG=full SIGNOFF_FLOW=baseline signoff-b
make CONFIG=full SIGNOFF_FLOW=gresik signoff-b
```

`signoff-b` runs signoff/chip_b.toml, whose design file (signoff/chip_b.json)
lists chip_b's RTL and constraints and the macros link_ctrl, crypto_engine
and hub_b. Their LEF and Liberty come from the copy that the tops were
built with (build/full/chip_b/views), and their GDS from the partition
builds. The reference for equivalence is the netlist of the placed
database.

| check | baseline, seed 1 | tool |
|---|---|---|
| placement | pass (4,410 cells placed, check_placement clean) | pass (3,185 cells) |
| routing | pass (0 router violations, 0 opens in 6,576 nets, 0 shorts) | pass (0 violations, 0 opens in 5,353 nets, 0 shorts) |
| electrical | pass (worst slew 292.8 ps at `u_clk_mux/A2`, limit 320) | pass (154.8 ps at `input488/Y`) |
| equiv | pass (486 outputs, 1 register, 1,724 partition inputs) | pass (the same counts) |
| run time | 64 s | 53 s |

Both runs ended with the same verdict line:

```
SIGNOFF PARTIAL chip_b (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, frozen, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
```

The routed databases judged have the sha256 prefixes ed45069d0236
(baseline) and fb9800063fe9 (tool), as `report.json` lists them. A top
routed again must be judged again.

DRC, lvs, grid and the well check (`signoff-b-drc-compare`,
`signoff-b-lvs`, `signoff-b-wells`) were not run, nor any timing group
but electrical. The partition Liberty files have no `max_transition`, so
slew at the partition clock pins is not judged here, and the routing
check holds the trunk's nets to the LEF's spacing, not to their
non-default rule.

## Order of runs

The tool's tree step on chip_b was started once by mistake before this
baseline record landed, and stopped within a minute, before any result.
Its folder was deleted unread.
