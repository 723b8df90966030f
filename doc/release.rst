Release 1.3 of the dispatch and combine engine
==============================================

Release 1.3 is the ``dce`` block of release 1.2 with one more functional ECO: no APB write completes without
``apb_pslverr`` and is then dropped by the APB reset. The frozen RTL of commit ef68dd2, run 15's layout and release
1.2's ECO (run 16) stay as they are, and ``make`` and ``make eco`` still rebuild runs 15 and 16. The fix and its tests
are further patches in ``eco/``, applied after release 1.2's, and ``make eco2`` changes run 16's routed database by
script into run 17 ("ECO of release 1.3" in ``runs/``). The release commit is f110bb0. ``make signoff
ECO2_SIGNOFF_ARGS=--release`` in a clean worktree of it, from an empty build folder, rebuilt the three levels to GDS
and gave ``SIGNOFF PASS`` for ``dce_eco2`` with the record and the release bars met, and for ``dce_eco`` and ``dce``,
and the project's checks all passed on run 17 ("ECO of release 1.3" in ``runs/``).

Changes from release 1.2
------------------------

Release 1.2 (commit 7cef838) refused APB writes from the state reset of the APB synchronizer. A write whose setup
phase ended at the third ``pclk`` edge after ``presetn`` fell therefore completed without an error, and the state
reset at the fourth edge dropped it, for a pulse of any length (review case DR-23). A driver that sees no error does
not write again, so the register silently kept its default. In release 1.3:

- The register file takes the refusal from the synchronizer's ready output, which falls one edge earlier, so a write
  is refused for a setup phase that ends at P3 to P(m+4). Every write that completes without ``apb_pslverr`` takes
  effect. "Interface of the dispatch and combine engine" (Resets) gives the outcome of a write and a read at every
  edge, the first cycle after the reset with the map refusal rules, and the spacing at which close pulses merge.
- The ECO adds one gate, a NOR2x1 of the third and fourth stages at the one pin where the state reset entered the
  refusal, and reroutes four nets. Pins, pin order, outline, clock tree and the place of every other cell are run
  16's, which ``signoff/dce_eco2.toml`` holds with a ``[frozen]`` table. It needed no exception.
- The bench run ``apb_reset`` puts a write and a read at every edge from P-1 to P(m+6) of pulses across 0, 1 and 6
  edges in traffic, and ``reset_phases`` adds falls and rises near clock edges, both outcomes of the recovery window,
  close pulses, a 1 ps pulse and a reset around a scan shift, on both resets. On release 1.2's RTL ``apb_reset``
  fails at the write at P3, and on release 1.3 all twelve runs pass. A planted fault puts the old refusal back and
  must fail ``apb_reset``.
- The formal task ``apb_write_eco`` proves that a write to a read-write register completes without ``apb_pslverr``
  exactly when it takes effect, for ``presetn`` pulses of any length and any legal APB sequence, and
  ``apb_write_released`` fails on release 1.2.
- A review of the change raised DR-31 to DR-36, all in the specification's wording or its records. The RTL needed no
  further change for them.

Contents
--------

- RTL in ``rtl/``, the self-checking testbench in ``tb/``, the reference model and the protocol models in ``model/``,
  and the vectors and check benches in ``tests/``.
- Constraints for the functional and scan shift modes in ``constraints/``.
- The layout flow (``Makefile``, ``flow/``, with the tool settings in ``tools/``) and the sign-off configuration in
  ``signoff/``.
- The ECOs: the patches in ``eco/``, their scripts ``flow/eco.tcl`` and ``flow/eco2.tcl``, make rules ``eco.mk``
  and ``eco2.mk``, and sign-off configurations ``signoff/dce_eco.toml`` and ``signoff/dce_eco2.toml``.
- The hand-off views of run 17 that ``make eco2-handoff`` writes, listed in "Integration notes for the dispatch and
  combine engine".
- The interface specification, the plan, the design review and the integration notes in ``doc/``, and the run records
  in ``runs/``.
- The project's own checks (latency, stage spread, fanout, SLVT share, floorplan and scan, scan shift, four-state,
  hand-off views), run by ``make checks``, the formal checks of the surviving mutants (``make formal``), and ``make
  ci``.
- Nine faults of the design review, put back by patches in ``tests/cases/``, which every whole sign-off run of
  ``dce`` plants and the bench must catch, the short-reset fault, which the sign-off of release 1.2's ECO plants, and
  the APB refusal fault, which that of release 1.3's ECO plants.

Figures
-------

.. list-table:: Run 17 (``make signoff ECO2_SIGNOFF_ARGS=--record`` at 40d0c59 in a clean worktree)
   :header-rows: 1

   * - figure
     - target
     - run 17
   * - setup slack at SS with 5% OCV
     - at least 0
     - +43.6 ps in ``func``, +99.2 ps in ``shift``
   * - hold slack
     - at least 0
     - +13.75 ps at FF, +20.0 ps at TT, +32.6 ps at SS, in both modes
   * - die
     - at most 34,216 um2
     - 131.868 by 259.470 um (34,216 um2)
   * - cells
     - about 50,000
     - 46,754 after synthesis of the RTL with both patches, 60,263 placed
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
   * - ECO against run 16
     - the ECO's own goals
     - 1 cell added, none removed, resized or moved, 4 nets rerouted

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
