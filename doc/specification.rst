gresik-cts specification
========================

gresik-cts builds the top-level clock trunk of an ASAP7 chip made of hardened
partitions. It runs inside the OpenROAD shell at the top level's clock-tree
step, after the partitions are placed and before top-level signal routing.
It reads the design as the shell has loaded it, plans a trunk through the
channels between partitions, edits the database, and leaves three outputs:
the edited DEF, a Tcl change list that rebuilds the same edits on a fresh
database, and an arrival report for every instance, corner and mode.

The engine is a C++ library with no OpenROAD dependency, built with CMake.
The same library is built as a Tcl extension (stubs build, loaded into
``openroad`` with ``load``) and as a command-line driver, ``gresik-engine``,
so that it can be tested without the shell. A Tcl package, ``gresik``,
collects the problem from the database and the timer, hands it to the
engine, and applies the plan that comes back.

Place in the flow
-----------------

The tool replaces ``clock_tree_synthesis`` in the top-level flow. Its input
is the placed top database: partitions placed as hard macros with their
abstracts, the root segment and the top-level repeaters placed, and no clock
tree. After the tool, the flow continues exactly as the baseline does: post-
tree timing repair (hold with only the fast corner loaded, setup with only
the slow one), global routing, the same repairs again at the parasitics of
the global routes, detailed routing, filler cells, and extraction with
OpenRCX. The trunk's cells and nets are dont-touch, so no repair resizes
or buffers them, and the flow fails if they differ from the tool's after
the repairs.

Normal operation is a single call::

    package require gresik
    build_clock_trunk -clock_ports {clk ref_clk} \
        -modes {func func.sdc ref ref.sdc} -corners {slow fast} \
        -setup_script corners.tcl -cells $trunk_cells -out build/trunk

Commands
--------

build_clock_trunk
~~~~~~~~~~~~~~~~~

Plans and inserts the trunk, then writes the change list, the DEF and the
arrival report into the output folder.

.. list-table::
   :header-rows: 1

   * - option
     - value
     - default
   * - ``-clock_ports``
     - the clock source ports, main first
     - required
   * - ``-modes``
     - pairs of mode name and SDC file
     - required
   * - ``-corners``
     - corner names, slow first; each is defined by the setup script
     - required
   * - ``-setup_script``
     - Tcl file that defines the corners, reads the technology LEF, the
       cell LEFs, the partition abstracts and every Liberty file with
       ``-corner``. It is sourced in every fresh timer process.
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
     - lowest and highest trunk routing layer
     - ``{M6 M7}``
   * - ``-rounds``
     - most refinement rounds
     - 4
   * - ``-hold_margin``
     - ps of hold slack that every cross-partition path keeps
     - 5
   * - ``-offset_window``
     - ps, the widest scheduled offset between two instances
     - a seventh of the skew bar (3.86 ps at 675 ps), the share under
       Budgets
   * - ``-balance_band``
     - ps, the balance band after refinement
     - a seventh of the skew bar (3.86 ps at 675 ps), the share under
       Budgets
   * - ``-pin_slew``
     - target clock transition at partition pins in ps at the slow corner,
       and the full width of the band centred on it
     - ``{40 20}``
   * - ``-reserve``
     - the largest rise of a half-rate partition's insertion delay, slow
       and fast ps, that the removable reserve must absorb (see Reserve)
     - ``{70 40}``
   * - ``-reserve_ratio``
     - the least and largest slow-to-fast ratio of those rises, for a
       reserve sized and checked for that range, or ``{}`` for the
       one-stage reserve
     - ``{}``
   * - ``-baseline_capacitance``
     - the baseline's trunk capacitance in fF, against which the plan
       states the trunk capacitance bar's margin
     - none
   * - ``-jobs``
     - parallel timer processes
     - 4
   * - ``-layer_rc``
     - pairs of layer and {resistance capacitance} per um, in the units of
       ``set_layer_rc``, applied in every timing job after the setup script
     - none
   * - ``-estimate``
     - figures file of the post-route estimate (see Post-route estimate),
       read by every timing job that times on global routes
     - none
   * - ``-trunk_rule``
     - width and spacing factors of the trunk rule on the clock layers,
       each at least 1, the width in every clock layer's width table (see
       Trunk rule and layer figures)
     - ``{1 2}``
   * - ``-route_script``
     - Tcl file that routes and extracts a scratch copy of the design, for
       the routed round (see Routed round)
     - none, no routed round
   * - ``-keep_scratch``
     - keep the scratch databases of the refinement rounds
     - off
   * - ``-incremental``
     - the change list of a previous run whose trunk the database holds;
       see Incremental mode
     - off
   * - ``-instances``
     - with ``-incremental``, the partition instances to re-solve, every
       instance whose views changed among them
     - none
   * - ``-model_share``
     - with ``-incremental``, ps, the engine model's share of the skew
       budget, the most an instance's modeled insertion delay may move
       without being re-solved
     - a ninth of the skew bar (3 ps at 675 ps), the share under Budgets
   * - ``-fail_after``
     - test hook: raise an error after this many applied edits
     - off

Outputs in the folder given by ``-out``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``problem.txt``
     - the problem as collected, in the problem format
   * - ``plan.txt``
     - the engine's plan, in the plan format
   * - ``changes.tcl``
     - the change list
   * - ``trunk.def``
     - the edited design
   * - ``arrivals.tsv``
     - the arrival report
   * - ``rounds.tsv``
     - per round and branch, the predicted and measured arrival and the
       feedback applied; the routed round's two routes are the rounds
       ``route1`` and ``route2``
   * - ``delta.tcl``
     - with ``-incremental`` only, the edit from the previous trunk to the
       new one

report_trunk_arrivals
~~~~~~~~~~~~~~~~~~~~~

Measures arrivals, instance latencies and skew on the current database.
Each corner and mode is timed in a fresh OpenROAD process that reads the
database written by this command, the setup script and the mode's SDC. With
``-spef`` the given parasitics are read for each corner; without it the
design is routed globally in a scratch copy and its estimated parasitics
are used.

.. list-table::
   :header-rows: 1

   * - option
     - value
   * - ``-clock_ports``, ``-modes``, ``-corners``, ``-setup_script``,
       ``-derate``, ``-jobs``, ``-clock_layers``, ``-layer_rc``,
       ``-estimate``
     - as for ``build_clock_trunk``; ``-estimate`` has no effect with
       ``-spef``
   * - ``-spef``
     - pairs of corner name and SPEF file
   * - ``-plan``
     - optional plan file whose predictions, targets and offsets fill the
       planned, target and error columns
   * - ``-balance_band``
     - ps, the band against which the rows are checked, by default that of
       the run that wrote the plan (see Arrival report)
   * - ``-out``
     - the arrival report to write

Incremental mode
~~~~~~~~~~~~~~~~

A partition that is hardened again gets new views, and its copies need
their branches planned again. Incremental mode does that without touching
the rest of the trunk::

    build_clock_trunk -clock_ports {clk ref_clk} \
        -modes {func func.sdc ref ref.sdc} -corners {slow fast} \
        -setup_script corners_drop.tcl -cells $trunk_cells -out build/drop \
        -incremental build/trunk/changes.tcl \
        -instances {u_crypto0 u_crypto1 u_crypto2 u_crypto3}

Every option of a full run is given as well, and the setup script reads
the new views. The previous plan is read from ``plan.txt`` beside the
change list. The database must hold the previous trunk as that change list
left it: every planned cell with its master, location and orientation, and
every planned connection. A partition clock pin or a planned cell input
that is on another net, a missing cell, or a cell that differs stops the
command with GCTS-8. A buffer or inverter after a group start that the
previous plan does not hold stops it with GCTS-5. The output folder must
not be the folder of the previous change list.

Owners and removal
^^^^^^^^^^^^^^^^^^

The trunk is made of segments (``segment`` records of the plan). The owner
set of a segment is the set of partition instances that it feeds. It is
read from the previous plan alone: an instance belongs to the owner set of
the segment of the net that its clock pin is connected to (``conn`` and
``net`` records), and to that of every segment above it along the
``parent`` fields.

A segment whose owner set lies wholly inside ``-instances`` is removed, with
every cell and net of it. Every other segment is kept exactly: its cells
keep their names, masters, sites and orientations, its nets keep their
names, and its lines of the change list are carried over byte for byte. A
removed segment's segments below are removed too, so what is removed is a
set of subtrees. Each removed subtree is planned again from the cell that
drove it (the segment's ``driver``), or from the group start when it was a
group's root segment. The half-rate group's root segment holds the reserve,
so when every half-rate instance is named, the reserve is planned again
with the rest of the group.

Changed instances
^^^^^^^^^^^^^^^^^

An instance has changed when its modeled insertion delay under the loaded
views differs from the previous plan's by more than the model share
(``-model_share``) at some corner. The comparison is made at every
``predicted`` record of the previous plan, by the engine's own
``insertion_delay`` routine at the pin transition of that record, against
the record's ``insertion`` field.

A changed instance that is not named in ``-instances`` stops the command
with GCTS-8 before any edit, because views belong to the master and a
partial list would leave copies of one master unbalanced. The message names
the instance, the corner and the difference in ps. A named instance that
has not changed is re-solved all the same. A name in ``-instances`` that is
not a partition instance clocked by the trunk stops the command with
GCTS-8.

Flavor swaps in place
^^^^^^^^^^^^^^^^^^^^^

Before any segment is planned again, the engine tries to absorb the change
by giving kept cells of the re-solved segments another flavor of their
master in place, on the same site and nets. A swap needs no placement or
routing change, so it comes first. A cell may be swapped when it is a pad,
or a removable cell of the reserve, that drives exactly one load over at
most 20 um of planned wire and drives no trim, and when the cell list holds
another flavor of its master. Span buffers, last drivers and trim drivers
keep their flavor, because their transition would need timing again.

A swap moves every instance below the cell by the difference of the two
flavors' chain stage delays at each corner. Each re-solved instance's error
is its latency with the new views, averaged over the late and early sides
of the first mode at the schedule corners, with the refinement's correction
so far, less its kept target and offset. Swaps on segments shared by
several re-solved instances are chosen first, and under each such choice
the swaps on each instance's own segments. The choice that brings every re-solved instance within half
the balance band with the fewest swaps is kept, the smaller worst error
breaking a tie, and at most 4,096 choices of each list of cells are
enumerated. The plan is then the previous plan with the new masters, one
``swap`` record per cell, predictions moved by the swaps, and the trunk's
leakage summed again. When no choice brings every instance within half the
band, nothing is swapped and the segments are removed and planned again as
below.

Note that a rise of a partition's insertion delay needs less trunk delay,
which a swap gives only where a faster flavor is left. A branch whose pads
are already SLVT can't be swapped faster, and its segments are planned
again.

Planning the removed subtrees
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The common target of each corner (``target`` records) and the offset of
every instance (``offset`` records) are taken from the previous plan and
kept, so the kept instances keep their arrivals. The schedule is not solved
again. The timing at the root of each removed subtree is measured by the
timer with every removed segment taken off, one fresh process per corner
and mode as in a full run. The problem file records it as ``attach``
records, or as the group's ``root_arrival`` records where a subtree starts
at a group start.

Each subtree is planned by the method of a full run, restricted to its own
instances and aimed at the kept target plus each instance's offset. Its new
cells take free sites around the kept trunk. A full plan raises its target
until every branch keeps its floor of pads of its own. An incremental plan
can't move the target, so a re-planned reserve gives way instead. It starts
at the ``-reserve`` size and gives up, at each corner, what the branches
below it need to keep their floor, or the lateness that all of them share.
The reserve is a chain of whole cells, so of the sizes tried, the plan
whose worst instance lies nearest its wanted latency is kept, and the
search ends after two sizes that bring no better one. Refinement rounds
then run as in a full run, on scratch copies that hold the previous trunk
with the delta applied, and feedback is given to the re-solved instances
alone.

The change is absorbed when every re-solved branch keeps its floor of pads
of its own, within a quarter of the balance band, at the slow and the fast
corner, with the reserve above it given up as far as it goes. If not, the
command stops with GCTS-9 before any edit and reports the shortfall at each
corner: the most that a re-solved branch lacks of its floor, in ps, which
is the delay that neither the reserve nor the pads above the floor could
give up. The database is left as it was, and no change list, delta or DEF
is written into the output folder.

A re-solved subtree that hangs from a kept net changes that net's load, and
with it the arrival of the kept instances behind the same driver. Before
the edit, the timer measures every kept instance's latency on the previous
trunk with the new views, and again in every refinement round. If the
round that is applied moves a kept instance by more than the model share,
the command stops with GCTS-9, naming the instance, corner, mode and side.
On the small test design, re-solving ``u_link0`` and ``u_link1`` moved the
kept ``u_hub`` by 19.6 ps at the slow corner and stopped, while re-solving
``u_hub`` alone moved no kept instance by more than 0.1 ps.

Balance is made with cells alone, so a rise is balanced well only where its
slow-to-fast ratio lies near the pad cells' cone. On the small test design,
with one refinement round, a rise of 34 and 17 ps (ratio 2.0) ended at
12.56 ps of skew, and one of 30 and 20 ps (ratio 1.5) at 17.21 ps, against
11.26 ps before the drop and a bar of 24 ps.

Names and outputs
^^^^^^^^^^^^^^^^^

New cells and nets follow the usual names (``gcts_main_pad_12``,
``gcts_net_half_14``). Their numbers continue after the highest of the
previous plan in each group, so a new name never repeats a kept or a
removed one. New segments get ids after the highest previous id.

``plan.txt`` is the whole new plan: the kept records of the previous plan
in their order, then the new ones. The predictions of kept instances are
those of the previous plan.

``changes.tcl`` is the whole change list. It replays on the placed database
without a trunk, with the new views loaded, to the same DEF as the tool
writes. It is the previous change list with the lines of removed objects
left out, the line that creates a swapped cell naming its new master, and
the lines of new objects added at the end of each section.

``delta.tcl`` is the edit from the previous trunk to the new one. Replayed
on the database as the previous change list left it, it gives the same DEF
as the tool writes. It is described under File formats.

Dont-touch and the trunk rule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The kept trunk is dont-touch. odb refuses to destroy a dont-touch cell or
net (ODB-0362) and to connect a pin to a dont-touch net (ODB-0373), and its
journal can't undo a rule assignment (ODB-0445). The delta and the tool's
own apply therefore clear dont-touch on every removed cell and net, and on
every kept net whose pins change, before the edit. A kept net whose pins
change is one that a removed cell was connected to, or that a new cell is
connected to, such as the net of a group start or of a kept driver. Every
kept cell whose master changes is cleared as well, since odb refuses to
swap the master of a dont-touch cell (ODB-0368). After the edit, the trunk
rule and dont-touch are set on every new net and on every kept net whose
pins change, and dont-touch on every new cell and every swapped cell.

The tool applies the delta inside an ECO journal, as a full run applies its
change list. Flags are cleared before the journal opens, and the rule and
flags are set after it is closed. ``-fail_after`` counts the edits of the
journal in the order of the delta's sections: removals, master changes,
then new cells, nets and connections. ``-fail_after 1`` therefore stops
right after the first removal, or after the first master change of a delta
that removes nothing. On any failure the journal is undone, every swapped
cell that still holds its new master is given its old one back, the pin
order of every net that changed is rebuilt, and the rule and dont-touch
section of the previous change list is run again, which sets dont-touch on
every cell and net of the previous trunk and the trunk rule on its nets. A
DEF written afterwards is identical to one written before the command.

Before the journal opens, every master change is checked: the cell must be
in the database, and the new master must exist, have the footprint of the
old one and have a Liberty cell loaded in the session. A change that fails
any of these stops the command with GCTS-8 before any edit. The Liberty
check is needed because ``swapMaster`` to a master without a Liberty cell
crashes OpenROAD through the timer's callback. The journal's undo has
restored the old master in every test so far, so the restoring step has
not been exercised.

Definitions
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - definition
   * - arrival
     - propagated clock arrival at a partition's clock pin from the clock
       source port, with the corner's derate, late and early taken
       separately
   * - modeled insertion delay
     - the partition Liberty's ``max_clock_tree_path`` arc on the clock pin
       at that corner, looked up at the transition the trunk delivers to
       the pin, and used undereated on both derate sides
   * - instance latency
     - arrival plus modeled insertion delay
   * - skew
     - largest minus smallest instance latency over every partition of
       both groups, per corner, mode and derate side. The half-rate
       clock's rising edges are compared with the main clock's coincident
       edges.
   * - trunk capacitance
     - over every top-level net of the clock network from the source ports
       to the partition clock pins, extracted wire capacitance plus the
       input capacitance of every pin on it, at the slow corner
   * - cross-partition path
     - a timing path that starts in one partition instance and ends in
       another
   * - rerun noise
     - the spread of cross-partition setup WNS over three baseline runs
       from one placed database that differ only in the flow seed
   * - total cell area
     - area of every cell of the chip as placed, the partitions' standard
       cells and SRAMs included. The difference in top-level standard-cell
       area is reported beside it.

The modeled insertion delay is read by one routine of the engine
(``gresik::insertion_delay``). The tool uses it for planning. The judge
does not depend on it for its figures. It takes each partition's internal
latency from the timer (``report_clock_latency -include_internal_latency``)
and compares the two, so that an error in the routine shows as a
disagreement instead of cancelling out.

Bars
----

The bars are measured after top-level routing and extraction with OpenRCX,
at the slow and fast corners with a 5% derate on cells and nets, in both
modes, by the timer in a fresh process for each corner and mode.

.. list-table::
   :header-rows: 1

   * - bar
     - requirement
   * - skew
     - at most 4% of the main clock period at every corner, mode and derate
       side. An instance may exceed it only if the arrival report lists it
       as unfixable, with its cause.
   * - cross-partition timing
     - zero hold violations, and setup WNS no worse than the baseline's by
       more than the rerun noise
   * - electrical, placement, area
     - zero transition and capacitance violations on trunk nets, placement
       legal, no new DRC violation, total cell area at most 101% of the
       baseline's
   * - trunk capacitance
     - at most 85% of the baseline's, at equal or smaller skew

The baseline has the same choice of threshold flavors as the tool, so that
bars 2 and 4 do not credit the library to the method. The stock tree
builder is given the four flavors of BUFx24, the only buffer size it kept
in its RVT runs, and the RVT delay cells, which the flow removes after the
tree. Both flows' repair steps use the RVT, LVT and SLVT cells, and the
SRAM-threshold copies are ``dont_use`` outside the trunk. The cell lists
are those of ``flow/top/cells.tcl``.

The judging has one limit that the bars do not show. The flavors of one
branch track each other across process less well than the cells of one
flavor do, and the flat 5% derate does not model that difference, so a
trunk that mixes flavors is judged as if they tracked.

New DRC violations
~~~~~~~~~~~~~~~~~~

The kit's KLayout deck is run on one set of 10 um windows for every top of
a case. The set holds every window that a trunk net or a shape of the own
clock network of any of these tops touches, and windows drawn from the rest
with seed 1 until a fifth of the die is reached. A marker is counted once,
in the window that it touches. The own clock network of a top is every cell
of its clock network that the placed database does not hold, with the wires
and vias of every net that reaches such a cell. On the tool's top these are
the trunk's cells and nets, and on the baseline's those of its clock tree.
Each of these shapes is grown by one pitch of its own layer (a via by the
larger pitch of its two metals, a cell by the M1 pitch of 0.036 um), and a
marker that touches a grown shape is on the own network. Per rule, the
comparison gives the marker count of each top and the markers on each own
network divided by that network's via count and by its wire length in mm.

A rule that signoff judges, which is every rule of the deck outside
signoff's list of rules that stock blocks break, fails on any excess of the
tool's top over the baseline's: a higher count, or a higher density per via
or per mm on its own network. A stock rule is reported with both densities
and does not fail. An excess there is listed with the shapes and nets that
its markers touch, for the known issues.

Budgets
-------

The main period of the test tops is 675 ps, fixed by the closure of the
link controller and the hub and frozen with the partitions. The skew bar is
4% of the main period of the ``func`` mode, 27 ps, and it is applied at
every corner, mode and derate side, the ``ref`` mode included although its
own period is longer. It is shared out additively as follows.

.. list-table::
   :header-rows: 1

   * - item
     - share (ps)
     - basis
   * - offset window of the schedule
     - 4
     - ``-offset_window``
   * - balance band after refinement
     - 4
     - plus or minus 2, ``-balance_band``
   * - derate spread
     - 5
     - 5% of an insertion spread of up to 100 ps between instances,
       because the balance is made on nominal delays
   * - engine model against the timer on the same parasitics
     - 3
     - measured as the error of the last refinement round
   * - global-route against extracted parasitics
     - 8
     - recorded per branch in every full run
   * - unallocated
     - 3
     -

The span limit follows from the extraction share. A 10% change of a
stretch's wire capacitance after routing must move its branch by less than
about half of the 8 ps share, so a stretch between two drivers may carry at
most 40 ps of Elmore wire delay (``span_wire_ps``), and the pin it drives
must see a transition under 80 ps at the slow corner (``max_pin_slew_ps``).
At the trunk figures below, a stretch on M6 or M7 that ends on one
partition clock pin of about 10 fF reaches 40 ps at about 180 um.

Supply drop
~~~~~~~~~~~

The static IR drop is held to signoff's bar for asap7, 5% of the supply,
judged at the typical corner (0.7 V, so 35 mV) with the power of a
simulated workload. A cell inside a partition sees the drop of the top's
grid at the partition's supply pins plus that of the partition's own grid
from those pins, so the limit is shared out between the two levels, and
each is judged on its own share (``signoff/partition.limits.toml`` and
``signoff/top.limits.toml``).

.. list-table::
   :header-rows: 1

   * - level
     - grid judged
     - held at the supply
     - share
   * - partition
     - M1 and M2 rails, M5 straps at a 5.4 um pitch, the SRAMs' vias to M5
     - its M5 supply pins
     - 2% (14 mV)
   * - top
     - channel rails, M5 and M6 straps at a 10.8 um pitch, the vias from
       M6 onto the partitions' M5 pins
     - its M6 straps, which are its supply pins
     - 3% (21 mV)

The partitions take the smaller share because they are frozen once
hardened, so the top grid of every arrangement must fit in what they leave,
and because their grids are dense (a rail meets an M5 strap every 5.4 um)
and carry the current of one partition each. The top's grid carries all
nine partitions and the trunk over straps at twice that pitch. Its solver
draws each partition's whole current from the partition's M5 pins along the
row through its centre, so the top's figure also counts those pins from the
nearest M6 straps to that row. No package or grid above M6 is modeled.

``make signoff-ir-partitions`` judges each partition with the power of its
own workload bench, and ``make signoff-a-ir`` (``signoff-d-ir`` for the
netlist drop) judges the top with every copy of a partition at the power of
that partition's run. ``make signoff-ir-bad`` must see both supply nets of
the link controller fail once its grid keeps one via stack on each stretch
of rail, with M1 joined to M2 only there. The second arrangement has no
workload bench, and its drop is not judged.

The skew and hold bars are judged at the corners' nominal supplies, so a
drop is not part of them. A drop common to all partitions moves every
instance latency together and leaves the skew as it is, but a difference
between partitions does not. A change of 1% in the delay of one
partition's tree is 1.8 ps on the longest full-size tree (crypto_engine,
178.8 ps at the slow corner), 6.6% of the 27 ps bar, so the unallocated
3 ps of the skew budget holds a difference of 1.7% at most. The trunk's
cells sit on the top's grid, and a difference in their drop acts in the
same way on each branch's unshared trunk delay. A cross-partition hold path
loses as much where its capturing partition is the slower, against a hold
margin of 5 ps. The change of delay per percent of supply is not derived,
because the kit's Liberty files carry no voltage scaling factors and each
of their corners moves supply, temperature and process together (0.63 V at
100 C, 0.7 V at 25 C and 0.77 V at 0 C). The difference in drop that the
unallocated share allows is therefore not known, and no bar limits it.

Trunk rule and layer figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk rule is double spacing at minimum width (``-trunk_rule {1 2}``),
which is also the stock tree builder's rule on this kit. The width factor
must draw a width that lies in the width table (``LEF58_WIDTHTABLE``) of
every layer of the clock range. On M6 and M7 the table holds 0.032, 0.16,
0.288, 0.416 and 0.544 um, so factors 1, 5, 9, 13 and 17 are legal, and the
double width of 0.064 um is refused, because the deck's M6.W.3 and M7.W.3
flag it. A width outside the table stops the command with GCTS-8 before any
edit, naming the factor, the width, the layer and its table. Only the
tables of the preferred direction are read, and a layer without a table
accepts any width.

A wider rule would also gain nothing that the judge measures. The kit's
OpenRCX rules hold one width per layer (0.032 um on M6 and M7), so the
extraction gives a trunk net the same resistance and nearly the same
capacitance per um at double width as at minimum width. On the routes of
the full first arrangement both widths gave 11.1 ohm and 0.108 fF per um.
Note that the real resistance of a minimum-width trunk is twice that of a
double-width one, which this extraction does not show. At full size the
narrower rule gave 241 to 242 fF of trunk against 250 fF, while on the
reduced configuration it gave 191 to 195 fF against 178 fF, a difference
not yet traced.

The global-route estimate keeps the platform's capacitance per um (0.176 fF
on M6 and 0.147 fF on M7, 0.15 to 0.19 fF below), while an extracted trunk
net has 0.094 to 0.101 fF per um of ground capacitance and, where signal
wires run beside it, up to 5.7 fF of coupling on a 47 um net. The rounds
are therefore timed with the post-route estimate below, whose figures file
also gives the layer figures to ``set_layer_rc``.

Post-route estimate
~~~~~~~~~~~~~~~~~~~

Every timing job that times on global routes reads the figures file named
by ``-estimate``. After ``estimate_parasitics -global_routing`` it measures
each net of the trunk rule along its global route (the guides that
``global_route`` leaves in the database) and sets the net's wire
capacitance and resistance to the sum of each term times its figure. The
figures of the full first arrangement's fit on its previous route and of
the calibration fit:

.. list-table::
   :header-rows: 1

   * - term
     - measured along the global route
     - first arrangement, previous route (fF, ohm)
     - calibration tops (fF, ohm)
   * - ``clock``
     - um on the clock layers
     - 0.1171, 12.68
     - 0.0953, 13.85
   * - ``lower``
     - um below the clock layers
     - 0.1655, 22.49
     - 0.1091, 14.02
   * - ``over``
     - um over a partition, on any layer
     - -0.0720, 2.49
     - -0.0003, 1.11
   * - ``beside``
     - um with a supply strap of the same layer within 0.5 um of the
       centre line
     - -0.0104, 3.40
     - 0.0059, -0.07
   * - ``neighbour``
     - um of other nets' global routes in the same gcell row or column and
       layer, on the clock layers
     - 0.0080, -0.99
     - 0.0090, 0.29
   * - ``net``
     - one for each net
     - 0.5890, 173.6
     - 0.0049, 73.2

The estimator takes no per-net figure, so the job writes its parasitics
with ``-spef_file``, scales the network of each trunk net to the net's
totals, and reads the whole file back. Its file leaves out the capacitance
of some nodes next to pins and vias while its net total holds it, so every
other net is scaled back to its own total. Read back without figures of its
own, the file gave the same arrivals as the estimator within 0.03 ps on the
small test design.

The file's ``layer_rc`` lines give the clock layers' figures to
``set_layer_rc`` in every job, which the engine's span and trim model uses
(see the table of fits below). They come from a second fit of the routed
nets of at least 20 um on the clock layers, extracted resistance and
capacitance against um on the clock layers, um below them and vias,
because the engine adds the platform's lower layers and vias itself. A mean of the environment fit per
um of clock wire counted the vias twice and put the engine's predictions
20 ps behind the timing jobs on the reduced first arrangement.

The clock and over capacitance figures also reach the engine, as the
problem options ``estimate_cap_clock`` and ``estimate_cap_over``, and the
topology's cost and the router weigh wire over a partition by them (see
Grid and routing model).

Figures of the previous route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures of a chip are fitted on its previous route, the stock flow's
routed and extracted top of the same placed database (the baseline's seed
1), which the integrator has for every chip before the tool runs. For the
netlist drop the previous route is the drop's own baseline, seed 1, never
the tool's routed first arrangement, whose trunk the incremental run keeps
and would then be judged in sample. The tool's own routes of a judged case
are never a fit source, so the estimate's check on the tool's top stays out
of sample for its trunk.

``make estimate-fit-route TOP=case`` traces every net with wire on M6 or M7
of that route, signal nets included, so that the fit sees the full size's
density of signal wire over the partitions. Every other net gives only its
global routes on the clock layers, as neighbours. Each traced net's
extracted capacitance (ground and coupling, slow corner) and resistance
are fitted by least squares to its terms. Signal nets at minimum spacing
carry more capacitance per um, per um of neighbouring route and per net
than a net of double spacing, so the ``clock``, ``neighbour`` and ``net``
terms get a second figure for the nets of the stock tree builder's rule,
which must be the trunk rule (the trace stops otherwise). The file holds
the sum, because the timing jobs estimate trunk nets alone.

The figures file is ``flow/top/estimate_CASE.tsv``, or
``estimate_CASE_reduced.tsv`` for the reduced configuration. Its comment
lines name the generator and its command, the source case, flow and seed,
the sha256 of the routed database and of the slow-corner SPEF, the number
of nets fitted and of those of the tree rule, and the capacitance residual
over each. A route of the tool is refused twice: by its folder, which must
be a seed of the baseline flow once links are resolved, and by its
content, since a database that holds nets of rule ``gresik_trunk`` stops
the trace. ``make estimate-fit-route-bad`` must see both refusals.
``make estimate-terms-check`` compares the terms of the fit with the
timing jobs' own measure on the 20 nets with the most wire, and its bad
twin, with three times the strap reach, must fail.

The tree step of the test tops passes its case's file with ``-estimate``
and stops when the file is missing. The file is an input of the tree step,
so a new fit runs the tool again.

The fits committed so far, and the estimate's check on the tool's routed
top where it has been run:

.. list-table::
   :header-rows: 1

   * - case
     - nets, of them of the tree rule
     - capacitance rms over all and over the tree rule (fF)
     - clock layers (kohm and fF per um)
     - check, worst spread (ps)
   * - first arrangement
     - 705, 4
     - 3.415, 0.637
     - 0.012324, 0.1467
     - 20.74
   * - second arrangement
     - 835, 5
     - 5.991, 1.148
     - 0.012016, 0.1389
     - 18.76
   * - netlist drop
     - 700, 4
     - 3.422, 0.292
     - 0.012403, 0.1465
     - not run
   * - reduced first arrangement
     - 267, 4
     - 2.171, 0.030
     - 0.012811, 0.1330
     - no run record

The previous-route estimate misses the extraction share on both
arrangements (runs/arrangement-a/flavors.md, runs/arrangement-b/flavors.md).
Every branch came out 30 to 60 ps earlier after extraction than estimated
at the slow corner, so the figures are heavy for the trunk as a whole, and
the skew bar held because that error was mostly common to every branch. On
the re-hardened partitions it was not, on the second arrangement: its two
clock groups came out of extraction about 20 ps apart, and the routed round
(see Routed round) now measures what the estimate leaves. The trunk's own ``clock``, ``neighbour`` and ``net`` figures rest
on the four or five nets of the tree rule in each route, which makes them
the least determined figures of every fit. Every ``over`` figure is
negative and counts as none in the topology's cost.

Calibration tops
^^^^^^^^^^^^^^^^

The calibration tops are outlines of the reduced configuration generated
with other aspect ratios, root sides and channel widths, routed and
extracted through the tool's flow and never judged. ``make estimate-fit``
fits each trunk net's extracted capacitance and resistance on them by least
squares. The figures in ``flow/top/estimate.tsv`` came from all eight
calibration tops (349 nets), the record of the fit is
``runs/estimate/calibration.md``, and the capacitance residual per net was
0.24 to 0.59 fF rms against 0.55 to 1.04 fF with the figures fitted before
on the first arrangement. The calibration tops now serve as the fit
procedure's regression on the reduced configuration.

These figures did not carry over to the full-size tops, which is why the
previous route is fitted instead. On the full first arrangement the tree
step planned 18.43 ps and 225.74 fF with them, and the judge measured
50.69 ps and 285.20 fF after extraction, a spread of 41.40 ps of extracted
less estimated arrival at the slow corner. The main group's nets over the
partitions carried 43 to 60% more capacitance than estimated with no
neighbouring global route, the router moved one net of 104 um below the
clock layers and doubled its resistance, and nets below the clock layers
extracted about twice the fit's resistance (runs/estimate/full-size.md).
The reduced calibration tops hold too few signal routes over their
partitions and too little trunk wire below M6 to fit these terms.

Check
^^^^^

``make estimate-check`` checks the estimate on a routed top. It times the
routed top on its SPEF with the tool's own timing jobs, times the tree
step's database on global routes with the figures, and fails when the
spread over the branches of extracted less estimated arrival exceeds the
extraction share (8 ps) at any corner, mode or derate side.
``estimate-check-a`` and ``estimate-check-b`` run it on the two
arrangements, and ``estimate-check-d`` on both tops of the netlist drop,
the incremental one and the one planned from scratch, checking both before
it fails.

Extraction share as measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace of each routed top (``make trace``) gives the causes per net. On
the three calibration tops and the reduced first arrangement:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - global route (fF)
     - extracted, ground and coupling (fF)
     - extracted less global route (fF)
   * - clock port nets
     - 8
     - 5.73
     - 2.24 and 1.15
     - -5.69 to -0.37
   * - between adjacent cells, under 2 um
     - 104
     - 0.16
     - 0.03 and 0.00
     - -0.33 to -0.01
   * - to a pin, 2 to 20 um
     - 41
     - 0.77
     - 0.40 and 0.01
     - -0.56 to -0.06
   * - long, coupling over 1 fF
     - 12
     - 8.85
     - 6.33 and 3.76
     - -0.95 to +2.89
   * - long, coupling under 1 fF
     - 16
     - 11.35
     - 10.47 and 0.20
     - -1.25 to +0.40

The global route puts a short net on one or two gcells (0.57 um) of the
clock layers where the router lays about 0.1 um on M1 to M3, so each short
net is 0.1 to 0.3 fF heavy, and a branch with many pads or weak drivers
comes out early after extraction. The port nets are routed globally on
the lower layers and come out on M6, but they are common to every branch.
On long nets the ground capacitance is nearly constant per um, a strap
beside the whole route adding about 5%, and the difference between nets
is the coupling to signal wires. That follows the other nets' global
routes in the same gcells, which over the partitions run on M6 and M7
alone. Resistance follows the via count, which the global route does not
give: a net with 31 vias extracted 294 ohm over the fit.

The worst spread over corners, modes and sides, before with the figures
that each run used and after with the fitted figures on the same trunk:

.. list-table::
   :header-rows: 1

   * - top
     - before (ps)
     - after (ps)
   * - long_bottom_20 (in the fit)
     - 13.44
     - 4.81
   * - long_left_10 (in the fit)
     - 9.67
     - 6.18
   * - long_right_15 (in the fit)
     - 15.18
     - 10.65
   * - square_centre_10 (not in the fit)
     - 10.62
     - 3.98
   * - square_left_15 (not in the fit)
     - 10.13
     - 11.14
   * - square_right_20 (not in the fit)
     - 10.97
     - 4.75
   * - reduced first arrangement, CI build of commit d016e8e
     - 7.57
     - 9.26

The share is missed on long_right_15, square_left_15 and the reduced first
arrangement, whose figures before had been fitted on its own full-size
routes. On long_right_15 and the first arrangement the hub's branch is
the latest after extraction (8.55 ps against 0.28 to 4.18 ps at the slow
corner, and 5.76 ps against -3.50 to 3.75 ps). On the first arrangement the whole spread arises between the sinks of one 231 um
net, whose total capacitance the estimate meets within 0.08 fF: the sink
towards the hub is 4.93 ps later than its driver against the estimate, the
sink towards ``u_link0`` 0.74 ps earlier. The net was routed with 45 vias
and extracted 256 ohm over the fit. A scale per net keeps the global
route's tree and can't move one sink against another, and the global
route's layer changes do not predict the routed vias. These figures
are those of the first fit, on three tops. The full-size tops timed with
the second fit (all eight tops) are given below and in Post-route
estimate.

Earlier full runs, measured with ``make branch-diff-a`` against the layer
figures of their own run (slow corner, late side):

.. list-table::
   :header-rows: 1

   * - run
     - spread (ps)
     - worst skew after extraction (ps)
   * - commit 46ea1fd
     - 7.3
     - 11.1
   * - commit 82e6daf
     - 13.2
     - 15.3
   * - commit 691cced
     - 11.7
     - 9.0
   * - commit eb3af56
     - 11.1
     - 11.8
   * - commit 913b078 (release)
     - 13.4
     - 12.7
   * - commit c8632a8, first arrangement
     - 17.3
     - 17.9
   * - commit 13a2f39, second arrangement
     - 39.6
     - 34.9
   * - commit 3b69635, first arrangement, calibrated estimate
     - 41.4
     - 50.7
   * - commit 3b69635, second arrangement, calibrated estimate
     - 37.6
     - 40.5
   * - commit b24b1fa, first arrangement
     - 17.3
     - 17.9
   * - commit b24b1fa, second arrangement
     - 18.1
     - 15.4

Measured on the run of commit eb3af56 (``make CONFIG=full judge-tool-a``),
the shares stand as follows. The skew bar is met with 15 ps to spare,
although the extraction item is not.

.. list-table::
   :header-rows: 1

   * - item
     - share (ps)
     - measured (ps)
   * - offset window, balance band and derate spread, worst skew on the
       global route of the applied round
     - 13
     - 10.4
   * - engine model against the timer, worst error of the last round
     - 3
     - 0.7
   * - global-route against extracted parasitics, spread
     - 8
     - 11.1
   * - worst skew after extraction
     - 27
     - 11.8

Test tops
---------

The first arrangement (``chip_a``) holds four link controllers, four crypto
engines and the hub in a 3 by 3 array. Its clock root is written in the RTL
as standard cells so that the constraints can name their pins.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - role
   * - ``u_clk_mux``
     - AO22x2
     - root mux, select port ``clk_sel``
   * - ``u_clk_div``
     - DFFASRHQNx1
     - divide-by-two register, set by the half-rate reset
   * - ``u_clk_half``
     - BUFx4
     - carries the generated half-rate clock

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_sel``
     - source
     - main period (ps)
     - half-rate period (ps)
   * - ``func``
     - 0
     - ``clk``
     - 675
     - 1350
   * - ``ref``
     - 1
     - ``ref_clk``
     - 1000
     - 2000

In each mode a combinational generated clock (``clk_main``) is defined on
the mux output, and the half-rate clock (``clk_half``) is generated from it,
divided by two, on the output of ``u_clk_half``. The main group starts at
``u_clk_mux/Y`` and feeds the link controllers and the hub. The half-rate
group starts at ``u_clk_half/Y`` and feeds the crypto engines. The flow's
own SDC declares both clock ports and runs in the ``func`` mode.

Each lane port is timed against the clock at its own link controller's
clock pin (``-reference_pin``), so that the lane budgets do not move with
the trunk. The far end of a lane is taken to be clocked together with the
link's registers, which see the clock one internal latency after the pin,
and to keep the partitions' port budgets (Test blocks, Port budgets): it
launches between 20 ps and 40% of the period after that clock, and it needs
its data 40% of the period before the next edge and none after it. The
internal latency is read from the link controller's view summary
(``tree_path_slow_ps`` and ``tree_path_fast_ps``) each time the constraints
are read, so the delays follow the views. An SDC delay has one value at
both corners, so each delay takes the latency that is pessimistic for its
own check.

.. list-table::
   :header-rows: 1

   * - delay
     - value
     - full size, ``func`` (ps)
   * - lane input, max
     - ``L_max + 0.4 T``
     - 436.7
   * - lane input, min
     - ``L_min + 20 ps``
     - 107.6
   * - lane output, max
     - ``0.4 T - L_min``
     - 182.4
   * - lane output, min
     - ``-L_max``
     - -166.7
   * - reset input, max and min, against ``clk_main`` at the root
     - ``0.4 T`` and ``0.1 T``
     - 270.0 and 67.5

``L_min`` is the smaller of the link's two min clock tree paths (87.6 ps at
the fast corner at full size), ``L_max`` the larger of its two max clock
tree paths (166.7 ps at the slow corner), and ``T`` the period of the mode's
source clock (675 ps in ``func``, 1000 ps in ``ref``). The source clock's
period is used because ``clk_main``, a generated clock, has no period until
the timer has updated once. The lane input hold bound is therefore about
53 ps pessimistic at the slow corner, and the lane output hold bound about
58 ps pessimistic at the fast one. Hold is repaired at both corners, before
routing and again at the parasitics of the global routes, so the lane
inputs take hold buffers at the slow corner in both flows. They are not
part of the cross-partition figures. ``make check-sdc`` reads the link's
clock tree paths from its Liberty files, independently of the summary, and
fails if a lane delay is optimistic by any amount or pessimistic by more
than 1 ps. ``make check-sdc-bad`` must see it fail on the ``func``
constraints with the period of ``clk_main`` and on a link summary 30 ps
longer than its Liberty files.

The paths from the reset ports into the partitions' ``rst_n`` pins are
bounded to one period and carry no hold check (``set_false_path -hold``),
although both ends are on the main clock. The exception rests on the
structure of the partitions: each ``rst_n`` reaches only the asynchronous
clear of a two-register synchronizer (the Reset sections of the link
controller, crypto engine and hub documents). A release that misses the
hold window can therefore only move the partition's first cycle out of
reset by one clock. No testbench assertion covers such a release, because
the simulations carry no delays. ``make check-reset`` checks the structure
instead. It reads each partition's final database and fails unless
``rst_n`` reaches, through buffers and inverters alone, the asynchronous
reset pins of exactly two registers clocked by ``clk``, the first with its
data pin tied to a constant and the second fed from the first. Any other
pin that ``rst_n`` reaches, whether a data pin, a clock pin, a port or the
input of another cell, fails the check. The polarity of the reset pins and
the tied value are not checked. ``make check-reset-bad`` must see it fail
on a netlist that also samples ``rst_n`` at a data pin and on one with a
single-register synchronizer. The half-rate reset also sets the divider,
where recovery and removal are checked.

``make check-crossing`` times each partition's final database with
OpenSTA's preset and clear arcs enabled (``sta_preset_clear_arcs_enabled``)
and fails on any path from ``rst_n`` to a valid, data or phase output
towards the other clock domain, because such an output may change only at
an edge of its own partition's clock, reset assertion included. A ready
output falls at once, so the check also bounds the registers that take each
ready input from the other domain (one in the link controller, the two bits
of the Gray-coded read pointer in the crypto engine). The rules are listed in
``flow/partition/crossing_outputs.txt``. ``make check-crossing-second`` runs
it on ``hub_b`` and the drop, and ``make check-crossing-bad`` must see it
fail on a netlist whose output register is cleared from the reset
synchronizer and whose ready input is taken in two registers. The Gray code
itself is not checked on the netlist.

Algorithm
---------

Validation
~~~~~~~~~~

Every input is checked before any edit. The root segment is traced from
the clock source ports in every mode. It holds the port buffers, the root
mux with its select fixed by case analysis, the divider register, and the
cell after the divider that carries the generated half-rate clock. The
root segment is kept as it stands and timed as fixed stages. The main group
starts at the mux output, and the half-rate group starts at the output of
the generated-clock cell. A buffer or inverter downstream of either start
that the tool did not make is an error. Errors are listed under Errors.

Grid and routing model
~~~~~~~~~~~~~~~~~~~~~~

The die is divided into a grid of square tiles whose side is the
``grid_pitch`` option of the problem (about one gcell). A tile is free for
cells when it holds free sites of a row outside partitions, halos and
placement blockages. A tile is free for wire on a layer when it lies in a
channel, or over a partition whose abstract leaves that layer free. Wire
runs in each layer's preferred direction only, so a route changes direction
only by changing layer, and a horizontal run over a partition that leaves
only the vertical layer free must detour through a channel. Routes are
found by a shortest-path search over this grid with a cost per um of wire
and per layer change.

When the problem gives the estimate's ``over`` and ``clock`` capacitance
figures, a tile over a partition costs ``1 + over / clock`` times a channel
tile, and the topology counts the wire of each L-shaped connection over
partitions as that much more trunk wire, taking the L that runs less over
them. A route through a channel can then win over a shorter one across a
partition. A negative ``over`` figure counts as none, because the router's
distance bound holds only while no tile is cheaper than a channel tile.

Topology
~~~~~~~~

Each group is built bottom-up. Subtrees are merged by least added
capacitance, the merge point placed on a free tile so that the two branches
carry similar shares of wire delay at the slow corner. A group of at most
eight sinks is searched exhaustively over merge orders; a larger one is
merged greedily and then improved by exchanging sibling subtrees while the
total capacitance falls. No stretch of wire between two drivers may carry
more than the span limit, and a buffer is inserted on a free tile wherever
a stretch would exceed it. The strongest buffer of the cell list is placed
first. Once the pads are chosen, each span buffer takes instead the buffer
of least input capacitance that adds no transition or load overrun at three
quarters of the limits. Only buffers of the strongest buffer's own flavor
are tried, because another flavor would move every branch below at its own
ratio after the wants were taken. The wants are therefore taken on the
strongest buffer. Downsizing before the wants were computed was tried: on
the full first arrangement's first-round problem it planned 12.48 ps of
skew against 4.28 ps with the downsizing after the pads, because the wants
then follow buffers that the pads later make too weak, so it was taken
out. A span
buffer behind a trim keeps the strongest buffer, because the trim moves it
off its spot and lengthens the stretch it drives.

Schedule and target
~~~~~~~~~~~~~~~~~~~

Offsets per instance and the common target latency per corner are solved
together as one linear program. For each instance i and corner c, let
``o[i,c]`` be its scheduled offset and ``T[c]`` the common target. The
constraints are:

* the offset window: ``|o[i,c] - o[j,c]| <= offset_window`` for every pair;
* each branch's cone: the delay to be added to branch i, as a (slow, fast)
  vector, must lie between the ratios that catalog cells and wire can give,
  ``r_min * d_fast <= d_slow <= r_max * d_fast``, with ``d >= 0``;
* for every cross-partition path from i to j at corner c and mode m, the
  setup slack ``s + o[j,c] - o[i,c] - charge`` and the hold slack
  ``h - o[j,c] + o[i,c] - charge - hold_margin`` are both at least ``t``;

where ``charge`` is 10% of the path's unshared trunk delay, standing for the
late and early derate. The program maximises ``t``, the worst path margin,
and then minimises the total added delay. Path slack is an objective, never
a hard constraint, so two paths that pull one offset in opposite ways never
make the program infeasible; the flow's hold repair takes what is left.
An instance is unfixable only when the trunk itself cannot meet the skew
window for it, which is when no vector in its cone reaches the target at
both corners. The report names the binding constraint.

Two-corner balance
~~~~~~~~~~~~~~~~~~

Each branch's required vector is met with elements of two kinds, pad
cells and wire trims, chosen by a two-dimensional dynamic program over
(slow, fast) delay in steps of ``dp_step`` ps. It minimises the largest
error over the two corners first, then the added capacitance, wire
included, then the cell area. Every threshold flavor of a cell in the list
is an element of its own. The program is kept as one table per element
list for the planner's run and queried for each want, with the same answer
as a program run for that want alone.

A pad drives only the next cell of its chain, so pads are made only of the
cells whose input capacitance per ps of slow delay is at most four times
the least of their own flavor. A partition's own tree scales by about 1.5
and wire by 1.0, so cells of one flavor alone can't follow a difference of
wire delay or of insertion delay. The flavors of a cell lower the least
ratio first (see Threshold flavors), and trims lower it further. The chains
placed at merge points and the reserve mix trims with cells. A branch's own
pads are cells alone unless its want lies below the pads' ratios (see Wire
trim). The cone that the schedule uses runs from the least to the largest
ratio over both kinds. On asap7, with the elements timed at the layer
figures of the engine's test cases (11.88 ohm and 0.101 fF per um, width
factor 1, once fitted on a routed top):

.. list-table::
   :header-rows: 1

   * - cell list
     - pads
     - slow-to-fast ratio of the pads
     - pad floor, slow and fast (ps)
   * - RVT, 12 cells
     - HB1xp67 to HB4xp67, BUFx4, BUFx8
     - 1.905 (BUFx8) to 2.12 (HB1xp67)
     - 27.25 and 12.86 (HB1xp67)
   * - four flavors, 48 cells (``flow/top/cells.tcl``)
     - HB1xp67 to HB4xp67, BUFx4, BUFx8, each in every flavor
     - 1.54 (BUFx8, SLVT) to 2.38 (HB2xp67, SRAM threshold)
     - 16.81 and 9.43 (HB1xp67, SLVT)

Every branch keeps a floor of pad delay of its own, the delay of the
fastest pad element at each corner, timed driving another of its kind (the
last column above). A branch can match a small
difference at both corners only by trading cells of its own. Without a
floor, the engine alone planned 19.2 ps of skew on the full first
arrangement, against 10.1 ps with the floor. One cell can still be too
few once the shared delay is hoisted, so the planner first plans the
problem without feedback at a floor of one cell, and where the planned
skew (the widest spread of predicted latency at any corner, mode and side)
exceeds the offset window plus the balance band, plans it again at two
cells and keeps the floor that plans less skew. It does so once with trims
allowed in the branches' own pads and once without (see Wire trim), and
keeps the floor and setting that plan the least skew. Every refinement
round then uses them. On the full first arrangement's first round this
took the planned skew from 17.8 to 7.2 ps for five more cells. A branch's
wanted vector is
the schedule's added delay, raised at each corner by the same amount on
every branch where the least added delay is below the floor, so that the
least becomes the floor.

Delay that every branch below a merge point wants beyond its floor is
placed once, at the highest merge point that all those branches share.
Merge points are visited from the group's first one down. At each with two
or more branches below, the common delay at each corner is the least over
those branches of their remaining want less the floor. When it is positive
at both corners, a chain is balanced for it. A chain that overshoots the
common delay at either corner by more than the pad tolerance (a quarter of
the balance band) is balanced again for a delay lower by the overshoot, up
to four times and while the delay asked for stays positive. The chain is
kept when its overshoot is then within the pad tolerance at both corners
and when its input capacitance, with the branches' own pads for what they
have left, is less than that of the branches' own pads without it. Each branch's remaining
want drops by the chain's delay, and its own pads are balanced for what is
left once every merge point has been visited.

A hoisted chain has no driver of its own where the segment above its merge
point already has a buffer: a span buffer on the route from the parent, or,
at the group's first merge point, the last cell of the reserve. The chain is
then placed in front of that buffer (the last span buffer of the route, or
the reserve's last cell). Elsewhere the chain drives every branch below, so
it is balanced for its delay less that of the span buffer and ends on the
span buffer.

Threshold flavors
~~~~~~~~~~~~~~~~~

The asap7 copies of a cell at the SLVT, LVT, RVT and SRAM thresholds
(master suffixes ``_SL``, ``_L``, ``_R`` and ``_SRAM``, read by
``gresik::cell_flavor``) share footprint and pins and differ in their
slow-to-fast ratio. A change of flavor is the first means for a want of low
ratio, because it costs no wire and almost no input capacitance. Pads may
take any flavor under the rule above. Span buffers are downsized only
within the strongest buffer's flavor (see Topology).

A slower flavor on the farther group's stretch, ahead of its first merge
point, delays every branch of that group alike. It therefore raises every
want of the nearer group by one vector at the flavor step's own ratio
(about 2.9 for BUFx4 from RVT to the SRAM threshold), and the pads of the
nearer group then meet a want of higher ratio. When a want of the nearer
group lies below the least ratio of the pads, the planner chooses the
flavors of that stretch with the branches below it:

1. The stretch is the farther group's start chain, trims left out, and the
   span buffers on its route to the first merge point. Each of these cells
   is given, one at a time, every other flavor of its master that the list
   holds, and the step of every branch is measured on the built trunk. A
   flavor that adds a transition or load overrun is not used, with the slow
   transition held to three quarters of ``max_pin_slew_ps`` and timed with
   that cell's own tables, because the SRAM threshold drives about a
   quarter weaker at the slow corner.
2. The shift of an assignment is the sum of its cells' steps. At most 4,096
   assignments are enumerated. They are ranked by the shortfall of the
   nearer group's wants below the pads' least ratio, in whole ps of slow
   delay, and then by the total slow delay wanted.
3. The first twelve are balanced branch by branch. One replaces the plan
   as it stands only when its worst error is lower by 0.01 ps or more, or
   equal and with less capacitance.
4. The assignment is built and checked for overruns as a whole, the
   schedule is solved again with its measured shift, and the pads are
   chosen again.

Wire trim
~~~~~~~~~

Wire trim is the second means, for the part of a want whose ratio lies
below what the flavors give. A wire trim is wire put into a net of a chain by the placement of the
cells. The trim's driver, always the span buffer (the strongest buffer of
the list), is placed in the chain, and the next cell of the chain is placed
the trim's length farther along the row, so the router lays that much more
wire between the two pins. The change list holds both cells' sites, so a
replay gives the same DEF, and nothing else records the wire.

To the balance program a trim is one element: the span buffer driving
``L`` um of the lowest horizontal clock layer into another span buffer, for
every ``L`` that is a multiple of ``trim_step_um`` (25 um) up to the longest
length that keeps the span limit (``span_wire_ps`` of Elmore wire delay
and ``max_pin_slew_ps`` at the slow corner). Its delay at each corner is
the chain stage figure of the engine (``gresik::chain_stage``), the stage
timed after four of its kind from the target pin transition, with the
corner's layer figures divided by the width factor as in the span model.
Lengths between the 5 um marks are interpolated. A trim's capacitance is
the buffer's input capacitance plus the wire's at the slow corner, and its
area is the buffer's. In a chain the trims come before the cells, so each
trim's load is a cell of the same chain.

The figures below are those of the span buffer of the RVT cell list at the
fitted layer figures given under Two-corner balance. A trim behind BUFx24 adds its wire at a ratio of 1.2 to 1.26 to
the delay of the buffer, so the whole element runs from 1.78 (25 um) down
to 1.44 (200 um).

.. list-table::
   :header-rows: 1

   * - trim behind BUFx24
     - slow (ps)
     - fast (ps)
     - ratio
     - of which wire, ratio
   * - 50 um
     - 37.1
     - 21.9
     - 1.70
     - 1.20
   * - 100 um
     - 47.7
     - 30.3
     - 1.57
     - 1.23
   * - 200 um
     - 80.0
     - 55.6
     - 1.44
     - 1.26

A trim is laid only in channel tiles. The load cell goes first on the side
the chain runs to, and the other way when the site there is not free for
cells or when a tile of the stretch is not free for wire on the horizontal
clock layer. A trim that follows a trim runs back the way the first came,
so trims in pairs end where they began. Where neither side has room at the
full length, the trim is laid shorter by whole trim steps, and where it
has none at all, the load cell is placed next to the driver. The plan
records each trim with its placed length (see Plan file), and every chain
is timed as it is placed, so a trim cut short shows in the predictions.

The wire delays of the two groups are matched from their starts by the
same means. A group that reaches its partitions over less wire than the
other wants delay at a ratio that pads can't give. Pads added at the start
of the farther group do not help, because with pads at a ratio p and trims
at a ratio q a want (s, f) needs (p f - s) / (p - q) of trim at the fast
corner, whatever is added at the pads' own ratio. The low-ratio content
that every branch of the nearer group lacks is therefore computed once and
placed once, as trims on that group's start before it splits. The nearer
group is the one whose farthest clock pin lies nearer its start, by
Manhattan distance. The other group's low-ratio wants come from the
partitions' own trees and are left to cells. The steps are these:

1. For each branch of the group, the balance program is run on its wanted
   delay with pads and trims, and the delay of the trims in its answer is
   summed at each corner.
2. The shared content is the least of those sums at each corner, and no
   more than any branch's want beyond its floor.
3. It is met with trims alone. A chain that overshoots it at either corner
   by more than the pad tolerance is aimed lower by the overshoot, up to
   four times, as a hoisted chain is.
4. The trims head the chain at the group's first merge point, in front of
   the reserve's last cell where the group has a reserve, or of the last
   span buffer on the route to that merge point. Every branch's want drops
   by their delay, and the hoisting of common delay described under
   Two-corner balance follows.

A branch of the nearer group whose want, after the shared trims, has a
ratio below the least of the pads may hold trims in its own pads, so that
it is trimmed for its own difference alone. Its own chain then starts with a
chain of trims, each driven by the span buffer and laid along the row. The
other branches keep to cells, which give the same error for less
capacitance. The fit in place times such a row only as far as it is laid
straight, so the planner also plans without trims in the branches' own pads
and keeps the plan with less planned skew (``own_trims``). An incremental
plan keeps to cells in the branches' own pads.

On the engine's case of two groups, one reaching its partitions 150 um
farther than the other, one trim of 125 um is laid on the nearer group's
start (14.9 fF) and every branch ends within half the band, with 4.11 ps of
planned skew against 9.09 ps without shared trims. On the small test
design, where the main group is the farther one, trims in that group's
start and own pads planned 11.78 ps against 17.37 ps, but measured 15.46 ps
on the global route against 11.73 ps, and the thinner pads of the crypto
branches could no longer absorb the netlist drop of the tool tests
(GCTS-9, 1.47 ps short at the slow corner). That is why trims are kept to
the nearer group.

No trim goes below a ratio of about 1.44 within the span limit behind an
RVT span buffer, the trims' floor, because the driver's own delay is part of
it. With the 48-cell list the span buffer is an SLVT buffer (BUFx16f on the
engine's cases) and the floor falls to 1.26. A want whose ratio lies
below the least of the pads can be met only as far as the elements allow.
The fit in place minimises the larger of the two corners' errors, so such a
branch ends with its error centred between the corners. When its predicted
latency ends more than half the balance band from its target at either
corner, it is listed as unfixable. Where the want's ratio also lies below
the trims' floor, the reason begins with ``below the trims' floor``,
otherwise it names the least ratio of the pads. Both give the wanted delay
and what is left at each corner, and the arrival report carries the reason
on every row of that partition. Note that the error is not centred at
present. On the engine's case of wants of (60, 55) ps with the 48-cell list
it is left about 8.0 ps slow and 0.2 ps fast, and with the RVT list about
10 to 13 ps slow and -13 to -15 ps fast (``test_w1_below_floor_named`` and
``test_v3_below_floor``, both listed misses).

Trims count against the trunk capacitance bar. The plan states the
planned trunk capacitance, the trims' capacitance and the part of it
shared on group starts, and, when the problem gives the baseline's trunk
capacitance (``-baseline_capacitance``), the bar's margin (85% of the
baseline less the planned trunk capacitance).

Reserve
~~~~~~~

The reserve absorbs a later rise of the half-rate partitions' insertion
delay, such as a crypto engine hardened again with a deeper tree, without
an edit to the main group. It is a chain after the generated-clock cell,
closed by a span buffer that drives the group's tree. The main group's
start carries a copy, so the reserve costs no skew. By default it is the
one-stage reserve: pad cells balanced for the magnitude given by
``-reserve`` (``reserve_slow_ps`` and ``reserve_fast_ps``, 70 and 40 ps),
less the closing span buffer. With ``-reserve_ratio`` it is sized for a
range of rises instead, and then holds trims (see below). The delay cells
and the trims, each trim with its driver, are removable. The closing span
buffer belongs to the reserve but is never taken out. Incremental mode can
take an element out in one of these ways:

.. list-table::
   :header-rows: 1

   * - element
     - way
     - delay removed
   * - cell
     - taken out whole
     - its chain stage delay
   * - trim
     - shortened to any multiple of ``grid_pitch`` below its length, zero
       included, with the driver kept
     - the trim's chain stage delay at its length less that at the shorter
       length
   * - trim
     - taken out whole with its driver
     - the trim's chain stage delay at its length

The pad floor that every branch keeps in its own pads is not part of the
reserve.

A rise is a (slow, fast) increase of the insertion delay of the half-rate
partitions. Ranges of rises are checked on a sample: every ratio from the
low to the high end in steps of 0.05, at every fast rise from 2 ps to the
fast magnitude in steps of 2 ps, the magnitude itself included. A sample
whose slow rise exceeds the slow magnitude is moved onto it at the same
ratio. ``gresik::sample_rises`` gives the sample.

Range taken back
^^^^^^^^^^^^^^^^

Every full plan reports the range of rises that its reserve, as placed,
takes back within the band (``reserve_range`` in the plan file, the
arrival report and the command's summary line). A rise ``x`` is taken back
when, for every half-rate branch, some removal ``d`` (at most one way of
each element) leaves the branch's own pads ``w`` less the rise plus the
removal, ``w - x + d``, within half the balance band of what the balance
program can build from pads and trims, at both schedule corners. This is
what incremental mode does, since it plans the re-solved branches' own pads
afresh.

The range is found along each ratio from 1.00 to 3.00 in steps of 0.05.
At each, the reach is the largest fast rise up to which every sample at
that ratio, within the ``-reserve`` magnitudes, is taken back. The range
reported is the run of ratios whose width times its least reach is
largest, among the runs that hold the half-rate partitions' own ratio (the
mean of their modeled insertion delay, slow over fast) when any rise at
that ratio is taken back. Its fast magnitude is that least reach and its
slow magnitude the high ratio times it, at most the ``-reserve`` slow
magnitude. A range sized with ``-reserve_ratio`` is reported as asked.
``gresik::covered_range`` makes the search.

The rule asks for the remainder within half the band from the balance
program alone, before any refinement round, so the range it reports is
narrow. On the reduced first arrangement's problem from the CI build, the
one-stage reserve reports rises up to 6 ps slow and 2 ps fast at ratios
1.25 to 3.00, because most remainders lie more than half the band from any
sum of pads and trims. The range then says more about the pads' steps than
about the reserve's size.

Sized for a range
^^^^^^^^^^^^^^^^^

With ``-reserve_ratio``, the reserve must absorb every rise up to the
``-reserve`` magnitudes whose slow-to-fast ratio lies from
``reserve_ratio_low`` to ``reserve_ratio_high``. It is then a delay cell,
none, two or four trims of one length, more delay cells and the span
buffer. The trims come in pairs, so the chain ends near the
generated-clock cell, and they sit between delay cells, so that their
drivers see the same transition on both groups.

A rise ``x`` is absorbed by this rule when some removal ``d`` (at most one
way for each element) and some addition ``a`` (nothing, or one or two
balance elements) leave ``|x - d + a|`` within half the balance band at
both schedule corners. Sums are counted on a grid of 0.25 ps.
``gresik::check_reserve`` makes the check. Where a rise is not absorbed,
the remaining error at each corner is that of the removal and addition with
the least worst-corner error, and the shortfall at a corner is the largest
remaining error there, over the sample, less half the balance band.

The planner tries every reserve of that form with ``n`` delay cells of the
highest slow-to-fast ratio in the list (``n`` from 1 to 5, at least 2 with
trims) and trims of any length that the row has room for, with two grid
pitches to spare, at the generated-clock cell and at the main group's
start alike. The candidates are taken in order of capacitance, the
reserve's and its copy's together, and the first that absorbs every rise of
the sample is kept. When none does, the command stops with GCTS-10, giving
the shortfall at each corner and the worst rise for the candidate whose
worse shortfall is least. After placement the reserve is checked again
with each trim at its placed length, and a shortfall stops the command with
GCTS-10 as well.

The reserve's cost follows from the range. On the full flow's cell list
and fitted layer figures, on a scratch problem of the engine with room for
trims of 200 um, the planner keeps two trims of 100 um behind BUFx24
between four HB1xp67, closed by a BUFx24. It can take out (204, 112) ps and
holds 7.8 fF of cell inputs and 20.3 fF of trim wire, 56.1 fF with its
copy, where the one-stage reserve (HB2xp67 and BUFx24) holds 5.3 fF on the
same problem. The trunk capacitance bar leaves 18.8 fF on the full first
arrangement (233.18 fF against 85% of the baseline's 296.41 fF,
251.95 fF), so about 51 fF more would take it past the bar. The measured
rise of a crypto netlist drop as the magnitude, (51.1, 34.8) ps, still
gives 55.5 fF, because the rises at 1.3 set the wire. On the reduced first
arrangement the room at the generated-clock cell is 75 um, the planner
keeps four trims of 50 um, and the judged trunk came to 236.65 fF against
the baseline's 194.74 fF (175.43 fF with the one-stage reserve). These are
the engine's figures and one reduced run, not a full run. The one-stage
reserve is therefore the default, and the measured netlist drop (22.72 and
15.99 ps, ratio 1.42) was absorbed within the band by it and the crypto
branches' own pads.

A small range adds little skew of its own. On the reduced first
arrangement's problem, a range from 1.3 to 2.1 up to magnitudes of (23, 16),
(30, 20) and (50, 35) ps plans 9.78, 9.81 and 9.48 ps of skew, where the
one-stage reserve plans 12.19 ps. The widest spread is on the late side at
the fast corner each time. Averaged over the two derate sides, the spread at
that corner is 7.95, 7.97 and 7.66 ps, within the offset window and balance
band of the Budgets (8 ps). The rest comes from each side's derate on the
root segment and the trunk, which the Budgets count as the derate spread.

Fit in place
~~~~~~~~~~~~

The pads are built and placed, and the target at each corner is set to the
middle of the spread of latency less offset. Each branch's own pads and
last driver are then chosen by their timing in place over eight passes,
from the arrival and transition at the branch's first cell. In each pass
the excess of a branch at a corner is its latency with no pads of its own
less its wanted latency (target plus offset less correction), and its
shortfall is the excess plus the floor, taken as zero when negative. A
hoisted chain is slower in place than the sum of its cells, so it can leave
the branches below it short. In the first six passes, a hoisted chain whose
largest shortfall below it exceeds the pad tolerance at either corner is
balanced again for its delay less that shortfall at each corner, the
deepest chains first, and the excess of the branches below it drops by what
the chain gave up. The target of the pass is then raised at each corner by
the largest excess still positive, so no branch is asked to be faster than
it is without pads of its own. Each branch's pads are refitted to that
target, and in the first six passes its last driver too.

The fit in place can only shorten a hoisted chain, never lengthen it. A
shortening pass keeps these rules:

* a chain whose largest shortfall below it is within the pad tolerance at
  both corners is left as it is;
* otherwise its new chain is balanced for its old delay less the largest
  shortfall at each corner, taken as zero when negative, and a chain that
  is not in front of a buffer still ends on the span buffer;
* the excess of every branch below the chain drops at each corner by
  exactly the delay the chain gave up, before the target of the pass is
  raised;
* chains are visited deepest first, so a chain sees what the chains below
  it gave up in the same pass;
* only the first six passes shorten, and feedback rounds never do.

Clock transition at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition insertion delay depends on the transition at the clock pin.
``write_timing_model`` writes the clock tree path arcs as scalars, so the
partition views are written at a stated clock transition, 40 ps at the slow
corner and 25 ps at the fast one, and the scalar holds at that transition
only. On the reduced hub the slow max clock tree path moved by 4.5 ps from
20 to 40 ps and by 6.4 ps from 40 to 80 ps. The engine therefore keeps
every pin's slow-corner transition inside the band given by ``-pin_slew``
(40 ps plus or minus 10 by default), by choice of the last driver, which
bounds the error of the scalar to about 2 ps. Where a view carries a table,
the engine looks the insertion delay up at the transition it predicts. The
judge reports each pin's transition with its latency.

Placement
~~~~~~~~~

Every new cell is placed by the engine on free sites of a row, outside
partitions, halos, blockages and cells already placed, so the change list
holds exact coordinates and replays without the legalizer. The flow's
``check_placement`` confirms it.

Refinement
~~~~~~~~~~

Each round writes the candidate to a scratch database, routes it globally
there with congestion allowed, and measures late and early arrivals at
every corner and mode in parallel fresh timer processes. The plan's
predictions include each branch's correction so far, so the error measured
against them is what is left. A branch's error, averaged over the late and
early sides, is added to its correction only when it exceeds the round's
tolerance. The tolerance is half the balance band after the first round and
halves each round. Feedback rounds keep the first round's topology,
buffers, hoisted chains, schedule and last drivers, and refit only each
branch's own pads, in four more passes.
Each round refits a branch's correction less the mean over all branches,
so the common part moves the target alone.
Refinement stops when the worst error is within half the balance band, when
a round's ratio of skew to bar is worse than the best so far, or after
``-rounds`` rounds. The best round is applied. The user's database is never
routed by the tool.

The engine times the late and early sides separately, each with its own
pin capacitance (the early side takes the low end of a Liberty
``rise_capacitance_range``) and its own root slew. It models the change of
delay of the root mux and the generated-clock cell under the trunk's load,
and carries the main start's change into the half-rate group.

Every timer process loads exactly one corner. The ``gresik`` package wraps
``define_corners``, ``read_liberty -corner`` and ``set_layer_rc -corner``
while it sources the setup script, so a script written for both corners can
be used. With both corners loaded, the half-rate clock's fast-corner source
latency read 357.9 ps against 142.9 ps with the fast corner alone on the
small test design, because the divider's clock path takes the slow delay.

Routed round
^^^^^^^^^^^^

The global-route rounds balance the branches on the post-route estimate,
and its error after detailed routing and extraction is not common to every
branch: on the second arrangement it took the main-clock branches 6 to
15 ps early and the half-rate branches 5 to 6 ps late, so the two groups
came out about 20 ps apart while each was balanced within itself. With
``-route_script FILE`` the refinement therefore ends with a routed round,
which measures that error on a real route of the plan and plans once more
against it.

1. The plan of the best global-route round is routed on a scratch copy in
   a fresh OpenROAD process. The process sources the setup script, reads
   the input DEF, sources the round's edits as the timing jobs of the
   rounds do (the change list, or for an incremental run the root rule and
   the round's delta) and then sources FILE with the global variables ``gresik_route_dir``, an
   empty folder, and ``gresik_route_corners``, the corners of
   ``-corners``. FILE routes the design, globally and in detail, extracts
   it and writes one SPEF for each corner into that folder as
   ``CORNER.spef``. The process then writes the routed design there as
   ``routed.def``, unless FILE has written it, as it must when it routes
   in processes of its own.
2. The timing jobs time the routed copy on its SPEF, at every corner and
   mode, one corner a process, as the rounds do on global routes. Each
   branch's routed offset is its routed latency less its global-route
   latency in the same round, averaged over the late and early sides, for
   each corner and mode.
3. The global-route rounds then run again, up to ``-rounds`` more, with
   each branch's offset added to every latency they measure. They start
   from the best round's corrections plus each branch's routed error (its
   routed latency less the plan's prediction), feed back only to the
   re-solved instances in an incremental run, and keep the topology,
   buffers and schedule of the first round as every feedback round does,
   so that the engine's own error on the refitted pads is refined on
   global routes as before.
4. The best of those rounds is routed by FILE and timed in the same way.
   Of the two routed plans, the one whose routed skew is the lower share
   of the bar is applied. The arrival report gives its routed latencies,
   with the basis "model error on routed parasitics", so a row's error
   there is the routed latency less the plan's prediction. ``rounds.tsv``
   holds both routes as rounds ``route1`` and ``route2`` with the
   correction that each plan was made with, and its notes give the round
   whose plan each route took, its routed skew and wall time, and which
   route is applied.

A route process that ends without a SPEF for every corner, or without
``routed.def``, stops the command with GCTS-8, naming the route and the
file that is missing, and the design is left as it was. The user's
database is never routed. The routes run in the environment variable
``GRESIK_ROUTE_PREFIX``'s command when it is set (for example a job slot
that bounds how many detailed routes run at once), followed by the
``openroad`` of the timing jobs.

The routed round costs two detailed routes and extractions of the whole
design. The test tops' route script (``flow/top/trunk_route.tcl``) runs
the flow's own steps after the tree on the scratch copy: the repairs, the
global route and its repairs, the detailed route on seed 1 and the
extraction, each in a process of its own, so that the routed arrivals are
those of the flow's seed 1. A route of the tree step's design alone, before
the repairs, put the second arrangement's main-clock branches 11 to 16 ps
later than the flow's seed 1, because three long main nets extracted 1.3 to
2.4 fF heavier beside the unrepaired signal routes and the slew of a pad
driving 120 um carried that down every main branch. The flow's other seeds
gave worst skews within 0.8 ps of seed 1's on the re-hardened partitions.

Outputs
~~~~~~~

The change list is written first and then applied once inside an odb ECO
journal that is undone on any error. Trunk nets get a non-default rule on
the clock layers (``gresik_trunk``), by default double spacing at minimum
width (``-trunk_rule``), so their capacitance does not depend on later
neighbours. The root segment's own
nets (the clock port nets, port buffer outputs and the divider output)
take the rule as well, and are timed with it. The rule carries an entry
for every routing layer, with the default width and spacing below the clock
layers, because a rule that covers only the clock layers crashes
OpenROAD's parasitic estimator. Trunk cells and nets are marked
dont-touch. The rule and dont-touch are set after the journal is closed,
since odb can't undo either. The DEF and the arrival report are written
last.

File formats
------------

All three files are plain text, one record per line, fields separated by
single spaces. Names hold no spaces. Lines that start with ``#`` are
comments. The first line names the format and its version, and a reader
refuses any version it does not know. Distances are in database units (``dbu``
records the units per micron), times in ps, capacitance in fF and
resistance in kohm.

Problem file
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``gresik-problem``
     - version (1)
   * - ``design``
     - top module name
   * - ``dbu``
     - database units per micron
   * - ``die``
     - x0 y0 x1 y1
   * - ``site``
     - name width height
   * - ``row``
     - name site x y orient count step
   * - ``layer``
     - name routing_index direction (``H`` or ``V``) pitch width
   * - ``layer_rc``
     - corner layer resistance_per_um capacitance_per_um
   * - ``via_r``
     - corner lower_layer resistance
   * - ``clock_layers``
     - lowest highest
   * - ``blockage``
     - x0 y0 x1 y1 (placement blockage)
   * - ``occupied``
     - instance x0 y0 x1 y1 (placed top-level cell)
   * - ``corner``
     - name derate, slow corner first
   * - ``liberty``
     - corner path (every Liberty file of that corner, in read order)
   * - ``mode``
     - name period, the main clock's period in that mode
   * - ``partition``
     - instance master x0 y0 x1 y1 orient halo group (``main`` or ``half``)
   * - ``clock_pin``
     - instance pin x y layer (pin centre in chip coordinates)
   * - ``free_layers``
     - master layer... (layers its abstract leaves free)
   * - ``root``
     - group instance pin (the group's start: its driving output pin)
   * - ``root_stage``
     - group order instance master kind (``port``, ``port_buffer``,
       ``mux``, ``divider``, ``gencell``)
   * - ``root_select``
     - mode instance pin value
   * - ``root_arrival``
     - group corner mode side arrival slew, at the group's start
   * - ``cell``
     - master kind (``buffer``, ``inverter``, ``delay``) width height
       input_pin output_pin. The Tcl layer counts a master as a delay
       cell when its name starts with ``HB``, ``DLY``, ``DEL`` or
       ``CKDL``.
   * - ``path``
     - from_instance to_instance corner mode setup_slack hold_slack
   * - ``option``
     - name value
   * - ``resolve``
     - instance (incremental mode, one record per instance of
       ``-instances``)
   * - ``attach``
     - segment corner mode side arrival slew (incremental mode, the arrival
       and transition at the output of the cell that drove the removed
       segment of that id in the previous plan, measured with the removed
       segments taken off)

Liberty paths are absolute. Options carried in the problem, with the
engine's defaults where one applies: ``grid_pitch`` (2.0 um),
``wire_cost`` (1.0 per um), ``via_cost`` (2.0 per layer change),
``target_rise`` (100 ps, the most the target may exceed the latest
instance latency at a corner), ``span_wire_ps``,
``max_pin_slew_ps``, ``pin_slew_ps``, ``pin_slew_band_ps``,
``offset_window_ps``, ``balance_band_ps``, ``hold_margin_ps``,
``derate_charge`` (0.10), ``reserve_slow_ps`` (70), ``reserve_fast_ps``
(40), ``reserve_ratio_low`` and ``reserve_ratio_high`` (none, see
Reserve), ``baseline_capacitance_ff`` (none, from
``-baseline_capacitance``), ``trim_step_um`` (25),
``dp_step_ps``, ``trunk_width_factor`` (2.0; the tool writes the width
factor of ``-trunk_rule``), ``estimate_cap_clock`` and
``estimate_cap_over`` (none; the tool writes the ``cap`` figures of
``-estimate``), ``pad_floor_cells`` and ``own_trims`` (1
or 0, whether branches may hold trims of their own), both chosen by the
planner when absent as described under Two-corner balance and Wire trim,
and ``tolerance_ps``
(for information only), and in incremental mode ``model_share_ps``.
Refinement
rounds add ``feedback`` records (instance corner mode offset), each carrying
the branch's whole correction so far.

Plan file
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``gresik-plan``
     - version (3)
   * - ``target``
     - corner latency (common instance latency target)
   * - ``segment``
     - id parent group driver_cell (the cell that drives it, or ``root``)
   * - ``cell``
     - name master x y orient segment role (``buffer``, ``pad``,
       ``reserve``) flavor (``SLVT``, ``LVT``, ``RVT``, ``SRAM`` or
       ``none``)
   * - ``swap``
     - cell from_master to_master segment (incremental mode)
   * - ``net``
     - name segment
   * - ``trim``
     - name net driver load length segment role (``pad`` or ``reserve``)
   * - ``conn``
     - net instance pin (the driver first, ``PIN`` for a port)
   * - ``wire``
     - net layer x0 y0 x1 y1 (planned route, for estimates only)
   * - ``offset``
     - instance corner offset
   * - ``predicted``
     - instance corner mode side arrival slew insertion latency
   * - ``removable``
     - element left slow fast
   * - ``unfixable``
     - instance reason
   * - ``capacitance``
     - trunk trims shared
   * - ``capacitance_bar``
     - baseline limit margin
   * - ``reserve_range``
     - slow fast ratio_low ratio_high
   * - ``leakage``
     - corner nW

The role ``reserve`` marks the cells of the half-rate group's reserve, and
the copy on the main group's start is made of ``pad`` cells. Every reserve
cell but the closing span buffer is removable, and the ``removable``
records list each way to take one out. A ``trim`` record names the net that carries the trim, its driver
and the load cell placed beyond it, and its length in dbu as placed, the
gap along the row between the two cells' boxes. Removing a trim
means placing its load cell next to its driver, and shortening it means
placing the load nearer. Each ``removable`` record is one way to take out
a reserve element (see Reserve), with the (slow, fast) delay it removes at
the schedule corners. ``left`` is the trim wire in dbu that stays, or -1
when the element goes whole, a trim with its driver.

The writer always writes version 3. A version 2 plan is still read: its
cell records have no flavor field, and it holds no ``swap`` or ``leakage``
record. A version 1 plan, written before wire trim, is refused. The flavor
of a ``cell`` record must be the one that its master's suffix gives
(``_SL``, ``_L``, ``_R``, ``_SRAM``, or ``none`` for a master with none of
these), or the plan is refused with GCTS-7.

A ``swap`` record names a kept cell of an incremental plan whose flavor
changes in place, on its site and nets. The ``swap`` records come after all
the ``cell`` records, and the ``cell`` record of that cell holds the new
master, and the
segment is the cell's own. The two masters must be flavors of one cell, and
a plan without swaps writes no ``swap`` record. When the plan is applied,
every kept cell whose master differs from the previous plan's must have its
``swap`` record, and every ``swap`` record must match such a cell in both
masters and segment, or the command stops with GCTS-7.

A ``leakage`` record gives the summed leakage of every trunk cell at one
corner, one record per corner, from the Liberty files that the engine
reads. A cell's leakage is its ``cell_leakage_power`` where the library
gives one. Otherwise it is the sum of its ``leakage_power`` groups without
a ``when`` condition, and failing those the mean of the conditional groups
on each supply pin, summed over the supply pins. It is scaled by the
library's ``leakage_power_unit``. The asap7 libraries give no
``cell_leakage_power``.

The ``capacitance`` record gives the planned trunk capacitance in fF at
the slow corner, the wire and pin inputs of every net from the group
starts to the partition clock pins (the root segment's own nets are not
counted), then the capacitance of every trim, each with its driver's
input, and the part of that held by trims on a group's start before it
splits (see Wire trim). ``capacitance_bar`` is written only when the
problem gives ``baseline_capacitance_ff``. It holds that baseline, the
trunk capacitance bar's limit (85% of the baseline) and the margin, the
limit less the planned trunk capacitance, negative when the plan is over
the bar.

``reserve_range`` gives the rises that the half-rate group's reserve takes
back within the band (see Reserve): every rise of the sample up to
``slow`` and ``fast`` ps at slow-to-fast ratios from ``ratio_low`` to
``ratio_high``. All four are 0 when the reserve takes back no rise of the
sample. A plan without a half-rate group has no ``reserve_range`` record,
and an incremental plan has neither this record nor the two capacitance
records.

A branch whose wanted delay lies below the trims' floor, and that ends
more than half the balance band from its target, is listed in an
``unfixable`` record whose reason begins with ``below the trims' floor``
and gives the wanted delay and what is left at each corner as
``X ps at corner NAME``, the slow corner first.

Change list
~~~~~~~~~~~

The change list is a Tcl script that uses only OpenROAD's own commands and
the odb API, so it replays on a fresh database without the ``gresik``
package. It creates the non-default rule, then for each new cell creates the
instance with its master, location, orientation and ``PLACED`` status, then
creates the nets, disconnects the partition clock pins from their old nets,
connects every pin, ties each new cell's supply pins to the nets of the
group start cell's own (marked special, as ``global_connect`` does, which
skips dont-touch cells), assigns the rule and sets dont-touch. The group start
keeps its own net, which becomes the first trunk net, so the root
segment's cells are never disconnected. Its first line is a comment naming the tool and the plan
version. Replaying it on the placed database gives a DEF equal to the
tool's, line for line apart from the header's date.

Delta
~~~~~

The delta is a Tcl script of OpenROAD's own commands and the odb API, like
the change list, and it replays without the ``gresik`` package. Its first
line is a comment naming the tool, the word ``delta`` and the plan version.
Its sections follow, each under a comment line of its own.

.. list-table::
   :header-rows: 1

   * - section
     - contents
   * - ``# rule``
     - the trunk rule, created only if the block lacks it
   * - ``# dont-touch off``
     - ``setDoNotTouch 0`` on every removed cell, every swapped cell, every
       removed net and every kept net whose pins change
   * - ``# removed``
     - ``odb::dbInst_destroy`` of every removed cell, then
       ``odb::dbNet_destroy`` of every removed net
   * - ``# masters``
     - one line per swapped cell, which calls ``swapMaster`` with the new
       master and raises an error when it returns false
   * - ``# cells``, ``# nets``, ``# connections``
     - the new cells, nets and connections, supply pins included, as in the
       change list
   * - ``# rule and dont-touch``
     - the trunk rule and dont-touch on every new net and every kept net
       whose pins change, and dont-touch on every new cell and every
       swapped cell

``swapMaster`` returns false with only a warning when the pins of the two
masters differ, so each line of ``# masters`` stops the replay itself. A
session that replays the delta must have the new masters' Liberty files
loaded, for the reason given under Dont-touch and the trunk rule.

A removed net that a group start drove is never destroyed, because it is
the start's own net (``clk_half`` on the test tops). It is a kept net whose
pins change. A partition clock pin is taken off its old net when that net's
cells are destroyed, so the delta has no clock pins section.

Arrival report
~~~~~~~~~~~~~~

A tab-separated file with one header line and one row per instance,
corner, mode and derate side.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - instance
     - partition instance
   * - corner
     - corner name
   * - mode
     - mode name
   * - side
     - ``late`` or ``early``
   * - arrival
     - ps at the clock pin
   * - insertion
     - modeled insertion delay, ps
   * - latency
     - arrival plus insertion, ps
   * - planned
     - the plan's predicted latency, ps
   * - target
     - the plan's target at the corner plus the instance's offset, moved to
       the row's mode and side by the plan's own difference from the mean of
       the first mode's two sides, ps
   * - error
     - latency minus planned, ps
   * - status
     - ``ok``, ``miss``, ``off_band``, ``offset`` or ``unfixable``
   * - reason
     - empty for ``ok``, otherwise the causes, separated by semicolons

The planned, target and error columns are empty without a plan. A row's
planned latency less its target is the balance's error, the same on every
row of a branch and corner. The half band against which rows are checked
comes from ``-balance_band``, else from the ``balance_band_ps`` option of
``problem.txt`` beside the plan, else it is a seventh of the skew bar.

.. list-table::
   :header-rows: 1

   * - status
     - condition
     - reason
   * - ``miss``
     - the latency lies more than the skew bar from the earliest or the
       latest instance of its corner, mode and side
     - the distance and the bar, then the causes below
   * - ``off_band``
     - not a miss, and the planned or the measured latency lies more than
       half the balance band from the target
     - the causes below
   * - ``offset``
     - otherwise ``ok``, but the target carries an intended offset of more
       than half the band
     - the offset
   * - ``unfixable``
     - the plan lists the instance, whatever its latency
     - the plan's reason, then the measured cause if any

These causes are given:

* the balance's error, when it exceeds half the band (``planned +6.58 ps
  off its target at corner slow, left by the balance``);
* the error against the plan, when it exceeds half the band or when the
  row is off the band with no other cause (``measured -13.95 ps off the
  plan after round 1 of 1, feedback tolerance 3.43 ps (model error on
  global routes)``). The round is read from ``rounds.tsv`` beside the plan
  and left out when there is none. The part in parentheses reads ``model
  and route error on the given SPEF`` with ``-spef``;
* on a row that is not ``ok``, an intended offset of more than half the
  band (``target carries an intended offset of +2.10 ps from the common
  target at corner fast``).

A transition limit that the finished trunk still breaks is the plan's
reason for every partition below it.

A final block of lines, each starting with ``#``, follows the rows, with
figures in the units shown. The lines about capacitance and the reserve
appear only when the plan holds those records, and the part of the
capacitance line from ``, bar`` on only when a baseline was given::

    # skew CORNER MODE SIDE SKEW ps, bar BAR ps
    # basis BASIS ROUNDS
    # balance band BAND ps, N of M rows outside it
    # capacitance trunk TRUNK fF, trims TRIMS fF, shared SHARED fF, bar LIMIT fF of baseline BASELINE fF, margin MARGIN fF
    # reserve range SLOW ps slow FAST ps fast, ratios LOW to HIGH
    # trunk cell NAME MASTER FLAVOR
    # trunk flavors FLAVOR COUNT, FLAVOR COUNT
    # trunk leakage CORNER LEAKAGE nW

The basis line names what measured the latencies and, for a plan of
``build_clock_trunk``, the round behind it (for example ``basis model error
on routed parasitics after the routed round, route2 applied``), and is left
out when neither is known. There is one skew line per corner, mode and side, one ``trunk cell`` line
per cell of the plan and one ``trunk leakage`` line per corner. Without a
plan the band line reads ``balance band not checked without a plan and its
band``, and a corner for which the plan gives no target reads ``balance
band not checked at corner CORNER, for which the plan gives no target or
offset``. A plan without leakage records (version 2) gives ``trunk leakage
at the fast corner not given by the plan``.

``build_clock_trunk`` prints the skew, capacitance and reserve figures in
one summary line, with the worst measured skew of the applied round and
leaving out what the plan does not hold, then the band, cell, flavor and
leakage lines, each on a line of its own::

    gresik-cts: skew SKEW ps, capacitance trunk TRUNK fF, trims TRIMS fF, shared SHARED fF, bar LIMIT fF of baseline BASELINE fF, margin MARGIN fF, reserve range SLOW ps slow FAST ps fast, ratios LOW to HIGH

Errors
------

Each of these stops the command before any edit, names the object, and
leaves the database unchanged.

.. list-table::
   :header-rows: 1

   * - code
     - condition
   * - GCTS-1
     - an instance rotated by 90 or 270 degrees (only N, FN, FS and S are
       supported)
   * - GCTS-2
     - a partition Liberty without ``max_clock_tree_path`` and
       ``min_clock_tree_path`` arcs on its clock pin at some corner
   * - GCTS-3
     - a clock pin that can't be reached through the channels within the
       span limit
   * - GCTS-4
     - a mode whose root mux select is not fixed by case analysis
   * - GCTS-5
     - a buffer or inverter after a group's start that the tool did not
       make
   * - GCTS-6
     - a Liberty file or table that can't be read
   * - GCTS-7
     - a problem or plan file of another version, a line that can't be
       parsed, or a plan cell whose flavor is not its master's. In
       incremental mode also: a ``swap`` record that does not match the
       plan's cells in its masters or segment, a kept cell whose master
       changes without a ``swap`` record, or a line of the delta's
       ``# masters`` section that is not a master change
   * - GCTS-8
     - a missing option, file, corner or mode, a ``-trunk_rule`` width
       outside the width table of a clock layer (the message names the
       factor, the width, the layer and its table), or a route of the
       routed round that wrote no ``routed.def`` or no SPEF of a corner
       (the message names the route and the file). In incremental mode
       also: a changed instance that ``-instances`` does not name (the
       message names the instance, the corner and the difference in ps), a
       name in ``-instances`` that is not a partition on the trunk,
       ``-instances`` or ``-model_share`` without ``-incremental``, a
       previous plan that is missing, an output folder that is the previous
       one, a database that does not hold the previous trunk (the message
       names the first cell or pin that differs), and a master change whose
       new master is missing, has another footprint or has no Liberty cell
       loaded
   * - GCTS-9
     - an incremental change that the re-solved segments can't absorb. The
       message gives the shortfall at each corner as ``corner NAME X ps``
       and names the instance, or names the kept instance that the change
       would move by more than the model share.
   * - GCTS-10
     - a reserve that can't absorb every rise of the stated range, with
       the shortfall in ps at each corner and the rise that sets it

A failure after the edit has started undoes the ECO journal and reports
the error, so the database is left as it was.
