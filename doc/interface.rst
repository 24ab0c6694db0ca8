Petrel-CPG interface
====================

This page states what you see at the ports of ``cpg_top`` and ``cpg_tile`` and in the
registers behind them. It is written so that a testbench can be built from it alone.
Wherever two requests can meet on one address or resource, the outcome is given, or the
page says that the order is free.

Conventions
-----------

Edges are rising edges of ``clk_sample`` unless a port is on ``clk_fabric``. "After edge
n" means the value that a register holds between edge n and edge n+1. Bit 0 is the least
significant bit. Signed values are two's complement. ``PAIRS_PER_TILE`` (P) is set once in
``rtl/cpg_config.vh``, and there are four tiles, so ``PAIRS`` = 4P pairs. Pair ``n`` is
local pair ``n mod P`` of tile ``n / P``. Every field given as "reserved" is written as 0
and reads as 0. A register whose reset value is not given resets to 0.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_sample``
     - in
     - 1
     -
     - sample clock, 150 MHz
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - sample-domain reset, active low
   * - ``clk_fabric``
     - in
     - 1
     -
     - host-link clock, 100 MHz, asynchronous to ``clk_sample``
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric-domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - fabric
     - incoming packet word
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - fabric
     - AXI4-Stream valid, last word of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - fabric
     - AXI4-Stream ready
   * - ``m_axis_tdata``
     - out
     - 32
     - fabric
     - outgoing packet word
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - fabric
     - valid, last word
   * - ``m_axis_tready``
     - in
     - 1
     - fabric
     - ready from the host
   * - ``epoch_pulse``
     - in
     - 1
     - sample
     - epoch marker, synchronous to ``clk_sample``
   * - ``dac_data``
     - out
     - 64
     - sample
     - ``{rover Q, rover I, base Q, base I}``, 16 bits each, base I in bits 15:0
   * - ``dac_valid``
     - out
     - 1
     - sample
     - ``dac_data`` is a sample
   * - ``dac_enable``
     - in
     - 1
     - sample
     - the DAC interface takes samples
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - per chain
     - chain ``c`` in and out; ``scan_out`` is 0 in the RTL

Chains 0 to 6 are the top's ``clk_sample`` chains, chain 7 the top's ``clk_fabric`` chain,
and chains ``8+8t`` to ``15+8t`` are the chains of tile ``t``.

Resets
------

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer of its own domain. Each reset pin also feeds a two-stage synchronizer in the
other domain, whose output is the *peer-reset flag* there. The flag is a synchronous
clear, so the running domain changes state only on its own clock edges.

.. list-table::
   :header-rows: 1

   * - event
     - sample domain
     - fabric domain
   * - ``rst_sample_n`` low
     - every register at its reset value, ``dac_valid`` 0, no pair runs
     - peer flag set within 3 ``clk_fabric`` edges. ``s_axis``: the rest of a cut packet is
       accepted (``s_axis_tready`` 1) and discarded up to its ``tlast``, then
       ``s_axis_tready`` is 0 until the flag clears. ``m_axis``: a packet cut in mid-way is
       ended by one trailer word ``0xE0D0_0002`` with ``tlast`` after the word on the bus
       (if that word was not already the last). Both FIFO sides are emptied.
   * - ``rst_fabric_n`` low
     - peer flag set within 3 ``clk_sample`` edges. The generator, the epoch path, the
       DAC port and all counters run on. The decoder drops the packet that it has open, with
       no effect, and the outgoing source drops the packet that it is writing. Truth records
       of strobes while the flag is set are dropped and counted (``truth_dropped``). The
       record being written when the flag sets is dropped and not counted. Both FIFO sides
       are emptied.
     - every register at its reset value, ``s_axis_tready`` 0, ``m_axis_tvalid`` 0
   * - flag clears
     - the decoder starts at a packet boundary, and the next record is sent whole
     - ``s_axis_tready`` rises when the FIFO can take a word

The running side reads or writes its FIFO only while its peer flag is clear. The
pointer synchronizers have three stages and the reset synchronizers two, so the flag
reaches the running side no later than a pointer that the reset has cleared.

Host input packets
------------------

A packet is a run of 32-bit words on ``s_axis`` ending with ``tlast``. Word 0 is the
header.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - ``0xC``
   * - 27:24
     - opcode
   * - 23:12
     - address
   * - 11:0
     - length, the number of words after the header

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - address
     - length
     - effect
   * - 1
     - ``WRITE_REG``
     - register
     - 1
     - register takes the word at ``tlast``
   * - 2
     - ``WRITE_GEO``
     - bit 8 bank, bits 7:0 first word
     - 2N, N >= 1, first + N <= 256
     - 64-bit words, low half first, written to the bank's SRAM as they arrive
   * - 3
     - ``WRITE_DIFF``
     - bits 7:0 first word
     - 2N, N >= 1, first + N <= 256
     - the same into the differential-state table; bit 7 of each address is its bank
   * - 4
     - ``WRITE_SLIP``
     - 0
     - 2N, 1 <= N <= 128
     - N slip events appended to the slip queue at ``tlast``
   * - 5
     - ``WRITE_NAV``
     - bits 8:0 first navigation word
     - N >= 1, first + N <= 512
     - 32-bit words written to the navigation store as they arrive
   * - 6
     - ``PAIR_CONFIG``
     - bits 4:0 pair
     - 6
     - three 64-bit configuration words (A, B, C), low half first, sent at ``tlast``
   * - 7
     - ``COMMIT``
     - bit 0 bank
     - 0
     - bank committed at ``tlast``
   * - 8
     - ``READ_STATUS``
     - 0
     - 0
     - a status packet is sent
   * - 10
     - ``MEM_TEST``
     - 0
     - 0
     - the memory self-test runs and a result packet is sent (see Memory self-test)

A packet is in error, and is dropped up to its ``tlast`` with no effect but the SRAM words
already written, when any of these holds:

.. list-table::
   :header-rows: 1

   * - code
     - error
   * - 1
     - bits 31:28 are not ``0xC``, or the opcode is not listed
   * - 2
     - the length is not allowed for the opcode, or ``tlast`` comes before or after word
       ``length``
   * - 3
     - the address is not allowed (a register that does not exist, a pair >= ``PAIRS``,
       a range past the end, a nonzero reserved address)
   * - 4
     - ``WRITE_GEO`` or ``WRITE_DIFF`` to a bank that is committed (for ``WRITE_DIFF``,
       the bank of the first word), or ``COMMIT`` of a committed bank
   * - 5
     - ``WRITE_SLIP`` with more events than the queue has room for
   * - 6
     - ``MEM_TEST`` while the admission rule of the memory self-test does not hold

Opcode 9 is not listed. Codes 1, 3, 4, 5 and 6 are found at the header, so no word of such
a packet is written. Where several codes apply at the header, the lowest is sent, and a
packet in error at its header keeps that code whatever its ``tlast`` does. A length error
found later, at a word with an early ``tlast`` or at word ``length`` without one, leaves
the SRAM words written before that word. That word is not written, nor a 64-bit word that
it would complete. Every error is counted (``packet_errors``, and code 4 also in
``bank_rejects``) and answered with an error packet. Packets are taken strictly in order,
and each takes effect in full before the next header is read.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0
     - ``scale``
     - 2:0
     - 0
     - right shift of the combined sum before rounding; bits 31:3 must be 0 (else code 3)

Host output packets
-------------------

Packets on ``m_axis`` never interleave. Word 0 is a header ``{0xD, type, 12'h000,
length}``, where length is the number of words after the header.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - length
     - words after the header
   * - 1
     - truth record
     - 4 ``PAIRS`` + 3
     - epoch number; record status; four words for each pair in order 0 to
       ``PAIRS``-1; trailer
   * - 2
     - status
     - 10
     - the status words below
   * - 3
     - error
     - 2
     - error code (bits 7:0); the header of the dropped packet
   * - 4
     - memory test result
     - 8
     - summary; test cycles; one word for each memory 0 to 5 (see Memory self-test)

The record status word has exactly one of these bits set: bit 0 ``applied`` (the epoch
loaded new parameters), bit 1 the slot header did not match the epoch, bit 2 the bank was
not committed, bit 3 the preload was not complete for any other reason. The trailer is
``0xE0D0_0000`` for a whole record, ``0xE0D0_0001`` when the next strobe came first (its
pair words stop where it was, and the trailer is the last word), and ``0xE0D0_0002`` when
a sample-domain reset cut the packet. A record cut by the next strobe still sends its
epoch number and record status. A record is sent for every strobe, except while the fabric
domain is in reset and when the outgoing link has not taken the record's header by the
next strobe. The header is taken when it enters the outgoing path to ``m_axis``, which it
cannot do while that path is full or a status or error packet is passing through it. A
record cut by the next strobe, and one not sent because its header was not taken, count in
``truth_incomplete``.

The epoch number word is the number of the epoch that the strobe starts. The four words
of a pair are:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - base phase bits 31:0
   * - 1
     - bits 15:0 base phase bits 47:32, bits 31:16 rover offset bits 47:32
   * - 2
     - rover offset bits 31:0
   * - 3
     - bit 31 enabled (before the strobe), bit 30 applied (the strobe loaded this pair),
       bit 29 ramp running, bit 28 late start, bits 27:20 slip count, bits 19:0 ambiguity
       (signed, half cycles)

Status words, each a 16-bit count in bits 15:0 that wraps, except where noted:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - epoch number (32 bits)
   * - 1
     - bit 0 bank 0 in use, bit 1 bank 1 in use, bits 11:4 slip events appended and not
       yet sent or dropped, the one that the scheduler holds included (0 to 128)
   * - 2
     - ``packet_errors``
   * - 3
     - ``bank_rejects``
   * - 4
     - ``epochs_not_applied``
   * - 5
     - ``slips_late``: events sent in their own epoch or later
   * - 6
     - ``slips_dropped``: events for a disabled pair
   * - 7
     - ``truth_dropped``
   * - 8
     - ``truth_incomplete``
   * - 9
     - ``preload_cycles``: parameter-bus cycles from the first to the last word of the
       last complete preload, both counted

Epochs
------

The epoch number is 32 bits, reset to ``0xFFFF_FFFF``, and counts up at each strobe, so
the first strobe starts epoch 0. Edge 0 is the first edge that samples ``epoch_pulse``
high after an edge that sampled it low; a pulse held high for several cycles is one epoch.
The strobe then passes a top input register (edge 0), a top repeater register (edge 1),
the tile port register (edge 2) and a strobe register in each pair (edge 3), and every
enabled pair loads its parameter registers on edge 4, the *load edge*. ``epoch_load``
travels with the strobe and is sampled at edge 1: it is 1 when the preload for the new
epoch is complete. The epoch number changes at edge 1.

Epoch pulses must be at least 1024 sample cycles apart for every preload to complete. A
closer pulse is still an epoch and loads only if its preload is complete. On every load
edge, loaded or not, each pair captures its truth fields, and each tile clears its
epoch-relative sample counter. The captured values are those that the registers held
before the load edge, which is the last sample of the ending epoch.

Geometry banks and preload
--------------------------

Epoch ``e`` uses bank ``e[2]`` and slot ``e[1:0]``. A slot is 64 words of the bank's SRAM
starting at ``64 * slot``. Word 0 is the header, whose bits 31:0 hold ``e``. Pair ``n``
has words ``1 + 3n`` to ``3 + 3n``. The differential word of pair ``n`` for epoch ``e`` is
at ``{e[2], e[1:0], n[4:0]}`` in the differential-state table.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - geometry 0
     - 47:0, 55:48, 63:56
     - carrier phase (16 whole cycles, 32 fraction); base gain; rover gain (unsigned)
   * - geometry 1
     - 55:0
     - frequency, signed, 32 bits of 2^-32 cycle per sample over a 24-bit fraction
   * - geometry 2
     - 23:0, 55:24
     - frequency rate (signed, 2^-56 cycle per sample per sample); code rate (unsigned,
       2^-32 chip per sample)
   * - differential
     - 31:0, 63:32
     - differential carrier rate (signed, 2^-32 cycle per sample); differential code
       rate (signed, 2^-32 chip per sample)

After each strobe (and after reset) the feeder preloads epoch ``e`` = epoch number + 1. It
waits until bank ``e[2]`` is committed, reads the slot header, and if it equals ``e``,
sends the four words of every pair in pair order over the parameter bus. When the last
word has left, the preload is complete. At the strobe of ``e``, ``epoch_load`` is 1 only if
it is complete; otherwise no pair loads, every pair integrates on, and the record status
says why. The feeder then starts on the epoch after, so a slot is applied at its own
epoch or never.

A bank is *in use* from its commit until it is released. A bank is released at the strobe
of every epoch ``e`` with ``e[1:0] = 3`` and ``e[2]`` equal to the bank, whether it was
applied or not. A bank committed after its epochs have passed is read at its next turn,
its headers do not match, and it is released after that turn.

Host writes to a bank that is not in use never meet feeder reads of it. The
differential-state table holds both banks, so a host write can meet a feeder read there:
the feeder wins and the host write waits. A ``WRITE_DIFF`` whose first word is in a bank
not in use writes all its words, also those in a bank in use, and a preload that meets
such a write reads either version of the word. A commit takes effect at its ``tlast``; if
the feeder is waiting for that bank, it starts in the next cycle.

Parameter bus
-------------

The top drives one bus to each tile, registered at the top and again at the tile's port.

.. list-table::
   :header-rows: 1

   * - kind
     - word
   * - 0, 1, 2
     - geometry words 0, 1, 2 into the pair's shadow registers
   * - 3
     - differential word into the pair's shadow register
   * - 4
     - slip command A: bit 63 ``now``, bit 62 sign, bits 61:16 increment quotient q,
       bits 15:0 remainder r
   * - 5
     - slip command B: bits 57:32 sample offset, bits 31:16 ramp length - 1, bits 10:0
       amount (signed, half cycles); completes the command
   * - 6
     - configuration A: bits 63:16 initial rover offset, bits 5:2 first navigation word
       of the window
   * - 7
     - configuration B, base code state: bits 63:54 G1, bits 53:44 G2, bits 43:12 chip
       fraction, bits 11:7 code period (0 to 19), bits 6:2 navigation bit (0 to 31)
   * - 8
     - configuration C, rover code state in the same layout as B, and bit 0 enable;
       completes the configuration

The bus carries, by priority: slip commands, then configuration words, then preload
words. A lower client waits, and no word is lost.

Channel pair
------------

Each pair runs on a clock gate that is open while the pair is enabled, in the cycle
before a load edge that enables it, while the bus writes to it or a navigation response
comes to it, and in test mode. A pair disabled by a strobe neither loads nor integrates
on that load edge. A pair enabled by a strobe runs from that load edge, so without a load
its phase and frequency integrate on it.

**Epoch load.** On the load edge with ``epoch_load`` 1, an enabled pair sets its phase,
frequency, rate, gains, code rate, differential carrier rate and differential code rate
from its shadow registers.

**Carrier.** On every edge of an enabled pair, with registers as they were before it:

- ``phase <= phase + sext48(freq[55:24])`` (mod 2^48)
- ``freq <= freq + sext56(rate)`` (mod 2^56)
- ``rover_offset <= rover_offset + sext48(diff_rate) + ramp_increment`` (mod 2^48)

On the load edge, phase and frequency take the shadow values instead, and the rover
offset uses the differential rate from before the edge.

**Tables.** The table address is bits 31:23 of the base phase, and bits 31:23 of
``phase + rover_offset`` for the rover. ``S(a) = round(127 sin(2 pi (a + 0.5) / 512))``,
rounded half away from zero, and ``C(a) = S((a + 128) mod 512)``. I uses C and Q uses S.

**Code.** Each of the base and rover code generators has G1 and G2 (10 bits each, bit 0 is
stage 1, the output is stage 10, bit 9), a 32-bit chip fraction, a code period count (0 to
19) and a 6-bit navigation bit index. The PRN is given by the G2 state, which the host
computes for the configured chip. On every edge, ``fraction <= fraction + rate``; a carry
shifts G1 and G2 once (G1 feedback ``s3 ^ s10``, G2 feedback ``s2 ^ s3 ^ s6 ^ s8 ^ s9 ^
s10``, into stage 1). A shift that leaves G1 at all ones ends a code period, and on the
edge of the shift that ends the twentieth the navigation bit index moves on by one. The
chip is ``G1[9] ^ G2[9]``. The base rate is the code rate, the rover rate ``code_rate +
diff_code_rate`` (mod 2^32), each taken as it was before the edge.

**Navigation bits.** A pair holds a window of two navigation words (64 bits, bit 0 of the
first word is the earliest) and the 4-bit index of the next word of its store. Base and
rover each have a bit index into the window. When both indices are 32 or more and no
configuration waits for its strobe, the window moves on by one word and both indices drop
by 32. The pair asks for the word that the window lacks by its index, with at most one
request open, and takes a response only if its index is the one that it waits for; others
are dropped. The data bit is the window bit at the index, and a bit of a word that has not
arrived reads 0. The two indices must stay less than 32 apart, because the window holds
two words. An index at 63 that steps while the other is below 32 wraps to 0, so a
differential code rate that takes them farther apart is not supported.

**Products.** ``product = amplitude * gain``, negated when chip and data bit differ,
16 bits signed, for base I, base Q, rover I and rover Q. The chip, data bit and gain are
those that belong to the same sample as the table address.

**Configuration.** Words A, B and C are held in the pair. When word C arrives the window is
emptied and refilled from the first word that A names, and the pair's data bits come from
the new window from then on. From the first strobe whose load edge comes after word C and
both words of the new window have arrived, the pair is enabled or disabled as bit 0 of C
says. A pair that is enabled by that strobe also
takes its rover offset, G2 start, code states and navigation indices from A, B and C, and
sets its ambiguity, slip count, ramp and slip slot to zero. A pair disabled by a strobe
holds all its state.

A configuration that still waits when word A of the next ``PAIR_CONFIG`` to its pair
arrives is never applied.

**Partial sums.** The sum at edge n includes pair p when p was enabled after edge n - 1
and after edge n - 5, so no stale product of a re-enabled pair is summed. A disabled pair
adds exactly zero.

Slips
-----

A slip event is two words in the slip queue:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - 31:26, 25:0
     - start epoch mod 64; sample offset within that epoch
   * - 1
     - 31:27, 26:16, 15:0
     - pair; amount in half cycles (signed, -1024 to 1023, 0 not allowed); ramp length - 1

The scheduler takes the event at the head of the queue and decides when it sends the
command, after the divide and after the pair's slot is free. It makes no decision in the
first eight cycles after the epoch number changes, so that it sees each pair's enable as
the strobe left it. With ``d = (epoch - (E + 1)) mod 64`` and ``E`` the current epoch
number, ``d = 0`` sends it with ``now = 0`` (arm at the next strobe), ``d = 63`` sends it
with ``now = 1`` and ``d`` in 32 to 62 sends it with ``now = 1`` and offset 0; both of
these count in ``slips_late``. ``d`` in 1 to 31 waits, whatever the pair's enable. Once
``d`` is 0 or late, an event for a pair that is not enabled is dropped and counted in
``slips_dropped``. Before sending, it waits until the pair's slot is free. It divides
``|amount| * 2^31`` by the ramp length ``L`` (radix 4, about 24 cycles), giving ``q`` and
``r``.

A pair has one slot and one ramp. On a load edge that enables or reconfigures a pair, the
clearing of its slot wins over a slip word that arrives on the same edge. A command with
``now = 0`` waits in the slot for the next load edge (one that arrives on a load edge is
armed by it), and one with ``now = 1`` is armed at once. An armed command starts when the
ramp is idle and the epoch-relative sample counter is at or past its offset, or at once
when a strobe passes while it is armed (on the load edge itself if no ramp runs). When it
starts it leaves the slot, the ambiguity moves by the amount, and the slip count goes up
by one. On ramp sample ``i`` (0 to ``L``-1), ``ramp_increment = sign * (q + (i < r))``, so
the ramp adds ``amount * 2^31`` in total. A ramp is never cut short. An armed command that
would start but for a running ramp sets the pair's late flag, also one that arrived after
its programmed sample. The next truth capture reports and clears the flag. The tile
reports each pair's slot as free (``slip_free``) two edges after it empties.

The sample counter is 32 bits, reads 0 after the load edge, and counts every edge. A ramp
with offset ``o`` adds its first increment on the edge after the counter reads ``o``.

Tile ports
----------

Every input is registered at the port and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_sample``, ``rst_sample_n``
     - in
     - 1
     - clock; reset from the top's synchronizer
   * - ``epoch_strobe``, ``epoch_load``
     - in
     - 1
     - strobe (one cycle), and whether it loads
   * - ``par_valid``, ``par_pair``, ``par_kind``, ``par_data``
     - in
     - 1, 3, 4, 64
     - parameter bus
   * - ``psum_base_i``, ``psum_base_q``, ``psum_rover_i``, ``psum_rover_q``
     - out
     - 19 each
     - partial sums of the tile
   * - ``truth_pair``, ``truth_word``
     - in
     - 3, 1
     - truth select: word 0 is ``{rover_offset[47:32], phase[47:0]}``, word 1
       ``{rover_offset[31:0], flags, slip count, ambiguity}`` as in pair word 3
   * - ``truth_data``
     - out
     - 64
     - the selected word, after the edge that follows the edge capturing the select
   * - ``nav_req_valid``, ``nav_req_pair``, ``nav_req_word``
     - out
     - 1, 3, 4
     - one cycle for each navigation word that a pair asks for
   * - ``nav_rsp_valid``, ``nav_rsp_pair``, ``nav_rsp_word``, ``nav_rsp_data``
     - in
     - 1, 3, 4, 32
     - the word and its index
   * - ``slip_free``
     - out
     - P
     - the pair's slip slot is empty
   * - ``pair_enabled``
     - out
     - P
     - the pair is enabled (as its last strobe left it)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 8, 8
     - scan

A pair has at most one navigation request open. Among pairs that ask in the same cycle, the
lowest local pair goes first.

Navigation store
----------------

Pair ``n`` owns navigation words ``16n`` to ``16n + 15`` of the 512-word store, words
0 to 7 of each pair in buffer A and words 8 to 15 in buffer B, at SRAM address
``{n[4:0], word[2:0]}``. The top holds one request for each pair, a newer one replacing
an older, and serves them lowest pair number first, one read a cycle, with the word's
index in the response. Host writes meet fetcher reads only when they name
the same buffer in the same cycle: the fetcher wins, and the host write waits. A word that
the host writes while the pair may still read it is taken in either version.

Sample output
-------------

From the phase register to ``dac_data`` there are eleven edges: the value of a pair's
phase after edge n reaches ``dac_data`` after edge n + 11. The stages are the table
address (including the rover phase), the table output, two product stages, the tile sum,
the tile port, the top capture, the combined sum, scale and rounding, the transport
register and the output register.

The combined sum of each of the four outputs is the 21-bit signed sum of the four tiles'
partial sums. It is divided by ``2^scale``, rounded half to even, and saturated to
-32768 to 32767.

``dac_enable`` is captured at edge n and ``dac_valid`` follows it after edge n + 1.
``dac_valid`` is 0 while ``rst_sample_n`` is asserted. The stages from the top capture on
have no reset, so ``dac_data`` reads 0 from the fifth edge after ``rst_sample_n`` falls.
``dac_data`` changes every cycle whether ``dac_valid`` is 1 or not.

Memory self-test
----------------

``MEM_TEST`` writes and reads all six SRAMs through their BIST ports at the speed of
``clk_sample`` and answers with one result packet of type 4. The six memories are
numbered as follows. A 32-bit memory takes bits 31:0 of every pattern below.

.. list-table::
   :header-rows: 1

   * - memory
     - instance
     - words x bits
   * - 0
     - ``u_geo_queue_a``
     - 256 x 64
   * - 1
     - ``u_geo_queue_b``
     - 256 x 64
   * - 2
     - ``u_diff_table``
     - 256 x 64
   * - 3
     - ``u_slip_queue``
     - 256 x 32
   * - 4
     - ``u_nav_buffer_a``
     - 256 x 32
   * - 5
     - ``u_nav_buffer_b``
     - 256 x 32

Admission
~~~~~~~~~

The decoder checks the header in the cycle after it takes it. ``MEM_TEST`` is taken only
when all of these hold in that cycle, and otherwise it is dropped with code 6:

* every pair reads disabled (the ``enabled`` bit of its truth word would be 0);
* no configuration is pending. A configuration is pending from the cycle its
  ``PAIR_CONFIG`` header is taken until the load edge of the first strobe whose edge 0
  comes after its configuration C word has left the parameter arbiter;
* neither geometry bank is in use (committed and not yet released);
* the slip queue is empty and the slip scheduler holds no command;
* the parameter bus holds no word, at the arbiter or in the top's repeaters;
* the navigation fetcher holds no request and has no read in flight.

While the test runs, the navigation fetcher serves no request. A pair whose window asks
for words during the test gets them after the test ends, so that no functional port of a
macro is enabled while ``A_BIST_EN`` is high or changes.

A header checked within four cycles after a load edge can see the pairs' enables of
either side of that edge; the order is then free. While the test runs, the decoder takes
no further header, so every packet after ``MEM_TEST`` takes effect after the result.
``s_axis_tready`` stays high until the receive FIFO is full.

Algorithm
~~~~~~~~~

The test runs the same operation on all six memories in every cycle. A pass is a run of
elements over the 256 addresses, in increasing address order (up) or decreasing order
(down). Each element does its operations at one address in consecutive cycles before it
moves to the next address. ``D(a)`` is the background word of address ``a`` and ``~D(a)``
its inverse.

.. list-table::
   :header-rows: 1

   * - background
     - element
     - order
     - operations
   * - 0, 1
     - 0
     - up
     - write ``D``
   * - 0, 1
     - 1
     - up
     - read ``D``, write ``~D``
   * - 0, 1
     - 2
     - up
     - read ``~D``, write ``D``
   * - 0, 1
     - 3
     - down
     - read ``D``, write ``~D``
   * - 0, 1
     - 4
     - down
     - read ``~D``, write ``D``
   * - 0, 1
     - 5
     - up
     - read ``D``
   * - 2
     - 0
     - up
     - write ``~D`` through mask ``M(a)``, read ``D ^ M``
   * - 2
     - 1
     - down
     - read ``D ^ M``

Background 0 is solid, ``D(a) = 0``. Background 1 is a checkerboard: every bit of word
``a`` equals ``a[0] ^ a[1]``. Background 2 is the bit-mask pass and starts from the
checkerboard that background 1 leaves, so its ``D`` is background 1's. Its mask is
``M(a) = 0x5555_5555_5555_5555`` for even ``a`` and ``0xAAAA_AAAA_AAAA_AAAA`` for odd
``a``. A mask bit of 1 lets its data bit be written, and every other write takes all bits.
Background 0 runs first, then 1, then 2.

The macros' data sheets give two column-address bits and six row-address bits for a
word address of eight bits, with a column mapping that assumes 32 columns for each data
bit. Those figures fit neither the 256 x 64 nor the 256 x 32 macro, so the test uses no
bit scrambling from them. The checkerboard rests only on the figures that agree: two words
share each row (column multiplexing of 2), selected by address bit 0, and the rows follow
address bits 7:1, with every row address inverted, which keeps neighbouring rows
neighbours. Address bit 0 therefore alternates the value between the two words of one bit
pair, and bit 1 between neighbouring rows. The two mirrored halves of the array meet in
one column where two equal values stand side by side.

Every operation is 256 x 10 per March background and 256 x 3 for the mask pass, 5,888
in all. The test takes ``mem_test_cycles`` = 5,904 cycles of ``clk_sample``, which the
result packet reports: 4 cycles that raise ``A_BIST_EN`` with no operation before and
after it reaches the macros, 5,888 operation cycles, 6 cycles that bring the last read to
the result registers, 4 cycles that lower ``A_BIST_EN`` in the same way, and 2 cycles
that close the result. That is 39.4 us at 150 MHz and 33.7 us at 175 MHz.

The passes detect stuck-at faults, transition faults, address-decoder faults and
coupling faults between any two cells of the same memory (state, idempotent and inversion
coupling, as March C- does in address order). The checkerboard adds the case of every
cell between neighbours of the other value under the layout assumption above, and the
mask pass detects a mask bit that fails to hold its data bit. The test claims nothing on
retention, on faults linked to more than two cells, or on the functional ports' paths
outside the macros.

Result packet
~~~~~~~~~~~~~

The header is ``0xD400_0008``. A read fails when any of its bits differs from the
expected word.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - bits 5:0 the fail flag of memories 0 to 5
   * - 1
     - the number of test cycles, 5,904
   * - 2 to 7
     - memory 0 to 5: bit 31 fail, bits 29:28 background, bits 26:24 element, bits 23:16
       address, all of the first failing read, and bits 7:0 the number of failing reads,
       which stops at 255

Fields of a memory without a fail are 0. The result packet is sent once the test ends,
before the response to any packet that follows ``MEM_TEST``. Truth records of strobes
during the test are sent as usual, and no packet interleaves with another.

Effects
~~~~~~~

Epoch strobes go on during the test. Their truth records show the bank not committed, as
for any epoch that has no committed bank. After the test the memories' contents are
undefined, both banks are free and the slip queue is empty. You must write the navigation
store, the geometry banks and the differential-state table again before a pair is enabled.

``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` are low whenever no test
runs, and ``A_BIST_EN`` is low while ``test_mode`` is 1. ``A_BIST_EN`` changes only after a
cycle in which no port of any macro is enabled, and the cycle after the change has none
either. The test's registers are clocked behind one clock gate that opens while a test
runs and in scan shift. The result registers hold their values while it is closed.

Resets
~~~~~~

A sample-domain reset aborts the test: every BIST pin of the macros returns low, no result
packet is sent, and the memories' contents are undefined. A fabric-domain reset alone lets
the test run to its end. The result packet is sent if the fabric domain is out of reset
when the test ends and dropped otherwise. The first ``MEM_TEST`` that either reset lets
through is taken as any other.

Running the test
~~~~~~~~~~~~~~~~

After a sample-domain reset, or once every pair is disabled, a strobe has passed the last
``PAIR_CONFIG``, both banks are released and the slip queue is empty, send ``0xCA00_0000``
with ``tlast``. Read packets until one of type 4 comes, about 40 us
later, and then check that word 0 is 0. The failing memory, address, element and
background name the fault.
