Link controller
===============

The link controller (``link_ctrl``) connects one line to the chip. It takes
payload words from the hub, numbers them, sends them on the line and keeps a
copy of each in a replay buffer until the far end acknowledges it. Words that
the far end reports lost or damaged are sent again, go-back-N, from the
oldest unacknowledged word. In the other direction it checks every word that
arrives, passes the payload of in-order data words to the neighbouring crypto
engine, and acknowledges them. Error counts go to the hub as status messages.
The whole block runs on the main clock. Its ports are those listed for
``link_ctrl`` in Test blocks, section Partition ports.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - full size
     - reduced
     - meaning
   * - ``DATA_W``
     - 64
     - 16
     - payload width, a multiple of 16
   * - ``LANE_W``
     - 80
     - 32
     - line word width, must equal ``DATA_W + 16``
   * - ``WINDOW``
     - 128
     - 128
     - most words sent and not yet acknowledged, 1 to 128
   * - ``RX_DEPTH``
     - 16
     - 8
     - receive buffer entries, a power of two
   * - ``TIMEOUT``
     - 1023
     - 1023
     - replay timer limit, in cycles

The reduced values are ``REDUCED_PARAMS`` in ``tests/cases/link_ctrl/params.mk``.
Illegal values stop elaboration.

Line words
----------

Every word on the line carries a two-bit kind, an eight-bit sequence number
and a CRC in its upper 16 bits, with the payload below them.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``LANE_W-1 : LANE_W-2``
     - kind: 01 data, 10 ACK, 11 NAK (00 is never sent)
   * - ``LANE_W-3 : DATA_W+6``
     - sequence number: the word's own for data, the receiver's next expected
       number for ACK and NAK
   * - ``DATA_W+5 : DATA_W``
     - CRC
   * - ``DATA_W-1 : 0``
     - payload, zero in ACK and NAK

The CRC uses the polynomial x^6 + x + 1 with a zero start value and is taken
most significant bit first over kind, sequence number and payload. ACK n and
NAK n both state that every word before n has arrived. NAK n also asks for
everything from n to be sent again.

Transmit path
-------------

A word accepted from the hub waits in a hold register, so ``tx_ready`` is
low for the cycle after each transfer and the hub can send one word every two
cycles. That equals the rate at which a crypto engine takes words, so the
line is never the bottleneck of a link and crypto pair.

Each cycle the issue stage picks one of three slots:

* a control word (ACK or NAK), when one is pending,
* a replay word, read from the replay buffer at ``send``, while ``send`` is
  behind ``tail``,
* a new word from the hold register, written into the replay buffer at
  ``tail`` and sent in the same cycle, when no replay is due and fewer than
  ``WINDOW`` words are unacknowledged.

When a control word and a data word are both ready they alternate, so
neither direction of traffic starves the other. A new word is sent from the
hold register and not read back from the buffer. The word leaves on
``lane_tx_data`` two cycles after the issue stage picks it (the data stage
holds the SRAM output, and the line stage adds the CRC).

The replay buffer is made of ``ceil(DATA_W / 32)`` ``fakeram7_256x34``
macros addressed by the sequence number. Each macro holds 32 payload bits
and one parity bit per 16. A replay word whose parity fails is sent with its
CRC inverted, so the far end drops it and the error is counted as a fault.
The same slot fails again on every replay, so such a link stops until it is
reset.

Acknowledges and replay
-----------------------

The pointers ``head`` (oldest unacknowledged word), ``send`` and ``tail``
(next number to assign) are kept together with two counts, ``unacked``
(``tail - head``) and ``backlog`` (``tail - send``). The counts let the
issue and acknowledge logic compare registers instead of subtracting
pointers.

An ACK or NAK arriving with number n is accepted only when n lies between
``head`` and ``tail``. It is checked as the distance from ``tail`` back to n
being at most ``unacked``. Both candidate distances (for ``tail`` and
``tail + 1``) are registered one cycle before use, and the one for the tail
of the applying cycle is selected there. An accepted acknowledge moves
``head`` to n and frees the slots before it. One outside that range is
ignored and counted as a fault.

``send`` is rewound to ``head`` on an accepted NAK and when the timer
expires. The timer counts cycles while words are unacknowledged and restarts
on every rewind and every acknowledge that moves ``head``. A timeout rewinds
``send`` ``TIMEOUT + 1`` cycles after the timer's last restart. An acknowledge
that passes ``send`` during a replay moves ``send`` up to n, because the
slots behind n are free from then on.

Receive path
------------

A word from the line is registered twice (the CRC is checked between the two
registers) and then handled as below. The distance is the word's sequence
number minus ``expected``, modulo 256.

.. list-table::
   :header-rows: 1

   * - word
     - action
   * - bad CRC
     - drop, request a NAK
   * - data, distance 0, receive buffer has room
     - deliver, advance ``expected``, request an ACK
   * - data, distance 0, receive buffer full
     - drop, request a NAK
   * - data, distance 1 to 127 (ahead)
     - drop, request a NAK
   * - data, distance 128 to 255 (behind, a repeat)
     - drop, request an ACK
   * - ACK or NAK
     - pass to the transmit path
   * - kind 00 with a good CRC
     - drop, count a fault

Only one NAK is sent for each gap. A NAK request is ignored after a NAK has
been sent until the next word is delivered, and a lost NAK is recovered by
the sender's timer. A pending NAK replaces a pending ACK. A request made in
the same cycle as the issue stage sends the pending word stays pending
unless it is ignored.

A far end that sends data words faster than the crypto engine takes them
loses up to ``TIMEOUT`` cycles each time the receive buffer fills.

Crypto port
-----------

The receive buffer feeds ``cry_valid`` and ``cry_data`` by the rules of Test
blocks, section Handshakes between the two clocks. ``crypto_phase`` is
registered three times. The XOR of the first and second copies marks the
main cycle that ends at a coincident edge (the strobe), and a transfer is
counted at its end when ``cry_valid`` and ``cry_ready`` are both high. The
XOR of the second and third copies marks the following cycle, at whose end
the outputs are reloaded. Note that with a phase register that toggles on
the crypto engine's rising edges, the XOR of ``crypto_phase`` and a single
registered copy is high in the cycle that begins at a coincident edge, one
cycle earlier than that section states. The second copy corrects for this.

Status messages
---------------

Four saturating counters, each ``DATA_W / 4`` bits wide, are sent to the hub
as ``hub_data = {faults, replays, drops, crc_errors}``. The table lists them
from the least significant field up. A message is loaded whenever a counter
has changed since the last one, and ``hub_valid`` stays high until
``hub_ready``. A reset clears the counters.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - ``crc_errors``
     - words received with a bad CRC
   * - ``drops``
     - in-order data words dropped because the receive buffer was full
   * - ``replays``
     - rewinds of ``send``, by NAK or timeout
   * - ``faults``
     - acknowledges outside the window, words of kind 00, replay-buffer
       parity errors

Reset
-----

``rst_n`` clears a two-register synchronizer asynchronously, and the
synchronizer's output resets the control registers, so the release is
synchronous to ``clk``. The payload registers, the receive buffer and the
SRAMs are not reset. While the block is in reset, ``tx_ready``,
``lane_tx_valid`` and ``hub_valid`` are low and ``lane_rx_valid`` is
ignored. ``cry_valid`` falls at the second rising edge of ``clk`` after
``rst_n`` is asserted, so the crypto engine may still take a word offered at
the assertion. The synchronizer output rises at the second
rising edge of ``clk`` after ``rst_n`` rises, so the first lane word taken is
the one sampled at the third. ``tx_ready`` first goes high at that third edge.

A reset of the main clock domain discards the contents of the replay buffer,
the receive buffer and, unless the crypto engine takes it at the assertion,
the word waiting on the crypto port. Every word in flight is lost in both
directions, and the sequence numbers restart at zero. The two ends
of a line must therefore be reset together, and ``rst_n`` must stay low for
longer than the line's flight time, so that no word sent before the reset
arrives after it and is taken for a new one.

A reset of one end alone leaves the line out of step. The end that was not
reset sees acknowledges outside its window, counts them as faults and keeps
replaying words that the reset end refuses. Later words from the reset end
can be delivered in place of lost ones when the sequence numbers happen to
meet. The link is usable again only after the other end is reset too, and
the rising fault count tells the hub that this is needed.

A reset of the crypto engine alone stops ``crypto_phase``, so no transfer
can complete with it. The word on ``cry_data`` is held, the receive buffer
fills, and further data words are dropped and replayed later by the far end.
No word is lost at the link controller. This relies on the crypto engine
holding ``in_ready`` low while in reset, because the phase register may
change once when the reset is asserted.

Protocol models
---------------

The replay and ordering rules were model-checked with Rumur before the RTL
was written. ``make model`` runs both models and, for each rule that had to
be decided, an edited copy made by changing one constant with ``sed``. Every
edited copy must fail with its expected error, except the one for the
pending flags, which must pass. The models use 2-bit sequence numbers, a
window of 2 and five words of traffic, which is the smallest size at which
the numbers wrap and a slot is reused. Each word carries its index as a
ghost field, so the receiver checks data and order exactly.

The message model (``tests/cases/model/link_messages.m``) has one data
direction and an acknowledge direction, each a two-place channel that can
lose or corrupt any word, a receiver buffer that can refuse any word, and a
timer that can expire at any time. A message that its receiver does not
expect (an acknowledge outside the window, a data word outside both
windows, a repeat of an undelivered word) is an error. It checks that a slot
is written only after its acknowledge, the data and order of delivered
words, that there is no deadlock, and that from every state all words can
still be delivered and acknowledged.

The pipeline model (``tests/cases/model/link_pipeline.m``) follows the RTL
one clock edge per rule, with the hold register, the issue, data and line
stages, the replay buffer contents, the receive stage, the acknowledge
register and the pending flags of both ends. The far end's own data and the
near end's control words appear as slots taken from the other traffic,
limited by the alternation rule. It has no stalls or bypasses other than the
ones described above. It is cut down in one respect: the receive input
register of both ends is left out. The copy with that register (constant
``INPUT_STAGE``) explored about four million states in ten minutes without
finishing its safety search and without error, against the five-minute
limit. The register only delays words and reads no protocol state. The RTL's
counts ``unacked`` and ``backlog`` are modeled as pointer differences, and
the testbench checks every cycle that they are equal.

Neither model checks the CRC (a corrupted word is always detected),
``TIMEOUT`` as a number, or the status counters.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - message model
     - no error, 59,864 states, 3 s
   * - message model, window 3
     - an ahead word is taken for a repeat
   * - message model, window 4
     - the window looks empty when full, a slot is reused
   * - message model, ``send`` not moved by an acknowledge
     - ``send`` falls behind ``head``
   * - message model, no timer
     - deadlock after the last word is lost
   * - pipeline model
     - no error, 729,505 states, about 4 minutes on two threads
   * - pipeline model, pending clear wins over a new request
     - no error, 195,401 states
   * - pipeline model, ``send`` not moved by an acknowledge
     - ``send`` falls behind ``head``
   * - pipeline model, window 3
     - an ahead word is taken for a repeat

Every failing copy fails within a second.

The runs fixed four rules. The window must not exceed half the sequence
space, 128 for 8-bit numbers, so that ahead and behind can be told apart. A
larger window can reuse a slot before its acknowledge. An acknowledge must
move ``send`` forward when it passes it, or a replay reads a freed slot. The
timer is needed, since a lost last word or a lost NAK is otherwise never
recovered. A request that wins over the clearing of its pending flag is not
needed for correctness (the timer recovers the lost ACK or NAK), but it
avoids a timeout, so the RTL keeps it.

Testbench
---------

``make sim-link_ctrl`` runs ``tests/cases/link_ctrl/tb/tb_link_ctrl.sv`` in
Icarus Verilog at full size and with ``REDUCED_PARAMS``. Two link
controllers are joined by two line models that delay, drop and corrupt
words. Each has a hub source with random data and a crypto engine model on
a half-rate clock that runs 1 ns late in a 10 ns main period and takes words
with random ``in_ready``. Every delivered word is compared with a reference
queue in order, so a lost, repeated, reordered or changed word fails the
run. The testbench sets ``TIMEOUT`` to 150, so that timeouts happen within a
short run. It also checks every cycle that the pointer counts match the
pointers and that no port is active in reset. ``cry_valid`` is exempt up to
the second rising edge after the assertion, and the engine model may still
take the word offered at the assertion, once. A run passes only when it
prints ``PASS``.

.. list-table::
   :header-rows: 1

   * - step
     - checks
   * - access in the first cycle after reset, clean line
     - data and order
   * - lossy line, 2% dropped and 2% corrupted each way, 12,000 cycles
     - data and order, CRC errors and replays reported to the hub
   * - last word of a burst lost (no-timer counterexample)
     - delivered after a timeout
   * - full window, first word lost, acknowledges blocked (window
       counterexamples)
     - 128 words unacknowledged, the far end sends a NAK for words up to 127
       ahead, then data and order
   * - reset of both ends in mid-traffic, then a 95-cycle line (``send``
       counterexample)
     - acknowledges pass replays in progress, data and order
   * - crypto engine reset alone in mid-traffic
     - no word lost or repeated
   * - one end reset alone
     - the far end counts faults, then both ends are reset and traffic
       resumes
   * - parity error injected into a replay buffer slot
     - the word is never delivered, nor any word after it
   * - a third link controller, its line input driven word by word: an
       acknowledge outside the window followed by a kind 00 word in the next
       cycle, four times, and a replay parity error with either of them 1 to 6
       cycles after the NAK that starts the replay
     - a fault count of 8 for the four pairs and of 2 for each parity case
   * - ``crc_errors`` and then ``drops`` brought to their maximum, followed by
       20 more events 30 cycles apart (the full-size counters are preset to 15
       below it)
     - the maximum is reported, and no status message follows it
   * - with a full window being replayed: word s, a word with a bad CRC, word
       s+1, then word s+3 after 0 to 8 idle cycles
     - exactly one NAK, numbered s+2, each time
   * - ``rst_n`` asserted 3 ns after a rising edge while ``cry_valid`` is high
       and words arrive from the line and the hub
     - ``cry_valid`` and ``cry_data`` of every link controller change only at
       rising edges of ``clk`` (checked for the whole run), and ``cry_valid``
       is low after the second edge

.. list-table::
   :header-rows: 1

   * - configuration
     - words sent (near, far)
     - dropped, corrupted
     - far-end NAKs
     - acknowledges passing a replay
     - time
   * - full size, seed 1
     - 8,315, 8,357
     - 532, 344
     - 242
     - 2
     - 37 s
   * - reduced, seed 2
     - 8,394, 8,220
     - 430, 355
     - 228
     - 4
     - 23 s

``make sim-link_ctrl-bad`` builds the same testbench with ``BAD_WORD``
defined, which flips one bit of the reference copy of the 100th word. It
must fail, and it does (word 100 reported with its bit 0 changed). Two RTL
edits were also simulated once, outside the make targets, and both were
caught: reloading the crypto port on the strobe edge instead of the edge
after it (data errors from the second word on), and removing the move of
``send`` by a passing acknowledge (pointer order errors).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - configuration
     - cells after ORFS synthesis, asap7
     - SRAM macros
   * - full size
     - 7,429
     - 2
   * - reduced
     - 1,816
     - 1

Both counts include the macros. The full-size count is about half of the
14,000 cells estimated for this partition. Timing was looked at only on the
unplaced synthesis netlist at the slow corner, without buffering or sizing.
The worst path there runs from the acknowledge registers through the window
compare and the count update, about 1.07 ns. Placement, repair and the clock
period are left to the hardening flow.
