Test blocks
===========

The test tops are built from three partitions written as compact,
parameterized SystemVerilog and hardened with OpenROAD-flow-scripts on the
asap7 platform. Link controllers and the hub run on the main clock. Crypto
engines run on the half-rate clock, which is generated at the root by a
divide-by-two register, and are closed at twice the main period. Every
partition has one clock port, ``clk``, and one reset port, ``rst_n``,
asserted low. The reset is synchronized inside the partition: assertion is
asynchronous and release is synchronous to ``clk``. The top's hold exception
on the paths into ``rst_n`` rests on this synchronizer, and its structure is
checked on the hardened partitions as described in the gresik-cts
specification, section Test tops. The same section describes a timed check
of the outputs towards the other clock domain at a reset assertion.

Handshakes between the two clocks
---------------------------------

Every crossing between a main-clock partition and a crypto engine is a
valid/ready handshake. The crypto engine samples its inputs only at its own
rising edges, which coincide with every second main edge. Each crypto
engine therefore drives a ``phase`` output from a register that toggles on
every one of its clock edges once it is out of reset. A main-clock
partition registers the ``phase`` it receives. The exclusive OR of the
input and its registered copy is high in the main cycle that starts at a
coincident edge, because the phase register changes just after that edge.
Registered once more, it gives the strobe, which is high during exactly the
main cycle that ends at a coincident edge.

A main-clock partition follows three rules on such an interface:

* It changes a valid or data output towards a crypto engine only on the
  main edge right after a coincident edge, and holds it for two main
  cycles.
* It changes a ready output towards a crypto engine only on that same edge,
  and holds it for two main cycles.
* It counts a transfer as done only at a coincident edge, that is at the end
  of a strobe cycle, with valid and ready both high.

All such paths are single-cycle in the main clock, so no multicycle path is
declared. While a crypto engine is in reset its ``phase`` does not toggle,
so no transfer can complete with it.

At a reset of either domain, a valid, data or ``phase`` output towards the
other domain changes only at a rising edge of its partition's clock, so a
word offered at the assertion may still be taken, whole and once. A ready
output falls at once, and the receiving partition takes it in one register
(the link's transfer register, or one bit of the engine's Gray-coded read
pointer), so a transfer at that moment is counted on both sides or on
neither.

Port budgets
------------

Each partition is closed with port delays counted from the clock at one of
its own registers (the first in name order), so that its own tree does not
eat the budget once it is built. Of a main period, each side of a link
between partitions keeps 40% and the channel 20%. A crypto engine times
every port against one main period as well, because its neighbours launch
and sample at main edges.

.. list-table::
   :header-rows: 1

   * - delay
     - value, from the register's clock
   * - input, max
     - own clock period less 40% of the main period
   * - input, min
     - 20 ps
   * - output, max
     - own clock period less 40% of the main period
   * - output, min
     - 0

A neighbour's data is thus taken to leave at least 20 ps after its register
clock. At the top, the register's clock comes the partition's internal
latency after its clock pin, which the views give as the min and max clock
tree paths. ``rst_n`` has no port delay, because it is asserted
asynchronously and released through the synchronizer.

Partition ports
---------------

The parameters ``DATA_W`` (payload width) and ``LANE_W`` (``DATA_W + 16``)
are set per configuration. Vectors of ports for several peers are packed,
peer 0 in the least significant bits.

link_ctrl
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock and its reset
   * - ``lane_rx_valid``, ``lane_rx_data``
     - in
     - 1, ``LANE_W``
     - words received from the line (no backpressure)
   * - ``lane_tx_valid``, ``lane_tx_data``
     - out
     - 1, ``LANE_W``
     - words sent on the line
   * - ``crypto_phase``
     - in
     - 1
     - phase from the neighbouring crypto engine
   * - ``cry_valid``, ``cry_data``, ``cry_ready``
     - out, out, in
     - 1, ``DATA_W``, 1
     - received payload to the crypto engine
   * - ``hub_valid``, ``hub_data``, ``hub_ready``
     - out, out, in
     - 1, ``DATA_W``, 1
     - link status messages to the hub
   * - ``tx_valid``, ``tx_data``, ``tx_ready``
     - in, in, out
     - 1, ``DATA_W``, 1
     - payload from the hub to send on the line

crypto_engine
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - half-rate clock and its reset
   * - ``in_valid``, ``in_data``, ``in_ready``
     - in, in, out
     - 1, ``DATA_W``, 1
     - commands and payload from a link controller
   * - ``out_valid``, ``out_data``, ``out_ready``
     - out, out, in
     - 1, ``DATA_W``, 1
     - results to the hub
   * - ``phase``
     - out
     - 1
     - toggles on every clock edge out of reset

hub
~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock and its reset
   * - ``crypto_phase``
     - in
     - 1
     - phase from one crypto engine
   * - ``cry_valid``, ``cry_data``, ``cry_ready``
     - in, in, out
     - ``NCRYPTO``, ``NCRYPTO*DATA_W``, ``NCRYPTO``
     - results from the crypto engines
   * - ``lnk_valid``, ``lnk_data``, ``lnk_ready``
     - in, in, out
     - ``NLINK``, ``NLINK*DATA_W``, ``NLINK``
     - status messages from the link controllers
   * - ``tx_valid``, ``tx_data``, ``tx_ready``
     - out, out, in
     - ``NLINK``, ``NLINK*DATA_W``, ``NLINK``
     - payload to the link controllers

Second release partitions
-------------------------

Two more hardened views serve the second release's cases. ``hub_b`` is the
hub with ``NLINK`` 6 and ``NCRYPTO`` 3, a wrapper of the same RTL hardened
once as its own view for the second arrangement. The crypto engine's
netlist drop is the crypto engine's next RTL version, with a result stage
after the round pipeline that moves and stalls with the round stages, so
that a result reaches the output buffer one cycle later. Its ports and
handshakes are those of the crypto engine. It is hardened on the first
hardening's die, pins, macro sites and blocked layers, with one more buffer
level in its clock tree, and its abstract is checked against the first one
(``check_same_abstract.tcl``). Its smoke test is the crypto engine's
testbench run on the drop's RTL (``make sim-crypto_engine``).

.. list-table::
   :header-rows: 1

   * - case
     - partitions
     - arrangement
   * - ``chip_a``
     - 4 ``link_ctrl``, 4 ``crypto_engine``, ``hub``
     - 3 by 3, hub in the middle, root at the crossing below and left of it
   * - ``chip_b``
     - 6 ``link_ctrl``, 3 ``crypto_engine``, ``hub_b``
     - 5 by 2, links in the upper row, root and clock ports on the left edge
   * - ``chip_a_drop``
     - as ``chip_a``, with the drop's views in the four crypto copies
     - ``chip_a``'s placed database

Calibration floorplans
----------------------

The tool's post-route estimate is fitted on a set of calibration
floorplans, which are routed and extracted but never judged. Each one holds
the reduced first arrangement's design (the ``chip_a`` netlist with the
reduced partitions, both modes and both clock groups) on an outline of its
own. The set varies the shape of the array, the side of the clock root and
the channel width, and with the width the share of the die that the
partitions cover. Every array, root side and channel width appears at least
twice, and no two floorplans are alike.

.. list-table::
   :header-rows: 1

   * - name
     - array (columns by rows)
     - root
     - channel (um)
     - die (um)
     - partitions' share of the die
   * - ``square_centre_10``
     - 3 by 3
     - centre crossing
     - 10.1
     - 165.5 by 228.2
     - 52.1%
   * - ``square_left_15``
     - 3 by 3
     - left edge
     - 15.0
     - 175.3 by 238.1
     - 47.1%
   * - ``square_right_20``
     - 3 by 3
     - right edge
     - 19.9
     - 185.1 by 247.9
     - 42.9%
   * - ``long_left_10``
     - 5 by 2
     - left edge
     - 10.1
     - 260.8 by 154.2
     - 48.9%
   * - ``long_right_15``
     - 5 by 2
     - right edge
     - 15.0
     - 275.5 by 159.3
     - 44.8%
   * - ``long_bottom_20``
     - 5 by 2
     - bottom edge
     - 19.9
     - 290.5 by 164.2
     - 41.3%
   * - ``tall_bottom_10``
     - 2 by 5
     - bottom edge
     - 10.1
     - 108.6 by 376.1
     - 48.2%
   * - ``tall_centre_20``
     - 2 by 5
     - centre crossing
     - 19.9
     - 118.4 by 412.0
     - 40.3%

The square array places the partitions as the reduced first arrangement
does. The long array holds the link controllers and the hub in its upper
row and each crypto engine below its link, with the slot below the hub
empty. The tall array holds the link controllers in its left column and the
crypto engines and the hub in its right one, the hub in the middle row and
the top left slot empty. A root on the left or right edge sits at the end
of the channel below the middle row, a root on the bottom edge in the ring
below the middle column's left channel, and a centre root at the crossing
below and left of the middle slot. The clock ports are on the root's own
edge, and on the left edge for a centre root, as in the test tops.

The narrowest and widest channels are asked as 10.1 and 19.9 um, because
``place_macro`` snaps a partition to the track grid by a few nm either way
and the floorplan refuses any channel outside 10 to 20 um. Channels beside
the middle slot are widened by a partition's overhang, as in the test tops,
so a 10 um case can hold a channel of up to 19.6 um there.

Generation
~~~~~~~~~~

``python3 scripts/calibration_cases.py`` writes every case afresh into
``tests/cases/calibration/<name>/``, a ``params.mk`` and an
``arrangement.tsv`` each, whose first lines say that they are generated and
by which command. A case's ``params.mk`` takes ``chip_a``'s parameters,
netlist and constraints, names the tool's flow alone with one refinement
round, and sets the channel width. Each instance takes N where its clock pin then faces a channel, and
otherwise the first of FN and FS that does. A master with several copies
and none mirrored has its first copy that can take FN turned, or failing
that FS. The floorplan stage checks every rule of the test tops again
against the views: every clock pin faces a channel, never the ring or an
empty slot, every master with copies has a mirrored one, no instance is
rotated, and every channel is 10 to 20 um wide.

Two lines of the arrangement table serve the calibration set and are open
to any case. A line ``empty - column row -`` leaves a slot without a
partition. The empty slot takes the widest partition of its column and the
tallest of its row, so that the slots around it line up as in a full
array, and it does not count towards the die outline. The root line may
name the column one past the last, which puts the root in the right ring,
and a root in the first row sits in the bottom ring. In both cases the
clock ports are placed on that edge. ``make calibration-bad`` runs the
floorplan stage on three bad tables in ``tests/cases/calibration_bad`` (a
clock pin facing the empty slot, an empty middle slot and a root past the
array) and fails unless each one is refused with its own message.

Build
~~~~~

``make calibration`` builds every case through the tool's flow of the
reduced first arrangement: placement, the tree step with one refinement
round, setup and hold repair, global route with its repair, detailed route
with seed 1, fill, and extraction at both corners. No baseline is built and
the judge is not run. Three tops are built at once on three threads each
(``CALIBRATION_TOPS``, ``CALIBRATION_THREADS``), and their detailed routes
take the route slots like those of every other top. The results lie under
``build/reduced/calibration/<name>/`` in the layout of the test tops, and
each top's wall time is written to ``wall.txt`` there.

``make calibration-tops``, which ``make calibration`` runs last, writes
``build/reduced/calibration/tops.tsv`` with one row per top. Its paths are
relative to the checkout. The target fails if any file or folder that it
names is missing or empty.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``case``
     - name of the case folder
   * - ``array``, ``root_side``, ``channel_um``
     - as in the table above (``5x2``, ``left``, ``10.1``)
   * - ``design``, ``sdc_dir``, ``views_dir``
     - design name, constraints of both modes and the partition views the top was built with
   * - ``global_route_db``
     - database after global route and the repair at its parasitics
   * - ``routed_db``
     - database after detailed route and fill
   * - ``spef_slow``, ``spef_fast``
     - OpenRCX extraction at each corner
   * - ``arrivals``
     - the tool's arrival report of the applied round, beside its plan and change list

No figure of a calibration top is compared with a bar, and no calibration
top takes part in a release's results. The estimate's figures are fitted on
these tops and frozen before the full-size runs, so the first and second
arrangements are both judged out of sample.
