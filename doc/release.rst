Release notes of the dispatch and combine engine
================================================

Release 1.6
-----------

Release 1.6 keeps each engine's configuration copies, the own id, ``SLOT_BASE`` and the maps, from changing under the
rows, chunks and rounds that were taken with the old ones, and makes a buffer release name receive's own id (review
cases DR-52 to DR-56). These are RTL changes, so both parts are laid out again on run 15's floorplan: run 27 is the
1.1 GHz part (level ``dce``) and run 28 the 1.2 GHz grade (level ``dce_1g2``), each with the outline, ports, pins,
pin order and M9 supply straps of the released parts ("Release 1.6 on both parts" in ``runs/``). ``make part`` and
``make grade`` build them from committed files, and ``make signoff`` signs off the part and then the grade. The make
targets that the notes of releases 1.5 and earlier name run at 86223c4.

Release 1.6 is commit 8e60a2d. In a clean checkout of it with an empty build folder, ``make signoff-part
SIGNOFF_ARGS=--release`` rebuilt runs 15 and 27 byte for byte and gave ``SIGNOFF PASS dce`` with 31 checks passed, and
``make signoff-grade GRADE_SIGNOFF_ARGS=--release`` rebuilt run 28 byte for byte and gave ``SIGNOFF PASS dce_1g2`` with
31 checks passed. Each compared the lock and found every figure of the record again, the project's checks passed all 7
steps on each part, and both targets ended with exit 0 ("Release 1.6 on both parts" in ``runs/``).

Changes from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

- ``eco/copies_rtl.patch``, applied after release 1.5's patches: dispatch and receive start only once they hold no
  beat, and no engine starts from P2 of an APB reset until P(m+5). Each slot buffer keeps the ``SLOT_BASE`` of its
  first row until it has drained, a round keeps the own id of its first chunk until its round end has left, receive
  keeps its own copy of the own id for releases, and a start of receive applies its active mask to the flags already
  held, the buffer flagged first draining first. The drain selects its slot base with two copies of the draining
  buffer's register, so that no register drives more than 32 sinks. ``STATUS`` is unchanged.
- ``eco/copies_tb.patch`` adds the cases of DR-52 to DR-56 to the bench runs ``dispatch``, ``receive``, ``protocol``
  and ``apb_reset``, which stay twelve. The cases of DR-52 to DR-54 fail on release 1.5's RTL at 909 and 833 ps and
  pass on release 1.6's.
- Seven fault patches put each new rule back (``copy_start``, ``release_sender``, ``buffer_base``, ``rejudge``,
  ``round_sender``, ``start_hold``, ``drain_order``), and sign-off plants them with the thirteen of the earlier
  levels in both parts.
- ``release16.mk`` builds the patched sources, both layouts, their hand-off, checks, pictures and sign-off. The grade's
  setup repair aims 15 ps above zero. The ECO makefiles of releases 1.2 to 1.5 (``eco.mk``, ``eco2.mk``, ``eco3.mk``,
  ``1g2.mk``) and their scripts stay in the tree, outside the build and CI; they run at 86223c4.
- The interface, plan, integration notes and design review state the new rules, and the scan stitching's comment
  says that no synchronizer stage ends a chain.

Figures
~~~~~~~

.. list-table:: Runs 27 and 28 against the runs of release 1.5 that they replace (sign-off records, the project's
   checks, ``make part-paths`` and ``make grade-paths``)
   :header-rows: 1

   * - figure
     - run 22
     - run 27
     - run 23
     - run 28
   * - ``clk`` period
     - 909 ps
     - 909 ps
     - 833 ps
     - 833 ps
   * - setup slack at SS, ``func``
     - +43.6 ps
     - +55.3 ps
     - +17.9 ps
     - +11.5 ps
   * - hold slack at FF
     - +13.75 ps
     - +9.1 ps
     - +11.7 ps
     - +13.5 ps
   * - power on the workload (estimate)
     - 91.785 mW
     - 91.43 mW
     - 100.65 mW
     - 100.9 mW
   * - static drop on ``VDD``
     - 1.15%
     - 1.05%
     - 1.51%
     - 1.35%
   * - SLVT share
     - 15.5%
     - 12.0%
     - 23.1%
     - 24.0%
   * - ``clk`` registers' mean arrival at SS
     - 303.0 ps
     - 299.2 ps
     - 313.0 ps
     - 296.8 ps
   * - longest scan chain
     - 729 flops
     - 734 flops
     - 729 flops
     - 734 flops
   * - core report latency (DR-49)
     - 3.86 ns
     - 3.84 ns
     - 3.59 ns
     - 3.56 ns

Known weaknesses
~~~~~~~~~~~~~~~~

- Each part's clock tree, hold buffers and scan chain order are new, so the chip's tree must be balanced again to
  each part's views, and the scan chain order of each part must go with its netlist ("Integration notes", Clocks and
  1.2 GHz grade).
- Hold at FF is +9.1 ps on run 27, less than the +13.75 ps of run 22. The worst hold path is the input
  ``rcv_header[19]`` into a receive-in register, where the port budget sets the margin. The grade keeps +13.5 ps.
- The formal checks prove the start hold that release 1.6's register file sends to the core exact for every
  ``presetn`` pulse, and fail without the synchronizer's third stage. The core's side of the hold rests on the bench's
  start hold case, which sweeps pulses across one edge and across none, and on the fault ``start_hold``.
- The refusal after longer ``presetn`` pulses still rests on the core's report latency, held by the project's check
  of the routed crossings: 3.84 ns on run 27 and 3.56 ns on run 28 against 4.9 ns (DR-49).
- DR-48 stays as in release 1.5: after power-up or scan, ``clk`` must run during a ``presetn`` pulse across no edge.

Release 1.5
-----------

Release 1.5 fixes the refusal of the map registers after a ``presetn`` pulse on both released parts, by a scripted
ECO on each routed database: run 22 replaces run 17 (the 1.1 GHz part, level ``dce_eco3``) and run 23 replaces run 21
(the 1.2 GHz grade, level ``dce_1g2_eco``). After a pulse across no edge, a ``CTRL`` write whose setup phase ended at
P2 started an engine for one ``pclk`` period, the state reset cleared the register file's pending start, and a write
to ``DEVICE``, ``SLOT_BASE`` or a map at P5 was taken before ``STATUS`` had shown the engine busy, so the engine's copy
of the configuration and the register could differ (review case DR-33). Both parts keep their outline, pins, clock
tree and the place of every cell, and add three gates each. The released levels stay as they are: ``make``, ``make
eco``, ``make eco2`` and ``make 1g2`` rebuild runs 15, 16, 17 and 21, and ``make signoff`` and ``make signoff-1g2``
sign them off. Release 1.5 is prepared and not released. At bb33d15, ``make signoff-eco3`` and ``make
signoff-1g2-eco``, each with ``--record``, gave ``SIGNOFF PASS`` on ``dce_eco3`` and ``dce_1g2_eco`` (30 checks passed
each) and the project's checks passed all 7 steps on runs 22 and 23 ("ECO of release 1.5" on each part in ``runs/``).
At 39e120a, from a clean worktree and an empty build folder, ``make signoff-eco3 ECO3_SIGNOFF_ARGS=--release`` gave
``SIGNOFF PASS`` with the release bars met and the lock check not applicable, since the worktree lay outside the
project's parent folder. The release runs of the landed commit, for both new levels with the lock compared and for the
released levels, have not been made.

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

- ``eco/busy_rtl.patch`` makes the first edge of the APB state reset keep ``start_pending`` while the engine's enable
  is still set. The interface ("Interface of the dispatch and combine engine", Resets) states the rule for every
  pulse length and every phase of a ``CTRL`` write: a write to ``DEVICE``, ``SLOT_BASE`` or a map completes without
  ``apb_pslverr`` exactly when it takes effect, and it takes effect only while ``STATUS`` shows its engines idle and
  their enables are clear. After power-up and scan ``clk`` must run while ``presetn`` is applied, or ``presetn`` must
  span a ``pclk`` edge (DR-48).
- ``flow/eco3.tcl`` adds one ``OAI22x1`` before each ``start_pending`` gate, so its product becomes ``sp & (reset ?
  idle : enable)``. ``eco3.mk`` builds the sources, the reference netlist and both layouts (``make eco3``, ``make
  1g2-eco``), with hand-off, checks, pictures and the timing through the new gates.
- ``eco/busy_tb.patch`` adds to run ``apb_reset`` the DR-33 cases and their neighbours, DR-31's sequence and the
  stale-view cases of DR-47, and removes the bench race of DR-46. The released levels keep release 1.3's bench.
- ``signoff/dce_eco3.toml`` and ``signoff/dce_1g2_eco.toml`` include each part's locked limits, freeze the start's
  ports, pins, pin order, outline, clock tree and placement (and M9 for the grade), hold the added, removed,
  resized and moved cells and the rerouted nets to the estimate, and plant the eleven faults of the earlier levels
  with ``busy_reset`` (DR-33) and ``busy_decay`` (DR-47).
- The formal APB check proves the refusal on release 1.5 against a monitor of started engines that no reset clears,
  and fails on release 1.4, on the first form of the change and on a late or free core.
- One review of the patch, the interface change, the bench and the plan raised DR-48 to DR-51. CI also runs the
  lock, design and bench checks of both new levels.

Figures
~~~~~~~

.. list-table:: Runs 22 and 23 against the runs that they replace (sign-off ``--only frozen,parasitics,power,ir,slack``
   at c71f3b8 and ``make eco3-paths``, ``make 1g2-eco-paths``)
   :header-rows: 1

   * - figure
     - run 17
     - run 22
     - run 21
     - run 23
   * - cells added, removed, resized, moved
     -
     - 3, 0, 0, 0
     -
     - 3, 0, 0, 0
   * - nets rerouted
     -
     - 15
     -
     - 14
   * - setup slack at SS, ``func``
     - +43.6 ps
     - +43.6 ps
     - +17.9 ps
     - +17.9 ps
   * - hold slack at FF
     - +13.75 ps
     - +13.75 ps
     - +11.7 ps
     - +11.7 ps
   * - worst hold through the new gates at FF
     -
     - +38.0 ps
     -
     - +42.0 ps
   * - power on the workload (estimate)
     - 91.785 mW
     - 91.785 mW
     - 100.65 mW
     - 100.65 mW

Known weaknesses
~~~~~~~~~~~~~~~~

- After power-up or scan, with ``clk`` stopped during a ``presetn`` pulse across no edge, a pending start can stay
  and refuse map writes until an engine is enabled (DR-48). The interface asks for ``clk`` to run or for the pulse to
  span an edge. No bench case covers it, since the bench cannot set the flops' state.
- The refusal after a pulse across one edge or more rests on the core reporting an enable within one ``pclk``
  period. The constraints bound each crossing only to a core period, so the budget is held by the project's own
  timing check of the routed crossings (``scripts/core_report.tcl``): 3.86 ns on run 22 and 3.59 ns on run 23 against
  4.9 ns (DR-49).
- The stale-view cases of the bench cover dispatch and ``DEVICE`` alone, and the bench does not read ``STATUS`` at P4
  to show that a case reached the stale view. The fault ``busy_decay`` fails in five cases at 909 ps and six at 833
  ps. The formal task covers every register and engine.
- The goals on the rerouted nets are the estimate exactly (DR-51).
- The direct proof of each routed database against the patched RTL is inconclusive, as for the earlier ECOs, so
  equivalence stands on the two steps (netlist against RTL, routed database against netlist).
- The released levels keep release 1.3's bench and its race (DR-46).

Release 1.4
-----------

Release 1.4 adds a 1.2 GHz grade of the ``dce`` block (level ``dce_1g2``) for the chip's faster bin. The grade is
release 1.3's RTL, cycle for cycle the same, laid out again with ``clk`` at 833 ps, and takes release 1.3's place in
the same quadrant with the same outline, pins, pin order and supply straps. Release 1.3 (run 17) and the levels
before it stay as they are, and ``make``, ``make eco`` and ``make eco2`` still rebuild runs 15 to 17 byte for byte.
The grade is run 21 ("The 1.2 GHz grade from release 1.3's netlist" in ``runs/``), built by ``make 1g2`` and signed
off by ``make signoff-1g2`` against the specification's locked limits of the grade. Release 1.4 is commit 187fade.
From a clean checkout of it and an empty build folder, the grade's sign-off with ``--release`` gave ``SIGNOFF PASS``
with 31 checks passed, the project's checks, run after the grade's hand-off, passed all 7 steps on run 21, and ``make
signoff`` at the same commit gave ``SIGNOFF PASS`` on ``dce``, ``dce_eco`` and ``dce_eco2`` ("The 1.2 GHz grade from
release 1.3's netlist" in ``runs/``, Release run). At 187fade, ``make signoff-1g2`` runs the project's checks before
the grade's hand-off, so that from an empty build folder its views check fails for want of the LEF and the target
ends with exit 2 although sign-off passed: run ``make 1g2-handoff`` and ``make 1g2-checks`` after it there, or take
0772aba, where ``make 1g2-checks`` builds the hand-off itself.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- The grade's limits are those of dce with the core clock and the longest ``set_max_delay`` at 833 ps and the SRAM
  power of the drop check at 3.3 mW a macro. Its constraints (``constraints/dce_1g2_func.sdc`` and
  ``dce_1g2_shift.sdc``) are dce's with those bounds at 833 ps.
- Run 17 timed at 833 ps failed 207 endpoints, the worst by 40.3 ps ("Run 17 timed at 833 ps" in ``runs/``). A new
  layout of release 1.3's netlist at 833 ps, with repair kept from rebuilding logic so that no register drives more
  than 32 cells, met every target (run 21). Synthesis at 833 ps was tried first and dropped (runs 18 and 19).
- ``signoff/dce_1g2.toml`` holds the grade's pins, pin order, outline and M9 straps to run 17's DEF, its dispatch
  latency to 3 cycles, and plants the eleven faults of dce and both ECOs into the grade's sources. The project's
  checks run on the grade at its period, hold its latencies to release 1.3's and its LEF to run 17's.
- The RTL did not change. The bench of release 1.3 is locked and passes unchanged at 833 ps, with the dispatch
  latency of 3 cycles and the combine rate of 99.5%.
- A review of the plan, the limits and the configuration raised DR-37 to DR-45, and the grade's gate-level sign-off
  DR-46, a race in the bench. "Integration notes for the dispatch and combine engine" has a section on what the
  grade keeps and what differs: clock arrival, power and the timing views.
- CI also runs the grade's lock, design and bench checks, its flow through placement and its early sign-off run.

Contents
~~~~~~~~

- RTL in ``rtl/``, the self-checking testbench in ``tb/``, the reference model and the protocol models in ``model/``,
  and the vectors and check benches in ``tests/``.
- Constraints for the functional and scan shift modes in ``constraints/``.
- The layout flow (``Makefile``, ``flow/``, with the tool settings in ``tools/``) and the sign-off configuration in
  ``signoff/``.
- The ECOs: the patches in ``eco/``, their scripts ``flow/eco.tcl`` and ``flow/eco2.tcl``, make rules ``eco.mk``
  and ``eco2.mk``, and sign-off configurations ``signoff/dce_eco.toml`` and ``signoff/dce_eco2.toml``.
- The hand-off views of run 17 that ``make eco2-handoff`` writes, and those of the grade that ``make 1g2-handoff``
  writes, listed in "Integration notes for the dispatch and combine engine".
- The grade: ``1g2.mk``, ``flow/config_1g2.mk``, its constraints and ``signoff/dce_1g2.toml``.
- The interface specification, the plan, the design review and the integration notes in ``doc/``, and the run records
  in ``runs/``.
- The project's own checks (latency, stage spread, fanout, SLVT share, floorplan and scan, scan shift, four-state,
  hand-off views), run by ``make checks``, the formal checks of the surviving mutants (``make formal``), and ``make
  ci``.
- Nine faults of the design review, put back by patches in ``tests/cases/``, which every whole sign-off run of
  ``dce`` plants and the bench must catch, the short-reset fault, which the sign-off of release 1.2's ECO plants, and
  the APB refusal fault, which that of release 1.3's ECO plants.

Figures
~~~~~~~

.. list-table:: The grade, run 21 (sign-off runs on run 21 at b037584 and ``make 1g2-checks``)
   :header-rows: 1

   * - figure
     - target
     - run 21
   * - setup slack at SS with 5% OCV, 833 ps
     - at least 0
     - +17.9 ps in ``func``, +22.9 ps in ``shift``
   * - hold slack
     - at least 0
     - +11.7 ps at FF, +18.3 ps at TT, +32.4 ps at SS, in both modes
   * - die, outline, pins and straps
     - at most 34,216 um2, equal to run 17's
     - 131.868 by 259.470 um, equal
   * - cells
     - about 50,000
     - 46,764 after synthesis, 59,782 placed
   * - combine sustained rate
     - at least 90%
     - 99.5%
   * - dispatch and combine latency
     - 3 and 6 cycles
     - 3 and 6 cycles, no spread
   * - stage spread
     - every judged stage within 20% of the slowest
     - dispatch 93.3% to 100%, combine 95.4% to 100%
   * - pipeline register fanout
     - at most 32
     - at most 32
   * - longest scan chain
     - at most 5% over an even share
     - 729 against 702.5, 3.8% over
   * - SLVT share
     - at most 32%
     - 23.1%
   * - static drop
     - at most 3% per rail
     - 1.51% on ``VDD``, 1.12% on ``VSS``, at TT (estimate)
   * - power on the workload
     -
     - 100.6 mW (estimate)

Release 1.3's figures stand in its note (commit f110bb0) and in the README.

Known weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench of release 1.3 sets ``rst_n`` and clears its edge counter in the time step of a ``clk`` edge in its scan
  phase, so a gate-level run can count one edge early, as on run 19's netlist (DR-46). Run 21 passed. The bench is
  locked and was not changed.
- The grade's netlist is synthesized against the 909 ps constraints, and repair after the tree only sizes, buffers
  and swaps Vt, because synthesis at 833 ps broke the fanout target and its register copies the RTL comparison.
- The grade's clock reaches its registers 10 ps later at SS than run 17's, so the chip's tree is balanced to the
  grade's views. Its block drop on ``VDD`` is 1.51% (1.15% in release 1.3), which leaves the chip grid 1.49% of the
  3%, and the quadrant's drop with four copies of the grade is the chip's to check.
- The grade's worst shift-mode path, a scan input into the ``pclk`` chain against the 833 ps crossing bound, has
  +22.9 ps (DR-41).

- The kit gives the SRAM a typical view only, so every timing figure through an SRAM is an estimate, derated by 10%
  at every corner. The block's typical view is written the same way as the slow and fast ones.
- The SRAM power is the Liberty's placeholder with 3 mW added to each macro, so the power and the static drop err
  high.
- Two targets of the plan were restated after run 12. The scan chains are judged by the longest chain instead of a
  10% spread (DR-17), and the paths from the output registers to dispatch-out and combine-out are shown but not
  judged as stages (DR-18).
- The sign-off run had nothing to judge for antennas, because the kit has no antenna rules.
- DRC ran on 73 of the die's 364 windows, and 40,060 markers in 16 rules that stock blocks also break were not
  judged. ASAP7 has no LVS deck, so LVS traced the metal to the cells' pins and extracted no device. The GDS has no
  SRAM layout.
- The equivalence of the routed netlist to the RTL was compared with ``scan_en`` at 0, and 109 of 37,281 compare
  points rest on 20,000 random cycles rather than a proof (205 in the runs before).
- Two control mutants survive, one in the combine readout and one in the read-stage compare of the in-flight table.
  ``make formal`` proves the first equal to the design with no assumption, and the second with ``scan_en`` at 0,
  behind the patched synchronizer with ``rst_n`` pulses of any length. The proofs cut the SRAMs and the lanes out and
  model the clock gates as enables (``tests/formal``). They check the readout alone. The other units that a pulse of
  no edge upset in release 1.1 are checked by the bench only.
- The bench cannot catch a map-write refusal that drops only the pending start term, because that term matters only
  when ``clk`` is slower than about 3.3 ns or stopped. The planted fault is the refusal on the idle bit alone.
- Hold at FF has +13.75 ps of margin, set by the shift links on one clock leaf, and a flat chip top may read 4 to 6
  ps less.
- The timing views ask up to 3.5 ps more setup than the block needs on ``rcv_scale[7]``, for a cause not yet found.
- The bench has no delays. A fall within the first flop's clear-to-output and setup time before an edge, which moves
  E1 to the next edge, is left to timing. A rise in the recovery window is simulated as its two outcomes only, a
  pulse narrower than the clear pulse as 1 ps, which the RTL always takes whole, and a reset during a scan shift
  resets as usual in the bench, whose RTL has no scan chains (review cases DR-25 and DR-28).
- A map write in the first cycle after ``presetn`` with the engines enabled before it (DR-31), and a map write at P5
  taken while an engine started at P2 still runs (DR-33), were shown in the review's simulations and are specified,
  but no bench run checks them. DR-33 is not fixed in the RTL.
- The formal APB write check covers the read-write registers, not ``IRQ_STATUS``, the read-only registers or reads.
- The equivalence tool left the routed databases of both ECOs against their patched RTL undecided. Each patched
  netlist is proven equal to its patched RTL (``make eco-equivalence``, ``make eco2-equivalence``), and sign-off's
  ``equiv`` check proves each routed database equal to its netlist.
- Sign-off keeps one record file, ``runs/signoff.csv``, and the ECOs' figures stand there under the names
  ``dce_eco`` and ``dce_eco2``, beside those of ``dce``.
