Crypto engine
=============

The crypto engine encrypts payload words in counter mode with the Speck
block cipher. Keys are held in a key SRAM and per-context counters in a
context SRAM. A link controller sends commands and data words on the input
port, and the engine returns one result word per data word to the hub on
the output port, in the order the data words were accepted. The engine runs
on the half-rate clock and knows nothing of the main clock. Both ports are
valid/ready handshakes that transfer at a rising edge of ``clk`` with valid
and ready both high. A result stays on ``out_valid`` and ``out_data`` until
it is taken or the engine is reset.

The cipher is Speck, as defined in "The SIMON and SPECK Families of
Lightweight Block Ciphers" (Beaulieu et al., 2013), in the section on Speck.
Speck64/96 (32-bit words, three key words, 26 rounds) is used at full size
and Speck32/64 (16-bit words, four key words, 22 rounds) in the reduced
configuration.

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
     - width of command, data and result words
   * - ``WORD_W``
     - 32
     - 16
     - Speck word width (16, 24 or 32)
   * - ``KEY_WORDS``
     - 3
     - 4
     - Speck key words (3 or 4, and 4 with 16-bit words)
   * - ``STAGES``
     - 13
     - 2
     - register stages in the round pipeline
   * - ``ROUNDS_PER_STAGE``
     - 2
     - 1
     - rounds computed between two stage registers
   * - ``CTR_W``
     - 28
     - 24
     - counter width, at most 28

``WORD_W`` and ``KEY_WORDS`` select the Speck variant, and with it the round
count and rotations. ``STAGES * ROUNDS_PER_STAGE`` must divide the round
count. When it is smaller than the round count, a block passes through the
pipeline several times (11 passes in the reduced configuration). ``DATA_W`` must lie between
``WORD_W`` and ``2 * WORD_W``, and ``CTR_W + 8`` must not exceed
``2 * WORD_W``. The reduced values are kept in the ``REDUCED_PARAMS`` line of
the partition's ``params.mk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - half-rate clock
   * - ``rst_n``
     - in
     - 1
     - reset, asserted low, asynchronous
   * - ``in_valid``, ``in_data``, ``in_ready``
     - in, in, out
     - 1, ``DATA_W``, 1
     - commands and data words from a link controller
   * - ``out_valid``, ``out_data``, ``out_ready``
     - out, out, in
     - 1, ``DATA_W``, 1
     - results to the hub
   * - ``phase``
     - out
     - 1
     - toggles at every rising edge of ``clk`` once out of reset

Every output comes from registers through a few gates,
and every input except ``rst_n`` goes straight to a register or to a
two-entry buffer. ``in_ready`` does not depend on ``in_valid``, and
``out_valid`` does not depend on ``out_ready``.

Commands
--------

The input stream is a sequence of commands. Each starts with a header word
and is followed by its payload words. The opcode sits in the two top bits
of the header. Header bits not listed below are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - header bits 13:8
     - header bits 7:0
     - payload words
   * - 0
     - ``NOP``
     - ignored
     - ignored
     - none
   * - 1
     - ``KEY``
     - key index
     - ignored
     - ``KEY_WORDS``
   * - 2
     - ``CONTEXT``
     - key index
     - context
     - 1
   * - 3
     - ``DATA``
     - word count minus one
     - context
     - 1 to 64

``KEY`` writes a key into the key SRAM at the key index (0 to 63). Its
payload words carry the key words k0, l0, l1 (and l2 with four key words) in
that order, each in its low ``WORD_W`` bits. In the paper's notation the key
is written from its last word down to k0, so the Speck64/96 test key
13121110 0b0a0908 03020100 is sent with 03020100 first.

``CONTEXT`` binds a context (0 to 255) to a key index and sets its counter.
The counter is taken from the low ``min(CTR_W, DATA_W)`` bits of the payload
word, and any higher counter bits are cleared. Other bits of ``KEY`` and
``CONTEXT`` payload words are ignored.

``DATA`` encrypts the words that follow it with the context's key and
counter. Data word n of a context with counter c gives

.. code-block:: text

   block  = zero-extended {context[7:0], (c + n) mod 2**CTR_W}, 2*WORD_W bits
   x, y   = block[2*WORD_W-1:WORD_W], block[WORD_W-1:0]
   result = data ^ low DATA_W bits of {x', y'} = Speck(key, x, y)

and the stored counter of the context advances by one for every word. A
``DATA`` command always uses the key and counter stored when it starts, so a
``KEY`` or ``CONTEXT`` command takes effect from the next ``DATA`` command
on, whatever is still in flight. A context that was never set up after
power-up holds an unknown key index and counter.

Commands give no result, so the output stream holds only data results.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - address
     - entry
   * - key SRAM
     - ``fakeram7_256x32``
     - key index, word (0 to ``KEY_WORDS - 1``)
     - key word in bits ``WORD_W-1:0``
   * - context SRAM
     - ``fakeram7_256x34``
     - context
     - key index in bits 33:28, counter in bits ``CTR_W-1:0``

The key SRAM holds 64 keys in four words each, of which the last is unused
with three key words. The context SRAM holds 256 contexts. Neither macro is
reset, and both keep their contents through a reset of the engine.

Operation
---------

A two-entry buffer sits behind each port, so that ``in_ready`` and
``out_valid`` come from registers and a word can still pass every cycle. Its
write and read pointers are Gray-coded, so a push or a pop changes exactly
one register and one that changes near an edge is taken whole or not at all.

A ``DATA`` header for the context that is already selected starts streaming
at once. Any other ``DATA`` header reads the context SRAM, which takes two
cycles. If the context uses the key whose round keys are loaded, streaming
starts then. Otherwise the engine waits until the round pipeline is empty,
reads the key words (``KEY_WORDS + 1`` cycles) and expands the round keys,
one per cycle (26 cycles at full size). The round keys are held in registers
and shared by every block in flight, which is why they change only on an
empty pipeline. A ``KEY`` command for the loaded key index, and any ``CONTEXT``
command, make the next ``DATA`` header read the context again.

Each data word entering the pipeline writes its context's next counter back
to the context SRAM in the same cycle, so the stored counter is always one
past the last counter that entered the pipeline.

The round pipeline holds ``STAGES`` stages. A stage register holds the
block, the data word and, when blocks recirculate, the pass number. A new
word enters stage 0 only in a cycle when no block is coming round for
another pass, so the throughput is one word per clock at full size and one
word per 11 clocks in the reduced configuration. The whole pipeline stalls
while the output buffer is full. The shortest time from an input transfer of
a data word to the output transfer of its result is ``STAGES * passes + 2``
clocks (15 at full size, 24 reduced).

Reset
-----

``rst_n`` clears two synchronizer registers asynchronously, and their output
resets every control register of the engine. Assertion therefore takes
effect at once, and ``in_ready`` falls with it. ``out_valid``, ``out_data``
and ``phase`` have no clear, so they change only at rising edges of ``clk``:
``out_valid`` is low from the first or second rising edge after ``rst_n``
falls, and ``phase`` from the first. While the clock is stopped in reset, as
in the test tops, they hold their values. At power-up they are unknown until
the first rising edge of ``clk``. Release takes effect at the second rising
edge of ``clk`` after ``rst_n`` rises. ``phase`` first toggles at the third
rising edge after ``rst_n`` rises. The first input transfer can complete at
the fourth, because a main-clock partition sees no toggle ahead of the third
edge and can't count a transfer there.

A reset alone has the following effect on work in flight:

* Words in the input buffer, in the round pipeline and in the output buffer
  are discarded, and no result is given for them, except that a result
  offered at the assertion may still be taken, whole and once.
* A command that was being received is abandoned. The next word after reset
  is taken as a header.
* Both SRAMs keep their contents. A ``KEY`` or ``CONTEXT`` command cut by the
  reset may leave its entry partly written, so it must be sent again. A write
  issued in the cycle in which the reset asserts may be lost.
* The stored counter of a context is never behind the counter of a result
  that left the engine, because it is written when the word enters the
  pipeline. Counters of discarded words in the pipeline are skipped, and
  words still in the input buffer had not advanced it.
* The selected context and the loaded round keys are forgotten, so the first
  ``DATA`` command reads its context and expands its key again.

Phase output
------------

``phase`` comes from a register that is inverted at every rising edge of
``clk`` while the engine runs and cleared at every rising edge in reset, so
it changes only at rising edges of ``clk``. A main-clock partition that
registers ``phase`` finds the coincident edges from it, as described in Test
blocks, section Handshakes between the two clocks. While the engine is in
reset, ``phase`` does not toggle, so no transfer with the engine can
complete after the edge at which ``in_ready`` is seen low.

Timing
------

Every path inside the engine is a single-cycle path on ``clk``, and no
multicycle or false path is declared inside it. ``rst_n`` reaches only the
asynchronous clear of the two synchronizer registers.

The longest paths run through the chained rounds of a stage, each a
``WORD_W``-bit addition followed by exclusive ORs. The additions are written
as Kogge-Stone adders, because the next round's addition needs every sum bit
of the previous one. A register-to-register path through two such rounds
alone, mapped by Yosys and ABC and timed by OpenSTA without wires or fanout,
took 1.29 ns with RVT cells at the slow corner and met 1.2 ns with LVT cells.
Three rounds took 1.7 ns with RVT cells. This is why two rounds per stage
are used at full size with a period of 1.2 to 1.8 ns.

Size
----

At full size the pipeline holds 13 stages of 129 register bits (two words,
one data word and a valid bit), and the round keys take 26 words of 32 bits.
The quick figures below come from Yosys alone and leave out buffering, the
clock tree and repair, so the placed count will be higher.

.. list-table::
   :header-rows: 1

   * - run
     - full size
     - reduced
   * - ``synth -top crypto_engine``, generic cells
     - 11,891
     - 2,004
   * - same, then ``dfflibmap`` and ``abc`` to asap7 RVT slow-corner cells
     - 17,440
     - 3,561

The reduced configuration is above the 2,000 cells planned for it. Its
round keys alone take 352 flip-flops, each with a load enable that becomes a
separate gate on asap7, which has no flip-flop with an enable.

Verification
------------

The testbench ``crypto_engine_tb`` runs in Icarus Verilog with the SRAM
models of the test cases. Its reference model is written apart from the RTL
and is first checked against the Speck64/96, Speck64/128 or Speck32/64 test
vector of the paper's appendix on Speck test vectors.
``make sim-crypto_engine`` runs it at full size and in the reduced
configuration and fails on any error, on a time-out or when the log lacks
the pass line. ``make sim-crypto_engine-bad`` runs it on the RTL
built with ``CRYPTO_ENGINE_FAULT``, which inverts bit 0 of every result, and
must fail. ``make sim-crypto_engine-bad-caught`` passes only when that run
fails with a data mismatch.

The testbench checks the following:

* every result against the model, with six contexts on five keys, two
  contexts sharing a key, a counter that wraps at full size, a key replaced
  while its context is selected and a context rewritten while selected
* random gaps on ``in_valid`` and random or long backpressure on
  ``out_ready``, and that a result is held steady until it is taken
* ``in_ready`` low at every edge in reset, ``phase`` low from the first
  edge after the assertion and ``out_valid`` from the second, at most one
  result taken in reset, and ``phase`` toggling at every edge once it has
  started
* four resets with ``rst_n`` changing between clock edges: one with the
  input buffer, the pipeline and the output buffer all full, one inside a
  ``KEY`` command, one during round-key expansion and one with no traffic
* after each reset, that no result for discarded work appears, that each
  stored counter lies between the last result delivered and the last word
  sent, and that a word held valid across the release is taken at the third
  edge, the first at which ``in_ready`` is high
* a fifth reset asserted between clock edges while a result is offered and
  an input word is offered with ``in_ready`` high, ``in_valid`` held to the
  next edge and ``out_ready`` raised at the assertion, after which the
  offered result must be taken at the next edge, once, and ``in_ready``,
  ``out_valid`` and ``phase`` must be low from the second edge, and for the
  whole run that ``out_valid``, ``out_data`` and ``phase`` change only at
  rising edges of ``clk``, and ``in_ready`` too except when it falls with
  ``rst_n``

.. list-table::
   :header-rows: 1

   * - run
     - results checked
     - outcome
   * - full size
     - 2,659
     - pass, 6 s
   * - reduced configuration
     - 2,830
     - pass, 2 s
   * - reduced configuration with ``CRYPTO_ENGINE_FAULT``
     - 2,830
     - every result mismatched, fails as required

The RTL was also linted with ``verilator --lint-only -Wall``, which reports
only unused upper bits of the SRAM read data in the reduced configuration.
Neither a gate-level simulation nor a formal check has been run on the
engine, and beyond the estimate under Timing its timing comes only from the
hardened runs.
