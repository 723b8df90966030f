Interface of the dispatch and combine engine
============================================

The block has two clocks, ``clk`` for the three engines and ``pclk`` for the APB registers. Every data interface is a
valid and ready handshake on ``clk``. A transfer happens at a rising edge of ``clk`` at which valid and ready are both
high. An output's valid, once high, stays high with its beat unchanged until it is taken. An input beat may change or be
withdrawn until it is taken. Every output of the six data interfaces, ready and valid included, comes straight from a
flop with no logic behind it, and no ready depends on the beat being presented.

Element ``i`` of a data bus lies at bits ``[16i+15:16i]`` for BF16 and ``[8i+7:8i]`` for FP8, so element 0 is the
least significant.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps (833 ps in the 1.2 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``tok_data``
     - in
     - 512
     - clk
     - 32 BF16 elements of one block
   * - ``tok_route``
     - in
     - 64
     - clk
     - route of the chunk (see below)
   * - ``tok_valid`` / ``tok_ready``
     - in / out
     - 1 / 1
     - clk
     - token-in handshake
   * - ``dsp_data``
     - out
     - 256
     - clk
     - 32 E4M3 elements
   * - ``dsp_scale``
     - out
     - 8
     - clk
     - E8M0 block scale
   * - ``dsp_header``
     - out
     - 48
     - clk
     - message header (see below)
   * - ``dsp_valid`` / ``dsp_ready``
     - out / in
     - 1 / 1
     - clk
     - dispatch-out handshake
   * - ``rcv_data``
     - in
     - 256
     - clk
     - one slot-buffer row, 32 E4M3
   * - ``rcv_scale``
     - in
     - 8
     - clk
     - E8M0 scale of the row
   * - ``rcv_header``
     - in
     - 32
     - clk
     - remote write header (see below)
   * - ``rcv_valid`` / ``rcv_ready``
     - in / out
     - 1 / 1
     - clk
     - receive-in handshake
   * - ``exp_data``
     - out
     - 256
     - clk
     - one row for a local expert, 32 E4M3
   * - ``exp_scale``
     - out
     - 8
     - clk
     - E8M0 scale of the row
   * - ``exp_header``
     - out
     - 16
     - clk
     - row header (see below)
   * - ``exp_valid`` / ``exp_ready``
     - out / in
     - 1 / 1
     - clk
     - expert-out handshake
   * - ``ret_data``
     - in
     - 256
     - clk
     - 16 BF16 elements of a returned row
   * - ``ret_header``
     - in
     - 32
     - clk
     - gate, token slot, beat, count (see below)
   * - ``ret_valid`` / ``ret_ready``
     - in / out
     - 1 / 1
     - clk
     - return-in handshake
   * - ``cmb_data``
     - out
     - 256
     - clk
     - 16 BF16 elements of a finished row
   * - ``cmb_header``
     - out
     - 16
     - clk
     - token slot and beat
   * - ``cmb_valid`` / ``cmb_ready``
     - out / in
     - 1 / 1
     - clk
     - combine-out handshake
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata`` / ``apb_prdata``
     - in / out
     - 32 / 32
     - pclk
     - write and read data
   * - ``apb_pready`` / ``apb_pslverr``
     - out
     - 1 / 1
     - pclk
     - always ready, error on a refused access
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, active high, from a flop
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 16 / 16
     -
     - scan chains, stitched after placement (``scan_out`` is 0 in the RTL)

The interfaces sit on the west edge, north to south, in the order token-in, dispatch-out, receive-in, expert-out,
return-in, combine-out. Clocks, resets, APB, ``irq`` and scan sit on the north edge.

Token-in
--------

A chunk is 4 beats of 32 BF16 elements (128 elements of one token). Each beat carries the route. A marker is a single
beat without data that closes the sender's current round.

.. list-table:: ``tok_route``
   :header-rows: 1

   * - bits
     - field
   * - 4:0, 9:5, 14:10, 19:15
     - logical experts 0 to 3 of the token (0 to 31)
   * - 24:20
     - token slot (0 to 31)
   * - 26:25
     - beat within the chunk (0 to 3)
   * - 27
     - marker: closes the round, data and the other fields are ignored
   * - 63:28
     - reserved, ignored

Rules:

- The beats of a chunk come in order 0 to 3. The experts and the token slot are taken from beat 0.
- A beat whose beat field differs from the beat that dispatch expects is discarded and counted as a sequence error
  (``DSP_ERRORS``, interrupt bit 1). Dispatch then waits for a beat 0. After a core reset the source restarts at a chunk
  boundary.
- A marker inside a chunk is handled like a beat out of order. It is discarded and counted, it does not close the
  round, and dispatch then waits for a beat 0.
- After a sequence error dispatch is at a chunk boundary, so a marker that follows closes the round.
- A round holds at most 2 chunks, because every sender has 2 slots in each buffer of each receiver. A third chunk in a
  round is discarded whole and counted. A chunk cut by a sequence error keeps its slot, so it counts toward the
  round's two chunks.
- Round ``r`` uses buffer ``r mod 2`` at every receiver. A transfer that opens a round (the first chunk, or a marker
  with no chunk before it) is held at token-in with ``tok_ready`` low until every active device has released that
  buffer (see receive-in, type 2). So ``dsp_ready`` never waits for a release, and releases never wait behind a chunk.

Dispatch-out
------------

Every token-in beat that is not discarded leaves as one dispatch-out message, in order, a fixed number of cycles (at
most 9) after it is accepted when ``dsp_ready`` has been high from the fourth ``clk`` edge before the beat is accepted
until it leaves (``FIGURE dispatch_latency_cycles``). A buffer release is inserted between two chunks, for which
``tok_ready`` drops for one cycle.

.. list-table:: ``dsp_header``
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - type: 0 chunk beat, 1 round end, 2 buffer release, 3 never sent
   * - 33:2
     - physical expert mask, bit ``4 * device + local expert``; 0 for types 1 and 2
   * - 38:34
     - token slot
   * - 40:39
     - beat
   * - 41
     - buffer: the round's buffer (types 0 and 1), or the released buffer of this device (type 2)
   * - 42
     - slot of the chunk within the round (0 or 1)
   * - 44:43
     - contribution count minus one: number of distinct physical experts in the mask, minus one
   * - 47:45
     - own device id (``DEVICE``): for types 0 and 1 the one that the round's first chunk left with, or dispatch's
       copy for a round end with no chunk, and for type 2 the one that receive started with

The mask is the OR of ``1 << EXPERT_MAP[e]`` over the four logical experts, so a repeated expert or a map that joins
two logical experts gives a count below 4. For types 1 and 2, data and scale are 0.

The link adapter delivers a chunk beat to each device whose four mask bits are not all zero, as a receive-in data row
with those four bits as the local expert mask. It delivers a round end as a completion flag, and a release as a
release, to every active device.

Quantizer
---------

Each beat is one block of 32 BF16 elements with one E8M0 scale. Let ``E`` be the largest exponent field of the block.

- Scale code: ``0xFF`` if any element is an infinity or a NaN, else ``E - 8``, or ``0x00`` when ``E`` is below 8.
- With code ``0xFF`` every element is ``0x7F`` (E4M3 NaN).
- Otherwise each element is divided by ``2^(code - 127)``, rounded to nearest even to E4M3 (bias 7, subnormal step
  ``2^-9``) and clipped to plus or minus 448 (``0x7E`` / ``0xFE``). Zeros and BF16 subnormals give a zero of the same
  sign.

The scale is a power of two, so the division only moves the exponent. A block whose largest element has a large
mantissa (above 1.75 times ``2^(E-127)``) clips, for example a maximum of 1.875 times a power of two.

Receive-in
----------

.. list-table:: ``rcv_header``
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - type: 0 data row, 1 completion flag, 2 buffer release from a peer, 3 invalid
   * - 4:2
     - sender device (data, flag) or releasing device (release)
   * - 5
     - slot (0 or 1)
   * - 6
     - buffer
   * - 8:7
     - beat
   * - 12:9
     - local expert mask
   * - 17:13
     - token slot
   * - 19:18
     - contribution count minus one
   * - 31:20
     - reserved, ignored

A data row is written to row ``{SLOT_BASE[sender], slot, beat}`` of the buffer named in the header. Each buffer takes
receive's copy of ``SLOT_BASE`` while it holds no row and keeps it until its drain ends, so rows written before receive
starts again with another ``SLOT_BASE`` are drained from where they lie. A row's scale goes to a flop array beside the
buffer, and header fields go to a slot table. The rows of a chunk take one slot. When beat 3 arrives, the slot table
takes that beat's token slot, count and local expert mask, and the slot is marked used for the local experts of that
mask.

A buffer is complete when every active device (``DEVICE`` mask) has written its completion flag for it. A start of
receive applies its new mask to the flags already held, so a buffer whose flags cover the new mask is complete then.
When both are, the one that took its first flag first goes first. A complete buffer is drained: for each local expert 0
to 3 in turn, every used slot of that expert in ascending order of ``{sender, slot}`` (the prefix sum over the 16-slot
bitmap gives each slot's place in the batch), beats 0 to 3. The drain ends once its last row has been read from the slot
buffer, while up to three of its rows may not yet have been taken at expert-out. The flags and bitmap are then cleared,
the buffer is free, and receive asks dispatch to send a release of it.

Buffers drain in the order of their rounds, so a buffer that completes while the other is complete or draining waits for
it. This order holds for senders that reuse a buffer only after its release. A sender that writes a buffer again before
the release has come back to it can have that buffer drained first. Receive holds up to two releases of one buffer that
dispatch has not taken, and a drain that ends while it holds two adds none.

A release (type 2) from device ``d`` for buffer ``b`` gives dispatch back its right to open a round on ``b`` at ``d``.
A release for a buffer that is already free at ``d`` changes nothing.

Writes that break the protocol are accepted, discarded, counted in ``RCV_ERRORS`` and raise interrupt bit 0, so
``rcv_ready`` never depends on content:

- a data row or flag to a buffer that is complete or draining;
- a data row or flag from a sender whose flag for that buffer is already set (data after its own flag);
- type 3.

``rcv_ready`` falls only for reset, while receive is stopped (Enables and idle), or when the input skid buffer is full.

Expert-out
----------

.. list-table:: ``exp_header``
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - local expert
   * - 4:2
     - sender device of the row
   * - 6:5
     - beat
   * - 11:7
     - token slot at the sender
   * - 13:12
     - contribution count minus one
   * - 14
     - last: the final beat of this expert's batch in this buffer
   * - 15
     - 0

A chunk that goes to two local experts of this device leaves twice, once in each batch. An expert with no row in a
buffer gets no beat. The sender field lets the expert return its result to the right device.

Return-in
---------

.. list-table:: ``ret_header``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - gate, BF16
   * - 20:16
     - token slot
   * - 23:21
     - beat (0 to 7): elements ``16 * beat`` to ``16 * beat + 15`` of the row
   * - 25:24
     - contribution count minus one
   * - 31:26
     - reserved, ignored

Each element is multiplied by the gate and added to the token's FP32 accumulator. Updates to one accumulator line are
applied in arrival order. A second update to a line still in flight waits at decode, and the port may stall for it.

A token's row is finished when ``8 * count`` beats have been added, with the count of the first beat that the row
received. It then leaves as 8 combine-out beats. A return to a token slot whose row is still leaving waits in the skid
buffer, which stalls the port.

Arithmetic:

- Products and sums are IEEE binary32 with round to nearest even. Subnormal inputs, products and sums are flushed to
  zero of the same sign. Overflow gives infinity. Every NaN result is ``0x7FC00000``. Infinity minus infinity is NaN.
- A line's first update adds the product to +0. A line that no beat of a finished row updated leaves as +0.
- The finished row is rounded to BF16 by round to nearest even. A NaN gives ``0x7FC0``.

Combine-out
-----------

``cmb_header[4:0]`` is the token slot, ``[7:5]`` the beat, and ``[15:8]`` are 0. The 8 beats of a row leave in order.
Rows leave in the order in which they finished.

Registers
---------

The registers are on ``pclk``. ``apb_pready`` is always 1, so every transfer takes one setup and one access cycle.
``apb_prdata`` and ``apb_pslverr`` come from flops loaded at the end of the setup phase and stay steady through the
access phase. An access to an unmapped address reads 0, writes nothing and returns ``apb_pslverr``. A write to a
read-only register changes nothing and completes without error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] dispatch enable, [1] receive enable, [2] combine enable
   * - 0x004
     - ``STATUS``
     - RO
     - 0x7
     - [0] dispatch idle, [1] receive idle, [2] combine idle, as seen through a synchronizer
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] receive protocol error, [1] dispatch sequence error, [2] core reset seen
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits; ``irq`` is the OR of status and enable
   * - 0x010
     - ``DEVICE``
     - RW
     - 0xFF00
     - [2:0] own device id, [15:8] active device mask
   * - 0x014
     - ``RCV_ERRORS``
     - RO
     - 0
     - [15:0] discarded receive writes, saturating
   * - 0x018
     - ``DSP_ERRORS``
     - RO
     - 0
     - [15:0] discarded token beats, saturating
   * - 0x020
     - ``SLOT_BASE``
     - RW
     - 0xFAC688
     - [3s+2:3s] region of sender s in both slot buffers
   * - 0x040 to 0x05C
     - ``EXPERT_MAP0`` to ``7``
     - RW
     - identity
     - byte ``j`` of ``EXPERT_MAP k``, bits [4:0]: physical expert of logical expert ``4k + j``

Bits outside the listed fields read as 0 and ignore writes.

The ``clk`` engines read copies of ``DEVICE``, ``SLOT_BASE`` and the expert map, which are loaded when the engine
starts. Dispatch copies the expert map, the own id and the active mask, and receive copies ``SLOT_BASE``, the active
mask and the own id that its releases carry. A write to ``EXPERT_MAP`` is refused with ``apb_pslverr`` while ``CTRL[0]``
is set or dispatch is not idle. A write to ``SLOT_BASE`` is refused while ``CTRL[1]`` is set or receive is not idle. A
write to ``DEVICE`` is refused while any enable is set or any engine is not idle. A refused write changes nothing. The
copies in ``clk`` therefore change only while their engine is stopped and holds no beat. A round under way at a start
keeps its own id until its round end has left, and a buffer that holds rows keeps its ``SLOT_BASE`` until it has drained
(Dispatch-out, Receive-in).

An engine reads as idle in ``STATUS`` when it is stopped, holds no beat and its synchronized enable is low. Dispatch
holds a beat while a token beat, a chunk that it has started or a release is on its way to dispatch-out. Receive holds
one while a beat waits to be written, a buffer is complete or draining, a row waits at expert-out or a release waits for
dispatch. Combine holds one while an update or a finished row is in its pipeline or waits at combine-out. A partly
received buffer, an open round and a partly summed row keep no engine busy, so ``STATUS`` reaches 0x7 once the enables
are clear, and they go on when their engine starts again. ``STATUS`` reads 0 while the core is in reset. After a write
that sets an enable, the engine also counts as not idle for the refusal until ``STATUS`` has shown it busy once. An
enable that is set and cleared again before ``STATUS`` follows still refuses map writes until the engine has stopped. A
release that receive sends keeps dispatch busy until it has left, also while dispatch is stopped, so a map write can be
refused after ``STATUS`` showed dispatch idle, and is then repeated.

Events (discarded writes, sequence errors) are counted in ``clk`` and passed to ``pclk`` by a request and acknowledge
handshake, which adds the counts and sets the sticky status bits. Two events in consecutive cycles are both counted. The
core counts up to 255 events of each kind between two transfers, and a transfer takes about 36 ns (about 40 ``clk``
cycles at 909 ps, 44 at 833 ps), so an event in every cycle is still counted in full. A new event sets its
``IRQ_STATUS`` bit even when the same write clears it. ``IRQ_STATUS[2]`` is set in every ``pclk`` cycle in which the
core reset is seen in ``pclk``. After power-up the bit is set when ``rst_n`` rises four or more ``pclk`` periods after
``presetn``, and may stay clear for an earlier rise.

Enables and idle
----------------

An engine starts when its synchronized enable rises after it was seen low since the last core reset. An enable set while
the core is in reset starts nothing until it is cleared and set again after the reset. Dispatch and receive start only
once they hold no beat, so an enable set again while an engine still finishes a chunk, a drain or a release starts it
after that, with the copies of that moment. They do not start from P2 of an APB reset until P(m+5), as seen in ``clk``
through a synchronizer, because the registers take their defaults at P4 while the fall of the enables is still on its
way to ``clk`` (Resets). When its enable falls, it stops at a boundary and its input ready falls:

- dispatch finishes the chunk that it has started, then holds ``tok_ready`` low;
- receive holds ``rcv_ready`` low at once, but its drain goes on: a buffer that is complete, or that the rows and
  flags already accepted complete, is still drained to expert-out, and its release is still sent on dispatch-out,
  also when dispatch is stopped;
- combine holds ``ret_ready`` low at once, and finishes the updates and rows already accepted.

Messages already accepted always leave. An engine is idle when it is stopped and holds no beat.

Resets
------

Each domain has a reset synchronizer in which only the first flop is cleared asynchronously, followed by three plain
flops, so every other flop sees the reset at a known edge. All state except the handshake flops is reset from the
fourth flop. The handshake flops (the readies, the valids and the flops that travel with them, such as the skid
buffers' spare valids and the pending release request) are reset while the third or the fourth flop is low, so a
ready is low one edge before the state behind it is cleared and stays low until that state reset has ended. No data
port takes a transfer at an edge at which the logic behind it is reset, and no valid rises from state that the reset
discards. Transfers at E1 to E3 are still taken as usual, and the state reset then discards them.

A reset pulse may have any length. E1 is the first rising edge of the domain's own clock at which the second flop
takes the cleared first flop. That is the first edge after the reset falls, or the next one when the fall comes
within the first flop's clear-to-output time plus the second flop's setup time before an edge. Later edges are E2, E3
and so on. A pulse that is low across m rising edges (E1 to Em) and rises before E(m+1) acts as follows.

.. list-table:: A reset pulse that spans m rising edges of its own clock
   :header-rows: 1

   * - pulse
     - handshake flops reset at
     - state reset at
     - first edge at which a ready or valid can rise
   * - low at no edge from E1 on (m = 0)
     - E3 and E4
     - E4
     - E5
   * - spans exactly one edge (m = 1)
     - E3 to E5
     - E4 and E5
     - E6
   * - spans m edges
     - E3 to E(m+4)
     - E4 to E(m+4)
     - E(m+5)

A pulse whose rising edge falls inside the recovery and removal window of the first flop counts as spanning either m
or m+1 edges, and both cases are handled as in the table. A pulse narrower than the first flop's minimum clear pulse,
or one that rises before the edge that would be E1, either resets the domain whole or not at all, because every later
stage comes from the one second flop. Two pulses merge when the second one's E1 comes no later than E(m+3) of the
first: the handshake flops stay reset from E3 of the first to E(m+4) of the last, the state reset may pause for one
edge between them, and the first edge at which a ready or valid can rise is E(m+5) of the last pulse. When the second
one's E1 is E(m+4) of the first, the handshake reset is released at E(m+5) of the first alone and the state reset
pauses for two edges. Each pulse then acts as in the table on its own, and a transfer or APB write taken in that gap
is discarded, or returned to its default, by the second pulse's state reset. In Release 1.1 the handshake flops were
reset from the third flop alone, so each reset had to span at least two rising edges (review case DR-19). From Release
1.2 a pulse of any length is handled.

After power-up and after scan, ``rst_n`` and ``presetn`` must each be asserted with ``scan_en`` at 0, and ``clk`` must
run while ``presetn`` is applied or ``presetn`` must span at least one ``pclk`` edge, so that no map refusal is left
from the flops' state (review case DR-48). Until E(m+5) the ports show whatever the flops held, so a ready or valid
may be high at E1 to E3. A reset pulse that lies wholly inside a scan shift is lost.

The same table holds for ``presetn`` with the edges of ``pclk``, written P1, P2 and so on. All the APB side's
registers take their defaults at every edge from P4 to P(m+4). ``apb_pready`` is always 1, and the synchronizer's
ready output serves only to refuse writes. ``apb_prdata`` and ``apb_pslverr`` have no reset, and ``STATUS`` shows the
core's idle state through its synchronizer.

An APB access is decided at the edge that ends its setup phase, and a write takes effect at the edge that ends its
access phase. A write is refused while the synchronizer's ready output is low, that is for a setup phase that ends at
P3 to P(m+4), one edge ahead of the state reset. Every write that completes without ``apb_pslverr`` therefore takes
effect, and every write that the reset would drop gets ``apb_pslverr``. A read returns the registers as they stand
just before the edge that ends its setup phase.

.. list-table:: An APB access whose setup phase ends at a given ``pclk`` edge, for a ``presetn`` pulse across m edges
   :header-rows: 1

   * - setup phase ends at
     - write
     - read
   * - P2 or earlier, edges before ``presetn`` falls included
     - completes without an error and takes effect. From P4 the reset returns the register to its default.
     - returns the values from before the reset
   * - P3 or P4
     - refused with ``apb_pslverr``, and changes nothing
     - returns the values from before the reset
   * - P5 to P(m+4)
     - refused with ``apb_pslverr``, and changes nothing
     - returns the defaults
   * - P(m+5), the first cycle after the reset
     - decided as usual. It is not refused for the reset, but the rules of ``DEVICE``, ``SLOT_BASE`` and the maps
       still apply.
     - returns the defaults, apart from ``STATUS``
   * - after P(m+5)
     - as usual
     - as usual

For m = 0 the row of P5 to P(m+4) is empty, so a write is refused at P3 and P4 alone. For m = 1 it is refused at P3 to
P5, and for a pulse across six edges at P3 to P10. A read whose setup phase ends at P4 returns the values from before
the reset. Its data are taken at P4, the same edge at which the registers are first reset, and a read has no effect
that the reset could drop, so it is answered as a read just before the reset would be. Software learns of the reset
from the defaults that later reads return. In Release 1.2 the refusal came from the state reset, so a write whose
setup phase ended at P3 completed without an error and the reset at P4 dropped it (review case DR-23). From Release
1.3 that write is refused.

The enables are 0 from P4. A write to ``DEVICE``, ``SLOT_BASE`` or a map completes without ``apb_pslverr`` exactly
when it takes effect, and it takes effect only while ``STATUS`` shows its engine idle and the enables that it depends
on are clear. This holds for every pulse length and every phase of a ``CTRL`` write around the pulse:

- an engine that was enabled before the reset counts as busy until ``STATUS`` shows it idle, at least two ``pclk``
  edges after the core has stopped it, so the write is refused until then, in the first cycle after the reset too.
  With all three engines enabled and no traffic, ``STATUS`` shows them idle from P7 or from P8, depending on the
  phase of ``clk`` against ``pclk``. A ``DEVICE`` write at P(m+5) is therefore refused for m = 0 and 1, taken for
  m = 3, and for m = 2 either refused or taken, as ``apb_pslverr`` tells (review case DR-31);
- a ``CTRL`` write whose setup phase ends at P2 sets the enable at P3, and the reset clears it at P4. The engine does
  not start, since no engine starts during the reset (Enables and idle), but it counts as busy from P3 until
  ``STATUS`` has shown it busy and then idle again. The first edge of the state reset keeps that count whatever
  ``STATUS`` shows, because ``STATUS`` follows the core two ``pclk`` edges late. It does not show the enable until P6
  and may show the end of an earlier run before that. A ``CTRL`` write whose setup phase ends at P1 may start its
  engine or not, and the same count covers it;
- a ``CTRL`` write whose setup phase ends at P3 to P(m+4) is refused, so no engine starts and the rules above decide
  alone.

The core reports an enable as busy within four ``clk`` cycles of the ``pclk`` edge that sets it (3.6 ns at 909 ps,
3.3 ns at 833 ps), within one ``pclk`` period, so the synchronizer of ``STATUS`` samples that report at the next
edge. For a pulse across one edge or more the state reset clears the count at P5, because the first write that it
can decide has its setup phase end at P6, where ``STATUS`` shows every engine that the enables started. After a pulse
across no edge the count is kept at P4 and ends once ``STATUS`` has shown the engine busy. A count left with an
arbitrary value by power-up or scan ends the same way, because P4 keeps it only with its enable set, and the core
reports such an enable as busy while ``clk`` runs. The bring-up sequence, which polls ``STATUS`` before it writes the
maps, never meets the refusal. In Release 1.4 and earlier the reset cleared the count at P4, so after a pulse across
no edge a write to ``DEVICE``, ``SLOT_BASE`` or a map at P5 was taken before ``STATUS`` had shown the engine busy,
and the engine's copy of the configuration and the register differed until it was enabled again (review case DR-33).
From Release 1.5 that write is refused.

.. list-table:: A write to ``DEVICE`` whose setup phase ends at P(m+5) or later, with every engine stopped before
   the reset and a ``CTRL`` write that sets ``CTRL[0]``
   :header-rows: 1

   * - ``CTRL`` write's setup phase ends at
     - ``DEVICE`` write
   * - P1 or earlier
     - refused until ``STATUS`` shows dispatch idle after the enable's fall at P4
   * - P2
     - refused until ``STATUS`` shows dispatch idle, at P7 or later
   * - P3 to P(m+4)
     - the ``CTRL`` write is refused, and the ``DEVICE`` write is taken at P(m+5), or in the first setup phase after
       the ``CTRL`` write where that ends later

Each reset is also passed into the other domain as a notice that stays asserted until its echo has come back. A reset
pulse shorter than a period of the other clock, even one that resets its own domain at a single edge, is therefore
still seen there. The event handshake stays idle until the notice has gone round both domains, because a side that
resumed earlier could meet a request or acknowledge left from before the reset and count an event twice. Events that
the core holds when either reset begins, and events during that time, are lost. A transfer already under way may still
complete.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - what
     - ``rst_n`` alone
     - ``presetn`` alone
   * - beats in skid buffers and pipelines
     - discarded
     - kept, and leave as usual
   * - accumulators and rows in flight
     - discarded (line-valid and row counts cleared)
     - finished and sent
   * - slot buffers, flags, credits
     - cleared, both buffers free
     - kept; complete buffers still drain and are released
   * - readies
     - low from the third ``clk`` edge after ``rst_n`` falls
     - fall at the next boundary, as for a disable
   * - registers
     - kept; ``IRQ_STATUS[2]`` is set
     - return to their defaults
   * - engines after the reset
     - stay stopped until software clears and sets their enable
     - stopped, since the enables are 0
   * - event handshake
     - held idle, pending events lost
     - held idle, pending events lost

The first cycle after a reset is the one that ends at E(m+5), or for APB the setup phase that ends at P(m+5). An
access in that cycle has the outcome below. Under ``presetn`` alone the engines see their enables fall through a
synchronizer, and a data port is not refused by the APB reset itself.

.. list-table:: An access in the first cycle after a reset
   :header-rows: 1

   * - interface
     - after ``rst_n``
     - after ``presetn`` alone
   * - token-in
     - ``tok_ready`` is low, and the beat stays offered
     - dispatch finishes the chunk that it has started, then holds ``tok_ready`` low
   * - dispatch-out
     - ``dsp_valid`` is low, so ``dsp_ready`` has no effect
     - beats already taken leave as usual, releases included
   * - receive-in
     - ``rcv_ready`` is low, and the beat stays offered
     - taken until ``rcv_ready`` falls at the fourth or fifth ``clk`` edge after P4
   * - expert-out
     - ``exp_valid`` is low, so ``exp_ready`` has no effect
     - complete buffers drain as usual
   * - return-in
     - ``ret_ready`` is low, and the beat stays offered
     - taken until ``ret_ready`` falls at the fourth or fifth ``clk`` edge after P4
   * - combine-out
     - ``cmb_valid`` is low, so ``cmb_ready`` has no effect
     - rows already taken are finished and leave as usual
   * - APB
     - served as usual from the kept registers. ``IRQ_STATUS[2]`` records the core reset. ``STATUS`` follows the
       core about two ``pclk`` edges late and may miss a core reset shorter than a ``pclk`` period
     - a read returns the defaults, apart from ``STATUS``. A write is not refused for the reset, but ``DEVICE``,
       ``SLOT_BASE`` and the maps follow the refusal rules of "Resets", which also cover an engine started just
       before the reset

After a core reset the readies stay low beyond E(m+5), since every engine stays stopped until software clears and sets
its enable. The peers restart their rounds first, so that both ends of the exchange start from buffer 0.

Scan
----

Every register is a scan flop on one of 16 chains, apart from the asynchronously cleared first stage of each reset
synchronizer. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the ``clk`` flops and
chain 15 holds the ``pclk`` flops, so no chain mixes the clocks and no lockup latch is needed.

While ``scan_en`` is high every scan flop shifts and every clock gate is open. Both clocks shift at 10 ns (100 MHz),
each through its own port. ``scan_en`` must be 0 in functional operation.

The longest chain holds at most 5% more flops than the scan flop count divided by 16, because the longest chain sets
the shift time. The order of the flops in each chain comes from the layout, and a chain may invert between its ports.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two updates to one accumulator line
     - applied in arrival order; the second waits at decode until the first is written
   * - a return to a token slot whose row is leaving
     - waits in the skid buffer until the row has left
   * - a write to a draining or complete slot buffer
     - discarded and counted
   * - data after the sender's own flag for that buffer
     - discarded and counted
   * - a flag before its data
     - the flag is taken; data that follows it is discarded
   * - a release request and a chunk at dispatch
     - the release goes between chunks, never inside one
   * - an APB map write while its engine is enabled or busy
     - refused with ``apb_pslverr``
   * - events in the same cycle or consecutive cycles
     - all counted; counts saturate at 0xFFFF
   * - readout and a lane read of one bank
     - write-back first, then lane read, then readout
