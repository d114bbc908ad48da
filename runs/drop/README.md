# Netlist drop: start and baseline

The netlist drop is the first arrangement after the crypto engine was
hardened again (`chip_a_drop`). It was built from committed files on this
machine with `make CONFIG=full partition-crypto_drop`, `make CONFIG=full
placed-d` and `make CONFIG=full judge-baseline-d`, in a checkout of commit
d186057 for the partition, a0eeaef for placement, the tree, repair,
routing and extraction, and 6a206d1 for the judge, whose stock flow is the
same content. The tool had not been run on it when this record was
written.

## The drop

The drop's RTL is the frozen crypto engine with a result stage after the
round pipeline (tests/cases/crypto_drop/rtl), and its tree has one more
buffer level (five buffers from clk to a register against four), from a
buffer every 18 um along the H-tree. It keeps the first hardening's die,
pins, macro sites and blocked layers: its abstract passed
`check_same_abstract.tcl` against the first one (76.742 by 76.742 um, the
same 137 pins on the same shapes, the same blocked layers). Both were
closed at both corners. The partition record (runs/partitions.md) gives
the rest.

| figure, routed and extracted | first hardening | drop | rise |
|---|---|---|---|
| max clock tree path, slow (ps) | 178.85 | 201.57 | 22.72 |
| max clock tree path, fast (ps) | 116.17 | 132.16 | 15.99 |
| slow-to-fast ratio of the rise | | | 1.42 |
| min clock tree path, slow / fast (ps) | 149.16 / 95.09 | 167.75 / 107.67 | |
| cells | 17,647 | 17,740 | |

The rise was recorded before the tool's reserve was set. The tops' tool
step keeps the first release's one-stage reserve of 70 and 40 ps (see the
README's known issues on the range-sized reserve).

## Placed database

The drop's placed database is the first arrangement's placed database with
the drop's views in the four crypto copies. flow/top/replace_views.tcl
writes the first arrangement's placed database as DEF with its own views
loaded, and reads it back over the drop's abstracts, then runs
`check_placement`, which passed. Since the abstracts have the same outline
and pins, every cell, net and placement is the first arrangement's. A round
trip of the first arrangement's own placed database through the same
script gave a DEF identical line for line to the one it started from.

| figure | value |
|---|---|
| die (um) | 260.3 by 260.6 |
| top cells, without tap and end cells | 658 |
| cells as placed | 115,989 (4 x 8,314, 4 x 17,740, 11,115 and 658) |

## Baseline

The stock flow starts over from the placed database, as the integrator
does today, with the first arrangement's settings.

Judged from `figures.tsv` of seed 1, one corner and mode per fresh process
with the 5% derate:

| corner | mode | skew late (ps) | skew early (ps) | cross setup WNS (ps) | worst cross hold (ps) | cross hold violations | trunk violations |
|---|---|---|---|---|---|---|---|
| slow | func | 414.76 | 373.43 | -361.42 | -1.90 | 2 | 0 |
| slow | ref | 414.76 | 373.43 | -36.42 | -1.91 | 2 | 0 |
| fast | func | 222.63 | 201.26 | 47.55 | -7.36 | 1 | 0 |
| fast | ref | 222.63 | 201.26 | 372.55 | -7.36 | 1 | 0 |

| figure | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| worst skew, slow late (ps) | 414.76 | 414.76 | 414.76 |
| cross setup WNS, slow func (ps) | -361.42 | -361.41 | -361.42 |
| cross hold violations, slow and fast | 2, 1 | 2, 1 | 2, 1 |
| trunk capacitance, slow (fF) | 300.94 | 300.87 | 301.04 |
| total cell area (um2) | 24,691.1 | 24,691.1 | 24,691.1 |
| router DRC violations, placement legal | 0, yes | 0, yes | 0, yes |

The bars for the tool on this case are a skew of at most 27 ps, no
cross-partition hold violation, setup WNS no worse than -361.42 ps at slow
func less the noise of 0.01 ps, trunk capacitance at most 255.8 fF (85% of
the seeds' mean of 300.95 fF), and a total cell area at most 24,938.0 um2.

The three seeds agree within 0.01 ps of setup WNS and 0.17 fF of trunk. The crypto engines' deeper
tree adds to the stock tree's skew, which comes from the root as in the
first arrangement (414.8 ps at the slow corner against 392.3 ps). Two
cross-partition paths miss hold at the slow corner and one at the fast
corner after the repair at the global routes, by at most 7.33 ps: the
repair sees them met at the global routes' parasitics, and the extraction
takes up to 10 ps more from them. Setup repair at the global routes left
261 crypto-to-hub endpoints failing.

## Not checked

Seed 1's first detailed
route was stopped by the out-of-memory killer while five routes ran at
once, and was run again alone in a slot (`scripts/route-slot`).

## Sign-off

signoff's placement, routing, electrical and equiv checks were run on the
baseline's seed 1 and on the tool's two tops (from scratch and
incremental), each in its own folder under `build/signoff/`:

```
make CONFIG=full SIGNOFF_FLOW=baseline signoff-d
make CONFIG=full SIGNOFF_FLOW=gresik signoff-d
make CONFIG=full SIGNOFF_FLOW=incremental signoff-d
```

The drop has no project file of its own. It is the chip_a design with the
chip_a constraints, so `signoff-d` runs signoff/chip_a.toml with the views
that the case's tops were built with (build/full/chip_a_drop/views). That
copy holds no GDS, so the vars `layouts` and `crypto_layout` point the
macros' GDS at the partition builds, the crypto engine's at crypto_drop.
The reference for equivalence is the netlist of the drop's placed
database.

| check | baseline, seed 1 | tool from scratch | tool incremental |
|---|---|---|---|
| placement | pass (3,948 cells placed, check_placement clean) | pass (1,769 cells) | pass (1,643 cells) |
| routing | pass (0 router violations, 0 opens in 5,660 nets, 0 shorts) | pass (0 violations, 0 opens in 3,482 nets, 0 shorts) | pass (0 violations, 0 opens in 3,356 nets, 0 shorts) |
| electrical | pass (worst slew 231.9 ps at `u_clk_mux/B2`, limit 320) | pass (199.5 ps at `input326/Y`) | pass (202.5 ps at `input326/Y`) |
| equiv | pass (324 outputs, 1 register, 1,421 partition inputs) | pass (the same counts) | pass (the same counts) |
| run time | 69 s | 44 s | 38 s |

Each of the three runs ended with the same verdict line. The report names
the design chip_a because the project file is chip_a's.

```
SIGNOFF PARTIAL chip_a (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, frozen, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
```

The routed databases judged have the sha256 prefixes de3a39fc1a3a
(baseline), aa2f773802b8 (from scratch) and b81491d9d3fe (incremental),
as `report.json` lists them. A top routed again must be judged again.

DRC, lvs, grid and the well check (`signoff-d-drc-compare`,
`signoff-d-lvs`, `signoff-d-wells`) were not run, nor any timing group
but electrical. The partition Liberty files have no `max_transition`, so
slew at the partition clock pins is not judged here, and the routing
check holds the trunk's nets to the LEF's spacing, not to their
non-default rule.
