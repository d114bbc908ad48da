# Reset crossings, timed check on the reduced partitions

`make check-crossing` was run on the reduced partitions of three trees,
each built the way CI builds them, by
`make CONFIG=reduced GRESIK_ROUNDS=1 PARTITION_CORES=2 -j 2 partitions`
(two jobs of two cores in place of CI's three jobs of four). The check
reads each final database, enables `sta_preset_clear_arcs_enabled` and
looks for paths from `rst_n` to the outputs listed in
`flow/partition/crossing_outputs.txt`. hub_b and the drop are not built
reduced by CI, so the same script was run on their ORFS synthesis
(`1_synth.odb`, reduced parameters) by hand.

## Before the mend

At commit 497c900 (the check on d9d0bd9) every partition failed. The
outputs are cleared through the synchronizer's second register, so an
assertion of `rst_n` reaches them with no clock edge:

    check_crossing: FAIL link_ctrl path rst_n -> reset_sync[1]$_DFF_PN0_/RESETN -> cry_valid$_DFFE_PN0P_/RESETN -> cry_valid
    check_crossing: FAIL hub path rst_n -> reset_sync[1]$_DFF_PN0_/RESETN -> cry_ready[0]$_DFFE_PN0P_/RESETN -> cry_ready[0]
    check_crossing: FAIL crypto_engine path rst_n -> reset_sync[1]$_DFF_PN0_/RESETN -> u_output.read_pointer$_DFF_PN0_/RESETN -> out_data[0]
    check_crossing: FAIL crypto_engine path rst_n -> reset_sync[1]$_DFF_PN0_/RESETN -> u_output.count[1]$_DFF_PN0_/RESETN -> out_valid
    check_crossing: FAIL crypto_engine path rst_n -> reset_sync[1]$_DFF_PN0_/RESETN -> u_output.count[0]$_DFF_PN0_/RESETN -> out_valid
    check_crossing: FAIL crypto_engine path rst_n -> reset_sync[1]$_DFF_PN0_/RESETN -> u_input.count[0]$_DFF_PN0_/RESETN -> in_ready
    check_crossing: FAIL crypto_engine path rst_n -> reset_sync[1]$_DFF_PN0_/RESETN -> opened$_DFF_PN0_/RESETN -> in_ready
    check_crossing: FAIL crypto_engine path rst_n -> reset_sync[1]$_DFF_PN0_/RESETN -> phase$_DFF_PN0_/RESETN -> phase

The hub failed the same way on cry_ready[1] to [3], and the engine on every
bit of out_data through `u_output.read_pointer` (21 findings in all).
link_ctrl's cry_data, which comes from registers without reset, had no
path. hub_b (cry_ready[0] to [2]) and the drop (the same 21 findings as the
engine) failed on their synthesis.

## After the mend

The hub and engine changes (ad036da, b8131aa) and the link controller's
(0d8c4ee) were merged onto 497c900 in a scratch tree and the partitions
built again. Every partition passed, hub_b and the drop included on their
synthesis:

    check_crossing: link_ctrl passed, no path from rst_n to 17 output bits (cry_valid, cry_data)
    check_crossing: crypto_engine passed, no path from rst_n to 19 output bits (in_ready, out_valid, out_data, phase)
    check_crossing: hub passed, no path from rst_n to 4 output bits (cry_ready)

Commit d719ec9, on main after those merges, gives the ready outputs their
asynchronous clear again. With the check merged onto main at 4963140 it
fails on them:

    check_crossing: FAIL crypto_engine path rst_n -> reset_sync[1]$_DFF_PN0_/RESETN -> opened$_DFF_PN0_/RESETN -> in_ready
    check_crossing: FAIL hub path rst_n -> reset_sync[1]$_DFF_PN0_/RESETN -> cry_ready[0]$_DFFE_PN0P_/RESETN -> cry_ready[0]

| partition | 497c900 | with ad036da, b8131aa, 0d8c4ee | main 4963140 |
|---|---|---|---|
| link_ctrl | fail, cry_valid | pass | pass |
| hub | fail, cry_ready[0..3] | pass | fail, cry_ready[0..3] |
| crypto_engine | fail, 21 findings | pass | fail, in_ready |
| hub_b, synthesis | fail, cry_ready[0..2] | pass | fail, cry_ready[0..2] |
| crypto_drop, synthesis | fail, 21 findings | pass | fail, in_ready |

`make check-crossing-bad` refused its netlist with the one expected line,
`path rst_n -> sync1_reg/RESETN -> valid_reg/RESETN -> cry_valid`, and no
finding on the unreset cry_data. A missing design file, a port missing from
the design, a partition without a list entry, a run with the arcs left off
and a Tcl error were each seen to fail once by hand on that netlist. The
check lists at most eight paths to each output bit, so a failing output
can have further chains of cleared registers than are printed.
`check-crossing-second` was not run, because no reduced hub_b or drop was
built, and no full-size partition was checked.

## Ready outputs and the second rule

The hub's `cry_ready` and the engine's `in_ready` fall at once again on
main, so that no port accepts a transfer once the logic behind it is in
reset. They were taken out of the edge rule, and a second rule bounds the
registers that take each ready input from the other domain
(`flow/partition/crossing_outputs.txt`): the link's `cry_ready` one, the
engine's `out_ready` two, the bits of its Gray-coded read pointer. Run on
the same reduced databases, at main with the RTL of 4963140:

    check_crossing: link_ctrl passed, no path from rst_n to 17 output bits (cry_valid, cry_data); cry_ready in cry_done$_SDFF_PN0_
    check_crossing: hub passed, nothing listed
    check_crossing: crypto_engine passed, no path from rst_n to 18 output bits (out_valid, out_data, phase); out_ready in _6526_, _6527_

and on the databases of the RTL before the mend, where the engine also
fails the new rule:

    check_crossing: FAIL crypto_engine input out_ready reaches 3 registers (u_output.count[0]$_DFF_PN0_, u_output.count[1]$_DFF_PN0_, u_output.read_pointer$_DFF_PN0_), at most 2

The synthesis renames the Gray pointer's registers, so for the engine the
rule bounds their number only, and that the two are one Gray-coded pointer
rests on the RTL. `make check-crossing-bad` now expects three findings:
the path to `cry_valid`, and the ready input taken in two registers, one of
them outside the listed name.
