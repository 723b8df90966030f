Release 1.2 of the dispatch and combine engine
==============================================

Release 1.2 is the ``dce`` block of release 1.1 with one functional ECO: a reset pulse of any length now resets its
domain whole. The frozen RTL of commit ef68dd2 and run 15's layout stay as they are, and ``make`` still rebuilds run
15. The fix and its tests are patches in ``eco/``, which make applies to copies of ``rtl/`` and ``tb/``, and ``make
eco`` changes run 15's routed database by script into run 16 ("ECO of release 1.2" in ``runs/``). The release commit
is 7cef838. ``make signoff ECO_SIGNOFF_ARGS=--release`` in a clean worktree of it, from an empty build folder, rebuilt
both levels to GDS and gave ``SIGNOFF PASS`` for ``dce_eco`` with the record and the release bars met, and ``SIGNOFF
PASS`` for ``dce``, and the project's checks all passed on run 16 ("ECO of release 1.2" in ``runs/``).

Changes from release 1.1
------------------------

Release 1.1 (commit 9199d5c) asked the chip's reset controller to hold each reset low across two rising edges of its
own clock. A shorter ``rst_n`` pulse reset the handshake flops at one edge and the state at the next, so at that
edge token-in, receive-in and return-in took beats while stopped, dispatch-out, expert-out and combine-out sent beats
of discarded traffic, and the combine readout later lost a line (review cases DR-19 to DR-22). In release 1.2:

- The synchronizer holds the ready reset low while the state reset lasts (``reset_ready_n = third_stage &&
  reset_state_n``). "Interface of the dispatch and combine engine" (Resets) gives the edges for a pulse of any
  length on either reset, and the two-edge rule is withdrawn.
- The ECO adds two cells at the core reset synchronizer, a NOR2x1 for the AND and an INVx3 that drives the fourth
  stage, and reroutes eight nets. Pins, pin order, outline, clock tree and the place of every other cell are run
  15's, which the ECO's sign-off configuration ``signoff/dce_eco.toml`` holds with a ``[frozen]`` table. It needed no
  exception.
- The bench runs ``core_reset`` and ``apb_reset`` pulse each reset for 0, 1 and 6 edges in mid-traffic on every
  interface. On the released RTL ``core_reset`` fails at the pulse of no edge, and on the patched RTL all twelve runs
  pass. A planted fault puts the short reset back and must fail ``core_reset``.
- The formal task ``pending_short_eco`` proves the combine readout equal to its surviving mutant behind the patched
  synchronizer, with ``rst_n`` pulses of any length, and ``pending_short_released`` shows the same check failing on
  the released one.
- Readies can rise again one ``clk`` edge later than in release 1.1, at E(m+5) for a pulse across m edges.

Contents
--------

- RTL in ``rtl/``, the self-checking testbench in ``tb/``, the reference model and the protocol models in ``model/``,
  and the vectors and check benches in ``tests/``.
- Constraints for the functional and scan shift modes in ``constraints/``.
- The layout flow (``Makefile``, ``flow/``, with the tool settings in ``tools/``) and the sign-off configuration in
  ``signoff/``.
- The ECO: the patches in ``eco/``, its script ``flow/eco.tcl`` and make rules ``eco.mk``, and its sign-off
  configuration ``signoff/dce_eco.toml``.
- The hand-off views of run 16 that ``make eco-handoff`` writes, listed in "Integration notes for the dispatch and
  combine engine".
- The interface specification, the plan, the design review and the integration notes in ``doc/``, and the run records
  in ``runs/``.
- The project's own checks (latency, stage spread, fanout, SLVT share, floorplan and scan, scan shift, four-state,
  hand-off views), run by ``make checks``, the formal checks of the surviving mutants (``make formal``), and ``make
  ci``.
- Nine faults of the design review, put back by patches in ``tests/cases/``, which every whole sign-off run of
  ``dce`` plants and the bench must catch, and the short-reset fault, which the ECO's sign-off plants.

Figures
-------

.. list-table:: Run 16 (``make signoff ECO_SIGNOFF_ARGS=--record`` at 52b6a4b in a clean worktree)
   :header-rows: 1

   * - figure
     - target
     - run 16
   * - setup slack at SS with 5% OCV
     - at least 0
     - +43.7 ps in ``func``, +99.3 ps in ``shift``
   * - hold slack
     - at least 0
     - +13.75 ps at FF, +20.0 ps at TT, +32.6 ps at SS, in both modes
   * - die
     - at most 34,216 um2
     - 131.868 by 259.470 um (34,216 um2)
   * - cells
     - about 50,000
     - 47,248 after synthesis of the patched RTL, 60,262 placed
   * - combine sustained rate
     - at least 90%
     - 99.5%
   * - dispatch latency
     - at most 9 cycles
     - 3 cycles
   * - combine latency
     - at most 12 cycles, no spread
     - 6 cycles, no spread
   * - stage spread
     - every judged stage within 20% of the slowest
     - dispatch 95.2% to 100%, combine 93.2% to 100%
   * - longest scan chain
     - at most 5% over an even share
     - 729 against 702.5, 3.8% over
   * - SLVT share
     - at most 32%
     - 15.5%
   * - static drop
     - at most 3% per rail
     - 1.15% on ``VDD``, 1.05% on ``VSS``, at TT (estimate)
   * - power on the workload
     -
     - 91.8 mW (estimate)
   * - ECO against run 15
     - the ECO's own goals
     - 2 cells added, none removed, resized or moved, 8 nets rerouted

Known weaknesses and estimates
------------------------------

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
- An APB write whose access phase ends at the fourth ``pclk`` edge after ``presetn`` falls completes without
  ``apb_pslverr`` and is dropped, for a pulse of any length (review case DR-23). The ECO does not change it, and no
  bench run checks it.
- The bench pulses each reset at one clock phase. Rises within the first flop's recovery window, pulses narrower than
  its clear pulse, two pulses close together and a reset during scan are specified but not simulated (review cases
  DR-25, DR-26 and DR-28).
- The equivalence tool left the ECO's routed database against the patched RTL undecided. The patched netlist is
  proven equal to the patched RTL (``make eco-equivalence``), and sign-off's ``equiv`` check proves the routed
  database equal to that netlist.
- Sign-off keeps one record file, ``runs/signoff.csv``, and the ECO's figures stand there under the name
  ``dce_eco``, beside those of ``dce``.
