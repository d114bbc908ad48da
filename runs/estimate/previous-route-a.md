# First arrangement and netlist drop: estimate figures from their previous routes

flow/top/estimate_chip_a.tsv and flow/top/estimate_chip_a_drop.tsv were
fitted by `make CONFIG=full TOP=chip_a estimate-fit-route` and
`make CONFIG=full TOP=chip_a_drop estimate-fit-route` at commit 667216d,
each on its own case's baseline, seed 1, frozen again with the threshold
flavors (runs/refreeze-flavors.md). The drop's figures come from the drop's
own baseline and never from the tool's routed first arrangement, whose
trunk the incremental run keeps. They were committed before the tool's runs
that use them, and `estimate-terms-check` found 40 nets agreeing with the
timing jobs' measure on each.

| case | nets | of the tree rule | rms over all (fF) | rms over the tree rule (fF) | clock layers (kohm, fF per um) |
|---|---|---|---|---|---|
| first arrangement | 705 | 4 | 3.415 | 0.637 | 0.012324, 0.14666 |
| netlist drop | 700 | 4 | 3.422 | 0.292 | 0.012403, 0.14645 |

With four nets of the tree rule in each fit, the trunk's own figures are the
least determined ones, as on the second arrangement.
