# Partition runs

The three partitions (link_ctrl, crypto_engine, hub) are hardened with
OpenROAD-flow-scripts on asap7 by `make partitions CONFIG=full` and
`make partitions CONFIG=reduced`. The shared settings are in
flow/partition/partition.mk and each block's own settings, constraints and
macro list are in tests/cases/NAME/flow/. Every run below was made on this
machine with the installed ORFS and OpenROAD.

## Settings

| setting | value |
|---|---|
| corners | slow (WC libraries, 0.63 V, 100 C) and fast (BC, 0.77 V, 25 C), the fakeram7 Liberty in both |
| synthesis corner | WC |
| threshold voltages | LVT and SLVT, LVT first so that flops and clock buffers are LVT |
| adder map | none (the stock map is left empty) |
| utilization | 65% at the floorplan at full size (66 to 68% as routed), 50 to 55% in the reduced configuration |
| routing layers | M2 to M5, clock on M4 and M5 |
| power grid | M1 and M2 rails, M5 straps 0.12 um wide at a 5.4 um pitch, pins on M5 |
| hold margin | 10 ps |
| metrics reports | off in the reduced configuration |

The reduced configuration keeps the full-size SRAMs, and a fakeram7 macro is
42 um tall. At 65% the core of a 2,000-cell partition is under 40 um high, so
the reduced cores are set at 50 to 55% with an aspect ratio of 1.4 to 2.2.

### Port budgets

A path between two partitions of the main clock is split into 40% of the
main period inside the launching partition, 20% in the channel and 40%
inside the capturing one. Input and output delays are therefore 60% of the
main period. They are set against the clock at one register of the
partition (`-reference_pin`, the clock pin of the first flop by name), so
that the partition's own clock tree does not count against its budget once
the tree is built. That register's clock can differ from the mean by the
local skew (7 ps late on the failing hub paths at 650 ps). The crypto engine is
clocked at twice the main period, but a main-clock partition launches
towards it one main period before the crypto edge and samples its outputs
one main period after it. Its port delays are its own period less 40% of
the main period.

The minimum input delay is 20 ps after the reference register's clock, which
is about a fast-corner clock-to-output. rst_n carries no port delay, since it
is asserted asynchronously and released through the synchronizer inside the
partition.

## Views

The views are written by flow/partition/views.tcl from 6_final.odb and
6_final.spef, in one OpenROAD session per corner with only that corner's
Liberty read. The SDC is the flow SDC, which has no driving cell on any port,
with the clock input transition of the corner added by
flow/partition/views.sdc. The abstract comes from
`write_abstract_lef -bloat_occupied_layers` in the slow session.

`write_timing_model` writes the clock tree path arcs as scalars
(`cell_rise(scalar)`), so the model does not follow the transition that the
top delivers at `clk`. The views are written at a stated clock input
transition:

| corner | clock input transition |
|---|---|
| slow | 40 ps |
| fast | 25 ps |

On the reduced hub of the 650 ps run, the max clock tree path moved as
follows with the transition at clk (extra sessions on the same database):

| corner | at 20 ps (ps) | at the stated transition (ps) | at 80 ps (ps) |
|---|---|---|---|
| slow | 113.25 | 117.82 | 124.19 |
| fast | 74.32 | 74.99 | 79.95 |

A trunk that delivers 60 ps instead of 40 at the slow corner therefore sees
about 3 ps more insertion than the view states.

Each view is checked as part of the views target.
flow/partition/check_liberty.tcl fails unless the cell's clock pin carries
both `min_clock_tree_path` and `max_clock_tree_path` arcs with numeric
values, and flow/partition/check_abstract.tcl fails on any pin or
obstruction shape above M5 (M6 to M9, V5 to V8). `make check-views-bad`
passes only if both checks fail, with their own messages, on
tests/cases/views-bad/no_tree_arcs.lib and m6_obstruction.lef:

    check_liberty: FAIL: hub/clk has no min_clock_tree_path arc in tests/cases/views-bad/no_tree_arcs.lib
    check_abstract: hub uses M6: {obstruction line 34}
    check_abstract: FAIL: hub blocks M6 in tests/cases/views-bad/m6_obstruction.lef

With a good Liberty and LEF copied in place of the bad ones, the target
fails with "the Liberty without tree arcs passed".

## Period attempts

The main period is set by the link controller and the hub and is common to
both. The crypto engine closes at twice it. Each attempt below was judged on
the worst setup slack at the slow corner after the post-tree repair
(4_1_cts), at full size, before routing.

| partition | period (ps) | Vt | WNS after tree (ps) | note |
|---|---|---|---|---|
| hub | 700 | RVT | -90.4 | 1,723 failing endpoints |
| hub | 800 | RVT | -36.3 | |
| hub | 700 | LVT | -0.2 | |
| hub | 650 | LVT | -2.3 | |
| hub | 600 | LVT | -7.8 | |
| crypto_engine | 1400 | RVT | -10.6 | output port path |
| crypto_engine | 1200 | LVT | +0.5 | |
| link_ctrl | 600 | LVT | -181.9 | SRAM read and crc6 into lane_tx_data |
| link_ctrl | 650 | LVT | -127.9 | same with the ABC delay target set: -127.9 |
| link_ctrl | 750 | LVT | -27.5 | |
| link_ctrl | 650 | LVT, SLVT | -5.7 | |
| link_ctrl | 700 | LVT, SLVT | +1.3 | |

The link controller sets the period. Its worst path runs from an SRAM read
(218 ps clock to output at the slow corner) through the crc6 of
lane_tx_data in the same cycle:

    218.00  362.60 v bank[1].ram/rd_out[28] (fakeram7_256x34)
      0.07  806.73 ^ lane_tx_data[68]$_DFF_P_/D (DFFHQx4_ASAP7_75t_L)
              3.47   slack (MET)

With LVT alone it was 128 ps short at 650 ps, and with SLVT open to repair it
came within 6 ps. Full runs were then made at 650 ps, with these results:

| partition | period (ps) | result | time |
|---|---|---|---|
| hub | 650 | -13.1 ps at the slow corner after routing (+0.2 at global route), TNS -310 ps, all on tx_ready inputs | 27 min |
| crypto_engine | 1300 | +25.7 ps setup, +8.9 ps hold at the fast corner | 32 min |
| link_ctrl | 650 | -22.1 ps at global route, detailed routing stopped by hand after 28 min with 2 violations left | |
| link_ctrl | 675 | +3.5 ps after routing (a copy of the flow under build/scratch) | 23 min |

The main period is therefore 675 ps and the crypto engine's is 1350 ps. The
hub's repair aims 20 ps above zero (SETUP_SLACK_MARGIN), because its
tx_ready paths lost 13 ps from global route to the extracted result at 650 ps.

## Results

All figures are from the views sessions, one corner each, on the routed and
extracted database with the views SDC. Cells exclude taps, fillers and
decaps. The full runs used 3 cores each, the reduced runs 1 core each, all
three in parallel.

| | link_ctrl | crypto_engine | hub |
|---|---|---|---|
| period (ps) | 675 | 1350 | 675 |
| cells, full | 8,314 | 17,647 | 11,115 |
| utilization, full | 67.8% | 66.3% | 68.1% |
| die, full (um) | 58.8 x 58.8 | 76.7 x 76.7 | 52.0 x 66.4 |
| standard-cell and macro area, full (um2) | 1,274 and 750 | 2,763 and 726 | 1,677 and 351 |
| setup slack slow / fast, full (ps) | 3.5 / 108.5 | 24.1 / 119.8 | 16.9 / 82.8 |
| hold slack slow / fast, full (ps) | 12.9 / 9.6 | 44.5 / 7.4 | 21.2 / 6.7 |
| clock tree path min-max slow, full (ps) | 140.5-166.7 | 149.2-178.8 | 131.6-155.1 |
| clock tree path min-max fast, full (ps) | 87.6-108.5 | 95.1-116.2 | 83.2-101.8 |
| run time, full | 23 min | 32 min | 29 min |
| cells, reduced | 2,095 | 3,903 | 2,160 |
| utilization, reduced | 57.2% | 50.8% | 57.1% |
| die, reduced (um) | 27.7 x 56.2 | 46.8 x 63.9 | 28.4 x 52.8 |
| setup slack slow / fast, reduced (ps) | 63.8 / 158.6 | 40.1 / 141.0 | 39.5 / 140.6 |
| hold slack slow / fast, reduced (ps) | 20.0 / 9.5 | 46.2 / 5.6 | 22.3 / 6.0 |
| clock tree path min-max slow / fast, reduced (ps) | 106.7-120.8 / 65.7-77.5 | 111.9-127.7 / 69.3-81.4 | 108.0-120.9 / 66.8-77.1 |
| run time, reduced | 11 min | 20 min | 18 min |

Every run ended detailed routing with no violation and no wire on M6 or
above, and every view passed both checks. The reduced crypto engine has
3,903 cells at its REDUCED_PARAMS, about twice the aim of 2,000, and was
neither padded nor cut. In the runs at 650 ps, with 3 cores each, a reduced
partition took 6 to 9 minutes.

Hold at the fast corner ends 5.6 to 9.6 ps positive after extraction,
below the 10 ps that the flow repairs to at global route.

## Second release partitions

Two more partitions were hardened at full size for the second release, on
this machine at commit 330347d (the six-link hub) and d186057 (the drop),
by `make CONFIG=full partition-hub_b partition-crypto_drop`, four cores
each, beside other runs.

hub_b is the hub with six link ports and three crypto ports (a wrapper of
hub.sv with NLINK 6 and NCRYPTO 3), with the hub's settings and
constraints. crypto_drop is the crypto engine's netlist drop. Its RTL is
the frozen crypto_engine.sv with a result stage after the round pipeline,
kept under tests/cases/crypto_drop/rtl so that the first hardening stays
frozen. It keeps the die, pins, macro sites and blockages of the first
hardening (flow/partition/keep_floorplan.tcl writes them as a floorplan
DEF), and a buffer every 18 um along the H-tree (CTS_BUF_DISTANCE) gives
its tree one more buffer level. The distance was chosen on the first
hardening's placed database, where 24 and 30 um kept four buffers and 12 um
gave six.

| | hub_b | crypto_engine | crypto_drop |
|---|---|---|---|
| period (ps) | 675 | 1350 | 1350 |
| cells | 14,245 | 17,647 | 17,740 |
| utilization | 67.7% | 66.3% | 66.8% |
| die (um) | 57.8 x 74.0 | 76.7 x 76.7 | 76.7 x 76.7 |
| standard-cell and macro area (um2) | 2,184 and 351 | 2,763 and 726 | 2,785 and 726 |
| setup slack slow / fast (ps) | 10.6 / 66.8 | 24.1 / 119.8 | 9.0 / 117.9 |
| hold slack slow / fast (ps) | 22.2 / 1.6 | 44.5 / 7.4 | 36.8 / 6.8 |
| buffers from clk to a register | | 4 | 5 |
| clock tree path min-max slow (ps) | 148.9-167.6 | 149.2-178.8 | 167.8-201.6 |
| clock tree path min-max fast (ps) | 94.2-108.1 | 95.1-116.2 | 107.7-132.2 |
| run time | 50 min | 32 min | 43 min |

The drop's abstract passed check_same_abstract.tcl against the first one:
the same size, the same 137 pins on the same shapes and the same blocked
layers. Its insertion delay, the max clock tree path of the routed and
extracted run, rose by 22.7 ps at the slow corner and 16.0 ps at the fast
one, a slow-to-fast ratio of 1.42. The drop was hardened before the tool's
reserve was sized, and the reserve's magnitude was then set from this rise
(24 and 17 ps, the tool's step on the test tops), so the drop is not an
independent test of that magnitude.


## Failed runs

Before the RTL landed, the flow was brought up on a small stand-in block with
one fakeram7_256x32 under build/scratch. Its first floorplans stopped at the
macro. A 42 um SRAM did not fit a square core at 65%, and at a taller core
the macro placer still refused:

    [ERROR IFP-0002] ram (8.360um, 42.000um) does not fit in the core area: (2.000um, 2.000um) - (27.777um, 27.777um)
    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The reduced configurations now use the lower utilization and aspect ratios
given under Settings, and a macro halo of 2 um.

Global routing then overflowed on M2 beside the SRAM (GRT-0116, 98 overflows
at 16% use of M2). The pin placer had put ports on the die edge right
behind the macro, which blocks M2 to M4, and with M6 reserved those nets had
no horizontal way out. flow/partition/io_keepout.tcl now keeps ports off any
die edge within 10 um of a macro, and the stand-in then routed with no
overflow.

On the stand-in, hold repair after the tree also stopped on a half adder:

    [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_8389_/SN' is not connected to net '_2716_'.

The stock adder map (HAxp5, FAx1) is switched off (ADDER_MAP_FILE empty).
No run has stopped there since.

The first reduced hub run (700 ps, RVT) counted the port budget from the
clock pin. The tree (about 130 ps at the slow corner) then took nearly half
of the 280 ps budget, and lnk_ready[0] failed by 108 ps after repair at
4_1_cts. Timed again on the
same database with the budget counted from a register clock, the path had
53 ps of slack. The constraints were changed before any of the attempts
above.

## Not checked

- No sign-off run was made on the partitions. DRC is the detailed router's
  own count, and LVS was not run (the flow's `make lvs` fails as installed).
- The fakeram7 macros have one Liberty view, used at both corners.
- `write_timing_model` writes `area : N` without the closing semicolon.
  OpenSTA reads the file; another Liberty reader may not.
- The slow and fast SIMPLE libraries differ in a few arcs (STA-1111 warnings
  on XOR2, XNOR2 and HAxp5), as the kit ships them.

## Cell counts against the estimates

The link controller came to 8,314 cells against an estimate of 14,000,
and the reduced crypto engine to 3,903 against 2,000. As placed, the first
arrangement holds 115,617 cells against an estimate of about 139,000 and
the second 118,052 against about 149,000. None was padded nor cut.

## Re-hardening after the link controller and reset crossing mends

Every partition was hardened again from a clean build folder with
`make CONFIG=full results-partitions` in a clean clone of main at 0702848
(46 minutes for all five on the quiet machine, the drop after the crypto
engine's kept floorplan). The link controller was hardened once more at
018cfef, after its first run missed setup at the slow corner by 6.15 ps
(runs/test-block-defects.md). The hub's RTL was not changed in the end, and
it and hub_b came out with the cell counts and slacks of their earlier
builds. From each views/summary.txt (slacks in ps):

| partition | cells | setup slow | hold slow | setup fast | hold fast | ORFS minutes |
|---|---|---|---|---|---|---|
| link_ctrl | 8,276 | 10.6 | 14.6 | 155.2 | 5.8 | 15 |
| crypto_engine | 17,625 | 10.8 | 27.5 | 109.8 | 4.4 | 21 |
| hub | 11,115 | 16.9 | 21.2 | 82.8 | 6.7 | 20 |
| hub_b | 14,245 | 10.6 | 22.2 | 66.8 | 1.6 | 25 |
| crypto_drop | 17,435 | 21.8 | 24.4 | 109.4 | 4.8 | 24 |

Every partition's TNS is 0 at both corners. `check_crossing.tcl` passes on
all five final databases (`out_ready` taken in two registers in each engine,
`cry_ready` in one in the link controller), and `check-reset` on the
link controller, the crypto engine and the hub.
