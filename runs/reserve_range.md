# Reserve sized for a rise range, reduced first arrangement

The reserve on the half-rate group is now sized so that every rise of the
crypto engines' insertion delay up to 70 ps slow and 40 ps fast, at
slow-to-fast ratios from 1.3 to 2.1, can be taken out within the balance
band (design review U1). The tool's flow was run once on the reduced first
arrangement with this rule, at commit 1998910, by
`make CONFIG=reduced judge-tool-a` on the placed database and baseline of
the CI build, four threads, the flow's default of four refinement rounds.

At commit 8d6ccda the reserve tried at most two trims. The row at the
generated-clock cell has room for 75 um, and two trims of 75 um fell short
of the range by 1.32 ps slow and 1.07 ps fast at a rise of (52, 40) ps, so
the tool step stopped:

    GCTS-10: the reserve can't absorb every rise up to 70.0 ps slow and 40.0 ps fast at
    ratios 1.30 to 2.10: short by 1.32 ps at corner slow and 1.07 ps at corner fast, worst
    at a rise of (52.00, 40.00) ps, with the closest reserve tried: HB1xp67_ASAP7_75t_R
    trim_75 trim_75 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx24_ASAP7_75t_R

With four trims allowed the planner kept an HB1xp67, four trims of 50 um
behind BUFx24 and an HB1xp67, closed by a BUFx24, and the same on the main
group's start. Round 1 planned 11.96 ps on the global route and was
applied; round 2 came to 21.60 ps and refinement stopped.

| figure, reduced first arrangement | release (commit 4f3de01) | this run | bar |
|---|---|---|---|
| worst skew after extraction (ps) | 12.38 | 30.41 (slow, early) | 27 |
| trunk capacitance, slow (fF) | 175.43 | 236.65 | 165.5 (85% of 194.74) |
| cross-partition hold violations | 0 | 0 | 0 |
| cross-partition setup WNS, slow func (ps) | +151.2 | +68.17 | baseline -110.1 |

The eight trims add about 40 fF of wire, and the rest of the rise in
capacitance was not broken down. The skew rose by 18 ps between the
global route and the extraction, where the main group's instances came out
about 20 ps earlier against the half-rate group's than planned. That the
long trim nets cause it is likely but was not traced with `branch-diff-a`.
No full-size run and no sign-off were made with the new reserve.
