Plan of the 1.2 GHz grade
=========================

The 1.2 GHz grade (level ``dce_1g2``) is release 1.3's RTL hardened again with ``clk`` at 833 ps, for the chip's
faster bin. It replaces release 1.3 in the same quadrant, so it keeps the function cycle for cycle, the outline, the
pins and their order, and the supply straps. Its limits are the specification's locked file of the grade, which
differs from that of ``dce`` only in the core period, the longest ``set_max_delay`` (both 833 ps) and the SRAM power
of the IR check (3.3 mW a macro). Every other target holds: SS at 0.63 V and 100 C with 5% OCV, uncertainties of 27,
150 and 8 ps, the port budgets as absolute delays, APB at 200 MHz, scan shift at 100 MHz over 16 chains, SLVT on at
most 32% of the cells, IR drop within 3% a rail, signal routing on M1 to M7, latencies of 3 and 6 cycles, stage
balance within 20%, register fanout within 32, a sustained combine rate of at least 90% and a die of at most
34,216 um2.

The grade is a new implementation, not an ECO. It is built by ``make 1g2`` in ``build/flow-1g2`` from the sources
that ``make eco2`` patches, with run 15's floorplan, and signed off by ``signoff/dce_1g2.toml``.

Deficit of run 17
-----------------

We timed run 17's routed database at 833 ps with its SPEF, the SS corner, OCV and the grade's constraints
(``scripts/deficit_paths.tcl``, ``scripts/deficit.py``; the table is in ``runs/17-at-833.rst``). 207 of 14,728
endpoints fail, the worst by 40.3 ps, with -1,654 ps in all. The failures fall into five groups.

- Port budgets (22 paths, worst -40.3 ps). ``tok_route`` into the dispatch sequencer and ``cmb_ready`` into the
  readout's data enables have 433 and 453 ps inside the block before uncertainty and setup. ``cmb_ready`` drives
  about 260 enables through a buffer tree of 180 ps, and both carry hold buffers of 26 to 38 ps at the port, because
  the input's minimum delay counts from the registers' mean clock arrival and the later half of the registers needs
  padding.
- Clock skew (35 paths, worst -25.8 ps), as first read. In the dispatch block scale stage the capture registers
  seemed clocked 45 to 51 ps before the skid heads that launch into them. Those are derated arrivals without the
  reconvergence credit, and the clock pins are about 23 ps apart (DR-45), so these paths are logic depth (25
  levels) first. The tree's insertion delay spans 207 to 325 ps.
- Logic depth (88 paths, worst -28.1 ps). The sum stage of the FP32 adders (67 endpoints at -9 ps) and the gate
  product (21 levels) are already 77% SLVT by delay.
- SRAM access (60 paths, worst -8.3 ps). Bank reads into the align stage spend 240 ps in the SRAM. The bank writes
  of the normalize stage fail by up to 7.3 ps on the other side of the same SRAM clock.
- Wire and fanout are small (under 40 ps a path).

Planned fixes
-------------

Each estimate was written before the run that first carries the fix. Run 18 carries the first item alone, so that
it shows what synthesis and the flow reach at 833 ps unaided; the plan was written while it ran, before any of its
results were read.

.. list-table::
   :header-rows: 1

   * - fix
     - reason
     - estimate
   * - synthesis at 833 ps, effort high (``tools/synth_1g2.tcl``)
     - the netlist of run 15 was built for 909 ps, and the logic-depth and SRAM groups need a few tens of ps
     - worst setup between -20 and +10 ps after global route, fewer than 150 failing endpoints; 2 to 4% more cell area
   * - SLVT where the repair needs it, no other Vt limit
     - run 17 has 15.5% SLVT, against 32%
     - 20 to 26% SLVT
   * - setup margin in repair (``SETUP_SLACK_MARGIN``)
     - the flow's slack after routing stood 2 to 6 ps from sign-off's on runs 15 to 17
     - once the runs come within 10 ps, a margin of 10 ps gives the last paths to the repair at no risk to hold
   * - clock tree balance at the dispatch block scale stage
     - 45 to 51 ps of skew against the stage
     - judged on run 18's tree; if the skew stays, the registers behind the clock gates of the skid heads are the
       first place to look
   * - port paths of ``cmb_ready`` and ``tok_route``
     - 180 ps of buffer tree and up to 38 ps of hold buffers against a 433 to 453 ps budget
     - judged on run 18; an RTL change is made only if a placed report shows that the tree alone misses the budget
   * - SRAM clock advance kept at 40 ps
     - reads and writes of the banks fail by similar amounts, so moving the SRAM clock only moves the failure
     - no change

Budgets that the grade moves
----------------------------

- Power. Run 17 drew 91.8 mW in the workload at TT (61.4 mW in the SRAMs). Dynamic power scales with the clock, so
  we estimate 98.6 mW for the same netlist, and about 101 mW with 2 to 4% more logic and SLVT leakage.
- IR drop. Run 17 read 1.15% with 3.0 mW a macro. With 3.3 mW and the higher logic power we estimate 1.3%, against
  3%.
- Hold. More SLVT makes the fast corner's short paths shorter. Run 17 kept +13.75 ps at FF with a routed hold margin
  of 12 ps. We estimate 10 to 20% more hold buffers, and keep the margin.
- Latencies stay 3 and 6 cycles, since the RTL is release 1.3's.
- Clock latency. The integration notes give run 17's insertion delay. The grade's tree is new, so its latency is
  given in its own section, and the top must balance the grade's clock to it.

Outcome
-------

Synthesis at 833 ps met the period on its own (run 18, +16.7 ps at sign-off), so the other timing fixes were not
needed. It broke the fanout target, though: the adders' subtract control drove up to 78 cells. Register copies in
synthesis mended that and broke sign-off's comparison with the RTL (run 19). The grade therefore lays out release
1.3's netlist, synthesized against the 909 ps constraints, and keeps repair after the tree from rebuilding or cloning
logic, which had taken one register to 38 cells (run 20). Run 21 meets every target. SLVT came to 23.1%, inside the
estimate, and hold at FF to +11.7 ps, below the +13.75 ps of release 1.3. Its power is compared with the estimate in
run 21's record.

RTL changes
-----------

None is planned. A change needs a reason from a placed timing report, comes as a patch after release 1.3's and keeps
every port's behaviour cycle for cycle. If three well-founded attempts do not close 833 ps, the grade stays open with
the shortest period that does close.
