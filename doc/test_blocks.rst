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
specification, section Test tops.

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
