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
| `make CONFIG=full results-b` | 01:51 | running |
| `make CONFIG=full results-a` | 01:58 | running |
| `make CONFIG=full results-d` | 02:46 | running |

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
