# Link controller counts, NAK rule and reset crossings

Three defects of the link controller and two reset-domain hazards at the
crossings between the main clock and the crypto engines were mended in the
RTL of link_ctrl, crypto_engine (and the netlist drop's copy) and the hub.
Each has a test in its block's testbench that was run on the RTL before the
mend (main at d5e5eba) and after it. The runs below are `make sim-link_ctrl`
(full size, seed 1; the reduced run, seed 2, gave the same messages),
`make sim-crypto_engine` (full, reduced and drop builds) and `make sim-hub`
(full and reduced).

## Before the mend

| defect | test | failure on the old RTL |
|---|---|---|
| two fault events in consecutive cycles count once | link, faults | `4 acknowledges outside the window, each followed by a kind 00 word, give a fault count of 4, expected 8`; a parity error with a kind-00 word 3 cycles after the NAK, and with an out-of-window acknowledge 2 cycles after it, each gave 1 instead of 2 |
| a saturated counter loads status messages with nothing changed | link, saturation | `20 status messages for 20 bad words with crc_errors at 65535, expected none`, and the same for drops |
| a second NAK for one gap | link, one NAK per gap | `d = 0: naks sent 2 2, expected one nak 2`, and the same for every d up to 8 |
| the link's `cry_valid` cleared asynchronously by `rst_n` | link, crossing watch | `lone cry_valid changed 3.0 ns after a rising edge of clk` |
| the engine's `phase`, `out_valid` and `out_data` changed by `rst_n` between edges | engine, crossing watch | `phase changed 0.48 ns after a rising edge of clk`, and the same for `out_valid` (and `out_data` in the drop's build) |

The engine's two-entry buffers kept a binary write pointer, read pointer
and count, so a push or pop that changed inside the capture window of an
edge could be taken by one of them and not another. They now use Gray-coded
pointers, so a push or a pop changes exactly one register.

## After the mend

The hub's `cry_ready` and the engine's `in_ready` keep their asynchronous
clear, so that no port accepts a transfer once the logic behind it is in
reset; the link takes `in_ready` in one register and the engine takes
`cry_ready` in one bit of its Gray-coded read pointer. Valid, data and
phase outputs change only at their own clock's edges. The existing reset
checks of the block and top testbenches were brought in line with that
rule (a word offered at the assertion may still be taken, once), and
`make check-crossing` checks both rules on the hardened partitions
(runs/crossing-check.md).

At the main commit that merged these changes every block and top
simulation passed: sim-link_ctrl (full seed 1, reduced seed 2),
sim-crypto_engine (full, reduced and drop), sim-hub (full and reduced),
sim-chip_a and sim-chip_b (both modes), and their planted-fault twins
except sim-chip_b-bad-caught (below). The top testbenches also passed
seeds 2 to 4 in both modes and 1002 to 1004 in ref.

## Timing of the mended link controller

The first full-size hardening of the mended link controller missed setup at
the slow corner, on the path from the replay buffer's read through the
parity check into the fault counter, which now adds up to three events a
cycle:

    Startpoint: bank[0].ram (rising edge-triggered flip-flop clocked by clk)
    Endpoint: faults[14]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
      -6.15   slack (VIOLATED)

The parity error is now registered before it is counted, and the second
hardening closed with 10.6 ps of setup slack at the slow corner (TNS 0) and
hold slacks of 14.6 ps (slow) and 5.8 ps (fast).
