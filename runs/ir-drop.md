# IR drop on the reduced first arrangement

The partitions and the top are judged on their shares of the IR-drop limit
(specification, Budgets, Supply drop): 2% of the 0.7 V typical supply for a
partition's own grid and 3% for the top's. Every run below is on
CONFIG=reduced, with the flow and RTL of commit d9d0bd9 and the signoff
configurations, workload benches and make targets of commit 71350bf
(signoff 1.6d). No full-size build was made.

## Runs

The partitions were hardened with `make CONFIG=reduced PARTITION_CORES=2 -j 2
partitions` (13.5 minutes) and came out at the cell counts of the partition
record (2,095, 3,903 and 2,160). The tool's and the baseline's tops were
routed on seed 1 with `GRESIK_ROUNDS=1 TOP_THREADS=2 -j 2` (18 minutes).
`make CONFIG=reduced signoff-a-ir` then ran power, ir and lvs on each
partition and power and ir on the tool's top, and `SIGNOFF_FLOW=baseline`
the same on the baseline's top (4 to 5 minutes each).

Each partition's workload is random traffic on its ports for 10,000 to
20,000 cycles at its signed-off period, with the link controller's lane
looped back to its own receiver. On the final netlists the link sent 7,359
words, the crypto engine returned 869 results and the hub sent 13,501 words
to the links. The top's workload feeds random lane words for 10,000 cycles
(20,007 in, 973 out); its own power is small, since every copy of a
partition is counted at the power of that partition's run:

    note: each link_ctrl counts with the 6.395 mW of its own run
    note: each crypto_engine counts with the 5.932 mW of its own run
    note: each hub counts with the 6.127 mW of its own run
    note: static, with ideal supplies: VDD over its 22 pin shapes on M6; VSS over its 22 pin shapes on M6

Every run annotated 100% of the pins (bar 95%).

## Partitions

| partition | power (mW) | of it SRAM (mW) | VDD drop | VSS drop | worst place (VDD) |
|---|---|---|---|---|---|
| link_ctrl | 6.395 | 4.149 | 0.624% (4.37 mV) | 0.588% (4.11 mV) | clkbuf_1_0__f_clk |
| crypto_engine | 5.932 | 4.246 | 0.267% (1.87 mV) | 0.298% (2.08 mV) | u_key_ram_13 |
| hub | 6.127 | 4.117 | 0.381% (2.67 mV) | 0.372% (2.60 mV) | clkbuf_leaf_8_clk_regs |

## Tops

| top | power (mW) | worst drop | worst partition pin, VDD (mV) | worst top cell, VDD and VSS (mV) |
|---|---|---|---|---|
| tool | 55.989 | 2.814% (19.70 mV, VSS) | u_link3, 19.60 | gcts_main_pad_4, 3.52 and 3.74 |
| baseline | 55.961 | 2.814% (19.70 mV, VSS) | u_link3, 19.60 | clkload0, 6.87, and clkbuf_1_1__f_clk_main, 6.57 |

The partitions' pins read the same on both tops. On VDD they are 16.98 to
19.60 mV at the links and the hub and 5.55 to 7.59 mV at the crypto
engines, so the top alone puts 14.05 mV (2.0% of the supply) between two
partitions. Added to each partition's own worst drop, which lies at another
place, the link controller reaches at most 3.42% of the supply, the hub
3.07% and the crypto engine 1.35%, against the 5% bar.

The solver takes each partition's current from its M5 pins along the row
through its centre. On u_link3 it enters from the M6 straps at y = 110.96
and 121.76 um and runs 5 to 6 um along each of its five M5 pins to
y = 115.97, so the top's figure includes that stretch of the partition's
own pins at the whole partition's current. The link controller has five M5
pins to the crypto engine's eight, about 1.8 mA on each against 1.1 mA.

## Bad input

`make CONFIG=reduced signoff-ir-bad` keeps one via stack on each stretch of
the link controller's rails and joins M1 to M2 only there:

    fail drop/VDD: 10.927 % (at most 2), 76.5 mV at cry_data[8]$_DFFE_PP_ (24.921, 48.33)
    fail drop/VSS: 5.5754 % (at most 2), 39 mV at rx_word[7]$_DFF_P_ (24.921, 48.6)

The first cuts of this input did not serve. Removing the stacks under all
but the leftmost strap left straps and rail stretches beyond the SRAM
apart from the grid, and signoff stopped with "VDD is not in one piece; see
the check grid". Keeping one stack on every stretch of rail and the lowest
and highest under each strap joined the grid again but dropped only 1.605%,
inside the 2% share, because the M2 rail still carried the current beside
M1. Cutting the M1 to M2 via arrays down to the one via at the stack gave
the failure above.

## Not checked

- No full-size case was judged, and the second arrangement has neither a
  workload bench nor a configuration for hub_b. The netlist drop's targets
  (`signoff-d-ir`) were not run, since the reduced configuration has no
  drop.
- The SRAMs' power is what the fakeram7 Liberty states (about two thirds of
  each partition's), and the workloads are random traffic, not the top
  testbench's streams, which reach inside the partitions and so cannot run
  on a final netlist.
- Both levels are fed as ideal supplies at their pins (M5 for a partition,
  the M6 straps for the top). No package or grid above M6 is modeled.
- The effect of the 14.05 mV difference on skew and hold is not derived,
  because the kit's Liberty files give no delay change per volt of supply.

## Full size

On the re-hardened full-size partitions (runs/partitions.md) at commit
5c318d4, `make CONFIG=full signoff-ir-partitions` and then
`make CONFIG=full SIGNOFF_FLOW=baseline signoff-a-ir` on the first
arrangement's new baseline, seed 1 (signoff 1.6d):

| run | power (mW) | worst drop | limit |
|---|---|---|---|
| link_ctrl | 16.79 | 0.60% (4.21 mV) | 2% |
| crypto_engine | 13.92 | 0.50% (3.50 mV) | 2% |
| hub | 14.68 | 0.72% (5.05 mV) | 2% |
| first arrangement, baseline top | 138.78 (137.54 in the partitions) | 2.81% (19.70 mV, VDD at u_link0) | 3% |

Every check passed, and lvs passed on each partition's GDS. A link cell
therefore sees at most 3.42% of the supply, a hub cell 3.53%, against the
5% bar. The top's figure equals the reduced top's 19.70 mV to the 0.01 mV
reported, at another net and partition (VSS at u_link3 on the reduced
top), which was not looked into. Not run at full size: the second arrangement (no workload bench) and the netlist drop.

`make CONFIG=full SIGNOFF_FLOW=gresik signoff-a-ir` on the first
arrangement's tool top (seed 1, commit f4f302e) fails:

    FAIL  ir           1 of 2 items passed, 224 s
            fail drop/VDD: 3.5637 % (at most 3), 24.9 mV at hold1024 (210.303, 161.73)
    figures: power_mw=139.08

The worst cell is a hold buffer that the flow's repair placed in a
channel; why the grid is weak there was not traced. The partitions' pins
see at most 19.70 mV (VDD at u_link0), as on the baseline top. No fix was
tried.

The same target on the tool's top after the routed round (seed 1, commit
4e32aae) fails on the same spot:

    FAIL  ir           1 of 2 items passed, 417 s
            fail drop/VDD: 3.5503 % (at most 3), 24.9 mV at hold1018 (210.303, 161.73)

The three partitions' own power, ir and lvs items passed again in that
run.
