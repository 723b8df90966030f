Design review
=============

The plan was reviewed against the requirements before design work, and again after the receive protocol and the reset
scheme were designed. DR-17 and DR-18 were found when the routed design of run 12 was held to the plan's targets, and
restate those targets. DR-19 came from the formal check of the two mutants that survive sign-off's mutant check, and
DR-20 to DR-23 from following the same short reset pulse through every unit for the ECO of Release 1.2. DR-24 to DR-30
came from one review of the ECO's patch and layout against the interface, with each pulse worked through cycle by cycle
in a simulation of the synchronizer. DR-31 to DR-36 came from one review of release 1.3's patch, which worked a write
and a read at every ``pclk`` edge offset through it for pulses across 0, 1 and 6 edges, in a simulation of the
synchronizer and register file and of the whole block. DR-37 to DR-45 came from one review of the 1.2 GHz grade (level
``dce_1g2``) against the interface and the grade's locked limits, which the notes after the table describe. DR-46 came
from a gate-level run of the grade's sign-off. DR-47 came from the formal APB check of release 1.5's first patch, and
DR-48 to DR-51 from one review of release 1.5's patch, interface change, bench patch and ECO plan, with whole-block
simulations at both core periods. DR-52 to DR-54 are cases in which release 1.5 changed an engine's configuration copies
under rows, chunks or rounds begun with the old ones, each worked through the whole block. DR-55 and DR-56 came from one
review of release 1.6's RTL patch and interface change, with a bench of its own. Each row is a fault shown with a
concrete case. The fixes are specified in "Interface of the dispatch and combine engine" and in the plan. A test is
named only where its check exists in the testbench, a model or a script today, or for DR-19 to DR-22 in the ECO's patch
of the testbench. The measured figures come from ``python3 scripts/check_latency.py`` at commit cafa6e9, which runs the
combine latency probe and the bench's workload run. Every bench run named below passes at commit 2834e15 (``signoff run
signoff/dce.toml --only lock,design,bench``). The short-pulse phases that DR-19 to DR-22 name fail on the released RTL
and pass on the patched copy, in the ECO's sign-off run at 7cef838 among others. The models pass with ``make -C model
all faults`` at commit cafa6e9.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-01
     - At 8 lanes the lanes read a bank every cycle, so finished rows had no free read path. Reading them "at idle
       bank cycles" added 512 reads a batch on the lanes' multiplexer, and back-to-back batches fell to about 80%.
     - high
     - A line's first update skips the read (line-valid array). The readout has a multiplexer of its own, and a bank
       serves the write-back, then the lane read, then the readout. The rate is taken over back-to-back batches.
     - bench run ``workload``, ``FIGURE combine_sustained_pct``
     - fixed, 99.5% measured
   * - DR-02
     - With 5, 6 or 7 lanes a line of 8 elements still takes two cycles, so the rate is 80%, 67% or 57% of the lane
       count, and the rule "nearest 50,000 cells" could choose them.
     - high
     - Only 4 or 8 lanes are used. A miss against 50,000 corrects the estimate.
     - run 01 (45,763 cells at 8 lanes), bench run ``workload`` at 8 lanes
     - fixed
   * - DR-03
     - The in-flight table covered only the adder. An update to token 3 line 0 from expert B, two cycles after one
       from expert A, passed the check while A's read was in the SRAM, and A's contribution was lost.
     - high
     - The table holds every line from its read issue to its bank write, and a second update waits at decode.
     - bench run ``combine`` (interleaved experts against the reference model), combine pipeline model and its
       planted fault ``combine_no_add_entry``
     - fixed
   * - DR-04
     - A sender one round ahead wrote buffer 0 for round r+2 while it still held round r, overwriting its own rows.
       Holding the write with ``rcv_ready`` low deadlocked, because the flag that buffer 0 needed queued behind it.
     - high
     - Round r uses buffer r mod 2, and a sender opens a round only after every active device has released its
       buffer. A write that breaks the protocol is accepted, discarded, counted and raised as an interrupt.
     - bench run ``receive`` (a sender one round ahead), receive protocol model and its planted fault
       ``receive_no_credit``
     - fixed
   * - DR-05
     - The block scale left the E8M0 range: a zero block gave 0xF8, an exponent field of 7 gave 0xFF and a block with
       an infinity gave 0xF7. Two scale rules disagreed for 18% of blocks.
     - high
     - One rule: the largest exponent field minus 8, 0x00 below 8 and 0xFF for an infinity or NaN. A maximum with a
       large mantissa clips to 448.
     - bench run ``dispatch`` (special blocks of the reference model)
     - fixed
   * - DR-06
     - A toggle synchronizer lost one of two events one ``clk`` cycle apart at most phases, and made up an event when
       one domain was reset alone.
     - high
     - Events are counted in ``clk`` and passed by request and acknowledge with sticky bits. The handshake stays idle
       while either domain is in reset.
     - bench runs ``registers`` (bursts in consecutive cycles), ``core_reset`` and ``apb_reset``
     - fixed
   * - DR-07
     - At an APB reset or a disable, beats accepted in the 2.7 ns before the synchronized enable fell were built from
       map bits that changed without a synchronizer, and one chunk could leave with two masks.
     - high
     - ``clk`` copies of the maps, loaded when the synchronized enable rises, and a lookup at capture. Engines stop
       at a chunk boundary, and a map write is refused until ``clk`` reports the engine idle.
     - bench runs ``apb_reset`` and ``registers`` (map write while dispatch holds beats behind a low ``dsp_ready``)
     - fixed
   * - DR-08
     - Ready was still high at the edge at which the reset took the logic, so a beat was accepted into a capture
       stage that was being cleared.
     - high
     - Readies and valids take their reset one synchronizer stage before the traffic state.
     - bench run ``reset_phases`` (``rst_n`` falling at five phases with every valid high), four-state check
     - fixed
   * - DR-09
     - Write buffers made the combine latency vary. When token 3's row followed token 0's, five write-backs met reads
       of the same banks and landed at 9 or 10 cycles instead of 8 or 9.
     - high
     - The write-back owns its bank three cycles after decode, and a read that meets it waits one cycle. There are no
       write buffers.
     - combine latency probe (6 cycles, no spread over 8,704 lines), combine pipeline model and its planted fault
       ``combine_no_bubble``
     - fixed
   * - DR-10
     - A 30 um channel held combine at 68% before hold buffers while the west strip ran at 33%. Every SRAM input
       needed a hold buffer at FF against the flat 50 ps hold, about 5,300 buffers.
     - high
     - A channel of about 40 um and a strip of about 20 um, split by cell area, a local read multiplexer per bank
       row, and SRAM clocks about 40 ps ahead of the registers.
     - runs 01 to 12 (placement and routing), hold at FF in the whole sign-off of run 12
     - fixed, hold met at every corner
   * - DR-11
     - Stage balance could not be met: capture, scale and pack stages of 90 to 190 ps stood beside a maximum tree of
       600 to 850 ps.
     - high
     - Stages are cut from gate depth. Dispatch captures, then runs the maximum tree, then converts into the output
       register. Combine issues the read at decode and aligns in the read stage.
     - stage spread check on routed timing (``make checks`` on run 12)
     - fixed, every judged stage within 5% of the slowest
   * - DR-12
     - A ready that depended on the presented header left return-in at -18 ps from port to port (909 less 450, 450
       and 27 ps).
     - high
     - Every ready comes from a flop. Token-in and return-in have two-entry skid buffers, and receive-in, whose
       write stage takes a beat in every cycle, a register stage.
     - bench run ``backpressure``, sign-off timing of the ready ports in run 12
     - fixed
   * - DR-13
     - A repeated expert in a route, or a map that joins two logical experts, left a row with fewer than 4
       contributions. It never finished, and the next token in the slot added into it.
     - medium
     - ``ret_header`` carries the row's count of contributions (1 to 4), taken from the row's first beat.
     - bench runs ``dispatch`` (a repeated expert) and ``combine`` (counts below 4)
     - fixed
   * - DR-14
     - Combine special values had no stated outcome, though a BF16 product spans 2^-266 to 2^256.
     - medium
     - IEEE binary32 with round to nearest even, subnormals flushed to zero of the same sign, overflow to infinity
       and one canonical NaN.
     - bench run ``combine`` (special values against the reference model)
     - fixed
   * - DR-15
     - The limits add 3 mW to each SRAM on top of its Liberty power, so each counts about 6 mW against the 2.5 or
       3 mW given.
     - low
     - None. The Liberty figures are placeholders and both kinds of memory are the same macro, so the count errs
       high.
     - IR drop in sign-off
     - kept, not yet run
   * - DR-16
     - The cell limit of 100,000 lets the size check pass up to 150,000 cells, three times the estimate.
     - low
     - None. The ceiling is twice the estimate on purpose, because synthesis settings alone move the count by half.
       Each synthesis reports its count against 50,000.
     - synthesis report, run 01
     - kept
   * - R2-1
     - ``exp_header`` had no sender, so an expert could not return its result to the device that sent the row.
     - high
     - ``exp_header[4:2]`` carries the sender device.
     - bench runs ``protocol`` (rows of three senders for one expert) and ``receive``, which compare every
       ``exp_header`` with the reference model
     - fixed
   * - R2-2
     - A buffer release queued at dispatch behind a chunk that waited for releases, so two devices each waited for
       the other's release.
     - high
     - A transfer that opens a round waits at token-in with ``tok_ready`` low. A release goes out between chunks and
       never waits for a credit.
     - receive protocol model and its planted fault ``receive_release_waits``, bench runs ``protocol`` (releases
       leave while token-in holds the chunk that opens a round) and ``receive`` (two releases held at once)
     - fixed
   * - R2-3
     - Nothing told dispatch where a round ended, so it could not send the completion flags, and every receiver
       waited for them, the sender's own receive too.
     - high
     - A marker beat on token-in closes the round. Dispatch sends a round end, which the link adapter delivers as a
       completion flag to every active device, the sender's own device included.
     - receive protocol model and its planted fault ``receive_no_own_round_end``, bench runs ``protocol`` (rounds
       without tokens, markers that open a round) and ``dispatch`` (markers)
     - fixed
   * - R2-4
     - After a core reset alone the engines restarted at once from enables that were still set, and took traffic
       in the middle of a peer's round.
     - high
     - After a core reset every engine stays stopped until software clears and sets its enable.
     - bench runs ``core_reset`` and ``reset_phases``, which fail on any transfer before the enables are cleared
       and set, also when they are written again without being cleared
     - fixed
   * - R2-5
     - The asynchronous assertion of a reset reached the synchronously reset flops at no known edge, so some flops
       were cleared a cycle before others.
     - high
     - Only the first flop of each reset synchronizer clears asynchronously, and three plain flops follow. Readies
       take the third stage and all other state the fourth.
     - bench run ``reset_phases`` (``rst_n`` falling at eight phases while token-in transfers), four-state check
     - fixed
   * - R2-6
     - A map write just after an enable was set found the engine still idle through the synchronizer, was accepted,
       and had no effect because the copy had already been taken.
     - medium
     - After a write that sets an enable the engine counts as busy for the refusal until ``STATUS`` has shown it
       busy once.
     - bench run ``registers`` (map writes in the transfer right after an enable is set, and after an enable set
       and cleared at once)
     - fixed
   * - DR-17
     - The plan asked for 16 chains balanced within 10% and for no chain to mix ``clk`` and ``pclk``. The 307
       ``pclk`` flops fill one chain against 728 or 729 in each of the 15 ``clk`` chains, a spread of 57.9% in run
       12, and no split of 16 chains meets both.
     - medium
     - The target is the figure that sets test time. The longest chain holds at most 5% more flops than the scan
       flop count divided by 16, and no chain mixes the clocks, so no lockup latch is added.
     - floorplan and scan check ``scripts/check_floorplan.py``, scan shift simulation ``tools/scan_shift.sh``
       through all 16 chains, both on run 12
     - fixed (rule restated), 729 against 702.5 in run 12, 3.8% over
   * - DR-18
     - The stage-spread rule counted every stage of dispatch and combine, also the paths from the dispatch-out and
       combine-out registers to their ports, which need 77.4% and 69.4% of the slowest stage in run 12.
     - low
     - Those paths are shown and not judged. The outside part of each stage belongs to the receiving block and its
       length is the port budget. Logic behind the output register would break the registered outputs at the NoC
       boundary.
     - stage spread check ``scripts/check_stages.py``, port budgets in the sign-off timing of run 12
     - fixed (rule restated)
   * - DR-19
     - A ``rst_n`` pulse that falls and rises between two rising edges of ``clk`` gives the readies and valids a
       reset of one cycle, and the state reset follows a cycle later. In the cycle between, the combine readout
       loads the odd line of the row being discarded and raises ``cmb_valid`` again. The next row then overruns
       the pending register while ``cmb_ready`` is low, and a line is lost. The bench holds every reset for at
       least five cycles, so it never made such a pulse.
     - medium
     - The synchronizer's ready output is held low while the state reset lasts (``reset_ready_n = third_stage &&
       reset_state_n``), as a patch that the ECO applies to a copy of the frozen RTL (``eco/rtl.patch``). A pulse
       of any length then resets the readies and valids at every edge at which it resets the state, and the rule of
       Release 1.1 that each reset span two rising edges is withdrawn.
     - bench runs ``core_reset`` and ``apb_reset`` (their short-pulse phases), formal task ``pending_short_eco`` of
       ``tests/formal/run.sh`` (the readout proven equal to its surviving mutant behind the patched synchronizer, with
       ``rst_n`` pulses of any length) and ``pending_short_released`` (the same check fails behind the released one)
     - fixed in the ECO
   * - DR-20
     - The same pulse as DR-19 reloads ``tok_ready`` and the token skid buffer's valid at E4, the fourth ``clk``
       edge after ``rst_n`` falls, from the count and credits that the reset clears at that edge. Token-in then
       takes a beat with the engine stopped, the first pop wraps the skid count and the sequencer's count of held
       beats to 3, and up to four stale or new beats leave on dispatch-out after the reset, into the peers' slot
       buffers.
     - medium
     - The patch of DR-19.
     - bench run ``core_reset`` (its short-pulse phases)
     - fixed in the ECO
   * - DR-21
     - The same pulse reloads ``rcv_ready`` at E4 from the engine's run bit before the reset, so receive-in takes a
       beat with the engine stopped and writes it into the cleared buffers. ``exp_valid`` is reloaded from the old
       queue count and sends a beat of the discarded batch. ``release_request`` is reloaded from the old pending
       release, so a release of buffer 0 that no drain produced leaves on dispatch-out and can let a peer open a
       round on that buffer too early.
     - medium
     - The patch of DR-19.
     - bench run ``core_reset`` (its short-pulse phases)
     - fixed in the ECO
   * - DR-22
     - The same pulse reloads ``ret_ready`` at E4, so return-in takes a beat with the engine stopped. The return
       skid buffer's valid is reloaded from the old count while the count is cleared, so capture takes a stale
       entry and the count wraps to 3. Up to four stale beats are added into the cleared accumulators, and the next
       row of each of their tokens leaves with a wrong sum or never finishes.
     - medium
     - The patch of DR-19.
     - bench run ``core_reset`` (its short-pulse phases)
     - fixed in the ECO
   * - DR-23
     - An APB write whose setup phase ends at the third ``pclk`` edge after ``presetn`` falls, so that its access
       phase ends at the fourth, completes without ``apb_pslverr``, and the state reset at that edge drops it, for a
       pulse of any length. A driver that sees no error does not write again, so the register keeps its default.
       Two pulses of no edge two edges apart give a second form: a write at P5 of the first, where the state reset
       pauses, completes without ``apb_pslverr`` and the second pulse's reset drops it.
     - high
     - Release 1.3 (``eco/apb_rtl.patch``) takes the refusal from the APB synchronizer's ready output, which falls one
       edge before the state reset, so the write is refused with ``apb_pslverr``. The ECO of run 17 adds one gate.
     - bench runs ``apb_reset`` (a write and a read at every edge offset for pulses across 0, 1 and 6 edges) and
       ``reset_phases`` (close pulses) with the ECO's patches, formal task ``apb_write_eco``, sign-off ``faults`` on
       ``signoff/dce_eco2.toml``
     - fixed in the ECO
   * - DR-24
     - The first ECO script gave the new gate the fourth stage straight from its flop, and drove the fourth stage's
       input from the third stage's inverter, an INVx1. Both flops stand 89 um apart, so two new wires of that
       length broke the 250 ps transition limit at 8 pins (296.7 ps at the gate's B input). Setup and hold still
       passed.
     - medium
     - The gate takes the fourth stage from the nearest net of its buffer tree with the same polarity, and an INVx3
       of its own drives the fourth stage's input. The ECO then adds two cells.
     - sign-off ``electrical`` on ``signoff/dce_eco.toml``
     - fixed in the ECO
   * - DR-25
     - E1 was defined as the first edge after the reset falls. A fall within the first flop's clear-to-output time
       plus the second flop's setup time before an edge reaches the second flop one edge later, so every edge of the
       table moves by one, and a pulse of no edge that rises before that later edge can be missed.
     - low
     - The interface defines E1 as the edge at which the second flop takes the cleared first flop, and states the
       missed case. The RTL is unchanged.
     - not covered by a test; a gate-level simulation with delays would show it
     - specified
   * - DR-26
     - Two pulses closer than four edges were not described. With a second pulse before the first has passed the
       synchronizer, the handshake flops stay reset from E3 of the first to E(m+4) of the second, and the state
       reset pauses for one edge between them. The RTL handles it. DR-32 corrects the spacing for which this holds.
     - low
     - The interface states how close pulses merge.
     - bench run ``reset_phases`` with the ECO's patches of release 1.3 (pairs one, two and three edges apart on both
       resets)
     - specified
   * - DR-27
     - ``STATUS`` was said to read 0 while the core is in reset. With the engines idle, an ``rst_n`` pulse of no edge
       clears the idle report for one ``clk`` cycle, which the ``pclk`` synchronizer sees about once in five.
     - low
     - The interface and the integration notes point to ``IRQ_STATUS[2]``, which records every core reset, and say
       that ``STATUS`` follows the core two ``pclk`` edges late.
     - not covered by a test
     - specified
   * - DR-28
     - Power-up and the return from scan were not described. Until E3 the handshake flops hold power-up or scan
       values, so a port may show a ready or valid, and a reset pulse that lies wholly inside a scan shift is lost.
     - low
     - The interface requires both resets after power-up and after scan, with ``scan_en`` at 0.
     - bench run ``reset_phases`` with the ECO's patches of release 1.3 checks the order after a scan shift; the loss
       of a pulse inside a shift is not simulated, because the bench's RTL has no scan chains
     - specified
   * - DR-29
     - For a pulse of no edge, the two inputs of the new gate switch in opposite directions at E3, so the ready reset
       can release for 100 to 200 ps within the cycle. It reaches only logic ahead of flop data inputs and settles
       with more than 200 ps to spare at SS.
     - none
     - None needed while both inputs of the gate stay timed. The constraints put no exception on them.
     - sign-off ``slack`` and ``constrained`` on ``signoff/dce_eco.toml``
     - observation
   * - DR-30
     - Wording: the ready reset also covers internal handshake flops, ports take transfers at E1 to E3 that the state
       reset then discards, ``apb_prdata`` and ``apb_pslverr`` have no reset, the write of DR-23 is dropped rather than
       undone, and the bring-up sequence said accesses before the fourth ``pclk`` edge return defaults or are refused.
     - low
     - The interface and the integration notes were corrected.
     - none needed
     - specified
   * - DR-31
     - The interface said that an APB write in the first cycle after ``presetn`` takes effect and a read returns the
       defaults. With the engines enabled before the reset and no traffic, a ``DEVICE`` write at P(m+5) gets
       ``apb_pslverr`` for m = 0, 1 and 2 and is taken for m = 3, because the engines count as busy until ``STATUS``
       shows them idle, and ``STATUS`` reads 0x2 at P7 for m = 0.
     - medium
     - The interface now says that a write in that cycle is not refused for the reset while the rules of ``DEVICE``,
       ``SLOT_BASE`` and the maps still apply, and that ``STATUS`` is no default. The RTL is unchanged, and the
       bring-up sequence, which polls ``STATUS`` first, never meets the refusal.
     - not covered by a bench run; a simulation of the whole block with 909 ps and 5 ns clocks showed it
     - specified
   * - DR-32
     - Close pulses were said to merge whenever they come closer than four edges. When the second pulse's E1 is
       E(m+4) of the first, the ready reset is released at E(m+5) of the first for one edge and the state reset
       pauses for two. An APB write at P5 of the first pulse (m = 0) then completes, takes effect at P6 and is
       returned to its default at P7.
     - low
     - The interface gives the spacing for which pulses merge and says that, one edge further apart, each pulse acts
       as in the table on its own. Every write that completes still takes effect. The RTL is unchanged.
     - bench run ``reset_phases`` with the ECO's patches (pulse pairs one, two and three edges apart on both resets,
       with APB writes checked against the interface)
     - specified
   * - DR-33
     - After a pulse of no edge, a ``CTRL`` write that sets an enable with its setup phase at P2 starts the engine for
       one ``pclk`` period, the state reset clears ``start_pending`` at P4, and a ``DEVICE`` write at P5 is taken
       before ``STATUS`` has shown the engine busy. The engine's configuration copy and the register then differ until
       it is enabled again. The case predates release 1.3.
     - low
     - Release 1.5: the first edge of the state reset keeps ``start_pending`` while the enable is set
       (``eco/busy_rtl.patch``), by ECO on runs 17 and 21 (runs 22 and 23). The interface states the rule for every
       pulse and ``CTRL`` phase.
     - bench run ``apb_reset`` with release 1.5's patches (its ``reset_start`` cases fail on release 1.4's RTL at
       both core periods and pass on release 1.5's), fault ``busy_reset``, formal task ``apb_refusal_released``
       (fails) and ``apb_refusal_eco`` (proven)
     - fixed in release 1.5
   * - DR-34
     - Wording: "every write that would not take effect gets ``apb_pslverr``" contradicts the rule that a write to a
       read-only register completes without an error.
     - low
     - The interface says that every write which the reset would drop gets ``apb_pslverr``.
     - none needed
     - specified
   * - DR-35
     - Wording: a read was said to return the registers as they stand at the edge that ends its setup phase, which at
       P4 is the edge of the first reset. The new table's first row named the fall of ``presetn`` as an edge, its m = 0
       case left an empty row unexplained, and the first reset table's m = 0 label missed a fall just before an edge.
     - low
     - The interface and the RTL comment say "just before the edge", and the rows were reworded.
     - none needed
     - specified
   * - DR-36
     - The records did not follow the change: DR-23 still read "none in the RTL", the integration notes said that an
       access before P(m+5) may be dropped, and no bench phase put a write at P2 or P3 or a read at P4, so release
       1.2's bench passed on both RTLs.
     - low
     - DR-23 and the integration notes were updated, and the bench patch of release 1.3 puts a write and a read at
       every edge offset.
     - bench run ``apb_reset`` with the ECO's patches
     - fixed
   * - DR-37
     - The grade builds a clock tree of its own, and its plan has the chip balance its clock to the new latency,
       although the grade is to replace release 1.3 with no change at the top. The chip balances its registers
       against the block's mean register arrival, from which every port budget counts. Run 18's tree reaches the
       registers 9.5 ps later at SS and 5.9 ps later at FF than run 15's (registers' mean arrival 290.2 against
       280.7 ps and 175.1 against 169.2 ps in the flow's ``cts_sram_clocks.rpt``). With the chip's tree as it is,
       every output then arrives 9.5 ps late out of its 360 to 380 ps outside budget, and every input may change
       5.9 ps before the grade's mean arrival at FF, where the minimum input delay of 0 allows nothing. Nothing in
       ``signoff/dce_1g2.toml`` holds the arrival.
     - high
     - The grade keeps a tree of its own. It replaces release 1.3 in function, abstract and supply straps, and its
       clock latency, power and Liberty are the figures that may differ. The grade's section of the integration
       notes gives its clock arrivals beside run 17's, and the chip balances its tree to the grade's views, from
       which the port budgets count. No goal holds the arrival.
     - the views check of the grade's hand-off (``make 1g2-checks``)
     - specified
   * - DR-38
     - The grade draws more current through the same straps, and its sign-off holds the block only to the whole 3%
       drop that the chip shares with it. Run 17 drew 91.8 mW at TT, of which 1.44 mW was leakage and 30 mW the added
       SRAM figure, for a block drop of 1.15% on ``VDD`` (8.0 mV) and 1.05% on ``VSS``, and the integration notes
       leave the chip grid 1.85% and 1.95%. Scaling the rest by 909/833 and adding 3.3 mW a macro gives 100.3 mW for
       the same netlist and a block drop of about 1.25% (8.7 mV) on ``VDD`` and 1.14% on ``VSS``. A chip grid at its
       given 13.0 and 13.7 mV then makes 21.7 mV on each rail, 3.1% of 0.7 V, before its own drop rises with the
       four copies' current. The plan's 98.6 mW leaves the leakage out.
     - medium
     - The grade's integration section gives the chip its power and drop per rail, and the quadrant's drop must be
       checked again with four copies of the grade. No goal below the locked 3% is set, because the share between
       block and chip grid is the chip's to decide. The plan's estimate for the same netlist is about 100 mW with the
       leakage, which the grade's run record compares.
     - sign-off ``power`` and ``ir`` on ``signoff/dce_1g2.toml``, whose figures the grade's integration section
       gives (run 21: 100.6 mW, 1.51% on ``VDD`` and 1.12% on ``VSS``, which leaves the chip grid 1.49% and 1.88%);
       the quadrant's drop analysis with four copies is the chip's
     - specified
   * - DR-39
     - The plan holds the grade to latencies of 3 and 6 cycles, but nothing checks them. The locked goal on
       ``bench_dispatch_latency_cycles`` is at most 9, and ``scripts/check_latency.py`` judges at most 9 and 12. The
       plan allows an RTL patch that a placed report asks for, and names the port paths of ``tok_route`` and
       ``cmb_ready`` first. A patch that adds a register stage behind token-in gives a dispatch latency of 4 and
       passes every check of the grade, while the link adapter sees each dispatch-out beat one cycle later than
       from release 1.3.
     - medium
     - Goals in ``signoff/dce_1g2.toml`` hold ``bench_min_dispatch_latency_cycles`` to at least 3 and
       ``bench_max_dispatch_latency_cycles`` to at most 3, and ``make 1g2-checks`` holds the combine latency to
       6 cycles and the dispatch latency to 3 exactly.
     - sign-off ``goals`` on ``bench_min_dispatch_latency_cycles`` and ``bench_max_dispatch_latency_cycles`` (3 and
       3), and ``scripts/check_latency.py --combine-cycles 6 --dispatch-cycles 3`` in ``make 1g2-checks``, which
       fails on a dispatch latency of 4
     - fixed
   * - DR-40
     - The frozen list of the grade keeps ports, pins, pin order and outline, and its reason says that the abstract
       must match run 17's. Sign-off's ``pins`` item skips the supply terminals, so the 24 M9 straps, which are the
       block's supply pins and which the chip grid must meet, are compared nowhere. Run 18's straps equal run 17's
       (the M9 shapes of both final DEFs are the same) only because the floorplan is rebuilt from run 15's cell
       report with the same grid script. A later attempt that changes those inputs or ``flow/pdn.tcl`` would move
       them and still pass.
     - medium
     - ``layers = ["M9"]`` in the grade's ``[frozen]`` table. M9 carries only the straps, so the check compares the
       supply pins and the vias below them. ``signoff validate`` accepts the key.
     - sign-off ``frozen``, which holds the M9 layer of the grade to run 17's, and the views check, which holds
       the grade's LEF, supply pins included, equal to run 17's
     - fixed
   * - DR-41
     - Both constraint sets time every scan port against ``clk`` and ``pclk``, because "the tester budget lies well
       inside the core period". The input delay counts from the reference register's clock arrival (302.9 ps at
       SS), which ``-ignore_clock_latency`` does not take off, so ``scan_in[15]`` to the first flop of the ``pclk``
       chain has about 206 ps inside at 909 ps and 130 ps at 833 ps. Run 16's sign-off gives +99.3 ps on
       ``scan_in[15]`` to ``u_apb_regs.expert_map[30]`` at SS, the worst path of the shift mode, which leaves about
       +23 ps at 833 ps. Run 18's flow gives +14.1 ps on the same kind of path behind 59 ps of hold buffers. The
       deficit record missed it, because ``scripts/deficit_paths.tcl`` skips every scan input pin and only the
       functional mode was timed, so its statement that the crossing endpoints keep more than 160 ps does not
       hold.
     - medium
     - Both clocks are kept for every scan port, which times more than a tester needs, and the grade's sign-off
       holds the shift mode at 833 ps. The deficit record now says that it timed neither the scan inputs nor the
       shift mode, and gives run 16's margin scaled to 833 ps.
     - sign-off ``slack`` items ``setup/shift/SS`` and ``setup/func/SS`` of each grade run
     - specified
   * - DR-42
     - The grade was not held to the whole of CI and ``make signoff``. ``scripts/ci.sh`` added the
       grade's lock, design and bench checks, but ``--early`` and the flow through placement ran for dce
       alone, so the grade's constraints are never read before routing. ``place-ci`` reads
       ``constraints/dce_$mode.sdc`` by name and cannot take the grade's, and ``make signoff`` leaves out
       ``signoff-1g2``, ``1g2-checks`` and ``1g2-handoff``.
     - medium
     - ``place-ci`` takes ``SDC_PREFIX``, and CI runs the grade's flow through placement and ``--early`` on its
       placed DEF. ``make signoff-1g2`` runs the grade's sign-off, ``1g2-checks`` and ``1g2-handoff``, and fails if
       any fails. ``make signoff`` keeps the three released levels side by side, which fill the machine's memory,
       and a release of the grade runs both targets one after the other.
     - CI steps ``grade``, ``grade_place`` and ``grade_early``
     - fixed
   * - DR-43
     - ``flow/config_1g2.mk`` is a copy of ``flow/config.mk``, so the grade's settings give ``SDC_FILE`` as
       ``constraints/dce_func.sdc`` (909 ps). Each flow step of ``1g2.mk`` overrides it on the command line, and
       run 18 did read the grade's constraints (its final report times ``clk`` and the bounds at 833 ps). A step
       run with these settings and without the override would time the grade at 909 ps and pass.
     - low
     - ``flow/config_1g2.mk`` names ``constraints/dce_1g2_func.sdc``. The layout rebuilt with it was the same DEF
       byte for byte as run 18's.
     - none needed
     - fixed
   * - DR-44
     - The documents still give 909 ps figures as the block's. The interface lists ``clk`` at 909 ps and says that an
       event transfer takes about 40 ``clk`` cycles (about 44 at 833 ps, still far below the 255 events that the core
       counts). The integration notes bound the resets at 909 ps and give run 15's clock arrivals, power and drop,
       and the plan bounds every crossing at 909 ps. The grade's plan promises a section for the clock latency
       only.
     - low
     - The integration notes get a section for the grade with its period, reset and crossing bounds, clock
       arrivals, power and drop per rail. The interface names both periods and gives the transfer time in ns.
     - none needed
     - fixed
   * - DR-45
     - The deficit record puts 35 paths down to clock skew and says that the block scale registers are clocked 45 to
       51 ps before the skid heads. Those are derated arrivals without the reconvergence credit. On the worst path
       (``u_dispatch.gen_slice[29].u_data_skid.head[8]`` to ``u_dispatch.gen_stage_group[3].group_largest[3]``,
       50.9 ps) 11.7 ps comes back as that credit, and without the 5% derates the two clock pins are about 23 ps
       apart. The other 16 ps is OCV on about 370 ps of tree that the two registers do not share, since the tree
       splits after its second buffer. Balancing the leaves alone recovers at most 23 ps there.
     - low
     - ``scripts/deficit.py`` gives the reconvergence credit back in its skew, and the record and the plan now put
       these paths to logic depth. No branch of the tree was changed for them, since run 18 met the stage with
       +29.0 ps.
     - the deficit table of run 17 in its record, made again
     - fixed
   * - DR-46
     - The bench's ``scan_then_reset`` sets ``rst_n`` and its counter ``edges_since_fall`` to 0 in the time step of a
       ``clk`` edge, right after ``@(posedge clk)``, and its ``always @(posedge clk)`` block counts that edge too if
       it runs after the task. The order of the two processes in one step is not defined. On run 19's routed netlist
       the block ran after the task, so the check of edge 4 read the valids before edge 3's update and failed
       sign-off's gate-level run, although the netlist clears the valids at edge 3 as the RTL does (trace in
       ``runs/19-grade.rst``). On the RTL and the synthesized netlist the block ran first.
     - medium
     - Release 1.5's bench patch changes both resets 0.3 of a ``clk`` period after the edge in ``scan_then_reset``,
       and the counting block updates its count after the edge, so every check reads the same count. The released
       levels keep the bench of release 1.3 and the race.
     - run 19 rebuilt from commit 5f46e2f: sign-off's ``gatesim`` item ``final/test=reset_phases`` fails with
       release 1.3's bench (4 of 4 starts) and passes with release 1.5's (4 of 4); ``gatesim`` of runs 22 and 23
     - fixed for levels ``dce_eco3`` and ``dce_1g2_eco``; open for the released levels
   * - DR-47
     - A first form of release 1.5's change let ``start_pending`` decay at the state reset on the idle view, as it does
       outside the reset. Where an engine's earlier run ends at P2 to P3, the synchronizer still holds its busy at
       P4, the count decays on that stale view while the enable set at P3 has started the engine again, and a map
       write at P5 after a pulse across no edge is taken. The formal APB check found it with a monitor that accepts a
       busy view only from the second edge after the enable's rise.
     - medium
     - The first edge of the state reset keeps the count with its enable alone (``start_pending & enable``), whatever
       the idle view shows, and the later edges of a longer pulse clear it. The first bench patch never put a stale
       busy in the synchronizer, since each case waits for ``STATUS`` at 0x7, so the bench gets a case with an
       earlier run ending near P2 and the fault ``busy_decay`` restores the first form.
     - formal task ``apb_refusal_decay`` (fails on the first form) and ``apb_refusal_eco`` (proven); bench run
       ``apb_reset`` and fault ``busy_decay``
     - fixed in release 1.5
   * - DR-48
     - After power-up or scan the flops may hold ``start_pending[0]`` and ``enable[0]`` at 1. If ``clk`` is stopped
       while a ``presetn`` pulse across no edge is applied, P4 keeps the count, no core reports the engine busy, and
       a ``rst_n`` pulse shorter than a ``pclk`` period after ``clk`` starts is not seen in ``STATUS``. Every
       ``DEVICE`` write is then refused (20 tries in a whole-block simulation) while ``STATUS`` reads 0x7, until an
       engine is enabled. Release 1.4 took the write at once.
     - low
     - The interface asks for ``clk`` to run while ``presetn`` is applied after power-up and scan, or for ``presetn``
       to span a ``pclk`` edge, after which P5 clears the count. An RTL fix would keep the count only after a
       ``CTRL`` write at the edge before, which costs a flop in the ECO.
     - not covered by a bench run, which cannot set the flops' state; a simulation of the whole block showed it
     - specified
   * - DR-49
     - The refusal after a pulse across one edge or more rests on the core reporting an enable within one ``pclk``
       period (the count clears at P5 and the first write is decided at P6 on ``STATUS`` sampled at P4). The
       constraints bound each crossing only to one core period, so 909 ps for the enable, four cycles of 909 ps and
       909 ps for the report give about 5.5 ns in the worst case they allow.
     - low
     - None in the constraints. ``scripts/core_report.tcl``, run by ``make eco3-paths`` and ``make 1g2-eco-paths``
       and by both sign-off targets of release 1.5, holds the routed delays at SS: the enable's path, four core
       cycles and the report's path must stay 100 ps inside the ``pclk`` period. Run 22 gives 125.1 + 3,636 + 101.8 =
       3,862.9 ps, run 23 156.3 + 3,332 + 101.6 = 3,589.9 ps, of 4,900 ps. With six cycles the check fails on run 22
       (5,680.9 ps).
     - formal task ``apb_refusal_late_core`` shows the failure with a report one edge late; ``make eco3-paths`` and
       ``make 1g2-eco-paths`` on runs 22 and 23
     - checked on runs 22 and 23
   * - DR-50
     - Wording of release 1.5's interface change: ``STATUS`` was said to show every started engine "from P5" and not
       to show the start "until P6"; release 1.4's write at P5 was said to be taken "while ``STATUS`` still showed the
       engine busy", though a read at P5 shows idle; the table's last row put the ``DEVICE`` write at P(m+5) where a
       ``CTRL`` write at P(m+4) still holds the bus then; and the first-cycle table said the maps stay refused "until
       ``STATUS`` shows the engines idle", though after a ``CTRL`` write at P2 a write at P5 is refused with
       ``STATUS`` at 0x7.
     - low
     - The interface says "from P6" with its reason, "before ``STATUS`` had shown the engine busy", "or in the first
       setup phase after the ``CTRL`` write", and refers the first-cycle table to the rules of "Resets".
     - none needed
     - specified
   * - DR-51
     - The goals on ``nets_rerouted`` are the estimate exactly (15 and 14), and the rerouted nets include the reset
       nets of 58 and 62 loads in run 17 and an inverted reset tap of 46 loads in run 21. A neighbour's wire that the
       detailed router moves would fail the goal.
     - low
     - None. The goals stay at the estimate, and a goal raised after a run must say from the report why.
     - sign-off ``goals`` of ``dce_eco3`` and ``dce_1g2_eco``
     - specified
   * - DR-52
     - An engine's start reloaded its copies while it still held beats taken with the old ones. After a ``presetn``
       pulse across one edge with a drain of 64 rows under way (``exp_ready`` low), a ``CTRL`` write at P6 set the
       receive enable again, and the rows that the drain read after it came from the default ``SLOT_BASE`` regions.
       With half a chunk taken, beats 2 and 3 left dispatch-out with own id 0 where beats 0 and 1 had 2.
     - high
     - Dispatch and receive start only once they hold no beat, and a slot buffer and a round keep the copies that
       they began with (DR-54). ``eco/copies_rtl.patch``, release 1.6.
     - bench runs ``dispatch`` and ``receive`` (a chunk and a drain across an APB reset and a start), fault
       ``copy_start``
     - fixed in release 1.6
   * - DR-53
     - A buffer release carried dispatch's copy of the own id, which only dispatch's start loads. With receive enabled
       alone after power-up (own id 6) the release of buffer 0 named device 0, and after a change of the own id from
       o to n with receive started alone it named o.
     - high
     - Receive keeps its own copy of the own id, loaded at its start, and releases carry it.
     - bench run ``protocol`` (a release with dispatch stopped, and after dispatch ran with another id), fault
       ``release_sender``
     - fixed in release 1.6
   * - DR-54
     - ``STATUS`` shows an engine idle with a round half received or half sent, and the next start reloaded the copies
       under it. A ``SLOT_BASE`` written in a map change between a sender's rows and its flag moved where the drain read
       those rows. An active mask shrunk to the devices whose flags a buffer already held left that buffer undrained,
       since completion was judged only when a flag arrived. A new own id written between two chunks of a round sent
       the second chunk and the round end under the new id.
     - high
     - ``STATUS`` stays as it was, so that the poll after an APB reset ends with a round under way. Each slot buffer
       keeps the ``SLOT_BASE`` of its first row until it has drained, a round keeps the own id of its first chunk until
       its round end has left, and a start of receive applies its mask to the flags already held.
     - bench runs ``receive`` (a partly received buffer across a ``SLOT_BASE`` write, a new mask covering the flags),
       ``dispatch`` (a round open across a ``DEVICE`` write) and ``apb_reset`` (the ``STATUS`` poll), faults
       ``buffer_base``, ``rejudge`` and ``round_sender``
     - fixed in release 1.6
   * - DR-55
     - Found in the mend of DR-52: a start that waits for its engine to empty could come after the APB state reset
       had returned the registers to their defaults at P4 and before the enable's fall reached ``clk``. With dispatch
       holding a chunk at dispatch-out (``dsp_ready`` low), ``CTRL`` cleared and set, and ``dsp_ready`` raised up to 2
       ``clk`` cycles after P4, dispatch started with own id 0 and the identity map, and a later capture could take a
       mix of old and default bits.
     - high
     - No engine starts from P2 of an APB reset until P(m+5): the APB reset synchronizer's second stage holds a
       ``pclk`` flop low from P2, which reaches the core through a synchronizer well before P4.
     - bench run ``dispatch`` (a chunk held at dispatch-out across an APB reset of one edge and of none, with
       ``dsp_ready`` raised 0 to 21 ``clk`` cycles after P2), fault ``start_hold``, formal task ``apb_hold_copies``
       (the register file's hold proven low from P2 to P(m+5) for every ``presetn`` pulse) beside ``apb_hold_third``
     - fixed in release 1.6
   * - DR-56
     - Found in the mend of DR-54: when one start completed both buffers, buffer 0 drained first even where buffer 1
       held the older round, against "Buffers drain in the order of their rounds".
     - medium
     - Receive keeps which buffer took its first flag first. Every sender flags its rounds in order, so that buffer
       holds the older round and drains first.
     - bench run ``receive`` (two buffers that one start completes), fault ``drain_order``
     - fixed in release 1.6

For the review of the 1.2 GHz grade we read its plan, the deficit record of run 17, both pairs of constraints, the
grade's sign-off configuration beside those of dce and ``dce_eco2``, ``1g2.mk``, ``flow/config_1g2.mk``,
``tools/synth_1g2.tcl`` and ``scripts/apply_fault.sh``. We ran ``signoff validate`` on the grade's configuration and
limits and ``signoff lock``, which passed, applied each of the grade's eleven fault patches to a scratch copy of
``build/eco2/src`` with ``scripts/apply_fault.sh`` (all apply), and read the sign-off reports of runs 15 and 16,
the flow reports of runs 17 and 18 and the deficit files under ``build/``.

We found these sound:

- every exception of the grade's constraints against its limits, none of which is kinder than the limits (the
  crossing and reset bounds at 833 ps, the uncertainties, derates and case analysis, and the port, APB and scan
  budgets)
- the grade's crossings, allowed items, modes and inserted ports, which equal those of dce, and its faults, which
  are those of dce and both ECOs
- the crossing and reset reasons that count cycles or edges, because the held data wait for handshakes in ``pclk``
  cycles and the reset tables count edges of each clock, and DR-29's glitch path, which stays timed
- hold at FF, where run 18's flow keeps +13.5 ps with 3% more hold buffers and less SLVT than run 17

Run 18's flow report also shows the slot buffers' clocks 69 to 71 ps ahead of the registers instead of the 40 ps
that the plan keeps, which costs setup on the slot buffer writes. We ran no bench, synthesis, layout, sign-off or
project check, so every figure of run 18 above is the flow's, and the estimates of DR-38 rest on run 17's power
and the typical-only SRAM model.

For the review of release 1.5 we read the RTL patch, the interface change, the bench patch, the plan, the ECO script,
``eco3.mk``, both sign-off configurations and the fault patches, and the cones of ``start_pending`` in the routed
netlists of runs 17 and 21. We simulated the whole block at 909 and 833 ps with a bench of our own on the RTL of
releases 1.4 and 1.5 and on the first form of the change, ran the project's bench on all three, and ran the formal
tasks ``apb_refusal_eco`` and ``apb_refusal_decay``. We did not run synthesis, the layout, gate-level simulation or
sign-off.

We found these sound:

- the change itself: for pulses across 0, 1, 2 and 6 edges with a ``CTRL`` write at P0 to P4 and writes to
  ``DEVICE``, ``SLOT_BASE`` and ``EXPERT_MAP0``, for merged pulses, ``rst_n`` with ``presetn``, an enable set and
  cleared without a reset, the stale view and the dependencies between engines, no write was decided while its
  engine was busy, and none stayed refused with ``clk`` running
- ``IRQ_STATUS`` and ``IRQ_ENABLE``, which the change does not touch
- the ECO script's logic, ``sp & (reset ? idle : enable)`` with the write term unchanged, which equals the RTL for
  every input, since the write term holds the reset in every bit of both runs
- the plan's estimate of 3 cells and 15 and 14 nets, with every idle view inverter keeping another load
- DR-31 as the interface now words it, and the bench's count after the DR-46 fix

For the review of release 1.6 we read the RTL patch of the configuration copies, the interface and plan changes and
the sign-off configurations, and ran a bench of our own on the mended RTL and on release 1.5's, at 909 and 833 ps:
the drain order after one start completes both buffers, a buffer that holds only flags, and a waiting start across
a ``presetn`` pulse with ``dsp_ready`` raised 0 to 9 ``clk`` cycles after P4. We did not run the project's bench,
sign-off, gate-level simulation or the scan stitching of the new flops. DR-55 and DR-56 were mended in the patch
before its layout runs.

We found these sound:

- the start that waits for its engine to empty: an enable set and cleared before the start cancels it with no copy
  loaded, a core reset clears the waiting start, and ``STATUS`` follows the rules of "Resets"
- releases, since receive cannot start again while a release waits, so a release names the id that receive drained
  under
- the round's own id at the skid buffer's output, for a round end with no chunk, a third chunk discarded whole, a
  chunk cut by a sequence error and a marker inside a chunk
- each buffer's ``SLOT_BASE``, which rows are written and drained with, and which a start reaches one cycle before
  the first row can be written; discarded rows do not hold it
- a buffer that holds only flags and completes at a start, which drains with no rows and sends its release
- the ``STATUS`` poll after an APB reset, which ends with a round half received or half sent
