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
| `make CONFIG=full results-partitions` | 00:24 | running |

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
