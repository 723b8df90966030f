Release 1.1 of the dispatch and combine engine
==============================================

Release 1.1 is the ``dce`` block hardened flat on ASAP7 at 909 ps from the RTL frozen at commit ef68dd2, with
``COMBINE_LANES`` at 8. The release commit is 9199d5c. Its layout is that of run 15, as in release 1.0, and a second
build of run 15's stages from the same placement gave the same results byte for byte. ``make signoff
SIGNOFF_ARGS=--record`` in a clean worktree of ef16f01 gave ``SIGNOFF PASS`` on run 15, and the project's own checks
all passed on it. ``make signoff SIGNOFF_ARGS=--release`` in a clean worktree of 9199d5c gave ``SIGNOFF PASS`` with its
figures equal to the record, met the release bars, and passed the project's checks again. The sign-off runs are
recorded in "Whole sign-off" in ``runs/``.

Changes from release 1.0
------------------------

Release 1.0 (commit 0e1a69b) has the same layout, RTL and figures. These changed:

- The timing views are written with each input of a gate timed on its own, as sign-off times them. The slow view of
  1.0 asked up to 5.9 ps more setup than the block needs (``apb_pwdata[0]``) and failed the views check. The views of
  1.1 are within 3.5 ps of the block at every corner ("Hand-off of run 15" in ``runs/``).
- The interface requires each reset to stay low across at least two rising edges of its own clock (review case
  DR-19). A shorter ``rst_n`` pulse lets the combine readout send a beat of a discarded row.
- ``make formal`` proves the two mutants that survive sign-off's mutant check equal to the design, and runs in CI.

Contents
--------

- RTL in ``rtl/``, the self-checking testbench in ``tb/``, the reference model and the protocol models in ``model/``,
  and the vectors and check benches in ``tests/``.
- Constraints for the functional and scan shift modes in ``constraints/``.
- The layout flow (``Makefile``, ``flow/``, with the tool settings in ``tools/``) and the sign-off configuration in
  ``signoff/``.
- The hand-off views that ``make handoff`` writes, listed in "Integration notes for the dispatch and combine engine".
- The interface specification, the plan, the design review and the integration notes in ``doc/``, and the run records
  in ``runs/``.
- The project's own checks (latency, stage spread, fanout, SLVT share, floorplan and scan, scan shift, four-state,
  hand-off views), run by ``make checks``, the formal checks of the surviving mutants (``make formal``), and ``make
  ci``.
- Nine faults of the design review, put back by patches in ``tests/cases/``, which every whole sign-off run plants
  and the bench must catch.

Figures
-------

.. list-table:: Run 15 (``make signoff SIGNOFF_ARGS=--record`` at ef16f01 in a clean worktree)
   :header-rows: 1

   * - figure
     - target
     - run 15
   * - setup slack at SS with 5% OCV
     - at least 0
     - +43.6 ps in ``func``, +99.3 ps in ``shift``
   * - hold slack
     - at least 0
     - +13.75 ps at FF, +20.0 ps at TT, +32.6 ps at SS, in both modes
   * - die
     - at most 34,216 um2
     - 131.868 by 259.470 um (34,216 um2)
   * - cells
     - about 50,000
     - 47,606 after synthesis, 60,260 placed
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
  ``make formal`` proves the first equal to the design with no assumption. The second is proven with ``scan_en`` at
  0 and resets that keep the rule of DR-19, and a formal counterexample shows the readout losing a line without it.
  The proofs cut the SRAMs and the lanes out and model the clock gates as enables (``tests/formal``).
- The bench cannot catch a map-write refusal that drops only the pending start term, because that term matters only
  when ``clk`` is slower than about 3.3 ns or stopped. The planted fault is the refusal on the idle bit alone.
- Hold at FF has +13.75 ps of margin, set by the shift links on one clock leaf, and a flat chip top may read 4 to 6
  ps less.
- The timing views ask up to 3.5 ps more setup than the block needs on ``rcv_scale[7]``, for a cause not yet found.
- The reset rule of DR-19 is stated in the interface and not enforced in the RTL. The top's reset controller must
  keep it.
