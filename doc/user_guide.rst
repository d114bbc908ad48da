gresik-cts user guide
=====================

gresik-cts builds the top-level clock trunk of a chip made of hardened
partitions. It replaces ``clock_tree_synthesis`` at the top level's
clock-tree step, after the partitions are placed as hard macros and before
post-tree repair and signal routing. The trunk runs through the channels
between partitions on the clock layers, and its buffers and delay pads sit
on free sites there. The tool balances the latency at every partition clock
pin, plus the partition's own insertion delay, at the slow and fast corners
and in every mode at once. The half-rate clock made by the divider at the
root is aligned with the main clock.

The tool is loaded into ``openroad`` as the Tcl package ``gresik``, which
calls a C++ engine built as a Tcl extension. It edits the database that the
session holds and leaves three outputs: the edited DEF, a change list that
rebuilds the same edits on a fresh database, and an arrival report per
instance, corner, mode and derate side. The method, the file formats and
the budgets are defined in the gresik-cts specification.

Inputs
------

Placed top database
~~~~~~~~~~~~~~~~~~~

The session must hold the placed top. Partitions are placed as blocks with
their abstracts, in orientation N, FN, FS or S, and their halos are read
from the database. The clock root must be placed and must form the root
segment that the tool keeps as it stands:

* one port per clock source, each followed by at most a chain of port
  buffers,
* the root mux where the clock ports meet, whose output starts the main
  group,
* the divider register clocked from the mux output,
* the buffer after the divider that carries the generated half-rate clock,
  whose output starts the half-rate group.

Each partition clock pin is connected straight to its group start. No tree
may have been built, and no buffer or inverter may stand between a group
start and a partition pin. Trunk cells are placed on free sites of rows
outside partitions, halos and placement blockages. The channels must
therefore keep some free sites after placement.

Partition views
~~~~~~~~~~~~~~~

Each partition needs an abstract LEF and one Liberty model per corner, both
written from its routed and extracted run.

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``.
The trunk may cross a partition on a clock layer only where the abstract
leaves that layer free. Any shape on a layer, pin or obstruction, counts as
using that layer over the whole partition. The test partitions route on M1
to M5 with a power grid that ends on M5, and M6 (horizontal) and M7
(vertical) stay free over them. A partition that blocks both clock layers
is passed around through the channels beside it, which costs wire and can
break the span limit (GCTS-3). The abstract is checked with the
project's script, here on the reduced link controller of the worked
example::

    tclsh flow/partition/check_abstract.tcl build/reduced/partitions/link_ctrl/views/link_ctrl.lef link_ctrl

The Liberty model is written with ``write_timing_model`` in a session that
loads only that corner's Liberty, reads the extracted SPEF, and sets
propagated clocks with zero source latency. With both corners loaded, the
fast model takes slow delays up to the registers and hides hold misses at
the top. The clock port must have no ``set_driving_cell``, because the
model would then count the driving cell into every arc. The model must
carry ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs on the clock
pin. These arcs are scalars, valid only at the clock transition the view was
written with, so the views are written with ``set_input_transition`` on the
clock port at the transition the trunk delivers:

.. list-table::
   :header-rows: 1

   * - corner
     - clock transition at the partition pin (ps)
   * - slow
     - 40
   * - fast
     - 25

The slow figure is also the default centre of ``-pin_slew``. The model is
checked for both arcs with::

    tclsh flow/partition/check_liberty.tcl build/reduced/partitions/link_ctrl/views/link_ctrl_slow.lib link_ctrl clk

On that view it prints::

    check_liberty: ok: build/reduced/partitions/link_ctrl/views/link_ctrl_slow.lib link_ctrl/clk min 106.66455 max 120.83531

``flow/partition/views.tcl`` and ``flow/partition/views.sdc`` write the test
partitions' views in this way, one corner per session.

Mode constraints
~~~~~~~~~~~~~~~~

Each mode has its own SDC. In every mode it must:

* create the source clock on its port,
* fix the root mux select by ``set_case_analysis``, so that exactly one
  clock reaches the main start,
* define a ``-combinational`` generated clock on the mux output (``clk_main``
  in the test tops), which is the master of the half-rate clock,
* define the half-rate clock with ``-divide_by 2`` on the output of the
  buffer after the divider (``u_clk_half/Y``), never on the divider's own
  output.

The root segment's cells must therefore have fixed names in the netlist,
and the test tops write them as standard cells in the RTL (``u_clk_mux``,
``u_clk_div``, ``u_clk_half``). The skew bar is 4% of the main period of the
first mode given to ``-modes``, and it is applied to every mode. The
``func`` mode is listed first for that reason.

The SDC read by the session itself is the flow's SDC. It declares both clock
ports, so that port buffering during placement leaves ``ref_clk`` alone.

Setup script
~~~~~~~~~~~~

Every measurement is made in a fresh OpenROAD process that loads one corner
and one mode. That process sources the setup script given by
``-setup_script``, then reads a DEF of the design and the mode's SDC. The
script must define the corners, read the technology LEF, the cell LEFs, the
partition abstracts and every Liberty file with ``read_liberty -corner``,
and give the layer resistance and capacitance with ``set_layer_rc``. The
package cuts ``define_corners``, ``read_liberty -corner`` and
``set_layer_rc -corner`` down to the job's corner, and one script written
for both corners serves. The jobs inherit the session's environment and
working directory, where relative paths and environment variables must be
valid. ``flow/top/corners.tcl`` is the script of the test tops. It reads the
views from ``PARTITIONS_DIR``.

Cell list
~~~~~~~~~

``-cells`` lists the buffers, inverters and delay cells the tool may insert.
Each must have a LEF master and a Liberty cell at every corner. A master
whose name starts with ``HB``, ``DLY``, ``DEL`` or ``CKDL`` is counted as a
delay cell. The threshold flavor of an asap7 master is read from its suffix
(``_SL``, ``_L``, ``_R``, ``_SRAM``), and each flavor is a cell of its own
to the tool. Listing several flavors of a cell lets the tool mix them, which
is its first means of meeting a delay whose slow-to-fast ratio lies below
that of one flavor's cells. Pads are taken only from cells whose input
capacitance per ps of slow delay is at most four times the least of their
own flavor, which keeps the delay cells, BUFx4 and BUFx8 on asap7.

The test tops use the lists of ``flow/top/cells.tcl``:

.. list-table::
   :header-rows: 1

   * - list
     - cells
     - used by
   * - ``trunk_cells``
     - BUFx4, BUFx8, BUFx12f, BUFx16f, BUFx24, INVx4, INVx8, INVx13 and
       HB1xp67 to HB4xp67, each at SLVT, LVT, RVT and the SRAM threshold
       (48 cells)
     - the tool, ``-cells``
   * - ``baseline_buffers``, ``baseline_delays``
     - BUFx24 in the four flavors, and the four RVT delay cells
     - the stock tree builder of the baseline
   * - ``dont_use_cells``
     - the platform's barred cells and every ``*_ASAP7_75t_SRAM`` master
     - placement and repair in both flows

The SRAM-threshold copies are loaded for the trunk alone, so the flows'
repair steps keep the RVT, LVT and SLVT cells they used before. The setup
script ``flow/top/corners.tcl`` loads the R, L, SL and SRAM LEF and Liberty
files at both corners. The stock tree builder gets the four flavors of
BUFx24, the one buffer size it kept in its RVT runs, because with every LVT
and SLVT buffer listed its characterization did not finish within 30
minutes. Its delay cells stay RVT, since the flow removes every delay cell
it inserts right after the tree.

Post-route estimate
~~~~~~~~~~~~~~~~~~~

The refinement rounds time the trunk on global routes in a scratch copy,
while the bars are judged after detailed routing and extraction. The
estimator's own figures do not follow an extracted trunk net. On asap7 it
keeps the platform's 0.15 to 0.18 fF per um on M6 and M7, and the extracted
capacitance of a trunk net depends on what lies beside and below its route.
``-estimate`` names a figures file that every timing job applies. After
``estimate_parasitics -global_routing`` the job measures each trunk net
(every net of the rule ``gresik_trunk``) along its global route, computes
the net's wire capacitance and resistance from the terms below, scales the
estimator's network of the net to those totals, and reads the result back
as SPEF. The other nets keep the estimator's parasitics.

Each chip has figures of its own, fitted on its previous route: the stock
flow's routed and extracted top of the same placed database, which exists
before the tool runs. On the test tops that is the baseline's seed 1. The
fit takes every net with wire on M6 or M7, signal nets included, so that it
sees the signal wire that runs beside the trunk over the partitions at full
size. The figures fitted earlier on the reduced calibration tops
(``flow/top/estimate.tsv``) did not carry over to the full-size first
arrangement, where the trunk extracted 41.40 ps of spread against the
estimate (the specification, Post-route estimate).

.. list-table::
   :header-rows: 1

   * - term
     - measured along the global route
   * - ``clock``
     - um of route on the clock layers
   * - ``lower``
     - um of route below the clock layers (pin stubs, short nets)
   * - ``over``
     - um of route over a partition, on any layer
   * - ``beside``
     - um of route with a supply strap of the same layer within
       ``reach_um`` of the route's centre line
   * - ``neighbour``
     - um of other nets' global routes in the same gcell row or column and
       layer, on the clock layers
   * - ``net``
     - one for every net

A net's capacitance is the sum of each term times its ``cap`` figure, and
its resistance the same with the ``res`` figures. The ``layer_rc`` lines
give the clock layers' figures to ``set_layer_rc`` in every job (kohm and
fF per um), fitted on the nets of the same route with at least 20 um on
the clock layers against um on the clock layers, um below them and vias, which is the engine's own span and trim
model. The file holds one record per line, tab-separated, and its
first line names the procedure and command that wrote it.

The engine also takes the ``clock`` and ``over`` capacitance figures, and
weighs wire over a partition by them when it chooses the topology and the
routes, so that a route through a channel can win over a shorter one
across a partition. A negative ``over`` figure is taken as zero.

Fitting a chip's figures
^^^^^^^^^^^^^^^^^^^^^^^^

Once the case's baseline has been routed and extracted, its figures are
fitted with::

    make CONFIG=full estimate-fit-route TOP=chip_b

The target reads ``route/DESIGN.odb`` and ``extract/slow.spef`` of
``build/CONFIG/CASE/baseline/seed1`` (``ESTIMATE_SOURCE`` names another
baseline run) and writes the case's figures file. The tree step of the
test tops reads that file through ``-estimate`` and stops, naming this
target, when it is missing. The file is an input of the tree step, so the
tool runs again after a new fit.

.. list-table::
   :header-rows: 1

   * - case
     - figures file (``CONFIG=full``)
     - figures file (``CONFIG=reduced``)
     - previous route
   * - first arrangement
     - ``flow/top/estimate_chip_a.tsv``
     - ``flow/top/estimate_chip_a_reduced.tsv``
     - ``chip_a/baseline/seed1``
   * - second arrangement
     - ``flow/top/estimate_chip_b.tsv``
     - ``flow/top/estimate_chip_b_reduced.tsv``
     - ``chip_b/baseline/seed1``
   * - netlist drop
     - ``flow/top/estimate_chip_a_drop.tsv``
     - ``flow/top/estimate_chip_a_drop_reduced.tsv``
     - ``chip_a_drop/baseline/seed1``

The netlist drop is fitted on its own baseline, never on the tool's routed
first arrangement, because the incremental run keeps that trunk and its
check would then be in sample. The target refuses any route of the tool,
by its folder (a run folder of another flow than ``baseline``, links
resolved) and by its content (nets of the rule ``gresik_trunk``).

The file's first lines name the command, the source case, flow and seed,
and the sha256 of the routed database and SPEF that it was fitted on, for
example::

    # written by flow/judge/estimate_fit.py (make estimate-fit-route TOP=chip_a CONFIG=reduced) from the previous route of chip_a
    # source case chip_a, flow baseline, seed 1
    # source route/chip_a.odb sha256 87471f0e...
    # source extract/slow.spef sha256 c6627f93...
    # 267 nets with wire on M6 or M7, 4 of them of the tree rule, capacitance rms 2.171 fF over all and 0.030 fF over those

The figures file is committed with the run record of its fit.

Checking a new floorplan
^^^^^^^^^^^^^^^^^^^^^^^^

Once the tool's flow has routed and extracted a new top, the estimate is
checked on it with::

    make CONFIG=full TOP=chip_c estimate-check ESTIMATE_RUN=build/full/chip_c/gresik \
        ESTIMATE_DESIGN=chip_c ESTIMATE_VIEWS=build/full/chip_c/views \
        ESTIMATE_SDC=tests/cases/chip_c/sdc ESTIMATE_OUT=build/full/estimate/chip_c

``ESTIMATE_RUN`` is the tool's flow folder, which holds ``cts/``,
``seed1/route/`` and ``seed1/extract/``. The check times the routed top on
its SPEF with the tool's own timing jobs, times the tree step's database
again on global routes with the case's figures (``ESTIMATE_FIGURES``
names another file), and writes each branch's
difference to ``branch_diff.tsv``. It fails when the spread of extracted
less estimated arrival over the branches exceeds the extraction share of
the specification's budget (8 ps) at any corner, mode or derate side. With
``ESTIMATE_ARRIVALS=applied`` it takes the arrivals that the tool measured
in its applied round instead, which is the same estimate when the run used
the same figures file.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make trace``
     - per trunk net of one routed top: global-route and routed length per
       layer, vias, length over partitions, straps and signal routes
       beside it, and the extraction's ground and coupling capacitance
       (``trace.tsv``)
   * - ``make estimate-check``
     - the check above on one top
   * - ``make estimate-check-a``, ``estimate-check-b``
     - the check on the first and second arrangement of ``CONFIG``
   * - ``make estimate-check-d``
     - the check on the netlist drop's incremental top and on its top
       planned from scratch, both run before the target fails
   * - ``make estimate-fit-route``
     - the fit of one case's figures on its previous route (above)
   * - ``make estimate-fit-route-bad``
     - the fit offered the tool's route of the case, once by its folder and
       once behind a folder called ``baseline``, which must be refused both
       times
   * - ``make estimate-terms-check``
     - the terms of the last ``estimate-fit-route`` against the timing
       jobs' own measure on the 20 nets with the most wire, and
       ``estimate-terms-check-bad`` with three times the strap reach, which
       must fail
   * - ``make estimate-check-calibration``
     - the check on every calibration top, each spread printed
   * - ``make estimate-check-bad``
     - the check on the first arrangement with every capacitance figure
       doubled, which must fail
   * - ``make estimate-fit``
     - the trace of every calibration top and the fit, written to
       ``flow/top/estimate.tsv``

A spread over the share on a new floorplan means that its trunk meets an
environment that its previous route does not show. ``trace.tsv`` shows
which nets differ and by how much of ground and coupling capacitance.

Calibration tops
^^^^^^^^^^^^^^^^

The calibration tops are generated reduced outlines, routed and extracted
through the tool's flow and never judged. They now serve as the fit
procedure's regression on the reduced configuration, and a change of the
trunk rule, layer stack, supply grid or kit is checked on them first. The
tops are made with the tool's flow and the figures in hand (``make
calibration``, which lists them in ``build/reduced/calibration/tops.tsv``),
and then::

    make estimate-fit
    make estimate-check-calibration

``estimate-fit`` traces every listed top and fits the ``cap`` and ``res``
figures by least squares over all their trunk nets, against the
extraction's total capacitance (ground and coupling) and resistance. It
prints each top's residual beside that of the figures it was run with.
``CALIBRATION_ROOT`` names another checkout whose build holds the tops.
The figures file is committed with a record of the fit, and no judged chip
is routed with it before that. A chip that is to be judged is never added
to the calibration set.

Route script
~~~~~~~~~~~~

The estimate's error after routing differs from branch to branch, and on
the second arrangement from one clock group to the other, so the rounds on
global routes alone can leave the routed skew well above what they plan.
``-route_script`` names a Tcl file with which the tool routes and extracts
a scratch copy of its plan twice, once as planned and once after further
rounds that carry each branch's routed offset (the specification, Routed
round). The file is sourced in a fresh process that holds the input design
with the plan's edits, and it must write ``CORNER.spef`` for every corner
named in ``gresik_route_corners`` into the folder ``gresik_route_dir``.
A file that runs the flow in processes of its own also writes
``routed.def`` there.

The file should do what the flow does after the tree step, because the
repairs move signal routes beside the trunk. The test tops'
``flow/top/trunk_route.tcl`` runs the flow's repair, global route, detailed
route (seed 1) and extraction scripts in turn with the settings that make
gives them, so its routed arrivals equal the flow's seed 1. Make passes it
at full size only (``GRESIK_ROUTE_ROUND``), and each route waits for one of
the route slots (``GRESIK_ROUTE_PREFIX``). On the full-size second
arrangement each route took about 16 minutes.

Commands
--------

The package is found through ``auto_path``. It loads the engine from
``build/engine/ext/libgresik_tcl.so`` of the same checkout, which
``make engine`` builds, or from the file named by ``GRESIK_EXT``::

    lappend auto_path /path/to/gresik-cts/tcl
    package require gresik

build_clock_trunk
~~~~~~~~~~~~~~~~~

``build_clock_trunk`` validates every input, collects the problem from the
database and the timer, plans the trunk, refines it in rounds on scratch
copies, and applies the best round to the session's database. It returns
the worst measured skew of the applied round in ps.

.. list-table::
   :header-rows: 1

   * - option
     - value
     - default
   * - ``-clock_ports``
     - the clock source ports, main first
     - required
   * - ``-modes``
     - pairs of mode name and SDC file, the mode that sets the skew bar first
     - required
   * - ``-corners``
     - corner names, slow first, each defined by the setup script
     - required
   * - ``-setup_script``
     - the setup script sourced in every timing job
     - required
   * - ``-cells``
     - buffers, inverters and delay cells the tool may insert
     - required
   * - ``-out``
     - output folder
     - required
   * - ``-derate``
     - timing derate, applied late and early to cells and nets
     - 0.05
   * - ``-clock_layers``
     - lowest and highest trunk routing layer, one horizontal and one
       vertical
     - ``{M6 M7}``
   * - ``-rounds``
     - most refinement rounds
     - 4
   * - ``-hold_margin``
     - ps of hold slack that every cross-partition path keeps in the
       schedule
     - 5
   * - ``-offset_window``
     - ps, the widest scheduled offset between two instances
     - a seventh of the skew bar
   * - ``-balance_band``
     - ps, the balance band after refinement
     - a seventh of the skew bar
   * - ``-pin_slew``
     - target clock transition at the partition pins at the slow corner in
       ps, and the full width of the band centred on it
     - ``{40 20}``
   * - ``-reserve``
     - the largest rise of the half-rate partitions' insertion delay, slow
       and fast ps, that the removable reserve must absorb
     - ``{70 40}``
   * - ``-reserve_ratio``
     - the least and largest slow-to-fast ratio of those rises, for a
       reserve sized and checked for them, or ``{}`` for the one-stage
       reserve
     - ``{}``
   * - ``-jobs``
     - parallel timer processes
     - 4
   * - ``-layer_rc``
     - pairs of layer and {resistance capacitance} per um, applied in every
       timing job after the setup script
     - none
   * - ``-estimate``
     - figures file of the post-route estimate (see Post-route estimate),
       applied in every timing job that times on global routes
     - none
   * - ``-trunk_rule``
     - width and spacing of the trunk rule on the clock layers, as factors
       of each layer's minimum. The width must be one of the layer's width
       table (0.032, 0.16, 0.288, 0.416 and 0.544 um on M6 and M7), or the
       command stops with GCTS-8 before any edit.
     - ``{1 2}``
   * - ``-route_script``
     - Tcl file that routes and extracts a scratch copy of the plan for the
       routed round (see Route script)
     - none
   * - ``-keep_scratch``
     - keep the scratch folder with the rounds' inputs and job logs
     - off
   * - ``-incremental``, ``-instances``
     - the previous change list and the partition instances to re-solve
       (see Re-solving changed partitions below)
     - off
   * - ``-model_share``
     - with ``-incremental``, ps that an instance's modeled insertion delay
       may move without being re-solved
     - a ninth of the skew bar
   * - ``-fail_after``
     - test hook that raises an error after this many applied edits
     - off

At a 675 ps main period the bar is 27 ps, and the default window and band
are 3.9 ps each. Up to ``-jobs`` OpenROAD processes run at once, each
holding the full design at one corner.

The command writes these files into the folder given by ``-out``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``problem.txt``
     - the problem as collected
   * - ``plan.txt``
     - the engine's plan of the applied round
   * - ``changes.tcl``
     - the change list
   * - ``trunk.def``
     - the edited design
   * - ``arrivals.tsv``
     - the arrival report, measured on global routes of the applied round
   * - ``rounds.tsv``
     - per round and branch, the predicted and measured arrival, the error
       and the feedback applied
   * - ``scratch/``
     - the rounds' DEF and change lists and the timing job logs, removed
       after a successful run unless ``-keep_scratch`` is given

Refinement stops when the worst error is within half the balance band, when
a round's skew is worse than the best so far, or after ``-rounds`` rounds.
The best round is applied. The session's database is never routed by the
tool.

The new cells are named ``gcts_*`` and the new nets ``gcts_net_*``. The
group starts keep their nets, which become the first trunk nets. Trunk
nets, and the root segment's own nets (the clock port nets, the port buffer
outputs and the divider output), get the non-default rule ``gresik_trunk``
of minimum width and double spacing on the clock layers by default
(``-trunk_rule``), with default width and spacing below them. The kit's
deck refuses M6 and M7 wires at twice the minimum width (M6.W.3, M7.W.3),
which is why a width outside the width table is refused. Trunk cells and
nets are marked dont-touch, and the flow's repair steps leave them alone.

Re-solving changed partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a partition is hardened again, its copies are re-solved on the
database that holds the previous trunk, with the new views loaded by the
setup script::

    source corners_drop.tcl
    read_def placed.def
    source build/trunk/changes.tcl
    build_clock_trunk -clock_ports {clk ref_clk} \
        -modes [list func func.sdc ref ref.sdc] -corners {slow fast} \
        -setup_script corners_drop.tcl -cells $trunk_cells -out build/drop \
        -incremental build/trunk/changes.tcl \
        -instances {u_crypto0 u_crypto1 u_crypto2 u_crypto3}

The test tops' incremental step gives the other options of the first run
again with the same values (``-reserve``, ``-reserve_ratio``,
``-trunk_rule`` and ``-estimate`` among them). The database must hold the
previous trunk as its change list left it. The trunk is best rebuilt by
that change list, because a DEF does not carry dont-touch. Every copy of a
master whose views changed must be named, or the command stops with GCTS-8
and names the copy. Only the segments that feed named instances alone are
planned again. The rest keeps its cells, nets and change list lines, and
the common target and the offsets of the previous plan are kept.

Before it plans any segment again, the tool tries to absorb the change by
giving kept pads and removable reserve cells of the re-solved branches
another flavor of their master in place, on the same site and nets. It
does so only when the cell list holds other flavors of those cells, and it
plans the segments again when no choice of swaps brings every re-solved
instance within half the balance band. The plan then lists each swap, and
the delta changes those cells' masters in its ``# masters`` section. A
session that replays such a delta must load the new flavors' LEF and
Liberty files, as ``flow/top/corners.tcl`` does, because OpenROAD crashes
on a master change to a cell without a Liberty view. The tool's own apply
refuses that case with GCTS-8.

The output folder must differ from the previous one. Besides the usual
files it holds ``delta.tcl``, which takes the previous trunk to the new
one, and ``changes.tcl`` is the whole change list for the placed database.
``rounds.tsv`` gives in its notes the largest move of a kept instance in
each round.

report_trunk_arrivals
~~~~~~~~~~~~~~~~~~~~~

``report_trunk_arrivals`` measures the trunk on the session's database and
writes an arrival report. Each corner and mode is timed in a fresh process
as above. With ``-spef``, the given parasitics are read for each corner.
Without it, the design is routed globally in a scratch copy and the
estimated parasitics are used, with the ``-layer_rc`` and ``-estimate``
figures. The command
returns the worst skew in ps.

.. list-table::
   :header-rows: 1

   * - option
     - value
   * - ``-clock_ports``, ``-modes``, ``-corners``, ``-setup_script``,
       ``-derate``, ``-jobs``, ``-clock_layers``, ``-layer_rc``,
       ``-estimate``
     - as for ``build_clock_trunk``
   * - ``-spef``
     - pairs of corner name and SPEF file
   * - ``-plan``
     - a plan file whose predictions, targets and offsets fill the
       planned, target and error columns
   * - ``-balance_band``
     - ps, the band against which rows are checked, by default the
       ``balance_band_ps`` option of ``problem.txt`` beside the plan, else
       a seventh of the skew bar
   * - ``-out``
     - the arrival report to write

The command follows the repeaters from each group start to the partition
pins. On a routed and extracted top, ``-spef {slow slow.spef fast
fast.spef}`` gives the arrivals after extraction. The bars themselves are
judged by the project's own measurement (``make judge-tool-a``), which
takes each partition's latency from the timer instead of the engine.

Arrival report
--------------

The report is a tab-separated file with one row per instance, corner, mode
and derate side. The instance latency is the arrival at the clock pin plus
the modeled insertion delay, which is the partition Liberty's
``max_clock_tree_path`` at that corner, used on both derate sides.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``instance``
     - partition instance
   * - ``corner``, ``mode``
     - corner and mode of the measurement
   * - ``side``
     - ``late`` or ``early``
   * - ``arrival``
     - ps at the clock pin, derated
   * - ``insertion``
     - modeled insertion delay, ps
   * - ``latency``
     - arrival plus insertion, ps
   * - ``planned``
     - the plan's predicted latency, ps
   * - ``target``
     - the plan's target at the corner plus the instance's offset, moved to
       the row's mode and side by the plan's own difference from the first
       mode's average over both sides, ps
   * - ``error``
     - latency minus planned, ps
   * - ``status``
     - ``ok``, ``miss``, ``off_band``, ``offset`` or ``unfixable``
   * - ``reason``
     - empty for ``ok``, otherwise the causes, separated by semicolons

The ``planned``, ``target`` and ``error`` columns are empty without a plan.
The ``planned`` latency less the ``target`` is what the balance left on the
branch, and the ``error`` is what the measurement added to it.

The lines after the rows start with ``#``. They give the skew of each
corner, mode and side against the bar, how many rows lie outside the
balance band, the plan's capacitance and reserve range where it holds
them, one line per trunk cell with its master and flavor, the count of
each flavor, and the trunk's leakage at each corner. These lines, one of
each kind, come from the report of the small test design in the tool tests,
planned with RVT cells alone::

    # skew slow func late 5.16 ps, bar 24.00 ps
    # balance band 3.43 ps, 40 of 40 rows outside it
    # capacitance trunk 105.17 fF, trims 0.00 fF, shared 0.00 fF
    # reserve range 12.00 ps slow 4.00 ps fast, ratios 1.60 to 3.00
    # trunk cell gcts_main_pad_0 HB2xp67_ASAP7_75t_R RVT
    # trunk flavors RVT 35
    # trunk leakage fast 5.155 nW
    # trunk leakage slow 111.485 nW

A plan of the previous format carries no leakage, and the last line then
reads ``trunk leakage at the fast corner not given by the plan``.
``build_clock_trunk`` prints the band, cell, flavor and leakage lines as
well.

A row is a ``miss`` when its latency lies more than the bar from the
earliest or the latest instance of its corner, mode and side. Its reason
gives the distance, as in ``latency 31.2 ps after the earliest instance,
bar 27.0 ps``, followed by the causes below. A miss on an instance that the
plan does not list means that the measured latencies have left the plan's
predictions.

A row is ``off_band`` when its planned or measured latency lies more than
half the balance band from its target, and the reason names the cause:

* ``planned +6.58 ps off its target at corner slow, left by the balance``
  when the plan itself left the branch outside the band;
* ``measured -13.95 ps off the plan after round 1 of 1, feedback tolerance
  3.43 ps (model error on global routes)`` when the measurement moved it
  there. The round and the tolerance come from ``rounds.tsv`` beside the
  plan, and with ``-spef`` the parenthesis reads ``model and route error on
  the given SPEF``.

A row is ``offset`` when it is otherwise ``ok`` but its target carries an
intended offset of more than half the band, which the schedule set for a
cross-partition path. The ``error`` column shows which branch moved, and
``rounds.tsv`` shows how it moved over the rounds.

A row is ``unfixable`` when the plan lists the instance, whatever its
measured latency. ``report_trunk_arrivals`` knows of such instances only
through ``-plan``. The row's reason is the plan's, followed by the measured
cause when there is one. The plan gives one of these reasons:

.. list-table::
   :header-rows: 1

   * - reason starts with
     - cause
     - what can be done
   * - ``offset window:`` ... ``the trunk cannot remove delay``
     - the partition's own latency is later than the target allows, and a
       trunk can only add delay
     - harden the partition with a shorter tree, or accept it as listed
   * - ``offset window:`` ... ``beyond the window``
     - the schedule left the instance outside the offset window at one
       corner
     - compare the partition's insertion delay at both corners with the
       other partitions'
   * - ``cone_max:`` or ``cone_min:``
     - the (slow, fast) delay needed has a slow-to-fast ratio that no
       catalog cell gives
     - add delay cells of other ratios to ``-cells``, since a branch's own
       pads are cells alone
   * - ``wanted delay`` ... ``below`` ... ``of its own pads``
     - the branch wants a delay at a lower slow-to-fast ratio than its own
       pad cells give, and the trims above it leave more than half the
       balance band at some corner
     - add the LVT and SLVT flavors of the delay cells and buffers to
       ``-cells``, whose ratios run down to 1.54 on asap7, or accept it as
       listed
   * - ``below the trims' floor``
     - the wanted delay's ratio lies below every element within the span
       limit, flavors and trims included
     - accept it as listed, or bring the two groups' farthest pins to a
       more equal distance from the root in the floorplan
   * - ``transition`` ... ``exceeds max_pin_slew_ps``, or ``exceeds the
       Liberty limit``
     - a cell or pin on the finished trunk sees too slow a transition, and
       every partition below it is listed
     - add a stronger buffer to ``-cells``, or free sites near the pin
   * - ``transition`` ... ``is outside the band``
     - the pin transition lies outside the ``-pin_slew`` band, so the
       partition's scalar insertion delay no longer holds
     - as above
   * - ``load`` ... ``exceeds``
     - a driver's load exceeds its Liberty ``max_capacitance``
     - as above

An instance may exceed the skew bar only when it is listed as unfixable.

Change list
-----------

``changes.tcl`` is a plain Tcl script that uses only OpenROAD's commands
and the odb API, and it replays without the ``gresik`` package. It creates
the trunk rule, places each cell at its planned site with its orientation,
creates the nets, moves the partition clock pins onto them, ties the new
cells' supply pins to the supply nets of the group start cell, and sets the
rule and dont-touch. A later ``global_connect`` skips the trunk cells,
because they are dont-touch (ODB-0383), so the change list connects them
itself. Trunk cells are placed on legal sites, and the replay
needs no legalizer. Its first line names the tool and the plan version.

The replay needs the placed database the tool started from, with the same
masters loaded::

    source flow/top/corners.tcl
    read_db placed.odb
    source trunk/changes.tcl
    write_def replay.def

The DEF written after the replay is identical to ``trunk.def``, as the
worked example shows. The script
sets the global variables ``block``, ``db`` and ``tech``. Replayed on a
database that already holds the trunk, it stops at the first cell with
``invalid command name "NULL"``, because that cell's name is taken.

Errors
------

Every error stops the command with a message that starts with its code and
names the object. An error found before the edit leaves the database
unchanged. A failure during the edit undoes the ECO journal, so the
database is left as it was. A timing job that fails is reported with the
last lines of its log. The job logs remain in ``scratch/`` under the
output folder of ``build_clock_trunk``, or beside the report of
``report_trunk_arrivals`` in a folder named after it with ``.scratch``.

.. list-table::
   :header-rows: 1

   * - code
     - condition
     - what to do
   * - GCTS-1
     - a partition or a row rotated by 90 or 270 degrees
     - place the copy in N, FN, FS or S. A copy whose clock pin must face
       another channel is mirrored.
   * - GCTS-2
     - a partition Liberty without ``max_clock_tree_path`` and
       ``min_clock_tree_path`` arcs on its clock pin at some corner, or
       without the partition's cell or pin
     - write the view again with propagated clocks, one corner per session,
       and check it with ``check_liberty.tcl``. Check that the setup script
       reads the partition's Liberty for every corner.
   * - GCTS-3
     - a clock pin that can't be reached through the channels within the
       span limit, or no free site left near a trunk cell's place
     - check that the abstracts leave the clock layers free and that the pin
       faces a channel with free sites. A mirrored copy can move the pin to
       another side. A stronger buffer in ``-cells`` helps where the
       transition limit binds.
   * - GCTS-4
     - a mode whose root mux select is not fixed by case analysis, or that
       has more than one clock at the main start
     - add ``set_case_analysis`` on the select port to that mode's SDC
   * - GCTS-5
     - a buffer or inverter after a group start that the tool did not make
     - start from the placed database, before any clock tree or clock net
       repair. The message names the cell and the net.
   * - GCTS-6
     - a Liberty file or table that can't be read, or a catalog cell without
       a Liberty view or a rise arc
     - the message gives the file and line. Gzip files are read as they
       are.
   * - GCTS-7
     - a problem or plan file of another version, a line that can't be
       parsed, a change list without one of its sections, a plan cell whose
       flavor is not its master's, a swap line that does not match the
       plan's cells (master or segment), or a kept cell whose master changes
       without a swap line
     - rebuild the engine with ``make engine`` so that it matches the
       package, and write no file of the tool by hand
   * - GCTS-8
     - a missing or unknown option, file, corner, mode, layer or cell, the
       engine extension not found, a timing job that failed, a route of
       the routed round that wrote no ``routed.def`` or no SPEF of a
       corner, a trunk of an earlier run in the database, a ``-trunk_rule`` width outside a clock
       layer's width table, or in incremental mode a changed copy that
       ``-instances`` does not name, a database that does not hold the
       previous trunk, or a master change whose master is missing, of
       another footprint, or without a Liberty cell loaded
     - follow the message. For a failed timing job or route, read its log
       in ``scratch/``. A database that holds a trunk is replaced by the placed
       one before a new full run. A changed copy is added to
       ``-instances``. A width factor is taken from the width table (1, 5,
       9, 13 or 17 on M6 and M7). For a master change, the setup script
       must load the new flavor's LEF and Liberty files.
   * - GCTS-9
     - an incremental change that the re-solved segments can't absorb, or
       that would move a kept instance by more than the model share
     - the message gives the shortfall at each corner, or the kept
       instance. Run the tool again on the placed database, or re-solve a
       larger set of instances.
   * - GCTS-10
     - no reserve that the row at the generated-clock cell has room for can
       absorb every rise of ``-reserve`` and ``-reserve_ratio``, or the
       placed reserve falls short of them
     - the message gives the shortfall at each corner and the worst rise.
       Give room in the channel beside the generated-clock cell, or state
       the rises the design must take.

Limits
------

These limits of the present build bear on its use. The README's Known
issues give the measured figures behind them.

* Incremental mode keeps each re-solved instance's previous offset and
  does not solve the schedule again. A re-solved subtree that shares a net
  with kept segments changes their load, and the command stops when that
  moves a kept instance by more than the model share. Incremental mode has
  been run on the small test design and on the reduced first arrangement
  (Netlist drop, below), not at full size.
* A branch whose wanted delay lies below the slow-to-fast ratio of every
  element within the span limit (1.26 with the 48 cells of the test tops)
  is listed unfixable, and its error is not yet centred between the
  corners as the specification requires.
* On the small test design of the tool tests, the plan leaves every
  branch outside the 3.43 ps balance band (up to 6.58 ps at the slow
  corner) without listing any as unfixable. The report shows each of these
  rows as ``off_band`` with its cause.
* The master changes of incremental mode have been exercised by the tool
  tests on a swap written into the plan by hand, not on one that the
  engine chose.
* The reserve that absorbs rises at ratios down to 1.3 holds trims, and
  with its copy on the main start it costs far more trunk capacitance than
  the first release's (see the README's known issues).
* Partition views carry scalar clock tree path arcs. The tool holds every
  pin's slow transition inside the ``-pin_slew`` band, which bounds the
  error to about 2 ps. The judge's latency can't follow a pin outside the
  band.
* Global-route and extracted arrivals spread by 13.4 ps over the branches
  at the slow corner on the full first arrangement (release run, commit
  913b078, ``make results``), above the 8 ps share of the specification's
  budget, while the skew after extraction stayed under the bar.
* Sign-off holds trunk nets to the LEF's spacing, not to the rule's.
* The root segment has one mux, one divider and one generated-clock buffer,
  so there are at most two groups, main and half-rate.
* The skew bar of every mode is taken from the first mode's main period.
* The trunk capacitance bar of the specification (85% of the baseline's) is
  met on the full first arrangement (78.7% in the release run) but missed on
  the reduced one (90.1% in CI at commit 913b078).

Worked example
--------------

The example builds the reduced first arrangement from a clean checkout,
runs the tool once through the flow and once in a session of its own, and
replays the change list. Its second part re-solves the crypto engine's
copies after a netlist drop in incremental mode. The tools named in the
README must be on ``PATH``, and ``FLOW_HOME`` must point at
OpenROAD-flow-scripts with its asap7 platform. Every command is run from
the top of the checkout, and results go under ``build/``::

    make engine
    make CONFIG=reduced PARTITION_CORES=4 partitions
    make CONFIG=reduced placed-a
    make CONFIG=reduced tool-a
    make CONFIG=reduced judge-tool-a

``partitions`` hardens the three reduced partitions one after another on
four cores each, and writes and checks their views. With ``-j 3`` they run
side by side on up to twelve cores. ``placed-a`` synthesizes, floorplans
and places the top.
``tool-a`` runs the top flow with the tool at the clock-tree step
(``flow/top/cts_gresik.tcl``), then repair, routing and extraction.
``judge-tool-a`` measures the routed top in one fresh process per corner and
mode and writes ``build/reduced/chip_a/gresik/seed1/figures.tsv``.

The direct session reads the same files as the flow's clock-tree step. The
setup script takes the view folder and the partition masters from the
environment, and the mode SDCs take the two periods from it. The masters and
periods are those of ``tests/cases/chip_a/params.mk``::

    export PARTITIONS_DIR=build/reduced/chip_a/views TOP_MASTERS="link_ctrl crypto_engine hub"
    export MAIN_PERIOD=675 REF_PERIOD=1000
    mkdir -p build/reduced/guide
    cp build/reduced/chip_a/placed/chip_a.odb build/reduced/guide/placed.odb

The session is saved as ``build/reduced/guide/trunk.tcl``. It takes the
same options as the flow's step on the test tops, so that the two change
lists can be compared: the case's own estimate figures, the first
release's reserve (``-reserve {70 40} -reserve_ratio {}``) and the frozen
baseline's trunk capacitance (``BASELINE_TRUNK_FF_reduced`` in
``tests/cases/chip_a/params.mk``), which only adds the bar's margin to the
plan:

.. code-block:: tcl

    lappend auto_path [file normalize tcl]
    package require gresik

    source flow/top/corners.tcl
    read_db build/reduced/guide/placed.odb
    read_sdc tests/cases/chip_a/sdc/flow.sdc
    source $platform/setRC.tcl
    source flow/top/cells.tcl
    set_routing_layers -signal M2-M7 -clock M6-M7

    set sdc_dir tests/cases/chip_a/sdc
    set modes [list func $sdc_dir/func.sdc ref $sdc_dir/ref.sdc]
    set trunk_rule {1.0 2.0}
    set estimate flow/top/estimate_chip_a_reduced.tsv

    set skew [build_clock_trunk -clock_ports {clk ref_clk} -modes $modes \
      -corners {slow fast} -setup_script flow/top/corners.tcl -cells $trunk_cells \
      -out build/reduced/guide/trunk -jobs 4 -trunk_rule $trunk_rule -estimate $estimate \
      -reserve {70 40} -reserve_ratio {} -baseline_capacitance 194.72]
    puts [format "build_clock_trunk: worst skew %.2f ps" $skew]

    set skew [report_trunk_arrivals -clock_ports {clk ref_clk} -modes $modes \
      -corners {slow fast} -setup_script flow/top/corners.tcl -jobs 4 \
      -estimate $estimate -plan build/reduced/guide/trunk/plan.txt \
      -out build/reduced/guide/arrivals.tsv]
    puts [format "report_trunk_arrivals: worst skew %.2f ps" $skew]

The replay is saved as ``build/reduced/guide/replay.tcl``. It reads the
copy of the placed database, which the session above did not write, and
does not load the package:

.. code-block:: tcl

    source flow/top/corners.tcl
    read_db build/reduced/guide/placed.odb
    source build/reduced/guide/trunk/changes.tcl
    write_def build/reduced/guide/replay.def

Both are run. The replayed DEF is compared with the tool's, and the
session's change list with the one of the flow's run::

    openroad -no_init -no_splash -threads 4 -exit build/reduced/guide/trunk.tcl \
      > build/reduced/guide/trunk.log 2>&1
    grep -h 'worst skew' build/reduced/guide/trunk.log
    grep -h '^#' build/reduced/guide/trunk/rounds.tsv build/reduced/guide/arrivals.tsv
    openroad -no_init -no_splash -exit build/reduced/guide/replay.tcl \
      > build/reduced/guide/replay.log 2>&1
    cmp build/reduced/guide/trunk/trunk.def build/reduced/guide/replay.def
    cmp build/reduced/chip_a/gresik/cts/trunk/changes.tcl build/reduced/guide/trunk/changes.tcl

Each ``cmp`` prints nothing when the files are equal.

Results of the example
~~~~~~~~~~~~~~~~~~~~~~

The example was last run from a clean clone of commit e8b59f4, with the
session as printed above, on the 15-core machine while the full-size
release run shared it. Every command passed, and both ``cmp`` printed
nothing. The detailed route of ``tool-a`` was stopped twice by the
kernel's out-of-memory handler beside the full-size routes, so
``tool-a`` failed and ``judge-tool-a`` made the route again, a third time
after the second stop; the times below are those of that run.

.. list-table::
   :header-rows: 1

   * - command
     - wall time (s)
   * - ``make engine``
     - 112
   * - ``make CONFIG=reduced PARTITION_CORES=4 partitions``
     - 5,907
   * - ``make CONFIG=reduced placed-a``
     - 171
   * - ``make CONFIG=reduced tool-a``
     - 2,903, failed in detailed routing (1,224 in the clock-tree step)
   * - ``make CONFIG=reduced judge-tool-a``
     - 313, failed in detailed routing, then 1,498 (1,403 in detailed
       routing)
   * - direct session
     - 563
   * - replay
     - 30

The flow's run was judged after routing and extraction
(``build/reduced/chip_a/gresik/seed1/figures.tsv``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst skew (slow, early side), bar 27.00 ps
     - 11.77 ps
   * - cross-partition hold violations
     - 0 at every corner and mode
   * - cross-partition setup WNS, slow corner, ``func``
     - +181.96 ps
   * - trunk transition and capacitance violations
     - 0
   * - trunk capacitance, slow corner
     - 177.47 fF
   * - placement legal, router DRC violations
     - yes, 0
   * - total cell area
     - 8,886.541 um2

The direct session printed the following lines. Its skew is measured on
global routes of the scratch copy with the case's estimate figures, before
repair and routing::

    build_clock_trunk: worst skew 8.11 ps
    report_trunk_arrivals: worst skew 8.11 ps
    # round 1: worst skew 9.29 ps, 34% of the bar, worst error 24.14 ps
    # round 2: worst skew 8.11 ps, 30% of the bar, worst error 1.60 ps
    # round 2 is applied
    # skew slow func late 8.11 ps, bar 27.00 ps
    # skew slow func early 7.83 ps, bar 27.00 ps
    # skew fast func late 6.28 ps, bar 27.00 ps
    # skew fast func early 7.80 ps, bar 27.00 ps
    # balance band 3.86 ps, 22 of 72 rows outside it
    # capacitance trunk 182.84 fF, trims 0.00 fF, shared 0.00 fF, bar 165.51 fF of baseline 194.72 fF, margin -17.32 fF
    # reserve range 42.00 ps slow 14.00 ps fast, ratios 1.10 to 3.00
    # trunk flavors SLVT 11, LVT 13, RVT 13

The ``ref`` mode gave the same skew as ``func`` within 0.06 ps.
Refinement stopped after round 2, whose worst error was within half the
band. The plan is 17.32 fF over the trunk capacitance bar of the reduced
baseline, and the judge measured 177.47 fF, 91.1% of it. The plan lists
``u_crypto2`` as unfixable, and ``arrivals.tsv`` gives the reason on each
of its rows::

    wanted delay (30.5, 20.0) ps has a slow-to-fast ratio of 1.52, below the
    1.540 of its pads, and the trims and pads left 2.6 ps at corner slow and
    0.5 ps at corner fast

Its latency stays within the bar. The judged skew, 11.77 ps, is 3.66 ps
above the session's on global routes, which is the estimate's error on
this top.

Netlist drop
~~~~~~~~~~~~

The second part re-solves the crypto engine's four copies after its netlist
drop, on the trunk that the first part built. The drop (``crypto_drop``) is
the crypto engine hardened again with a result stage after its round
pipeline and a clock buffer every 18 um along its tree, on the die, pins and
macro sites of the first hardening. The drop case (``chip_a_drop``) takes
the first arrangement's placed database with the drop's views in the four
crypto copies. Its incremental tree step (``flow/top/cts_incremental.tcl``)
replays the first arrangement's change list on that database and runs
``build_clock_trunk -incremental`` on ``u_crypto0`` to ``u_crypto3``::

    make CONFIG=reduced partition-crypto_drop
    make CONFIG=reduced placed-d
    make CONFIG=reduced TOP=chip_a_drop build/reduced/chip_a_drop/baseline/seed1/extract/slow.spef
    make CONFIG=reduced TOP=chip_a_drop estimate-fit-route
    make CONFIG=reduced TOP=chip_a_drop build/reduced/chip_a_drop/incremental/cts/chip_a.odb
    make CONFIG=reduced TOP=chip_a_drop build/reduced/chip_a_drop/incremental/seed1/figures.tsv

The reduced drop has no estimate figures in the checkout, so the third
and fourth commands route the drop's baseline on seed 1, its previous
route, and fit the figures on it into
``flow/top/estimate_chip_a_drop_reduced.tsv`` (see Fitting a chip's
figures).

The third command runs the incremental tree step alone, and the fourth
takes its result through repair, routing, extraction and the judge.
``tool-d`` is not used, because it also runs the tool from scratch on the
new views. When the first arrangement's tree step has not been run, the
incremental step runs it first. The number of rounds is hashed into the
tree step, so the drop's targets are given the same ``GRESIK_ROUNDS`` as
``tool-a`` (none here), or the first arrangement's trunk is built again
with the other number.

The step writes its outputs into
``build/reduced/chip_a_drop/incremental/cts/trunk``. The rounds and the
skew on global routes are read from the notes of ``rounds.tsv`` and
``arrivals.tsv``, and the removed and added cells from ``delta.tcl``::

    grep -h '^#' build/reduced/chip_a_drop/incremental/cts/trunk/rounds.tsv \
      build/reduced/chip_a_drop/incremental/cts/trunk/arrivals.tsv
    grep '^odb::dbInst_destroy' build/reduced/chip_a_drop/incremental/cts/trunk/delta.tcl
    grep 'odb::dbInst_create' build/reduced/chip_a_drop/incremental/cts/trunk/delta.tcl

Both change lists are checked by replay on the drop's placed database, in
the environment of the first part with the drop's views::

    export PARTITIONS_DIR=build/reduced/chip_a_drop/views TOP_MASTERS="link_ctrl crypto_engine hub"
    export MAIN_PERIOD=675 REF_PERIOD=1000
    mkdir -p build/reduced/guide_drop

The whole change list is replayed on the placed database by
``build/reduced/guide_drop/replay.tcl``:

.. code-block:: tcl

    source flow/top/corners.tcl
    read_db build/reduced/chip_a_drop/placed/chip_a.odb
    source build/reduced/chip_a_drop/incremental/cts/trunk/changes.tcl
    write_def build/reduced/guide_drop/replay.def

The delta is replayed on the previous trunk by
``build/reduced/guide_drop/replay_delta.tcl``:

.. code-block:: tcl

    source flow/top/corners.tcl
    read_db build/reduced/chip_a_drop/placed/chip_a.odb
    source build/reduced/chip_a/gresik/cts/trunk/changes.tcl
    source build/reduced/chip_a_drop/incremental/cts/trunk/delta.tcl
    write_def build/reduced/guide_drop/delta.def

The same step is run in a session of its own as
``build/reduced/guide_drop/drop.tcl``:

.. code-block:: tcl

    lappend auto_path [file normalize tcl]
    package require gresik

    source flow/top/corners.tcl
    read_db build/reduced/chip_a_drop/placed/chip_a.odb
    read_sdc tests/cases/chip_a/sdc/flow.sdc
    source $platform/setRC.tcl
    source flow/top/cells.tcl
    set_routing_layers -signal M2-M7 -clock M6-M7

    set sdc_dir tests/cases/chip_a/sdc
    set modes [list func $sdc_dir/func.sdc ref $sdc_dir/ref.sdc]
    set trunk_rule {1.0 2.0}

    set previous build/reduced/chip_a/gresik/cts/trunk/changes.tcl
    source $previous

    set instances {u_crypto0 u_crypto1 u_crypto2 u_crypto3}
    set out build/reduced/guide_drop/drop
    set skew [build_clock_trunk -clock_ports {clk ref_clk} -modes $modes \
      -corners {slow fast} -setup_script flow/top/corners.tcl -cells $trunk_cells \
      -out $out -jobs 4 -trunk_rule $trunk_rule -estimate flow/top/estimate_chip_a_drop_reduced.tsv \
      -reserve {70 40} -reserve_ratio {} -baseline_capacitance 194.72 \
      -incremental $previous -instances $instances]
    puts [format "build_clock_trunk: worst skew %.2f ps" $skew]

A copy of it that names two copies alone (``partial.tcl``) shows the check
on a partial list. The replays and both sessions are run, and every output
of the session is compared with the flow's::

    openroad -no_init -no_splash -exit build/reduced/guide_drop/replay.tcl \
      > build/reduced/guide_drop/replay.log 2>&1
    openroad -no_init -no_splash -exit build/reduced/guide_drop/replay_delta.tcl \
      > build/reduced/guide_drop/replay_delta.log 2>&1
    cmp build/reduced/chip_a_drop/incremental/cts/trunk/trunk.def build/reduced/guide_drop/replay.def
    cmp build/reduced/chip_a_drop/incremental/cts/trunk/trunk.def build/reduced/guide_drop/delta.def
    openroad -no_init -no_splash -threads 4 -exit build/reduced/guide_drop/drop.tcl \
      > build/reduced/guide_drop/drop.log 2>&1
    grep -h 'worst skew' build/reduced/guide_drop/drop.log
    for file in changes.tcl delta.tcl plan.txt trunk.def; do
      cmp build/reduced/chip_a_drop/incremental/cts/trunk/$file build/reduced/guide_drop/drop/$file
    done
    sed -e 's/^set instances .*/set instances {u_crypto0 u_crypto1}/' \
      -e 's/^set out .*/set out build\/reduced\/guide_drop\/partial/' \
      build/reduced/guide_drop/drop.tcl > build/reduced/guide_drop/partial.tcl
    openroad -no_init -no_splash -threads 4 -exit build/reduced/guide_drop/partial.tcl \
      > build/reduced/guide_drop/partial.log 2>&1
    grep -h GCTS build/reduced/guide_drop/partial.log

Results of the drop
~~~~~~~~~~~~~~~~~~~

The drop was run in the same checkout right after the first part, at
commit e8b59f4. Every command passed except ``partial.tcl``, which is
meant to stop, and every ``cmp`` printed nothing. The machine was shared
with the full-size release run throughout.

.. list-table::
   :header-rows: 1

   * - command
     - wall time (s)
   * - ``make CONFIG=reduced partition-crypto_drop``
     - 1,826
   * - ``make CONFIG=reduced placed-d``
     - 44
   * - the drop's baseline, seed 1, to extraction
     - 4,856
   * - ``estimate-fit-route``
     - 4
   * - the incremental tree step
     - 493
   * - the incremental flow routed and judged
     - 649
   * - ``replay.tcl`` and ``replay_delta.tcl``
     - 29 and 28
   * - ``drop.tcl``
     - 393
   * - ``partial.tcl``
     - 87

The fit took 265 nets with wire on M6 or M7 of the drop's baseline route,
four of them of the tree rule. The rise of 6.63 ps at the slow corner
exceeds the model share of 3.00 ps, so all four copies count as changed,
and ``partial.tcl`` stopped as it must::

    GCTS-8: u_crypto2 is not named in -instances, but its modeled insertion
    delay differs from the previous plan's by +6.63 ps at corner slow (mode
    func), more than the model share of 3.00 ps

The notes of ``rounds.tsv`` and ``arrivals.tsv`` read::

    # round 1: worst skew 40.66 ps, 151% of the bar, worst error of a re-solved instance 14.90 ps, largest move of a kept instance +0.91 ps u_link2 slow func late
    # round 2: worst skew 27.72 ps, 103% of the bar, worst error of a re-solved instance 1.33 ps, largest move of a kept instance +0.91 ps u_link2 slow func late
    # round 2 is applied
    # skew slow func late 27.72 ps, bar 27.00 ps
    # skew slow func early 18.47 ps, bar 27.00 ps
    # skew fast func late 10.11 ps, bar 27.00 ps
    # skew fast func early 6.28 ps, bar 27.00 ps
    # balance band 3.86 ps, 56 of 72 rows outside it

On global routes with the drop's figures the step planned 27.72 ps, over
the bar, and the re-solved copies came within 0.3 ps of the plan's latency at
the slow corner in ``func`` on the late side. The judge measured 19.55 ps
after routing and extraction (slow func late), with no cross-partition
hold violation, +182.45 ps of setup slack at slow func, 176.69 fF of trunk
capacitance and no router DRC violation. The delta removes 17 cells and
adds 19. The skew on global routes and the judged one differ by 8.2 ps in
the other direction from the first part's, which is the estimate's error
on this top with figures fitted on four nets of the tree rule.
