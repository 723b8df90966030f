ECO of release 1.5 on the 1.1 GHz part (run 22)
================================================

Run 22 is run 17's routed database with the fix of review case DR-33 put in by ``make eco3``. After a ``presetn``
pulse across no edge, a ``CTRL`` write whose setup phase ended at P2 started an engine at P3, the state reset cleared
``start_pending`` at P4, and a write to ``DEVICE``, ``SLOT_BASE`` or a map at P5 was taken before ``STATUS`` had shown
the engine busy. ``eco/busy_rtl.patch`` makes the state reset keep ``start_pending`` while the engine's enable is
still set (``start_pending & enable``). The plan is "Plan of release 1.5" in ``doc/``.

In run 17 each ``start_pending`` flop is fed by one AND-OR gate (``AO32x1`` for bits 0 and 1, ``AO33x2`` for bit 2)
whose product with the flop's feedback also takes the idle view through an inverter and the state reset from the
fourth stage's buffer tree. ``flow/eco3.tcl`` finds each gate by those connections and stops on any other
structure. It adds one ``OAI22x1`` for each bit, which makes ``reset ? idle : enable`` from the inverted reset, the
idle view flop's QN, the reset net that the gate already takes and the enable flop's QN, and drives both the gate's
reset pin and its idle pin. The write term of the gate is unchanged.

Bench and formal failure before the fix
---------------------------------------

The bench patch of release 1.5 (``eco/busy_tb.patch``) adds three sets of cases to run ``test=apb_reset``, since the
bench already has the twelve runs that sign-off allows. ``reset_start`` puts a ``CTRL`` write that sets an enable at
P1 to P4 of ``presetn`` pulses across 0, 1 and 6 edges and then a write to an expert map, ``DEVICE`` or ``SLOT_BASE``
at every edge from P4 until it is taken, reading ``STATUS`` at every other edge. ``reset_busy`` is DR-31's sequence
for m = 0 to 3. ``reset_stale`` ends an earlier dispatch run at 0 to 20 ns after P0, clears the enable at P0, sets it
again at P2 and writes ``DEVICE`` from P5, which puts a stale busy in the synchronizer at P4 (DR-47). The bench also
changes both resets 0.3 of a ``clk`` period after the edge in ``reset_phases`` and counts edges after the edge
(DR-46).

With release 1.4's RTL (release 1.3's, in ``build/eco2/src``) and the new bench, through sign-off's bench check at
909 ps, run ``test=apb_reset`` fails on the DR-33 case of each of the four targets and on nothing else::

    ERROR in cycle 140665: CTRL write at P2 and write of 04050607 to 044 at P5, 0-edge presetn pulse: taken before STATUS had shown engine 001 busy, which it does from P6, STATUS 7@P7 7@P9 7@P11
    ERROR in cycle 148420: CTRL write at P2 and write of 00003c05 to 010 at P5, 0-edge presetn pulse: taken before STATUS had shown engine 001 busy, which it does from P6, STATUS 7@P7 7@P9 7@P11
    ERROR in cycle 156176: CTRL write at P2 and write of 00123456 to 020 at P5, 0-edge presetn pulse: taken before STATUS had shown engine 010 busy, which it does from P6, STATUS 7@P7 7@P9 7@P11
    ERROR in cycle 163932: CTRL write at P2 and write of 0000c302 to 010 at P5, 0-edge presetn pulse: taken before STATUS had shown engine 010 busy, which it does from P6, STATUS 7@P7 7@P9 7@P11
    BENCH FAIL

That run took a design file and configuration of its own outside the repository (the sources of ``build/eco3/src``
with ``rtl/`` from ``build/eco2/src``), with the bench of e5da84f, before the stale cases were added. At 833 ps it
fails in the same four cases. With release 1.5's RTL every run passes (``signoff run signoff/dce_eco3.toml --only
lock,design,bench`` at bb33d15, 16 of 16). The faults ``busy_reset`` (DR-33 restored) and ``busy_decay`` (the first
form of the change, DR-47) fail ``apb_reset`` again in sign-off's ``faults`` check. The formal task
``apb_refusal_released`` gives DR-33's counterexample on release 1.4, ``apb_refusal_decay`` DR-47's on the first
form, and ``apb_refusal_eco`` proves with PDR that on release 1.5 a write to ``DEVICE``, ``SLOT_BASE`` or a map takes
effect only while ``STATUS`` shows its engines idle, none was started unseen and their enables are clear, for
``presetn`` pulses of any length, under a core that reports an enable busy within one ``pclk`` period
(``tests/formal``).

DR-46 at gate level
~~~~~~~~~~~~~~~~~~~

Run 19, the grade with register copies whose routed netlist failed sign-off's gate-level ``reset_phases`` on the
bench's race, still rebuilds from committed files: ``make 1g2 NUM_CORES=4`` in a worktree of 5f46e2f, from an empty
build folder, gave 11,368 registers (126 copies), 58,953 cells with 9,853 SLVT, +13.06 ps setup and +12.74 ps hold in
the flow's report, as run 19's record has. Sign-off's ``bench`` and ``gatesim`` checks, with a design file whose one
run is ``reset_phases``, then gave::

    release 1.3's bench   fail final/test=reset_phases: fails from seed1, seed2, seed3, ones: BENCH FAIL
                          ERROR in cycle 86962: valid high 4 edges into the core reset: dispatch 1, expert 1, combine 1
    release 1.5's bench   pass synth/test=reset_phases: passes from seed1, seed2, seed3, ones
                          pass final/test=reset_phases: passes from seed1, seed2, seed3, ones

The bench's ``+order_late`` switch makes the counting block run after every other process of the time step. With
it, ``reset_phases`` passes on run 19's netlist too. On the RTL the released bench passes in either order, because
the engines are already stopped when the race happens, so the race shows only at gate level. The fault
``reset_order`` still fails ``reset_phases`` with the new bench. These runs used configurations outside the
repository and are not part of ``make``.

Estimate and result
-------------------

The estimate, from the cones in run 17's netlist, was three cells added, nothing removed, resized or moved, and 15
nets with new pins: for each bit the new gate's output, the enable and idle view QN nets and the idle view inverter's
output, and once the inverted reset tap and the two reset nets ``net2949`` (bits 0 and 2) and ``net2948`` (bit 1).
The script met it exactly, and no neighbour was moved.

.. list-table:: ``[frozen]`` figures against run 17's final database
   :header-rows: 1

   * - figure
     - estimate
     - run 22
   * - cells added
     - 3
     - 3 (``u_apb_regs.pending_select_0`` to ``_2``, OAI22x1)
   * - cells removed, resized, moved
     - 0
     - 0
   * - nets rerouted
     - 15
     - 15

The script removes the 125 fillers within 2 um of the gates, places the gates with every other cell locked, destroys
the wires of the 15 nets, routes them with incremental global and detailed routing (0 violations) and fills again.
The inverted reset tap ``net2951`` is driven 4.7 um from the gates' center and the enable flops stand 1.6 to 2.0 um
from their gates. The two reset nets (58 and 62 loads) span the die, so their whole routing was redone (the picture
``22-eco.png``).

The script was first written and run while the review of release 1.5 went on, and the layout was remade twice
before run 22. The first version drove the reset pin alone from ``reset | enable`` (a NAND2), which suited the first
form of the change and was dropped with it (DR-47). The second named the gates and nets with brackets, and
sign-off's ``parasitics`` check then found 12 nets with partial parasitics and ``power`` could not match the SPEF.
A third gave the gates and nets one name each, which the netlist reader refused. Run 22 is the fourth, from commit
bb33d15's script.

Slack through the new gates
---------------------------

``make eco3-paths`` times each gate from the final DEF and SPEF, one corner loaded, with the constraints of each mode
(``build/eco3/paths/summary.txt``):

.. list-table::
   :header-rows: 1

   * - gate
     - setup at SS, ``func``
     - hold at SS
     - hold at FF, both modes
   * - ``pending_select_0``
     - 4,466.9 ps
     - 84.9 ps
     - 39.4 ps
   * - ``pending_select_1``
     - 4,466.4 ps
     - 85.6 ps
     - 38.0 ps
   * - ``pending_select_2``
     - 4,454.1 ps
     - 100.5 ps
     - 44.8 ps

The same target then checks the core's report latency (DR-49) from the routed crossings at SS::

    CORE REPORT enable 125.1 ps, 4 cycles of 909.0 ps, report 101.8 ps: 3862.9 ps of 4900.0 ps, margin 1037.1 ps

With ``REPORT_CYCLES=6`` it failed (5,680.9 ps, exit 1), as it must. This check was added after the sign-off run,
so the run of ``make signoff-eco3`` above did not include it. Setup in ``shift`` is 5 ns more on its 10 ns clock. ``scripts/eco_paths.tcl`` stops when no cell matches its
pattern, and did so once when given the bracketed name of an earlier layout (``eco_paths: no cell matches
u_apb_regs.pending_select[0]``, exit 1). The flow's final report gives the same worst slacks as run 17's,
+41.43 ps setup at SS.

Equivalence
-----------

``make eco3-equivalence`` proves the netlist of the patched RTL equal to that RTL in about 10 s, and sign-off's
``equiv`` check proves run 22 equal to that netlist. The direct proof of the routed database against the patched RTL
was tried once, on the second layout (the same logic as run 22, with bracketed names), with the default job: it
ended INCONCLUSIVE after 11.5 minutes ("no relation between the registers was found; name the reset"), as for runs
16 and 17.

Sign-off
--------

Before the whole run, ``signoff run signoff/dce_eco3.toml --only frozen,parasitics,power,ir,slack`` passed on run 22.
``make signoff-eco3 ECO3_SIGNOFF_ARGS=--record`` then ran at bb33d15 in the working folder, with nothing else on the
machine. It proved the patched netlist equal to the patched RTL, signed off run 22 at 8 cores in 45 minutes, wrote
its record into ``runs/signoff.csv`` under ``dce_eco3``, ran the project's checks and made the hand-off, and ended
with exit 0::

    PASS  frozen       6 of 6 items passed, 169 s
    PASS  bench        16 of 16 items passed, 453 s
    PASS  equiv        6 of 6 items passed, 569 s
    PASS  rtl          7 of 7 items passed, 865 s
    PASS  gatesim      24 of 24 items passed, 1036 s
    PASS  mutants      2 of 2 items passed, 1191 s
    PASS  clocks       16 of 16 items passed, 2231 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       13 of 13 items passed, 350 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dce_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Sign-off figures, run 17 (release 1.3 record) against run 22
   :header-rows: 1

   * - figure
     - run 17
     - run 22
   * - setup at SS, ``func`` and ``shift``
     - +43.6, +99.2 ps
     - +43.6, +99.2 ps
   * - hold at FF, TT and SS
     - +13.75, +20.0, +32.6 ps
     - +13.75, +20.0, +32.6 ps
   * - cell area, wire length
     - 8,820.8 um2, 659,634 um
     - 8,821.2 um2, 659,645 um
   * - static drop on ``VDD``
     - 1.15%
     - 1.15% (8.0 mV)
   * - power on the workload
     - 91.785 mW
     - 91.785 mW
   * - cells of the reference netlist
     - 46,754
     - 46,823
   * - surviving mutants
     - two control mutants, 92 and 99
     - the same two

The reference netlist has 69 more cells than release 1.3's, because synthesis took other choices elsewhere. The ECO
keeps run 17's netlist apart from its three gates, and ``equiv`` proves it equal to the new netlist. The 13 faults
are the eleven of the earlier levels, ``busy_reset`` and ``busy_decay``, each caught by the run that it names. The
project's checks passed all 7 steps on run 22: latencies 3 and 6 cycles with no spread, stages 93.2% to 100%, SLVT
15.5%, at most 32 sinks on a pipeline register, the scan chains and shift, the four-state reset, and the views, with
run 22's LEF equal to run 17's in size and every pin and its shapes, and the timing views within 3.1 ps (slow),
3.5 ps (fast) and 3.4 ps (typical) of the block. The hand-off of run 22 is in ``build/handoff-eco3`` (21 files); it
was written from a working folder that held the new record, so its manifest marks the commit as changed.

With the layout stamps of both ECOs removed after the sign-off runs, ``make eco3 1g2-eco`` made runs 22 and 23 again
with the same DEFs byte for byte, and ``make gds eco eco2 1g2`` rebuilt nothing, so runs 15, 16, 17 and 21 stand as
they were.

This was not a release run.

Run with ``--release`` at 39e120a
---------------------------------

``make signoff-eco3 ECO3_SIGNOFF_ARGS=--release`` then ran in a clean worktree of 39e120a with an empty build folder,
with nothing else on the machine. It rebuilt runs 15, 16, 17 and 22 from synthesis, each final DEF equal byte for
byte to the builds above, proved the patched netlist, and ended with exit 0 after 52 minutes::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  frozen       6 of 6 items passed, 212 s
    PASS  gatesim      24 of 24 items passed, 989 s
    PASS  clocks       16 of 16 items passed, 2187 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       13 of 13 items passed, 284 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dce_eco3: 30 passed; not applicable: lock, antenna, rebuilt, levels

The release bars were met (``release`` true in its report, nothing open), the project's checks passed all 7 steps on
run 22, the core's report latency gave the same 3,862.9 ps, and the hand-off manifest of run 22 names 39e120a with no
local change. The worktree lay outside the project's parent folder, so the lock check found no locked files to
compare and was not applicable. The lock check passes in the project's own folder and in CI. The run was made before
39e120a landed, so the release run of the landed commit, with the lock compared, is still to be made, and so are the
grade's and those of the released levels.
