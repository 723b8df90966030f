Plan of the dispatch and combine engine
=======================================

The dispatch and combine engine (``dce``) sits in each compute quadrant between the tensor units and the NoC station.
Dispatch quantizes outgoing token chunks to FP8 E4M3 with one E8M0 scale per 32-element block and sends each chunk
once with a mask of its top-4 experts. Receive lands the chunks of 8 senders in two ping-pong slot buffers and hands
them to the 4 local experts as contiguous batches. Combine multiplies the rows that the experts return by their
gates, accumulates them in FP32 and sends finished rows back as BF16. We harden the block flat on ASAP7 at 909 ps
with about 50,000 cells and ten fakeram7_64x256 SRAMs. The 1.2 GHz grade of release 1.3, at 833 ps, has a plan of its
own ("Plan of the 1.2 GHz grade").

What is seen at the ports and registers is specified in "Interface of the dispatch and combine engine". This plan
covers how the block is built, the floorplan and clocking, the sizes and margins behind them, and how we verify
it. Figures marked as estimates have not been measured. Every figure through an SRAM rests on the kit's typical-only
model and is an estimate too.

Units and pipelines
-------------------

The block has three engines on ``clk`` and the configuration on ``pclk``. Every input interface enters through a
two-entry skid buffer, and every output of the data interfaces comes straight from a flop. Stages are cut from gate
depth so that each stage's worst path stays within 20% of the period of the slowest stage. Paths into and out of an
SRAM count as stages.

The paths from the dispatch-out and combine-out registers to their ports are shown beside the stages but not judged
against this rule (77.4% and 69.4% of the slowest stage in run 12). The outside part of each of those stages belongs
to the receiving block, and its length is the port budget, which sign-off times. Lengthening the inside part would
need logic behind the output register, which breaks the registered outputs at the NoC boundary.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - dispatch
     - ``dce_dispatch``
     - block scale, 32 E4M3 converters, header and mask lookup, rounds, buffer credits and release slots
   * - receive
     - ``dce_receive``
     - protocol check, slot buffer writes, completion flags, prefix-sum compaction, drain to expert-out
   * - combine
     - ``dce_combine``
     - gate products, hazard check, 8 accumulator banks, FP32 adder lanes, readout to BF16
   * - configuration
     - ``dce_apb_regs``, ``dce_core_control``, ``dce_event_crossing``
     - APB registers, ``clk`` copies of the maps, enables and idle, event counts and interrupts

The RTL is built with ``COMBINE_LANES`` = 8, so every lane pass covers a whole accumulator line and a return beat
takes two decode steps. At 4 lanes a line takes two passes and a beat takes four steps.

Dispatch
~~~~~~~~

One beat of 32 BF16 elements enters per cycle and four beats form a chunk. The block scale follows the round-and-clip
quantizer of "Low-bit-width quantized convolutional neural network accelerator on FPGA: architecture, optimization
and application" (section 3.2.2), restricted to a power of two. The header builder looks the logical experts up in
the ``clk`` copy of the expert map when beat 0 is captured.

.. list-table:: Dispatch stages
   :header-rows: 1

   * - stage
     - registers at its end
     - work
   * - 1
     - token skid buffer, in slices of one element
     - port capture, round and sequence decisions
   * - 2
     - convert stage register, with a copy of the scale for each converter group
     - maximum tree, scale code, header and mask lookup
   * - 3
     - dispatch-out register and its skid buffer
     - divide, round to nearest even, clip, pack

A beat leaves 3 cycles after it is accepted when ``dsp_ready`` has been high, against the limit of 9, as the
workload run measures it (``python3 scripts/check_latency.py`` at commit cafa6e9). A buffer
release takes one dispatch-out cycle between two chunks, for which ``tok_ready`` drops for one cycle, so no chunk
beat changes its latency.

Receive
~~~~~~~

A remote write carries one 256-bit row and its scale. Each slot buffer holds 8 senders by 2 slots by 4 beats, which is
64 rows, and the row address is ``{SLOT_BASE[sender], slot, beat}``. Each buffer holds its own copy of ``SLOT_BASE``,
which follows receive's copy while the buffer holds no row, so that rows written before a start are read back from where
they lie.

.. list-table:: Receive stages
   :header-rows: 1

   * - stage
     - work
   * - skid buffer
     - port capture, never stalled by the write stage
   * - write
     - protocol check, slot buffer write, completion flags
   * - table update
     - scale array, slot table and slot bitmap, one cycle after the row
   * - drain start
     - choice of the buffer, prefix sums over the 16-slot bitmap into the compaction registers
   * - read issue
     - slot select by expert and place, slot buffer read
   * - expert-out
     - output register with its held beats

Receive has no latency limit. A drain sends one row per cycle while ``exp_ready`` is high. The buffer choice is
registered ahead of the start, so the prefix sums do not lie behind the choice.

Combine
~~~~~~~

A return beat carries 16 BF16 elements of one token row, and a row of 128 elements takes 8 beats. A bank word is 8
FP32 elements of one token (a line), and line ``g`` of token ``t`` lives in bank ``(g + t) mod 8`` at address
``{t, g[3]}``, so consecutive lines of a row rotate through the banks. The lanes interleave independent lines through
the pipelined FP32 adder in the way of "Design of a convolutional neural network coprocessor based on a programmable
logic device" (Journal of Xi'an Jiaotong University, 2018, section 3.2).

.. list-table:: Combine stages at 8 lanes
   :header-rows: 1

   * - stage
     - work
   * - skid buffer
     - port capture
   * - capture
     - 16 gate products (BF16 significand multiply)
   * - decode
     - line and bank, hazard check, line-valid lookup, bank read issue
   * - read
     - SRAM read, operand select, adder alignment
   * - add
     - adder sum and normalization
   * - write
     - bank write of the line

The write-back owns its bank at a fixed cycle, three cycles after decode. A read at decode that would meet that
write in the same bank waits one cycle. A line's first update adds to +0 and skips the bank read, which a 512-bit
line-valid array tells. The in-flight table compares every line in the read, add and write stages, so a second
update to a line waits at decode until the first is written.

The combine latency probe measures 5 cycles from return-in accept to the write of a beat's first line and 6 to its
second, with no spread over 8,704 lines, against the limit of 12. The workload run of the same check sustains 99.5%
of ``COMBINE_LANES`` elements a cycle over back-to-back batches of the uniform top-4 workload, against 90% (``python3
scripts/check_latency.py`` at commit cafa6e9). The uniform top-4 workload is batches of 32 tokens, each with four
distinct experts drawn uniformly from 32. The experts return in random order, each its rows whole with beats in
order, one beat a cycle.

A row is finished after ``8 * count`` beats. The readout then takes its lines in order at cycles where the bank is
neither written nor read by the lanes, rounds them to BF16 and sends 8 combine-out beats. The bank priority is
write-back, then lane read, then readout. A return to a token whose row is still leaving waits at decode.

Configuration
~~~~~~~~~~~~~

The APB registers are on ``pclk``. The maps are copied into ``clk`` registers when an engine starts, that is when its
synchronized enable rises and it holds no beat, and ``clk`` logic reads only the copies. Dispatch keeps the own id of an
open round beside its copy, and receive keeps an own id of its own for the releases. Events are counted in ``clk`` and
passed to ``pclk`` by a request and acknowledge handshake with sticky status bits.

Memories
--------

All ten memories are fakeram7_64x256 macros behind the wrapper ``dce_sram_64x256``, with one read-write port and no
write mask. A macro is 33.25 by 46.8 um with its pins on M4 along one 46.8 um side, and its read data comes 218 ps
after the clock (240 ps derated, an estimate).

.. list-table::
   :header-rows: 1

   * - instances
     - use
     - contents
   * - ``u_acc_bank_0`` to ``u_acc_bank_7``
     - combine accumulators
     - 32 tokens by 2 lines of 8 FP32 elements in each bank, 32 tokens by 128 elements in all
   * - ``u_slot_buffer_0``, ``u_slot_buffer_1``
     - receive slot buffers, round ``r`` in buffer ``r mod 2``
     - 8 senders by 2 slots by 4 rows of 32 E4M3 elements

Scales of the slot buffers sit in flop arrays beside them. Each slot buffer is either written by the write stage or
read by the drain in any cycle, because writes to a draining buffer are discarded.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 909 ps
     - 10 ns
     - 27 ps
     - 8 ps
   * - ``pclk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 150 ps
     - 8 ps

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. Every clock gate is an ICG behind
``dce_clock_gate`` whose test enable is ``scan_en``.

Each domain has a reset synchronizer (``dce_reset_sync``) whose first flop clears asynchronously, followed by three
plain flops. All state other than readies and valids takes its reset from the fourth flop. Readies and valids are
reset while the third or the fourth flop is low, so their reset begins one edge before the state reset and ends with
it. Only the first flop sees the asynchronous edge, so every other flop sees the reset at a known clock edge, and a
ready is low at every edge at which the state behind it is cleared, for a pulse of any length. Release 1.1 took the
ready reset from the third flop alone, and a pulse that spanned no rising edge let the readies load from state that
was not yet cleared (DR-19). Release 1.2 adds the gate by an ECO on the released layout. The APB register file
refuses writes from the same ready output of its synchronizer, so a write whose access phase ends at a state reset
edge is refused with ``apb_pslverr`` rather than dropped. Release 1.1 and 1.2 took that refusal from the fourth
flop, which let a write at the fourth edge complete and be lost (DR-23), and release 1.3 adds it by a second ECO.

What a reset of one domain alone does to every beat in flight:

- ``rst_n`` alone discards every beat in the skid buffers, pipelines, slot buffers and accumulators, since
  the line-valid array, row counts, flags and credits are cleared. Readies fall one edge before that state. The
  APB registers keep their values and ``IRQ_STATUS[2]`` is set. The engines stay stopped until software clears and
  sets their enables, so no engine restarts in mid-traffic.
- ``presetn`` alone returns the registers to their defaults, which clears every enable. Each engine then stops at a
  boundary as for a disable. Dispatch finishes the chunk that it has started, receive still drains and releases its
  complete buffers, and combine finishes the rows that it has accepted. Nothing accepted is lost.
- Either reset holds the event handshake idle until its notice has gone round both domains, and the events pending
  at that time are lost.

Crossings between the domains:

- The enables reach ``clk`` through two-flop synchronizers (``dce_sync``). The maps, ``DEVICE`` and ``SLOT_BASE``
  are loaded into their ``clk`` copies without a synchronizer when an engine starts. They are steady at that time,
  because a write to them is refused while their engine is enabled or not idle, and no engine starts from the second
  edge of an APB reset until one edge after its state reset, which a synchronized hold from the APB reset
  synchronizer tells the core.
- Idle flags reach ``pclk`` through synchronizers for ``STATUS`` and for the refusal of map writes.
- Event counts cross by request and acknowledge, with the counts held steady while the request is up.
- Each reset is passed into the other domain as a notice that stays asserted until its echo returns.

Every crossing path is bounded at 909 ps by ``set_max_delay`` without clock latency, and hold is not timed between
the clocks, because the receiving side is a synchronizer.

Floorplan
---------

The outline is a 2:1 tall rectangle sized for 52% utilization outside macros and halos. The macros stand on the east
side in two columns that face each other across a datapath channel:

- Column west is mirrored (MY) so that its pins face east, and column east is unmirrored (R0) with its pins facing
  west, flush with the east core edge. The SRAM clock pins all lie in the channel.
- From the south core edge, banks 0 to 3 are in column west and banks 4 to 7 in column east, so bank ``i`` faces bank
  ``i + 4``. The two slot buffers form the top row.
- Stacked macros stand 2.16 um apart (a whole number of rows and of M4 tracks), and each macro has a 2.0 um halo.
- The channel holds the combine lanes at its vertical middle, a 2:1 read multiplexer at each bank row, the write data
  fanout and the readout, and beside the slot buffers the receive compaction and drain.
- The west strip holds the port stages and skid buffers of all six interfaces. The return and combine-out stages sit
  in its south part, next to the banks.
- Dispatch takes the north-west, and configuration with the synchronizers takes the north-east, next to the APB pins.

Each interface's pins are spread over the west edge beside the unit that serves it, alternating M4 and M6, in the
NoC station's order from north to south (token-in, dispatch-out, receive-in, expert-out, return-in, combine-out).
APB, ``irq``, scan, resets and clocks sit on the north edge.

The power grid has standard-cell rails on M1 and M2 and a mesh on M8 and M9. M5 straps (0.12 um at a 5.4 um pitch)
carry via stacks from the rails to the M8 straps (1.2 um at 5.4 um), which the M9 straps (1.6 um at 10.8 um) join.
Each stack from M5 to M8 keeps to 4 by 4 cuts, because a stack as tall as the M8 strap leaves M6 pads taller than the
640 nm that M6 allows across its direction. The generate rule from M7 to M8 gives the cuts no M7 enclosure, so a step
after the grid stretches the M7 pads by 11 nm along the strap. A finer M5 grid over each macro reaches its M4 supply
pins. Signals route on M2 to M7. The grid is fed at its M9 pins.

Sizes and margins
-----------------

Cells and area:

- The estimate is 14,000 cells for dispatch, 8,000 for receive, 24,000 for combine at 8 lanes and 4,000 for the
  configuration, about 50,000 in all, of which the lanes take about 2,500 each.
- The first synthesis gave 45,763 cells with 10,448 registers at 8 lanes (run 01, ``make place`` at commit cf5a0a0).
  At 4 lanes the count would be about 35,800 (an estimate), further from 50,000, so ``COMBINE_LANES`` stays 8.
  Lane counts of 5 to 7 are never used, because a line of 8 elements still takes two cycles and the sustained rate
  falls below 90%.
- The floorplan counts the growth of every flop into its scan twin. The outline of run 01 is 125.2 by 250.6 um for
  52.0% utilization of the free area.

Outline, derived from the macros and the cell area:

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - free area
     - cell area with the scan growth, divided by 0.52
     - about 14,300 um2
   * - core area
     - free area plus macros and their halos, 2:1
     - 125.2 by 250.6 um in run 01
   * - macro column height
     - 5 macros of 46.8 um and 4 gaps of 2.16 um
     - 242.6 um
   * - macro area
     - 10 of 33.25 by 46.8 um
     - 15,560 um2
   * - core width
     - west strip, two columns of 33.25 um and the channel
     - 125 to 127 um
   * - channel and strip
     - the width beside the two columns, split 2 to 1 by the cell area that each holds
     - about 40 um and 20 um
   * - north band
     - core height less the column and its halo
     - about 9 um

Port budgets, from the limits:

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - inside the block
   * - token-in, receive-in to the first register
     - 909 less 400 less 27 ps
     - 482 ps
   * - return-in to the first register
     - 909 less 450 less 27 ps
     - 432 ps
   * - last register to dispatch-out, expert-out
     - 909 less 360 less 27 ps
     - 522 ps
   * - last register to combine-out
     - 909 less 380 less 27 ps
     - 502 ps
   * - APB and ``irq``
     - 5,000 less 2,000 less 150 ps
     - 2,850 ps
   * - register to register
     - 909 less 27 ps and about 45 ps of OCV
     - about 840 ps

Every port is driven by a BUFx2 and loaded with 5 fF. The west edge carries 2,036 signal pins, 1,018 on each of M4
and M6, which take about 49 um of M4 tracks and 65 um of M6 tracks on a 250 um edge. The north edge carries 119
pins.

The SRAM clock pins are taken off the register tree and hung about 40 ps ahead of the registers' mean arrival
(``SRAM_CLOCK_ADVANCE``). An SRAM input then needs only 18 ps of data path delay at FF (50 ps of hold and 8 ps of
uncertainty, less 40 ps), which a register's own clock to output gives, so hold is met on all 5,230 SRAM inputs
without a buffer (an estimate). It costs 40 ps of
setup only on the address and write data paths, and the read data paths gain the same, which leaves about 640 ps for
the operand select behind a 240 ps read (estimates).

DFT
---

- Every register but the first stage of each reset synchronizer is swapped for its scan twin after the floorplan,
  and 16 chains are stitched by location after the first global placement. Once the clock tree is built, each
  clock's flops are stitched again leaf by leaf into the same chain counts, so that shift neighbours share a clock
  leaf and need no hold buffer.
- No chain mixes ``clk`` and ``pclk`` flops, and no synchronizer stage ends a chain.
- ``scan_en`` drives every scan flop and the test enable of every clock gate through a buffer tree, with at most 128
  enable pins on one net.
- The chain lengths are bounded by the longest chain against an even share of the scan flops, as the interface
  specifies under Scan, because the longest chain sets the shift time. The first rule asked for all 16 chains within
  10% of each other. That cannot hold while the clocks stay apart, because the 307 ``pclk`` flops fill one chain
  against about 729 in each ``clk`` chain (57.9% spread in run 12). The clocks stay apart, so no lockup latch is
  added.
- Run 12 has 15 ``clk`` chains of 728 or 729 flops and one ``pclk`` chain of 307. Its longest chain is 729 flops
  against an even share of 702.5 (11,240 scan flops over 16), 3.8% over.

Verification plan
-----------------

.. list-table::
   :header-rows: 1

   * - what
     - how
   * - function at the ports
     - the self-checking testbench ``tb/dce_tb.sv``, with runs ``workload``, ``dispatch``, ``receive``,
       ``combine``, ``backpressure``, ``protocol``, ``core_reset``, ``reset_phases``, ``apb_reset`` and
       ``registers``
   * - sustained rate and dispatch latency
     - the ``workload`` run over back-to-back batches, ``FIGURE combine_sustained_pct`` and
       ``FIGURE dispatch_latency_cycles``
   * - arithmetic and sequences
     - the reference model ``model/dce_model.py``, which writes the vectors in ``tests/cases`` that the bench reads
   * - message protocol and combine hazards
     - the Murphi models, ``make model``
   * - coverage and mutants
     - the sign-off command's bench, coverage and mutant checks, and ``make formal``, which proves the surviving
       mutants equal to the design
   * - combine and dispatch latency
     - ``scripts/check_latency.py`` (a probe of every accumulator write, and the workload run)
   * - stage spread and clock skew
     - ``scripts/check_stages.py`` on the routed DEF and parasitics
   * - fanout, utilization, SLVT share
     - ``scripts/check_routed.py`` (at most 32 sinks of a pipeline register, at most 32% SLVT)
   * - floorplan and scan targets
     - ``scripts/check_floorplan.py``
   * - scan shift and four-state reset
     - the scan shift simulation through every chain and the four-state check that no control output is unknown
       after reset, both run by ``make checks``

Protocol models
~~~~~~~~~~~~~~~

``make model`` runs two models with the rumur model checker, each at the smallest size at which requests collide.
Each checks ownership, data, order and deadlock, and ``make -C model faults`` plants a fault in each and requires the
model to find it.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states and time
   * - ``receive_protocol.m``
     - 2 devices, each sender and receiver, 2 buffers, 1 slot, chunks of 2 beats
     - 2,249,600 states in 85 s
   * - ``combine_pipeline.m`` at 8 lanes
     - 2 tokens, rows of 2 beats, 2 banks, 2 contributions
     - 29,000 states in 7 s
   * - ``combine_pipeline.m`` at 4 lanes
     - the same with 2 passes a line
     - 29,156 states in 7 s

The figures come from ``make -C model all`` at commit cafa6e9 with 2 threads.

The message model sends data, round ends (completion flags), drains and releases over links that keep each source's
order, and treats any message that a state does not expect as an error. It checks that a buffer holds one round at a
time, that no chunk is overwritten before it drains, that buffers drain in round order, and that every buffer drains
again from every state. It leaves out the second slot of a round, the engine enables and both resets.

The pipeline model is cycle by cycle, with the capture register, the decode steps, the in-flight table, the
line-valid array, the fixed write-back slot, the read bubble and the readout. It checks that no bank sees two
accesses in a cycle, that every update reads the sum of all earlier updates to its line in arrival order, that a
finished line holds every contribution, and that every accepted row leaves. Beats of a row may arrive in any order.
It leaves out the skid buffer, the arithmetic and the combine-out registers, whose credit it takes as a free input.

What the models found and what we decided:

- Receive picks the buffer that completed first. That is the round order only because a release takes far longer to
  come back than the two cycles from a drain end to the next drain start. The model drains by round and shows the
  other choice failing with an untimed link. The specification states the round order.
- A release must never wait for a credit. With releases held behind a chunk that waits for a release, both devices
  stop. A round end must also reach the sender's own receive, or that buffer never completes.
- At 8 lanes a line comes back to decode at least 2 cycles after its issue, and at 4 lanes at least 4, so the
  read-stage entry of the in-flight table never matches. It stays, because it costs one comparator and keeps the check
  right if the stages change.
- A beat that arrives one cycle after the previous beat has left decode can meet the write-back of a line 8 apart in
  the same bank, which the read bubble covers.

Status
------

RTL freeze is declared at commit ef68dd2. Later RTL changes need a failing test or a report as their reason. The
outline at freeze, from run 12 (``make`` at ef68dd2), is 131.868 by 259.470 um (34,215 um2), with a core of 127.548 by
255.150 um and 52.1% utilization outside macros and halos at the floorplan. Synthesis of the frozen RTL gives 47,606
cells with 11,242 registers.

The whole sign-off run on run 12 gave ``SIGNOFF PASS``. Run 13 kept its placement, stitched the chains again in clock
leaf order, evened out the clock leaves and repaired hold on the routed wires. Run 15 is the same flow with the chains
taken by name, and a second build of its stages from the same placement gave the same results byte for byte. Its whole
sign-off run gave ``SIGNOFF PASS`` with +43.6 ps of setup at SS and +13.75 ps of hold at FF. The project's own checks
passed on it, the scan balance included under the rule restated in DFT. The views check passed once the views were
written with each gate input timed on its own, as sign-off times them (commit ef16f01).
