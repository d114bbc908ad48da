Design review
=============

The plan was reviewed before design work by reading it against concrete
cases: the ordinary flow, limits and mode changes, and the budgets. A
second pass added cases S1 to S4, and a third, after the trunk rule
moved to minimum width and shared pads were hoisted, added T1 to T5, the
review of the second release's plan added the U rows, the review of its
revision after the first full-size runs added the V rows, and the review
of the threshold flavors, the estimate fitted on the previous route and
the flavor swaps of incremental mode added the W rows.
Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. A row whose test does not yet exist says so in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The root segment (port buffers, mux, divider and the cell that
       carries the generated clock) is rejected as foreign buffers, or the
       half-rate group is rooted at the divider output and the generated
       clock is left on a pin that drives nothing.
     - high
     - The root segment is traced from the SDC and kept as fixed timed
       stages. Groups start after it, and only buffers after a group's
       start are foreign. The flow SDC declares both clock ports.
     - ``test_r1_root_segment`` and ``test_r1_foreign_buffer``
       (tests/tool), run by ``make tool-tests``; ``tcl-bad`` also refuses a
       foreign buffer after the mux
   * - R2
     - Instance latency is undefined between the min and max clock tree
       path, which differ by up to 90 ps between partitions.
     - high
     - The modeled insertion delay is the max clock tree path on both
       derate sides.
     - ``test_r2_tree_path_arcs`` and ``test_r2_insertion_vs_sta`` (engine
       unit tests), and the judge's comparison of the routine with the
       timer on every full run (figure ``engine_disagreements``)
   * - R3
     - The skew budget does not close, and refinement with a fixed
       tolerance need not converge.
     - high
     - One additive budget per corner, mode and side, the schedule bounded
       by the offset window, the balance minimizing error first, and a
       tolerance halved each round.
     - the shares as measured are recorded for the full first arrangement
       in runs/arrangement-a/
   * - R4
     - Repair with both corners loaded gives the divided clock the slow
       latency up to the divider at the fast corner, so hold is repaired
       on link-to-crypto paths that do not need it.
     - high
     - Both flows repair hold with only the fast corner loaded and setup
       with only the slow corner, and record the hold buffers.
     - the baseline and tool flows of mk/top.mk repair setup with only the
       slow corner and hold with only the fast one and record hold buffers;
       the judge runs one corner per process (runs/arrangement-a/)
   * - R5
     - Stock abstracts block M1 to M6 over a partition, so a horizontal
       crossing can't be routed and detours by 100 to 200 um.
     - medium
     - Partitions route on M1 to M5 with a grid ending on M5. Their
       abstracts are checked to leave M6 and M7 free, and the layer model
       carries preferred directions.
     - ``check_abstract.tcl`` on every partition view and
       ``check-views-bad``; ``test_r5_crossing_detour`` (engine unit test)
   * - R6
     - A branch's required (slow, fast) delay vector lies outside what
       cells and wire can give, so a feasible instance is called
       unfixable.
     - high
     - Offsets and the per-corner target are one linear program with each
       branch's cone as a constraint.
     - ``test_r6_cone`` (engine unit test)
   * - R7
     - A deeper tree in a re-hardened crypto engine moves the common
       target, so every link and hub branch must be edited.
     - high
     - A removable one-stage reserve on the half-rate segment, matched on
       the main group's start, is consumed by incremental mode.
     - incremental mode consumes the reserve on mini_top (a 34/17 ps drop of
       the crypto view re-solved the half-rate group alone); on the reduced
       first arrangement the crypto netlist drop's change list differs from
       the first one only in the half-rate group's lines (user guide,
       Worked example); at full size the netlist drop's incremental run
       changed only the half-rate group and the crypto engines' clock pins,
       with the links' and hub's arrivals moved by at most 0.60 ps
       (runs/drop/tool.md)
   * - R8
     - A failure after the first edit leaves the design half-edited and
       without a change list.
     - medium
     - Refinement runs on scratch copies in fresh processes. The change
       list is applied once inside an ECO journal that is undone on any
       error.
     - ``test_r8_fail_after`` (tests/tool) and ``tcl-bad``, which stops the
       apply at five points
   * - R9
     - Long spans carry more parasitic error than the extraction share of
       the budget.
     - high
     - Spans are bounded to about 50 ps of wire delay and an 80 ps pin
       transition at the slow corner, and trunk nets get a double width
       and spacing rule.
     - the per-branch difference between global-route and extracted
       arrivals of the full first arrangement, runs/arrangement-a/
   * - R10
     - The run-time budgets were short for four routed tops per case and
       for CI.
     - medium
     - About 2 hours per case as separate make targets, and a reduced
       configuration with one refinement round in CI.
     - the run times of the full first arrangement in runs/arrangement-a/
       and CI's measured time in the README
   * - S1
     - Two paths between the same pair of instances pull the offset in
       opposite directions (each at -10 ps after the derate charge), so
       the program is infeasible at zero offset too and both instances
       are excused as unfixable.
     - high
     - Path slack is maximised as an objective instead of being required.
       An instance is unfixable only when the trunk itself cannot meet the
       skew window for it.
     - ``test_s1_opposing_paths`` (engine unit test)
   * - S2
     - A link controller can't tell which main edge the crypto engine
       samples, so it presents the next word at a non-coincident edge and
       a word is lost.
     - high
     - Each crypto engine drives a phase register. Main-clock partitions
       derive a strobe from it and complete transfers only at coincident
       edges.
     - ``sim-chip_a``, which connects all partitions with the real divided
       clock; it found a word taken twice at each half-rate release and an
       early half-rate edge, both fixed
   * - S3
     - Partition views are written with an ideal clock edge, while the
       trunk delivers up to 80 ps, so latency and hold differ from the
       model by about 11 ps.
     - high
     - Views are written with a stated clock transition, the engine keeps
       every pin inside a band around it, and the judge reports each pin's
       transition.
     - ``test_s3_pin_slew_band`` (engine unit test); the views are written
       at a stated transition (runs/partitions.md) and the judge reports
       each pin's transition
   * - S4
     - The tool and its judge share the routine that supplies insertion
       delay, so an error in it cancels out in judging.
     - high
     - The judge takes internal latency from the timer's own report and
       compares it with the routine.
     - the judge's ``engine_disagreements`` figure on every run;
       ``test_r2_insertion_vs_sta``
   * - T1
     - After hoisting, a branch keeps one pad cell of its own, and one or
       two cells reach few (slow, fast) vectors. On the full first
       arrangement's first-round problem with the fitted layer figures the
       planner plans 17.8 ps of skew (10.2 ps before the change), because
       the span buffers are downsized after the pads are chosen and the fit
       in place can only shorten a hoisted chain.
     - high
     - The planner plans at one cell first and, where that plans more
       skew than the offset window plus the balance band, at two cells,
       and keeps the floor that plans less. On this problem that gives
       7.2 ps. Downsizing the span buffers before the wants are computed
       was built and taken out again: on the same problem it planned
       12.48 ps against 4.28 ps with the downsizing after the pads (see
       the specification's Topology). Not done: a fit in place that can
       lengthen a hoisted chain.
     - ``test_pad_floor_two_cells``, ``test_pad_floor_feedback`` and
       ``test_pad_floor_stays_one`` (engine unit tests) on small cases,
       and the release run's skew after extraction (runs/release-1.0.md).
       ``test_t1_shortening`` (engine unit test) covers the fit in place's
       shortening and fails on two faults planted in it by hand
   * - T2
     - The span limit assumes a 10% change of wire capacitance after
       routing, but extraction gave 20% below to 33% above the global
       route's estimate on long trunk nets. Two 180 um stretches behind a
       BUFx12f at the fitted figures can then spread two branches by
       about 16 ps against the 8 ps share.
     - medium
     - At full size the refinement ends with the routed round
       (specification, Routed round): each branch's extracted error is
       measured on a detailed route of the plan, after the flow's repairs,
       and the plan is refitted on it and timed on a second route before it
       is applied. The reduced configuration does not run the routed round
       and still rests on the span limit and the post-route estimate,
       whose error after extraction the Budgets section gives.
     - ``test_routed_round`` (tests/tool, a listed miss in
       tests/tool/misses.tsv), the full-size runs of runs/routed-round.md,
       and ``make spread-a`` and ``branch-diff-a`` on every full run, whose
       spread the README gives
   * - T3
     - With a one-cell floor, the half-rate group's removable delay is
       72.6 ps slow and 34.5 ps fast, short of the 70 and 40 ps reserve at
       the fast corner, so a crypto netlist drop that deepens its tree by
       the full reserve would stop with GCTS-9.
     - medium
     - The floor is not part of the reserve. The reserve is sized for every
       rise up to ``-reserve`` at the ratios of ``-reserve_ratio`` and
       checked when the plan is made and again as placed (GCTS-10).
       Incremental mode counts the floor as not removable: a change is
       absorbed only where every re-solved branch keeps it.
     - ``test_reserve_check_small`` and ``test_plan_trim_records`` (engine
       unit tests) on small cases
   * - T4
     - The DRC comparison reports a stock rule of the deck without judging
       it, so new markers of such a rule on the tool's own nets pass
       (V5.M6.AUX.2 and V6.M7.AUX.2 on the double-width trunk).
     - low
     - The trunk rule is now at minimum width, which those rules and
       M6.W.3 and M7.W.3 accept. Counting stock-rule markers that lie on
       the tool's nets is not built.
     - the release run's DRC comparison (runs/release-1.0.md)
   * - T5
     - The specification gave the pad floor as 28.7 and 13.2 ps and the
       pad cone as 1.87 to 2.12, where the engine computes 27.25 and
       12.86 ps and 1.905 to 2.12.
     - low
     - The specification now gives the engine's figures.
     - none
   * - U1
     - A deeper crypto tree adds delay at a ratio of about 1.5, which taking
       out reserve cells at 1.905 to 2.12 can't follow: a rise of (51.1,
       34.8) ps leaves (25.1, 5.2) ps after a (76, 40) ps cell reserve.
     - high
     - Wire trim is a balance element. The reserve holds delay cells and
       trims, is sized so that every rise of the stated range can be taken
       out within the balance band, and is checked at planning time.
     - ``test_u1_reserve_absorbs`` (rises at 1.3, 1.5 and 2.1),
       ``test_u1_beyond_reserve``, ``test_u1_reserve_range``,
       ``test_reserve_check_small`` and ``test_plan_trim_records`` (engine
       unit tests) pass; ``test_u1_trim_balance`` and
       ``test_u1_trim_delay`` are listed misses. The netlist drop's
       full-size run (runs/drop/) rose by 22.72 and 15.99 ps and was
       absorbed with the first release's one-stage reserve; the range-sized
       reserve is not used on the test tops because of its capacitance
   * - U2
     - The groups reach their partitions over different lengths, so the
       nearer group lacks wire delay at a ratio of 1.0 to 1.3, which pads
       can't supply.
     - high
     - Trims are mixed with cells in the chains at merge points, so a
       group's shared lack of wire delay is met there. A branch left short
       below its own pads' ratios is listed unfixable by name.
     - ``test_u2_difference_reported`` (engine unit test) passes;
       ``test_u2_group_wire`` is a listed miss. The second arrangement's
       first full-size run (runs/arrangement-b/tool.md) listed its three
       crypto engines short of wire delay by name and missed the skew bar
   * - U3
     - After a netlist drop, ``-instances {u_crypto0 u_crypto1}`` leaves
       the other two copies of the master unchanged, so their latency
       rises while their arrivals stay, unseen by a judge that checks only
       unchanged arrivals.
     - medium
     - An instance whose modeled insertion delay moved by more than the
       model share against the previous plan's predictions, and is not
       named, stops the command with GCTS-8 naming it.
     - ``test_u3_changed_not_named`` (engine unit test) and
       ``test_u3_partial_list`` (tool test, in CI)
   * - U4
     - A DRC rule by location can't be judged, because a marker on a shape
       only the tool drew never matches one of the baseline, and every
       window of every top is over the run-time budget.
     - medium
     - Per-rule counts on one set of windows for both tops, and markers on
       each top's own clock network (the cells not in the placed database
       and every wire and via of their nets, grown by one pitch) per via
       and per mm of its wire; judged rules fail on any excess.
     - ``drc-compare-bad`` (in CI) on written inputs; ``signoff-a-drc-compare``
       on the release run's first arrangement, which passed with five stock
       rules listed but on a baseline GDS without its SRAM-threshold cells,
       and is made again (runs/release-2.0.md); ``-b`` and ``-d`` in ``make
       results``, not yet run
   * - U5
     - Every trunk cell and net is dont-touch, so the delta's first removal
       stops with ODB-0362 and a connection to the group start's net with
       ODB-0373, and the journal can't undo a rule assignment (ODB-0445).
     - medium
     - The delta and the tool's apply clear dont-touch on removed objects
       and on kept nets whose pins change, and set the rule and dont-touch
       again after the edit. A failure undoes the journal and runs the
       previous change list's rule and dont-touch section again.
     - ``test_u5_delta_replay`` and ``test_u5_fail_after`` (tool tests, in
       CI); the full-size netlist drop's incremental run (runs/drop/tool.md)
   * - V1
     - No measured spread fits a re-derived extraction share: the second
       arrangement's spread was 39.6 ps, and the window, band and model
       shares already take 11 of the 27 ps.
     - high
     - The share stays 8 ps and is the estimate's pass criterion, with the
       span limit and the trims' ratio floor frozen with it.
     - ``make estimate-check`` per top (``-a``, ``-b``, calibration) and
       ``estimate-check-bad`` (in CI); at full size the calibrated estimate
       left 41.40 ps on the first arrangement (runs/estimate/full-size.md)
   * - V2
     - A fit pooled on both arrangements judges them in sample.
     - high
     - The figures are fitted once on generated calibration floorplans of
       the reduced configuration that are never judged, and committed
       before the full-size runs.
     - ``make estimate-fit`` on tests/cases/calibration (eight tops,
       runs/estimate/calibration.md, commit f14de5d before the full-size
       tool runs); ``calibration-bad`` (in CI)
   * - V3
     - Pads at the farther group's start do not replace trim, and per-branch
       trim chains cost about 68 fF where the second arrangement was
       already over bar 4.
     - high
     - The nearer group's common low-ratio content is placed once as trim
       on its start, branches are trimmed for their own difference, the
       trims' capacitance is reported beside bar 4's margin, and a want
       below the floor is listed by name.
     - ``test_v3_shared_trim`` and ``test_v3_below_floor`` (listed misses,
       runs/low_ratio_trace.md), ``test_u2_group_wire`` (passes); the
       second arrangement's full-size runs placed one shared trim of 17.13
       and 19.94 fF and still listed the crypto engines short by up to
       5.9 ps; the fourth attempt met the skew bar at 15.37 ps and missed
       bar 4 at 95.1% (runs/arrangement-b/tool.md)
   * - V4
     - A round on a scratch detailed route applies its correction
       unmeasured, and the scratch route lacks the repair's signal wires.
     - medium
     - The corrected plan is timed on a second detailed route before it
       is applied, and the plan with the lower routed skew of the two
       routes is applied, with both routes' run time stated in the notes
       of ``rounds.tsv``. The test tops' route script runs the flow's
       repairs and the global route's repairs before it routes.
     - ``test_routed_round`` (tests/tool, a listed miss in
       tests/tool/misses.tsv) and the full-size runs of
       runs/routed-round.md
   * - W1
     - The baseline has RVT cells only while the tool has every flavor, so
       bars 2 and 4 credit the library to the method. BUFx12f at SLVT
       drives what needs BUFx24 at RVT with about 1 fF less input and
       11 ps less delay, which takes about 4.4 ps of derate pessimism off a
       link-to-crypto path with four stages a side.
     - high
     - The stock tree builder gets the four flavors of BUFx24, the one size
       it kept in its RVT runs, both flows' repair keeps the RVT, LVT and
       SLVT cells, and the SRAM-threshold copies are ``dont_use`` outside
       the trunk. Every baseline is frozen again on all three seeds before
       the tool's first run with flavors.
     - the re-frozen baselines of the three cases, each bar's figure before
       and after, are recorded in runs/refreeze-flavors.md and read there.
       It holds all three seeds of every case. Seed 1 of each was
       committed before the tool's first run with flavors, and seeds 2
       and 3 after it.
       ``test_w1_ratio_13``, ``test_w1_ratio_15``, ``test_w1_sram_span``
       and ``test_w1_plan_flavors`` (engine unit tests) pass, and
       ``test_w1_crypto_wants`` (two crypto branches 1.986 ps from their
       target at the fast corner, against a half band of 1.93 ps) and
       ``test_w1_below_floor_named`` (the error is not centred, about
       8.0 ps slow and 0.2 ps fast) are listed misses
   * - W2
     - The double-width trunk rule draws 0.064 um on M6 and M7, which the
       width table (0.032, 0.16, 0.288, 0.416 and 0.544 um) lacks and the
       deck's M6.W.3 and M7.W.3 reject, and ``-trunk_rule`` accepts any
       factor.
     - medium
     - The trunk rule is double spacing at minimum width, and a width
       outside a clock layer's width table stops the command with GCTS-8
       before any edit. Only the preferred-direction tables are read, so a
       layer without one accepts any width.
     - ``test_w2_trunk_width`` (tool test, in CI): a width factor of 2 is
       refused with GCTS-8 and the database, its flags and rules
       untouched, and its bad twin with a factor of 1 must not be refused
   * - W3
     - The plan's budget table still read 36 ps at a 900 ps period, and
       with an 8 ps extraction share its rows added to 28 ps against 27.
     - medium
     - The plan refers to the specification's table at 675 ps (4, 4, 5, 3,
       8 and 3 ps) and its span limit of 40 ps of wire delay.
     - none beyond the specification's budget table, which every full
       run's record reads
   * - W4
     - Fitting the drop's estimate on the tool's routed first arrangement
       is in sample, because incremental mode keeps the links' and hub's
       segments and swaps leave the crypto nets in place, so a spread under
       8 ps would prove nothing.
     - medium
     - The drop's figures come from its own baseline, seed 1, a stock route
       of the same placed database. ``make estimate-fit-route`` refuses a
       route of the tool by its folder and by its content.
     - the drop's figures file, ``flow/top/estimate_chip_a_drop.tsv``,
       written by ``make estimate-fit-route`` and naming its source route
       (the drop's baseline, seed 1, with the hashes of its database and
       SPEF, runs/estimate/previous-route-a.md); ``make
       estimate-fit-route-bad`` (outside CI), which saw both refusals on
       the reduced first arrangement; ``make estimate-check-d``, which
       fails its share on both of the drop's tops (9.37 ps incremental,
       15.85 ps from scratch, runs/drop/flavors.md)
   * - W5
     - Trunk cells are dont-touch, so the first flavor swap of a kept cell
       is refused (ODB-0368), the journal undone and the command failed,
       and the delta's replay fails the same way.
     - medium
     - The apply and the delta clear dont-touch on every cell whose master
       changes and set it again after the edit, and a failure undoes the
       journal, gives a swapped cell its old master back and runs the
       previous change list's rule and dont-touch section again.
     - ``test_w5_swap_replay`` and ``test_w5_swap_fail_after`` (tool tests,
       in CI), on a swap written into the plan by the test; no test or run
       yet has a swap that the engine chose
