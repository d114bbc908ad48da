# First arrangement, tool trunk

These runs put the tool's trunk into the first arrangement and carried it
through the rest of the top flow: post-tree repair, global and detailed
routing, OpenRCX extraction and the judge, one fresh process per corner and
mode. The stages are those of mk/top.mk, run from the same scripts into a
scratch folder. The reduced configuration closes at a 675 ps main period, so
the skew bar is 27 ps. The placed database was rebuilt between run A and
run B with a new arrangement (crypto engines at the corners, link
controllers beside the hub), so A is compared with the baseline of the
earlier placement only.

## Model error at the first round

On the reduced chip the first refinement round found the timer faster than
the engine on every branch, by 9 to 32 ps at the slow corner. Each stage was
compared with the timer on the round's scratch global route. Four causes
were found:

* The trunk rule doubles the wire width, and the estimator halves the
  resistance of such a net. The engine used the layer's resistance at
  minimum width.
* The driver of a long net was given an effective capacitance from a star
  of its loads. On a 48 fF, five-load net this took the whole load and made
  the driver 8 ps slow. The pi model now comes from the admittance moments
  of the net's own RC tree.
* The divider's clock-to-output delay rises with the transition at the main
  start, which the trunk's load slows from 16 to 32 ps. This moved every
  half-rate branch by 6 ps and was not modelled.
* Every trunk pin is reached through a via stack, and the stack at a
  driver carries the whole net's charge (3 ps on a 40 fF net).

| run | round-1 error, slow late (ps) |
|---|---|
| before | -32 to -9 |
| resistance, tree pi model, divider, via stacks | -11.5 to +3.9 |

What is left on a single round comes from the global router's own Steiner
trees on the long nets and from the short nets inside pad chains, about
0.1 fF each (1 ps on a delay cell). Later rounds measure and remove it. In
run A the refinement went 17.6, 14.1, 11.9 and 11.5 ps of skew on the global
route, with a last-round error of 2.5 ps.

## Global route against extraction

Run B, on the new arrangement, met 14.2 ps of skew on the global route and
30.4 ps after extraction. Per branch, the extracted arrival differed from
the global-route arrival by an amount spread over 21 ps at the slow corner.
OpenRCX gives the trunk about 15 ohm and 0.097 fF per um on M6 and M7
(gcts_net_half_3: 3068 ohm and 19.9 fF over 206 um), where the platform's
layer figures give the estimate 6 ohm (halved for the rule) and 0.15 to
0.18 fF. The far loads of a four-way net of 296 um also saw 84 to 91 ps of
transition on the global route, where the engine predicted 62 ps.

The timing jobs now take the extracted figures for M6 and M7
(`-layer_rc`), a net whose far load would pass three quarters of
max_pin_slew_ps is split at its next branch point, and the nets of the root
segment carry the trunk rule too.

| figure | run B | run C |
|---|---|---|
| skew on the global route, applied round (ps) | 14.2 | 11.5 |
| skew after extraction, worst corner and side (ps) | 30.4 | 10.1 |
| spread of extracted less global-route arrival, slow late (ps) | 21.0 | 7.2 |
| cross-partition hold violations | 0 | 0 |
| trunk capacitance (fF) | 212.0 | 241.5 |

## Trunk capacitance

The capacitance bar is missed in every run. In run A the trunk carried
194.5 fF against 184.4 fF for the baseline of the same placement, and in
run D 224.6 fF against 194.6 fF. Of run C's 241.5 fF, the
nine partition clock pins take 66 fF and the wire 87 fF. The pads had
turned into chains of BUFx12f, BUFx16f and BUFx24, 2.2 fF each, because the
common target asks most branches for a slow-to-fast ratio that only buffers
give. The pad fit now takes the least-capacitance chain within a quarter of
the balance band, which took run C's planned pad and buffer pins from 86 to
72 fF. Wire trim, which would widen the ratio without cells, is not built.

## Final runs

Run D is the reduced configuration with every change above, and run E the
full-size first arrangement on the same tool. The baseline column is seed 1
of the baseline on the same placed database (reduced only).

| figure | baseline | run D | run E |
|---|---|---|---|
| skew on the global route, applied round (ps) | | 7.4 | 7.5 |
| last-round model error (ps) | | 2.5 | 1.6 |
| worst skew after extraction (ps, bar 27) | 350.5 | 15.4 | 11.1 |
| spread of extracted less global-route arrival, slow late (ps) | | 10.6 | 7.3 |
| cross-partition setup WNS, slow func (ps) | -144.1 | 131.9 | 44.2 |
| cross-partition hold violations per corner and mode, worst | 3 (fast) | 0 | 0 |
| trunk and electrical violations | 0 | 0 | 0 |
| DRC violations, placement legal | 0, yes | 0, yes | 0, yes |
| total cell area (um2) | 8968.6 | 8936.9 | 24499.8 |
| trunk capacitance (fF) | 194.6 | 224.6 | 300.4 |

The tool took 172 s on the reduced chip (three rounds, two timing jobs) and
111 s at full size (two rounds, four jobs). Routing the full top took 12
minutes on three threads.

## Not run

The full-size baseline had not finished, so run E has no baseline. Rerun
noise was not measured, and only seed 1 of the reduced baseline was read.
An earlier full-size run was made at a 700 ps period by mistake and is not
counted.

# Trunk capacitance on the first arrangement

The tool missed the capacitance bar in run D by 30 fF (224.6 fF against
194.6 fF for the baseline, where the bar is 165.4 fF). These runs broke the
figure down and changed the method in three steps, each carried through the
same flow stages as above on the reduced placed database, and judged the
same way.

## Where the capacitance was

Each trunk net of run D and of the baseline (seed 1) was read from the
routed database with its slow-corner SPEF, as wire and as the input pins on
it.

| part (fF) | baseline | run D | run G |
|---|---|---|---|
| partition clock pins | 67.0 | 67.0 | 67.0 |
| root cell inputs (mux, divider, generated-clock cell) | 2.5 | 2.5 | 2.5 |
| wire of the clock port nets | 32.0 | 15.8 | 15.2 |
| other wire | 66.2 | 75.0 | 65.3 |
| pads below the group starts | | 38.0 | 16.7 |
| reserve and its main-group copy | | 13.0 | 5.3 |
| tree buffers (span, split and last drivers) | 19.7 | 13.3 | 8.3 |
| dummy load of the stock tree builder | 7.2 | | |
| total | 194.6 | 224.6 | 180.2 |

The difference lay in the pads. Run D had 33 pad cells, most of them
BUFx12f, BUFx16f and BUFx24 at 2.2 fF each. Per ps of slow delay these
buffers cost 0.07 to 0.11 fF of input, against 0.008 to 0.011 fF for the
delay cells and 0.016 and 0.027 fF for BUFx4 and BUFx8. The balance takes
the least error first, and the large buffers won because their slow-to-fast
ratio (1.87 to 1.91) matched the pad floor that every branch carries, which
was two of the fastest element (BUFx12f, 41 and 22 ps).

## Changes

| run | change | cause it targets |
|---|---|---|
| F | pads made only of cells within four times the least input capacitance per ps, the floor made of them too, a hoisted chain ends on a buffer as strong as the span buffer | pads of large buffers |
| G | F, and each span and split buffer takes the least-capacitance buffer that adds no transition overrun | span and split buffers left at BUFx24 where they drive a short net |
| H | G, and the same for the buffer that ends the reserve and each hoisted chain | BUFx24 at the end of the reserve on both groups |

Run F's hoisted chain first ended on a BUFx8 from the chain itself, and the
engine then reported 108 ps of transition at the first pad of every main
branch:

    unfixable u_hub transition 109.2 ps at gcts_main_pad_6/A at corner slow exceeds max_pin_slew_ps 80.0

so the hoisted chain now ends on a buffer of the span buffer's strength,
and the span buffer is added when the shared pads hold none.

| figure | run D | run F | run G | run H |
|---|---|---|---|---|
| trunk capacitance (fF, bar 165.4) | 224.6 | 191.3 | 180.2 | 181.6 |
| against the baseline | 115% | 98% | 93% | 93% |
| skew, slow late and early (ps) | 8.0, 8.6 | 10.7, 8.0 | 6.6, 9.1 | 11.5, 12.6 |
| skew, fast late and early (ps) | 15.4, 13.2 | 13.4, 10.4 | 6.0, 6.4 | 7.6, 8.6 |
| skew on the global route, applied round (ps) | 7.4 | 7.1 | 6.4 | 6.9 |
| cross-partition setup WNS, slow func (ps) | 131.9 | 109.8 | 160.0 | 146.4 |
| cross-partition hold violations | 0 | 0 | 0 | 0 |
| trunk and electrical violations, DRC | 0 | 0 | 0 | 0 |
| top-level cell area (um2) | 288.1 | 288.8 | 287.4 | 284.5 |
| total cell area (um2) | 8936.9 | 8937.6 | 8936.2 | 8933.3 |

The skew of the ref mode equals that of func at each corner in every run.
Runs F and G are kept. Run H saved 1.6 fF on the reserve, but its pads
came out 1.4 fF heavier after its refinement rounds and its wire 1.7 fF
heavier, 2.2 fF of it on the `clk` port net alone. That lies within the
spread seen between runs on the port nets (6.8 to 9.0 fF on `clk`), so
run H showed no gain and is not kept.

A merge of subtrees on the whole merging segment of deferred-merge
embedding, each merge point nearest its parent, was also tried on run D's
problem with the engine alone. The planned wire did not fall (669 against
661 um) and the predicted skew doubled, so it was not carried through the
flow.

## Full size

Run I is the full-size first arrangement with run G's method, from the same
placed database as run E.

| figure | run E | run I |
|---|---|---|
| trunk capacitance (fF) | 300.4 | 250.0 |
| skew, slow late and early (ps) | 9.6, 11.1 | 15.3, 15.2 |
| skew, fast late and early (ps) | 8.0, 5.6 | 13.2, 10.3 |
| worst skew after extraction (ps, bar 27) | 11.1 | 15.3 |
| skew on the global route, applied round (ps) | 7.5 | 8.1 |
| cross-partition setup WNS, slow func (ps) | 44.2 | 13.6 |
| cross-partition hold violations | 0 | 0 |
| trunk and electrical violations, DRC | 0 | 0 |
| total cell area (um2) | 24499.8 | 24491.8 |

Of run I's 250.0 fF, the partition pins take 93.0 fF, the clock port nets
22.5 fF and the pads 24.0 fF. The full-size baseline could not be set
against it, because its judge stopped at the slow corner:

    Error: measure.tcl, 80 judge: u_crypto0/clk has 0 rising clock arrivals ()

The setup WNS of the cross-partition paths fell from 44.2 to 13.6 ps at
full size, while it rose from 131.9 to 160.0 ps on the reduced chip. Its
cause was not looked into.

## Not met

The bar is still missed by 15 fF on the reduced chip. Of run G's
180.2 fF, 84.7 fF lie outside what the tool places (partition pins, root
cells and the port nets), so the tool's own part would have to fall from 95.5 to
80.7 fF. The two nets that fan out to the main-group branches and to the
crypto engines carry 44 fF of wire, near the 47 fF of the baseline's four
leaf nets. The pads below the group starts and the nine last drivers carry
21 fF, because every branch keeps a floor of two pad cells and its own
driver. Sharing a last driver between neighbouring partitions and hoisting
the floor are not built. Each run was made once, so the spread of the
trunk capacitance between routing seeds is not known.

# Hoisted pad delay on the first arrangement

Run I's trunk carried 250.0 fF at full size against 290.1 fF for the
baseline (86.2%, bar 85%). These runs changed how the planner places the
pads, each carried through the tool's flow stages of mk/top.mk
(`make CONFIG=reduced judge-tool-a`, then `make CONFIG=full judge-tool-a`,
TOP_THREADS=4 and CTS_JOBS=4) from the same placed databases as runs G and
I, and judged the same way.

## Cause

In run I every main branch of the full chip carried 120 to 140 ps more
slow-corner pad delay than the crypto branches (230 to 247 ps against 105
to 108 ps), because the half-rate group sets the target. The planner found the shared part by intersecting the branches'
chains cell by cell, and the five main chains held different mixes of
BUFx4, BUFx8 and delay cells, so only three BUFx4 were common. The rest
was repeated on each branch, mostly as BUFx8 at 0.027 fF per ps. On top of
that, every branch kept a floor of two HB1xp67 (57.4 ps slow, 26.4 ps
fast), and a hoisted chain could not leave a branch below that floor.

## Changes

| run | change |
|---|---|
| J, K | the common delay (least remaining want over the branches below a merge point, less the floor) is balanced as one chain and placed once at the highest merge point, in front of a span buffer or the reserve's last cell where the segment has one; the fit in place shortens a hoisted chain that leaves a branch short of its floor |
| L, M | J, and the floor cut to one HB1xp67 (28.7 ps slow, 13.2 ps fast) |

Before the flow runs, each method was planned by the engine alone on the
round-1 problem of run I (`gresik-engine plan`). The planned figures count
the input pins of the cells the tool places.

| method | planned pad and buffer pins, full (fF) | worst model skew, full (ps) |
|---|---|---|
| run I | 39.4 | 7.5 |
| cell-by-cell hoisting, no floor | 36.6 | 13.9 |
| common delay hoisted, no floor | 27.2 | 19.2 |
| common delay hoisted, one-cell floor (L, M) | 28.8 | 10.1 |
| common delay hoisted, two-cell floor (J, K) | 31.0 | 10.2 |

Without a floor the branches that need the least delay are left with one
cell or none, which can't match a small (slow, fast) difference, so the
floor stays at one cell.

## Shared last drivers

A driver shared by two clock pins gives them the same arrival, to within
the wire between them, so the two partitions' modeled insertion delays must
agree within the balance band (3.9 ps) at both corners. In the full first
arrangement the only pins of one group that face the same channel are
those of the hub and link3, 17 um apart across the channel between them.
Their modeled insertion delays differ by 11.7 ps at the slow corner
(155.05 against 166.75 ps) and by 6.7 ps at the fast one, and no other pair
of one group shares a channel, so a shared driver would cost about 12 ps of
skew. Shared last drivers were therefore not built.

## Reduced configuration

Run G was made again with the unchanged planner before these runs and gave
the same figures (180.17 fF, 9.12 ps). Its breakdown is run G's.

| figure | run G | run J | run L |
|---|---|---|---|
| trunk capacitance (fF, bar 165.4) | 180.2 | 181.5 | 175.9 |
| pads, the main group's copy of the reserve included (fF) | 19.3 | 16.4 | 11.8 |
| reserve (fF) | 2.6 | 2.6 | 2.6 |
| tree buffers (fF) | 8.3 | 10.0 | 10.0 |
| wire, clock port nets included (fF) | 80.5 | 83.1 | 82.1 |
| cells placed by the tool | 48 | 44 | 35 |
| skew, slow late and early (ps) | 6.6, 9.1 | 19.6, 14.9 | 18.6, 12.3 |
| skew, fast late and early (ps) | 6.0, 6.4 | 10.3, 8.7 | 8.0, 6.3 |
| skew on the global route, applied round (ps) | 6.4 (2) | 12.5 (1) | 12.0 (2) |
| cross-partition setup WNS, slow func (ps) | 160.0 | 148.9 | 148.1 |
| cross-partition hold violations | 0 | 0 | 0 |
| trunk and electrical violations, DRC | 0 | 0 | 0 |
| total cell area (um2) | 8936.2 | 8936.1 | 8934.8 |

The tree buffers grow by 1.7 fF because the span buffer ahead of the main
group's first merge point now drives the main distribution net itself
(BUFx12f in place of BUFx4), where run G had a BUFx24 at the end of its
hoisted chain. The reduced chip gains less than the full one because its
main branches want only a little more than the crypto branches.

The skew after extraction doubled on the reduced chip, although the main
branches' model error fell under 1.6 ps after one round. The crypto
branches did not settle. In run L the arrival of u_crypto0 on the global
route moved from 525.6 to 532.0 ps from round 1 to round 2, while its own
cells and its predicted arrival stayed the same, and came back to 525.5 ps
in round 3. The other crypto branches moved with it by 4 to 9 ps:

    2	u_crypto2	slow	func	late	528.60	537.96	9.37	9.00
    3	u_crypto2	slow	func	late	532.86	526.75	-6.12	2.72

Refinement stopped after round 3 for a worse ratio and applied round 2.
The cause was not found. The four crypto branches share one 22.6 fF net
of four loads below the half group's span buffer, and a change of the first
pads on two of its loads may move the global router's tree for the other
two.

## Full size

| figure | run I | run K | run M |
|---|---|---|---|
| trunk capacitance (fF, bar 246.5) | 250.0 | 239.1 | 235.8 |
| against the baseline (290.1 fF) | 86.2% | 82.4% | 81.3% |
| partition clock pins (fF) | 93.0 | 93.0 | 93.0 |
| root cell inputs (fF) | 2.5 | 2.5 | 2.5 |
| pads, the main group's copy of the reserve included (fF) | 24.0 | 14.3 | 12.4 |
| reserve (fF) | 2.6 | 2.6 | 2.6 |
| tree buffers (fF) | 11.7 | 13.1 | 13.1 |
| wire of the clock port nets (fF) | 22.5 | 23.2 | 22.9 |
| other wire (fF) | 93.7 | 90.4 | 89.3 |
| cells placed by the tool | 51 | 40 | 38 |
| skew, slow late and early (ps) | 15.3, 15.2 | 11.0, 12.7 | 11.9, 13.5 |
| skew, fast late and early (ps) | 13.2, 10.3 | 18.9, 15.2 | 16.3, 12.9 |
| skew on the global route, applied round (ps) | 8.1 (3) | 11.1 (2) | 10.7 (2) |
| spread of extracted less global-route arrival, slow and fast late (ps) | 13.2, 7.6 | 8.7, 8.9 | 11.8, 5.8 |
| cross-partition setup WNS, slow func (ps) | 13.6 | 8.3 | 12.0 |
| cross-partition hold violations | 0 | 0 | 0 |
| trunk and electrical violations, DRC | 0 | 0 | 0 |
| placement legal | yes | yes | yes |
| total cell area (um2, baseline 24,490.3) | 24491.8 | 24489.6 | 24489.2 |

The skew of the ref mode equals that of func at each corner. The pad and
buffer parts are the planned cells' input pins, and the rest is read from
each routed database with its slow SPEF. In run M the main group's shared
delay, five BUFx4 and a BUFx8, sits in front of the BUFx12f that drives
the main distribution net, the half group's shared HB2xp67 sits in front of
the reserve's BUFx24, and each branch keeps one to three cells of its own.

Run M is kept (commit 5e4900e). It meets the capacitance bar at full size
with 10.7 fF to spare, and every other bar stays met. The fast-corner skew
rose by 3.2 ps to 16.3 ps against the 27 ps bar.

## Not checked

Each run was made once, so the spread of the trunk capacitance between
routing seeds is not known. The clock port nets alone moved by 2.2 fF
between runs of different trunks on the reduced chip. The capacitance bar
is still missed on the reduced chip (175.9 against 165.4 fF), and the
reduced skew after extraction rose from 9.1 to 18.6 ps for the cause
above. The README's figures are those of run I.

# Hoisting and the narrower trunk rule together

The hoisted pads and the narrower trunk rule (runs/chip_a_rule.md) were
measured apart and first run together afterwards. Each run below is the
tool's flow at full size from the same placed database, judged one corner
and mode per process after OpenRCX extraction.

| run | content | constraints | skew on the global route, applied round (ps) | worst skew after extraction (ps) | trunk (fF) | setup WNS, slow func (ps) |
|---|---|---|---|---|---|---|
| N | both changes, commit ca7c8b8 | before the port-delay fix | | 18.89 | 231.40 | -4.29 |
| O | N with the fixed constraints and the slow hold repair, commit 50d2458 | fixed | 19.96 | 15.85 | 233.22 | 27.49 |
| P | O with the floor chosen per problem, commit 1f5df5c | fixed | 6.79 | 12.71 | 233.18 | 21.51 |

In run O the refinement could not lower the skew. Round 2 measured its
branches within 1.4 ps of the plan, yet its skew stayed at 20.0 ps, so the
plan itself was unbalanced:

    # round 1: worst skew 19.96 ps, 74% of the bar, worst error 6.29 ps
    # round 2: worst skew 20.02 ps, 74% of the bar, worst error 1.44 ps
    # round 1 is applied

The engine alone planned 17.8 ps on that problem and 10.2 ps at the
planner of commit eb3af56 (design review T1). After hoisting, each branch
keeps one cell of its own, and one or two cells reach few (slow, fast)
vectors. The planner now plans the problem without feedback at a floor of
one cell, and where that plans more skew than the offset window plus the
balance band, plans it at two cells and keeps the floor that plans less.
On run O's first-round problem the planned skew fell from 17.84 to
7.22 ps for five more cells (38 against 33), and run P refined it over
three rounds:

    # round 1: worst skew 8.48 ps, 31% of the bar, worst error 6.52 ps
    # round 2: worst skew 7.21 ps, 27% of the bar, worst error 2.11 ps
    # round 3: worst skew 6.79 ps, 25% of the bar, worst error 1.43 ps
    # round 3 is applied

Run P kept the capacitance of run O within 0.04 fF, and had 3 lane-input
hold misses left at the slow corner against 11. Runs N and O are not
kept. Run P was made in a scratch checkout at commit 1f5df5c, and the
release run repeats it at the release commit (runs/release-1.0.md).
