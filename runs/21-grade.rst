The 1.2 GHz grade from release 1.3's netlist
============================================

Runs 18 and 19 met 833 ps, but synthesis at that period broke other targets: the adders' subtract control drove up to
78 cells (run 18), and the register copies that mended it failed sign-off's comparison with the RTL (run 19). Runs 20
and 21 lay out release 1.3's own netlist, synthesized as for release 1.3 against the 909 ps constraints (46,764
cells, the same file as ``make eco2-synth`` writes), on run 15's floorplan with the grade's constraints at 833 ps.

Run 20 used the grade's flow settings as they were. It met timing (+12.1 ps setup at SS and +14.1 ps hold at FF in
the flow's report, +15.0 ps by the deficit timing), but one register went over the fanout target after routing:
``u_combine.g_return_buffer[8].u_return_buffer.read_pointer[0]`` reached 38 cells, against 20 in the netlist. The
repair after the clock tree had rebuilt 1,160 cones of logic on the way to 833 ps, and some of the new cones read the
pointer. Run 21 keeps repair from rebuilding and cloning logic (``SKIP_PIN_SWAP`` and ``SKIP_GATE_CLONING`` in
``flow/config_1g2.mk``), so it can only size, buffer and swap Vt. ``make 1g2`` at b037584 rebuilt run 21 with the
same DEF byte for byte as the trial before the commit.

Deficit against the result
--------------------------

The same deficit timing as for run 17 (``scripts/deficit_paths.tcl`` and ``scripts/deficit.py``, SS with OCV at
833 ps) on the DEF and SPEF of each run:

.. list-table::
   :header-rows: 1

   * - stage
     - run 17: failing, worst (ps)
     - run 21: failing, worst (ps)
   * - dispatch token-in skid
     - 3, -40.3
     - 0, +74.1
   * - dispatch block scale and header
     - 44, -25.8
     - 0, +19.8
   * - dispatch converters
     - 0, +1.3
     - 0, +40.6
   * - combine return-in skid
     - 0, +27.0
     - 0, +22.9
   * - combine gate product
     - 9, -28.1
     - 0, +25.6
   * - combine decode and bank read
     - 0, +25.2
     - 0, +56.2
   * - combine align
     - 59, -8.3
     - 0, +18.6
   * - combine sum
     - 67, -9.0
     - 0, +20.7
   * - combine normalize and write
     - 5, -7.3
     - 0, +44.8
   * - combine readout
     - 20, -31.8
     - 0, +21.9
   * - receive
     - 0, +28.1
     - 0, +77.8
   * - all 14,728 endpoints
     - 207, -40.3, -1,654 ps in all
     - 0, +18.6

The token-in stage, whose worst path starts at ``tok_route``, gained most. The align and sum stages of the adders were
met by sizing and Vt alone, with SLVT on 23.1% of the cells against 15.5% in run 17.

Sign-off timing
---------------

From ``signoff run signoff/dce_1g2.toml --record`` on run 21 (``timing/MODE/CORNER/setup.rpt``, ``hold.rpt`` and
``sta.tsv``). The worst setup slack is +17.9 ps in ``func`` and +22.9 ps in ``shift`` at SS, and the worst hold
slack +11.7 ps at FF, +18.3 ps at TT and +32.4 ps at SS, in both modes.

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - what limits it
   * - ``u_combine.u_acc_bank_4.u_ram`` to ``u_combine.g_lane[3].u_lane.u_add.align_shift[14]/D``, SS, ``func``
     - +17.9 ps
     - 240 ps of SRAM access in the typical-only view with its 10% derate, then 17 levels of the align stage's
       exponent compare and shift decode
   * - ``scan_in[15]`` to ``u_apb_regs.expert_map[116]/SI``, SS, both modes
     - +22.9 ps
     - the 833 ps crossing bound, counted from ``clk``'s mean arrival (313 ps) plus the 400 ps tester budget, and
       59 ps of hold buffers that the scan input's hold at FF asks for (review case DR-41)
   * - ``apb_pwdata[1]`` to ``u_apb_regs.irq_enable[1]/D``, FF, both modes
     - +11.7 ps
     - the APB input's minimum delay of 0 from ``pclk``'s mean arrival, against a register clocked later than the
       mean, padded by routed hold repair to about its margin of 12 ps
   * - ``u_combine.g_return_buffer[4].u_return_buffer.entry[0][9]`` to ``g_return_buffer[3]...entry[1][29]/SI``, FF
     - +13.6 ps
     - a shift link between two flops on one clock leaf, the worst of the register-to-register hold paths

Checks
------

``make 1g2-checks`` on run 21, after its whole sign-off, passed all 7 steps:

- latency: combine 6 cycles and dispatch 3, exactly release 1.3's
- stage spread: the slowest dispatch stage needs 813 ps and the slowest combine stage 814 ps, and every stage lies
  within 93.3% to 100% of its pipeline's slowest
- register fanout at most 32 cells (``u_combine.write_finish_token[2]``), SLVT share 23.1% (13,781 of 59,782
  cells), utilization 59.8% after routing
- floorplan and scan: 13 of 13, 16 chains of 728 to 729 flops on ``clk`` and 307 on ``pclk``, 3.8% over an even
  share; the scan shift simulation passed all 16 chains and the four-state check found no control output unknown
- ``clk`` insertion delay 227.2 to 338.3 ps in the stage check's timing, and the registers' mean arrival 313.0 ps at
  SS in the hand-off's clock report (303.0 ps in run 17)
- the views check: the LEF's pins against the RTL and the plan, the LEF equal to run 17's in size and every pin and
  strap, and the timing views and constraints against the grade's sign-off

Power
-----

The plan estimated 98.6 mW for run 17's netlist at 833 ps, and about 101 mW with more logic and SLVT. Sign-off gives
run 21 100.6 mW on the workload at TT (67.1 mW in the SRAMs, 1.49 mW of leakage), against 91.8 mW for run 17 at
909 ps, and a static drop of 1.51% (10.6 mV) on ``VDD`` and 1.12% (7.9 mV) on ``VSS``, against 1.15% and 1.05%.
The review put the plan's 98.6 mW 1.4 mW low for the leakage it left out (DR-38), and the rest of the difference is
the grade's own cells.

.. image:: 21-units.png
   :width: 400
   :alt: routed layout of run 21 with the cells coloured by unit

.. image:: 21-congestion.png
   :width: 400
   :alt: cell density and global-route congestion of run 21

Whole sign-off
--------------

``signoff run signoff/dce_1g2.toml -j 10`` on run 21 at 45fee07, with the record of run 21 in ``runs/signoff.csv``,
gave ``SIGNOFF PASS`` in 100 minutes. It was not a release run, which must start from a clean checkout and an empty
build folder::

    N/A   rebuilt     no [[rebuilt]] view is listed
    PASS  lock        3 of 3 items passed
    N/A   antenna     the kit has no antenna rules
    PASS  placement   4 of 4 items passed
    PASS  grid        7 of 7 items passed
    PASS  macros      7 of 7 items passed
    PASS  size        2 of 2 items passed
    PASS  structure   7 of 7 items passed
    PASS  design      14 of 14 items passed
    PASS  frozen      5 of 5 items passed
    PASS  parasitics  3 of 3 items passed
    PASS  electrical  13 of 13 items passed
    PASS  slack       42 of 42 items passed
    PASS  corners     11 of 11 items passed
    PASS  equiv       6 of 6 items passed
    PASS  coverage    3 of 3 items passed
    PASS  crossings   7 of 7 items passed
    PASS  lvs         7 of 7 items passed
    PASS  bench       16 of 16 items passed
    PASS  routing     6 of 6 items passed
    PASS  power       4 of 4 items passed
    PASS  rtl         7 of 7 items passed
    PASS  gatesim     24 of 24 items passed
    PASS  ir          2 of 2 items passed
    PASS  drc         3 of 3 items passed
    PASS  mutants     2 of 2 items passed
    PASS  exceptions  3 of 3 items passed
    PASS  clocks      16 of 16 items passed
    PASS  constrained 19 of 19 items passed
    PASS  sdc         23 of 23 items passed
    N/A   levels      no macro is a hardened block with a gds and no netlist
    PASS  goals       5 of 5 items passed
    PASS  faults      11 of 11 items passed
    PASS  record      17 of 17 items passed
    SIGNOFF PASS dce_1g2: 31 passed; not applicable: antenna, rebuilt, levels

Release run
-----------

Release 1.4 is commit 187fade. In a clean worktree of it with an empty build folder, ``make signoff-1g2
G12_SIGNOFF_ARGS=--release G12_RUN=21`` rebuilt runs 15, 16 and 17 and the grade, each final DEF equal byte for byte
to the earlier builds (run 21's to the build of b037584), and ran ``signoff run signoff/dce_1g2.toml -j 8
--release``, which gave ``SIGNOFF PASS`` in 106 minutes (signoff 1.6d)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dce_1g2: 31 passed; not applicable: antenna, rebuilt, levels

The record check found the figures of ``runs/signoff.csv`` again: setup +17.9 ps, hold +11.7 ps, 100.65 mW, 46,754
synthesized cells, 52,378 timed endpoints.

The make target itself ended with exit 2. It ran the project's checks before the grade's hand-off, so in the empty
build folder the views check found no LEF and failed, and the other 6 steps passed. At the same commit, in the same
folder, ``make 1g2-handoff``, ``make 1g2-checks`` and ``make 1g2-handoff`` then ended with exit 0: the checks passed
all 7 steps, the views within 3.3 ps (slow), 4.4 ps (fast) and 4.7 ps (typical) of the block and the LEF equal to run
17's, and the hand-off wrote its manifest of 21 files for run 21. Commit 0772aba makes ``1g2-checks`` build the
grade's hand-off first: at 0772aba, in that folder with the grade's hand-off and its work folder removed, ``make
1g2-checks G12_RUN=21`` wrote the hand-off of run 21 and then passed all 7 steps. The whole ``make signoff-1g2`` was
not run again at 0772aba.

At the same commit, in a clean worktree on the results of runs 15 to 17 (their final DEFs equal byte for byte to
those that the grade's release run rebuilt from the empty folder), ``make signoff`` proved both ECO netlists equal to
their patched RTL, signed off the three released levels side by side at 4 cores each, passed the project's checks
on run 17 (7 of 7 steps) and wrote run 17's hand-off, and ended with exit 0 after 123 minutes::

    SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dce_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dce_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Each run's record check passed 17 of 17 items against ``runs/signoff.csv``.


Not checked here
----------------

The gate-level race of review case DR-46 did not show on run 21's netlist, whose sign-off ``gatesim`` passed 24 of
24 (``signoff run --only gatesim,rtl,equiv``, where ``rtl`` passed 7 of 7). The race stays in the bench and may show
on another netlist.
