# First arrangement at full size: hold repair and the baseline frozen again

Hold repair stopped at its buffer limit (RSZ-0060) in both flows of the
first full-size runs (full.md), and the flow went on with what it had.
`make CONFIG=full hold-groups-a` (`flow/top/hold_groups.tcl`) now sorts
every endpoint below the 5 ps repair margin, and every hold buffer, into
path groups, at the fast corner with the repair session's setup. On the
databases of those runs (constraints of commit e4405d4, fast corner,
before and after hold repair):

| flow | group | violating endpoints before | worst before (ps) | violating endpoints after | worst after (ps) | hold buffers |
|---|---|---|---|---|---|---|
| baseline | lane inputs | 324 | -95.0 | 324 | -50.8 | 908 |
| baseline | cross-partition | 264 | -233.4 | 264 | -195.7 | 790 |
| tool | lane inputs | 324 | -112.4 | 279 | -61.2 | 1,704 |

Lane outputs, resets and all other paths had no violation. Every one of
the tool's buffers went to the lane inputs, all 324 of which (4 links of
80 data bits and a valid) failed.

## Cause

The lane inputs were suspected of too small a min input delay, 10% of the
period after the link's clock pin, against the link's own budget of 20 ps
after its register clock. The timer showed something worse:

```
               280.5  280.5   clock network delay (propagated)
                 0.0  280.5 v input external delay
   ...
                -112.4   slack (VIOLATED)
port_period after read_sdc: 0.000000
```

`ports.sdc` took its period from `clk_main`, a generated clock, which has
no period until the timer has updated once. Every lane delay and the
resets' bound (`set_max_delay`) were therefore 0 in every session, repair,
judge and signoff alike. With 10% of the period the worst lane input would
still have missed by 45 ps.

The constraints now take the period of the mode's source clock, and count
the lane delays from the link's register clock, one link latency after its
pin, as the partitions' port budgets do. The latency comes from the link
view's summary, so the delays follow the views. One value serves both
corners, so each delay takes the latency that is pessimistic for its own
check. The values are in the specification (Test tops). At full size the
lane inputs' min delay is 107.6 ps (87.6 ps of fast min latency plus 20)
and the lane outputs' is -166.7 ps. `make check-sdc` checks every lane
delay against the link's Liberty files and `make check-sdc-bad` sees it
fail on the old period and on a summary 30 ps long.

The same placed database was kept. A placement run with the new
constraints (floorplan and `place.tcl` into a scratch folder) wrote a DEF
identical to the stored one, since neither global placement nor
`repair_design` reads port delays, so only the stage stamps were renewed.

With these constraints, on the same placed database and this branch's
flow (`make CONFIG=full hold-groups-a`):

| flow | group | endpoints below 5 ps before | worst before (ps) | endpoints below 5 ps after | hold buffers |
|---|---|---|---|---|---|
| baseline | lane outputs | 43 | -0.6 | 0 | 43 |
| baseline | cross-partition | 239 | -156.5 | 2 (worst +4.6) | 2,295 |
| tool | lane inputs | 44 | -4.8 | 0 | 44 |
| tool | lane outputs | 43 | -0.6 | 0 | 43 |

Both repairs completed, with 2,338 buffers in the baseline and 87 in the
tool's flow. At the slow corner, which is not repaired, 146 lane inputs of
the baseline (worst -33.7 ps) and all 324 of the tool's flow (worst -62.9
ps) stay below 0, and 64 of the baseline's cross-partition paths (worst
-70.2 ps). Besides the 53 ps by which the single min delay is pessimistic
there, the timer credits common path pessimism on a `-reference_pin` input
only up to `u_clk_mux/Y`, so the 5% derate on the rest of the link's clock
path counts against these paths, more so behind the tool's longer trunk.

## Repair to completion

Hold repair now has no catch, and a negative hold slack left after repair
stops the stage. The baseline's tree leaves the crypto engines about 240
ps behind the links at the fast corner, and its link-to-crypto paths
needed 2,338 buffers, 28% of the design's cells, over the default limit of
20%. The limit is 40% in both flows (`-max_buffer_percent`). On the old
constraints the stage now fails, as it should:

```
[INFO RSZ-0046] Found 563 endpoints with hold violations.
[INFO RSZ-0032] Inserted 3391 hold buffers.
[ERROR RSZ-0060] Max buffer count reached.
Error: repair.tcl, 38 RSZ-0060
```

With `repair_timing` replaced by a procedure that does nothing, the same
stage on the tool's repaired-for-setup database stops on its own check
(`repair hold: negative hold slack left after repair`, worst -4.81 ps).

## Divider output

The stock tree builder clones `u_clk_half` and places the clone beside
the crypto engines it takes over, so the divider's output net crosses the
die. The resizer does not count that net as a clock net, and the
baseline's tree step now runs `repair_design` after the tree. It put four
BUFx4f cells on the net to the clone (609 ps of slew at placement
parasitics, 36 ps after). `clock_tree_synthesis -repair_clock_nets` was
already on and did not touch the net.

## Routing seeds

`detailed_route -or_seed` acts only through `-or_k`. In OpenROAD's
detailed router (`FlexDRWorker::mazeIterInit_sortRerouteNets`), each
worker's first net order takes a number of random swaps of neighbouring
nets equal to the net count times `-or_k`, whose default is 0. On the
reduced baseline's repaired database the router's first iteration gave:

| `-or_seed`, `-or_k` | wire length (um) | vias |
|---|---|---|
| 1, 2, 3 with 0 (the earlier runs), 2 with 0 | 43,296 | 11,108 |
| 1 with 0.1 | 43,295 | 11,092 |
| 2 with 0.1 | 43,297 | 11,102 |

Those runs were stopped after the first iteration. The flow now routes
with `-or_k 0.1`.

## Tool's flow on the new constraints

`make CONFIG=full TOP_THREADS=3 judge-tool-a` reran the tool's tree step
on the same placed database with the flow of commit e4364bf (the SDC had
changed, and the four refinement rounds gave the same figures as before),
both repairs, routing with `-or_k 0.1` and extraction, and the judge at
commit 1c74770.

| figure | commit 82e6daf | commit 1c74770 |
|---|---|---|
| skew, worst corner, mode and side (ps) | 15.27 | 14.09 |
| cross-partition setup WNS, slow func (ps) | 13.63 | 21.04 |
| cross-partition setup WNS, slow ref, fast func, fast ref (ps) | 338.53, 261.83, 586.83 | 345.91, 259.53, 584.53 |
| cross-partition hold violations, every corner and mode | 0 | 0 |
| worst cross-partition hold, slow and fast func (ps) | 56.79, 21.52 | 54.08, 24.18 |
| trunk capacitance, slow (fF) | 250.00 | 243.86 |
| hold buffers | 1,704 (stopped at the limit) | 87 (completed) |
| top cell area (um2) | 408.2 | 289.6 |
| total cell area (um2) | 24,491.8 | 24,373.2 |
| trunk and electrical violations, router DRC | 0, 0, 0 | 0, 0, 0 |

The tree is the same. The trunk's wires were routed again among 1,617
fewer hold buffers and with another net order, which moved the skew by
1.2 ps and the trunk capacitance by 6 fF.

## Baseline frozen again

`make CONFIG=full TOP_THREADS=3 -j 3 judge-baseline-a` was started with
the flow of commit e4364bf on the same placed database: the tree step's
`repair_design`, the completed hold repair and `-or_k 0.1`. The tree, both
repairs and the hold analysis above come from it. Seeds 1 and 2 were
routed, extracted and judged (at commit 1c74770). Seed 3 was still
routing when this was written, so the three-seed noise
(build/full/chip_a/baseline/noise.tsv) is not given.
`make CONFIG=full SIGNOFF_FLOW=baseline SIGNOFF_SEED=1
SIGNOFF_CHECKS=electrical signoff-a` now passes on the new seed 1:

```
PASS  electrical   9 of 9 items passed, 23 s
slew/func/SS: 0 pins over; worst input326/Y 0.1975 ns (at most 0.32)
```

| figure | commit 46ea1fd, seeds 1 to 3 | seed 1 | seed 2 |
|---|---|---|---|
| skew, worst corner, mode and side (ps) | 505.87 | 389.97 | 389.97 |
| skew, fast func late (ps) | 242.03 | 204.70 | 204.70 |
| cross-partition setup WNS, slow func (ps) | -452.62 | -329.90 | -329.86 |
| cross-partition setup WNS, slow ref, fast func, fast ref (ps) | -127.62, 37.50, 362.50 | -4.90, 73.61, 398.61 | -4.87, 73.64, 398.64 |
| cross-partition hold violations, slow and fast | 264, 264 | 65, 6 | 65, 7 |
| worst cross-partition hold, slow and fast (ps) | -297.99, -130.58 | -85.99, -7.92 | -86.33, -8.23 |
| electrical violations, slow | 4 | 0 | 0 |
| trunk capacitance, slow (fF) | 290.06 | 280.18 | 280.11 |
| hold buffers | 1,698 (stopped at the limit) | 2,338 | 2,338 |
| total cell area (um2) | 24,490.3 | 24,535.8 | 24,535.8 |
| router DRC violations | 0 | 0 | 0 |

The two seeds now give different SPEF files and 164,740 against 164,744
um of wire, and their slow func setup WNS differ by 0.04 ps. The skew fell
by 116 ps at the slow corner because the divider no longer drives the
clone's long wire alone: at 406 ps of input slew the divider and both
half-rate buffers were that much slower, and the crypto engines are the
late group. The same change moved the link-to-crypto setup and hold
figures. The old electrical violations were all on the divider's output
net (checked on the old seed 1 with its SPEF: `clone_1_u_clk_half/A` 406.4
ps, `u_clk_half/A` 392.5 ps, `u_clk_div/D` and `QN` 389.5 ps). Hold
repair ended with every fast-corner endpoint at 0 ps or more at placement
parasitics, but after routing and extraction 6 and 7 link-to-crypto
endpoints were below 0 (worst -7.9 and -8.2 ps), so its 5 ps margin does
not cover the change to routed parasitics in the baseline. Slow-corner
hold is not repaired.

## Runs that failed

The first three baseline routes, and seeds 2 and 3 once more, were
stopped by the kernel's out-of-memory killer after 5 to 30 minutes, at 8
to 10 GB each, while other full-size runs shared the machine. They were
restarted two at a time.

The first judge of the tool's run stopped with `fast is not the name of a
scene` (STA-0107). The loop in `ports.sdc` that reads the summary had set
`corner`, which the judge reads after `read_sdc`. The loop's variables were
renamed. `write_sdc` gave the same constraints before and after the rename
in both modes and in the flow SDC, so the stamps of the stages before the
judge were renewed instead of rebuilding them.

## Not run or not checked

- The baseline's third seed and its three-seed noise, as above.
- Slow-corner hold was not repaired in these runs. The flow has since
  repaired hold at the slow corner after the fast one, and the release
  run's figures are in release-1.0.md.
- The reset hold exception rests on the partitions' synchronizers. No
  testbench assertion covers a release inside the hold window. Since
  these runs, `make check-reset` checks the structure on the hardened
  databases.
- The reduced configuration was not rerun with these changes beyond
  `make CONFIG=reduced check-sdc check-sdc-bad`.
