ECO of release 1.5 on the 1.2 GHz grade (run 23)
=================================================

Run 23 is run 21's routed database, the 1.2 GHz grade, with the same fix of review case DR-33 as run 22 ("ECO of
release 1.5 on the 1.1 GHz part" in ``runs/``). ``make 1g2-eco`` runs the layout rules of ``eco3.mk`` in the grade's
build folder with its settings and constraints, from run 21's final database, and ``flow/eco3.tcl`` is the same
script. Both parts were laid out from netlists synthesized against the 909 ps constraints, so the netlist of the
patched RTL that ``make eco3-synth`` writes is the reference of both.

In run 21 all three ``start_pending`` gates are ``AO32x1``, each taking the state reset at A1 from the one net
``net3002``, and the idle view at A3 (bits 0 and 1) or A2 (bit 2). The bench, the faults and the formal tasks are
release 1.5's, as in run 22's record. At 833 ps the bench's ``apb_reset`` fails on release 1.4's RTL in the same four
DR-33 cases as at 909 ps (cycles 154417 to 179807) and passes on release 1.5's. DR-46's gate-level run was made on
run 19, which is a grade layout, and is described in run 22's record.

Estimate and result
-------------------

The estimate, from the cones in run 21's netlist, was three cells added, nothing removed, resized or moved, and 14
nets with new pins: one fewer than run 22, since the three gates share one reset net. The script met it exactly.

.. list-table:: ``[frozen]`` figures against run 21's final database
   :header-rows: 1

   * - figure
     - estimate
     - run 23
   * - cells added
     - 3
     - 3 (``u_apb_regs.pending_select_0`` to ``_2``, OAI22x1)
   * - cells removed, resized, moved
     - 0
     - 0
   * - nets rerouted
     - 14
     - 14

The script removed 73 fillers near the gates and routed the 14 nets with 0 violations. The inverted reset tap
``net7945`` (46 loads) is driven 4.1 um from the gates' center and the enable flops stand 1.3 to 2.1 um from their
gates. The idle view QN of bit 0 (``port_net_432``) also feeds the port buffer of ``scan_out[15]``, so its shift-mode
output timing is part of sign-off's slack check. M9 holds the supply straps alone, as ``[frozen]`` checks against
run 21. The picture is ``23-eco.png``.

Slack through the new gates
---------------------------

``make 1g2-eco-paths`` (``build/1g2eco/paths/summary.txt``), with the grade's constraints at 833 ps:

.. list-table::
   :header-rows: 1

   * - gate
     - setup at SS, ``func``
     - hold at SS
     - hold at FF, both modes
   * - ``pending_select_0``
     - 4,552.5 ps
     - 98.2 ps
     - 45.5 ps
   * - ``pending_select_1``
     - 4,551.3 ps
     - 95.8 ps
     - 43.9 ps
   * - ``pending_select_2``
     - 4,551.4 ps
     - 93.5 ps
     - 42.0 ps

The same target checks the core's report latency at 833 ps (DR-49), which was added after the sign-off run below::

    CORE REPORT enable 156.3 ps, 4 cycles of 833.0 ps, report 101.6 ps: 3589.9 ps of 4900.0 ps, margin 1310.1 ps

Sign-off
--------

Before the whole run, ``signoff run signoff/dce_1g2_eco.toml --only frozen,parasitics,power,ir,slack`` passed on run
23 (``frozen`` 7 of 7, ``slack`` 42 of 42, worst setup +17.9 ps at SS and hold +11.7 ps at FF, as run 21).
``make signoff-1g2-eco G12_ECO_SIGNOFF_ARGS=--record`` then ran at bb33d15 in the working folder after run 22's
sign-off, with nothing else on the machine. It proved the patched netlist equal to the patched RTL, signed off run 23
at 8 cores in 48 minutes, wrote its record under ``dce_1g2_eco``, ran the project's checks and made the hand-off, and
ended with exit 0::

    PASS  frozen       7 of 7 items passed, 168 s
    PASS  bench        16 of 16 items passed, 754 s
    PASS  rtl          7 of 7 items passed, 759 s
    PASS  gatesim      24 of 24 items passed, 954 s
    PASS  mutants      2 of 2 items passed, 1184 s
    PASS  clocks       16 of 16 items passed, 2404 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       13 of 13 items passed, 312 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dce_1g2_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Sign-off figures, run 21 (release 1.4 record) against run 23
   :header-rows: 1

   * - figure
     - run 21
     - run 23
   * - setup at SS, ``func`` and ``shift``
     - +17.9, +22.9 ps
     - +17.9, +22.9 ps
   * - hold at FF, TT and SS
     - +11.7, +18.3, +32.4 ps
     - +11.7, +18.3, +32.5 ps
   * - cell area, wire length
     - 8,861.8 um2, 645,303 um
     - 8,862.3 um2, 645,306 um
   * - static drop on ``VDD`` and ``VSS``
     - 1.51%, 1.12%
     - 1.51% (10.6 mV), 1.12%
   * - power on the workload
     - 100.65 mW
     - 100.65 mW
   * - surviving mutants
     - two control mutants, 92 and 99
     - the same two

The ten goals are the five of the ECO and the grade's dispatch latency of exactly 3 cycles. The project's checks
passed all 7 steps on run 23 at 833 ps: latencies 3 and 6 cycles, equal to the replaced part's, stages 93.3% to 100%,
SLVT 23.1%, at most 32 sinks on a pipeline register, the scan chains and shift, the four-state reset, and the views,
with run 23's LEF equal to run 21's in size and every pin and its shapes, and the timing views within 3.3 ps (slow),
4.4 ps (fast) and 4.7 ps (typical) of the block, as run 21's, against the 5 ps that the check allows. The hand-off of
run 23 is in ``build/handoff-1g2eco`` (21 files); its manifest marks the commit as changed, because the working
folder held the new records.

With the layout stamps of both ECOs removed after the sign-off runs, ``make eco3 1g2-eco`` made runs 22 and 23 again
with the same DEFs byte for byte, and ``make gds eco eco2 1g2`` rebuilt nothing, so runs 15, 16, 17 and 21 stand as
they were.

This was not a release run.
