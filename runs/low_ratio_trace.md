# Low-ratio wants and small rises, traced on the engine's cases

Three groups of engine tests are listed misses: the shared trim with the
second arrangement's crypto wants (`test_v3_shared_trim`), a want below the
trims' floor (`test_v3_below_floor`) and the planned skew with a reserve
sized for small rises (`test_reserve_small_rise_23`, `_30`, `_50`). They were
traced at commit 41bf93e with the test programs and with `gresik-engine plan`
on the reduced first arrangement's problem of the engine cases, its Liberty
paths pointed at the kit and the case views. Probes were made on scratch
builds, and none of the changes tried is kept.

## Shared trim

The planner lays one trim of 175 um (19.94 fF) on the half-rate group's
start, as it should. The schedule gives the crypto branches wants of
(128.0, 76.8) to (138.3, 83.9) ps at a floor of two cells, ratio 1.65 to
1.67, and every main branch its floor. The branches then end as follows
(slow / fast, ps from the target, half the band 1.93 ps):

| branch | as planned | span buffers kept at full size |
|---|---|---|
| u_crypto0 | +1.33 / +2.35 | -2.08 / +1.61 |
| u_crypto1 | -3.67 / -1.08 | +2.54 / +1.78 |
| u_crypto2 | +0.77 / +2.49 | -2.54 / -1.78 |
| main branches | +3.19 to +3.67 / -1.57 to -2.49 | +1.52 to +1.81 / +0.19 to +0.80 |

The main branches' error comes from the span buffers. They are downsized
after the wants are taken, which adds delay at the cells' ratio to the main
group, the farther one with more span buffers, and a branch that wants only
its floor can't give it back. With the downsizing left out every main
branch ends within half the band, and what is left is the crypto branches'
own pads, whose steps leave up to 2.5 ps around a want at a ratio of 1.57.

The pin transition of 54 ps has a cause of its own. At a 1.8 fF pin the
buffers of the list give 9 to 21 ps and HB1xp67 about 48 ps at best, so
the last driver is HB1xp67 and sits at the top of the band. Fed by the slow
edge of the delay cell that ends the pads, it is timed at 50.6 ps by the fit
in place, with the cell on the pin, and at 54.3 ps in the built trunk. The
fit's own model gives 68.6 ps for the same cell 5 um from the pin, so the
placed site is the likely cause of the difference, which was not confirmed.
With buffers ending the pads the two figures are 49.1 and 52.3 ps.

## Want below the trims' floor

At 41bf93e the three crypto branches end at (12.9, -13.2), (9.8, -14.8) and
(11.6, -13.9) ps, against a least error of 13.73 ps for any chain of the
elements. Only u_crypto1 fails, with a mean of -2.51 ps against 1.93 ps.
The shared trim is bounded at each corner by the want beyond the floor,
which at a floor of two cells (54.5, 25.7 ps) leaves 5.5 ps at the slow
corner, less than any trim, so every branch is met by cells alone. The fit
in place keeps the answer with the least worse error. For u_crypto1 no
chain with one pad added, dropped or swapped is more even within a quarter
of the band of that error. Its last driver differs from the other two, a
BUFx4 5 um from the pin where theirs are 30 um away, each chosen for the pin
transition, and how much of its lean this explains was not traced.

## Small rises

| reserve, reduced first arrangement | planned skew (ps) | widest at | mean of the two sides, slow / fast (ps) |
|---|---|---|---|
| one-stage (default) | 12.19 | slow, early | 8.74 / 3.78 |
| range 1.3 to 2.1, up to (23, 16) ps | 9.78 | fast, late | 4.48 / 7.95 |
| range 1.3 to 2.1, up to (30, 20) ps | 9.81 | fast, late | 4.48 / 7.97 |
| range 1.3 to 2.1, up to (50, 35) ps | 9.48 | fast, late | 4.51 / 7.66 |
| range up to (30, 20) ps, span buffers at full size | 8.87 | slow, early | 8.13 / 8.04 |

The range does not cause the excess over 8 ps. The one-stage reserve plans
more skew on the same problem, and with a range the spread averaged over
the two derate sides stays under 8 ps at both corners. The rest is each
side's derate on the root segment and the trunk. The full first
arrangement's figures at these magnitudes were not traced again.

## Second arrangement at full size

The full-size second arrangement's problem, as the flow collected it, was
planned offline with `gresik-engine plan` at 41bf93e, in 2 min 35 s. One
trim of 175 um is laid on the half-rate group's start, in front of the
reserve's last cell, and the planned skew is 10.95 ps (slow corner, late
side).

    trim gcts_half_trim_0 gcts_net_half_2 gcts_half_pad_1 gcts_half_reserve_2 175014 13 pad
    capacitance 232.4742567461288 17.13009556954244 17.13009556954244
    capacitance_bar 318.03 270.3255 37.85124325387119
    reserve_range 17.400000000000002 6 1.9500000000000002 2.9000000000000004

| branch | slow / fast, ps from the target | listed |
|---|---|---|
| u_crypto0 | -5.3 / +2.5 | wanted (105.1, 73.2) ps at 1.44, below the pads' 1.905 |
| u_crypto1 | -4.1 / +3.0 | the same |
| u_crypto2 | -0.5 / +0.1 | no |
| u_hub | -1.2 / -2.7 | no |
| u_link0 | -2.3 / -1.0 | no |
| u_link1 | -0.8 / -0.3 | no |
| u_link2 | +5.3 / +0.1 | no |
| u_link3 | +0.9 / -2.7 | no |
| u_link4 | +1.3 / -2.4 | no |
| u_link5 | +1.5 / -3.0 | no |

The figures are the means of the two derate sides in the func mode. The
schedule pushed the crypto wants to the least ratio of the cone, 1.44. Six
main branches end outside half the band (1.93 ps) without being listed,
because only a want below the pads' ratios is listed for its error.

## Changes tried and dropped

| change | effect on the cases | other tests |
|---|---|---|
| buffers last in every chain | main pin transition 54.3 to 52.3 ps, main fast error -2.5 to -4.0 ps | `test_incremental_pins_once` fails (a pad output in two conn records) |
| target lowered to the branch nearest its floor, with buffers last and the wider search below | worst shared-trim error 3.7 to 3.2 ps | `test_pad_floor_one_cell`, `_stays_one` and `_feedback` fail |
| target raised by the largest shortfall below the floor | crypto fast error up to +5.2 ps | not run |
| schedule solved again after downsizing | main branches -3.9 / -3.0 ps, reduced problem 10.04 ps with a range | not run |
| for a below-pads want, a wider pad search, or one pad added, dropped or swapped, keeping the most even answer | u_crypto1 at (7.7, -15.5) and (9.3, -15.2) ps | not run |

No change to the planner is kept. The span buffers' downsizing is the
likeliest cause in the shared-trim case, but both ways of taking it into
the target or the wants tried here made the case worse, and the
specification's Topology records that downsizing before the wants planned
12.48 ps on the full first arrangement against 4.28 ps.
