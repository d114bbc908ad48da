Hub
===

The hub collects results from the crypto engines and status messages from
the link controllers, and forwards each of them to the transmit port of one
link controller. Every accepted word is granted by a round-robin arbiter
into a single lookup pipeline. There its channel field is translated through
a route table held in one ``fakeram7_256x32`` macro (instance
``route_table``), and the word is written into the transmit queue of its
destination link. The hub runs on the main clock. It meets the crypto
engines on the half-rate clock through the ``crypto_phase`` input, following
the section "Handshakes between the two clocks" of Test blocks.

The RTL is in ``tests/cases/hub/rtl`` (top module ``hub``, queue module
``hub_fifo``).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - full
     - reduced
     - meaning
   * - ``DATA_W``
     - 64
     - 16
     - word width on every port
   * - ``NLINK``
     - 4
     - 4
     - link controllers
   * - ``NCRYPTO``
     - 4
     - 4
     - crypto engines
   * - ``CHAN_W``
     - 8
     - 4
     - width of the channel field, at most 8
   * - ``IN_DEPTH``
     - 2
     - 2
     - words queued per link input
   * - ``OUT_DEPTH``
     - 4
     - 2
     - words queued per transmit port

The reduced values are given by ``REDUCED_PARAMS`` in
``tests/cases/hub/params.mk``. A route write must fit in the payload, so
``DATA_W`` must be at least ``2 + LINK_W + 2*CHAN_W``, where ``LINK_W`` is
``ceil(log2(NLINK))`` and at least 1. Elaboration stops with an error
otherwise.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock and its reset, asserted low
   * - ``crypto_phase``
     - in
     - 1
     - phase output of crypto engine 0
   * - ``cry_valid``, ``cry_data``, ``cry_ready``
     - in, in, out
     - ``NCRYPTO``, ``NCRYPTO*DATA_W``, ``NCRYPTO``
     - results from the crypto engines
   * - ``lnk_valid``, ``lnk_data``, ``lnk_ready``
     - in, in, out
     - ``NLINK``, ``NLINK*DATA_W``, ``NLINK``
     - status messages and route writes from the link controllers
   * - ``tx_valid``, ``tx_data``, ``tx_ready``
     - out, out, in
     - ``NLINK``, ``NLINK*DATA_W``, ``NLINK``
     - words to the link controllers

Peer 0 is in the least significant bits of each vector. ``cry_ready``,
``lnk_ready``, ``tx_valid`` and ``tx_data`` come straight from registers
(``lnk_ready`` through an AND with the released reset). ``cry_data`` and
``lnk_data`` go straight into registers.

Word format
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - full size
   * - ``DATA_W-1``
     - kind: 0 for data, 1 for a route write
     - 63
   * - ``DATA_W-2`` down to ``DATA_W-1-CHAN_W``
     - channel
     - 62:55
   * - ``DATA_W-2-CHAN_W`` down to 0
     - payload
     - 54:0

Only a link controller can write a route. The kind bit of a crypto result is
ignored and the result is handled as data. A crypto engine whose results
must reach a particular link therefore keeps the channel field of its output
words in clear, since the hub routes on whatever that field holds.

A route write carries its entry in the low payload bits and is consumed by
the hub. It is never delivered.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - full size
   * - 0
     - enable: 1 sets the route, 0 removes it
     - 0
   * - ``LINK_W`` down to 1
     - destination link
     - 2:1
   * - ``LINK_W+CHAN_W`` down to ``LINK_W+1``
     - outgoing channel
     - 10:3

A data word on channel ``c`` goes to the link and outgoing channel of the
route set for ``c``. Without a route it goes to link ``c mod NLINK`` with its
channel unchanged, so no word is ever dropped. The delivered word has kind 0,
the outgoing channel, and the payload unchanged. A route write whose link is
not below ``NLINK`` removes the route.

Route table
-----------

Entry ``c`` of the macro holds the outgoing channel in bits ``CHAN_W-1:0``
and the destination link in the next ``LINK_W`` bits (10 of the 32 bits at
full size). The other bits are written as zero. Whether a route is set is
kept in the register ``route_set``, one bit per channel, because the macro
has no reset. A reset therefore removes every route at once. With
``CHAN_W`` below 8 the upper address bits of the macro are tied to zero.

The macro is accessed once for each word in the lookup stage, as a write
for a route write and as a read otherwise. Route writes and lookups pass
through the same pipeline in grant order, so a route write applies to every
word granted after it and to none granted before it. No bypass is needed.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - content
   * - input
     - ``crypto_slot[i].slot_data``, ``slot_valid``
     - one result per crypto engine
   * - input
     - ``link_input[l].queue``
     - ``IN_DEPTH`` words per link
   * - lookup
     - ``lookup_valid``, ``lookup_word``, ``lookup_route``
     - the granted word, which addresses the macro and ``route_set``
   * - read
     - ``read_valid``, ``read_word``, ``read_set``, ``read_default``
     - the word whose table entry is being read
   * - delivery
     - ``deliver_valid``, ``deliver_link``, ``deliver_word``
     - the translated word and its link
   * - output
     - ``link_output[k].queue``
     - ``OUT_DEPTH`` words per transmit port

One word per main cycle enters the lookup stage. The shortest time from the
edge at which a word is taken at an input to the edge at which it is taken
at a transmit port is 5 main cycles.

The whole pipeline and the arbiter hold (signal ``advance`` low) while the
word in the delivery stage is bound for a full transmit queue. A link that
keeps ``tx_ready`` low, a link in reset for example, therefore stops all
traffic through the hub once its queue is full, and traffic resumes when it
takes a word. The macro is not enabled while the pipeline holds, so its
read data stays with the word in the read stage.

The queue depths follow from the register outputs on the ports. A queue
signals space from its own registers, so a link input of one entry would
take a word only every second cycle, and two entries let a link send on
every cycle. Four transmit entries absorb a gap of four cycles in
``tx_ready`` on a link that receives a word every cycle, without holding the
pipeline. At most ``NCRYPTO + NLINK*IN_DEPTH + 3 + NLINK*OUT_DEPTH`` words
are in the hub (31 at full size, 23 reduced).

Arbitration
-----------

Sources are numbered with the crypto slots first (0 to ``NCRYPTO-1``) and
the link inputs after them (``NCRYPTO`` to ``NCRYPTO+NLINK-1``). A crypto
slot requests while it holds a result, and a link input while its queue is
not empty. In every cycle in which the pipeline advances, the arbiter grants
the first requesting source after the one granted last, wrapping around
(source 0 first after a reset). A requesting source is therefore granted
after at most ``NCRYPTO + NLINK - 1`` (7) grants to other sources. While the
pipeline holds no source is granted, and the bound counts grants, not
cycles.

Crypto interface
----------------

The phase register of a crypto engine changes just after each coincident
edge, so the exclusive OR of ``crypto_phase`` and its registered copy
(``phase_seen``) is high in the cycle that begins at a coincident edge. Its
end is the update edge. The registered copy of that signal, ``coincident``,
is high in the next cycle, which ends at a coincident edge and is the strobe
cycle of the handshake rules.

.. list-table::
   :header-rows: 1

   * - edge
     - seen in the cycle before it
     - action on crypto slot ``i``
   * - update edge
     - phase toggled and ``coincident`` low
     - ``cry_ready[i]`` is set when the slot will be empty after the edge
   * - coincident edge
     - ``coincident`` high
     - the word is taken when ``cry_valid[i]`` and ``cry_ready[i]`` are
       high, and ``cry_ready[i]`` is held
   * - any other edge
     - neither
     - ``cry_ready[i]`` is cleared

``cry_ready`` therefore changes only at update edges and is held for two
main cycles, and a crypto engine can deliver one result per half-rate cycle.
All paths are single-cycle in the main clock.

One phase serves all crypto engines, which share the half-rate clock. When
crypto engine 0 is reset its phase stops, and ``cry_ready`` of every engine
falls at the next update edge. No transfer is then counted by the hub, and
none can be completed by an engine that is still running. A toggle seen in
a strobe cycle is ignored (``update`` requires ``coincident`` low), so that
``cry_ready`` never changes at a coincident edge.

Reset
-----

``rst_n`` clears a two-register synchronizer asynchronously, and the
synchronizer output (``run``) is the asynchronous reset of every control
register. The release is synchronous, and ``run`` rises at the second
rising edge of ``clk`` after ``rst_n`` rises. While ``run`` is low, ``lnk_ready``,
``cry_ready`` and ``tx_valid`` are low, so no port takes or offers a
transfer.

A reset of the hub alone has these effects on traffic in flight.

* Every word held in the hub (crypto slots, link queues, pipeline and
  transmit queues) is discarded, up to the count given under Pipeline.
* Every route is removed, although the macro keeps its contents.
* A word offered by a link or a crypto engine but not yet taken stays with
  its sender and is taken after the release.
* A word offered on ``tx_data`` disappears when ``tx_valid`` falls with the
  reset, even if the link was about to take it.
* The arbiter starts again at source 0.

Because the assertion is asynchronous, a transfer at the edge where
``rst_n`` falls can be completed by the sender and lost by the hub. After
the release, ``lnk_ready`` rises with ``run``, so a word offered by a link
in the first cycle after ``rst_n`` rises is taken at the third rising edge.
``cry_ready`` rises at the first update edge after ``run`` rises. A reset of
a link controller or of the crypto domain alone leaves the hub running and
is handled as described above under Arbitration and Crypto interface.

Size
----

``make stat-hub`` runs ``synth -top hub`` and ``stat`` in Yosys for both
configurations, with the macro read from its Liberty file as a black box.
The asap7 column comes from a single run that mapped the same netlist with
``dfflibmap`` and ``abc`` onto the RVT slow-corner libraries. It is taken
before placement, buffering and the clock tree, which add cells.

.. list-table::
   :header-rows: 1

   * - configuration
     - generic cells
     - of which flip-flops
     - asap7 cells
   * - full
     - 5,407
     - 2,268
     - 8,466
   * - reduced
     - 1,051
     - 412
     - 1,760

Most of the flip-flops are the data registers of the queues. The deepest
logic is expected in the arbiter (an eight-way round-robin pick and an
eight-way one-hot multiplexer), in the read of ``route_set`` (a 256-way
multiplexer at full size) and in the fan-out of ``advance`` to every
pipeline enable, the macro enable and the grant. The macro read data goes
straight into the delivery registers.

Verification
------------

The testbench ``tests/cases/hub/tb/hub_tb.sv`` runs under Icarus Verilog
(``iverilog -g2012``). ``make sim-hub`` runs it at full size and with
``REDUCED_PARAMS``, and fails unless both runs end in ``PASS``.

The crypto engines are modelled on a half-rate clock made by dividing the
main clock, each with its own phase register and reset, and ``crypto_phase``
is taken from engine 0. The link models send data and route writes with
random gaps, and the transmit side applies random backpressure. Each word
carries its source and a serial number in the payload. The reference model
keeps the route table and, for every pair of transmit port and source, the
exact sequence of words expected. It checks every delivered word against
that sequence and, at the end, that every sequence is empty, so a lost,
duplicated, corrupted or misrouted word fails the run. Channels are owned by
one source each, and routes for crypto channels are written only while the
crypto engines are idle, so the expected order is exact.

The run goes through these phases: a power-on reset with a route write
offered in the first cycle after the release, writing routes for the crypto
channels, traffic with one link stalled for 150 cycles, two resets of crypto
engine 0 alone (one in each half of the divided cycle, with its phase high),
a reset of the whole crypto domain, and a reset of the hub in mid-traffic
followed again by a route write in the first cycle. It also checks these port rules.

* No port is open while ``rst_n`` is low, and no control output is unknown
  otherwise.
* The first word after a release is taken at the third rising edge.
* ``cry_ready`` never changes at a coincident edge.
* ``cry_ready`` changes only at rising edges of ``clk``, except that it
  falls at once when ``rst_n`` is asserted. The run ends with a reset of
  the hub asserted between edges while ``cry_ready`` is high, after which
  it must be low 1 ns later.
* A word on a transmit port stays unchanged until it is taken.
* No requesting source is passed over more than 7 times.

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - reduced
   * - words taken at the inputs
     - 5,389
     - 4,908
   * - route writes
     - 742
     - 242
   * - words routed by the table
     - 1,830
     - 3,061
   * - words on the default route
     - 2,817
     - 1,605
   * - words discarded by the hub reset
     - 15
     - 14
   * - cycles with the pipeline held
     - 130
     - 363
   * - most grants to others while a source waited
     - 7
     - 7
   * - shortest input to transmit latency, cycles
     - 5
     - 5
   * - simulated main cycles
     - 5,648
     - 5,392

``make sim-hub-bad`` builds the RTL with ``HUB_FAULT_EARLY_CAPTURE``, which
takes crypto results at the update edge instead of the coincident edge, and
is expected to fail. ``make sim-hub-bad-caught`` passes only when that run
fails with data mismatches at the transmit ports. It reports 21 errors from
cycle 563 on.

The generic netlist from ``synth -top hub`` at full size was simulated once
with the same testbench and gave the same figures. The round-robin check was
left out of that run, because synthesis removes the grant signal, and the
run is not a make target. Verilator (``--lint-only -Wall``) reports only the
unused upper bits of ``table_out`` and the kind bit of ``read_word`` in both
configurations.

Not covered: a netlist mapped to asap7 cells, ``NLINK`` other than a power
of two, metastability of ``crypto_phase`` when a crypto engine is reset
asynchronously, and clock skew between the two clocks. No formal proof was
run.
