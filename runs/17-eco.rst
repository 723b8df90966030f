ECO of release 1.3 (run 17)
===========================

Run 17 is run 16's routed database with the fix of review case DR-23 put in by ``make eco2``. An APB write whose setup
phase ended at the third ``pclk`` edge after ``presetn`` fell (P3) completed without ``apb_pslverr``, and the state
reset at P4 then dropped it. The patch in ``eco/apb_rtl.patch`` connects the APB synchronizer's ready output, which
release 1.2 left open, to the register file and takes the write refusal from it (``!reset_ready_n`` in place of
``!reset_state_n``). That output falls one edge before the state reset and rises with it, so the refusal now covers
P3 to P(m+4).

In run 16 the state reset enters the cones of ``apb_pslverr`` and the 32 ``apb_prdata`` flops at one pin, the C1 input
of the OA331 gate ``_057127_``, whose output feeds nothing else, and every other path of the state reset into those
cones is absent. ``flow/eco2.tcl`` finds that pin by walking the fan-in of the 33 flops back to registers, ports and
the fourth stage's buffer tree, and stops unless it is exactly one pin, of the polarity that is high out of reset,
on a gate that feeds only those cones. It then drives the pin from a NOR2x1 of the third stage's QN and the nearest
net of the fourth stage's tree with the QN polarity, which is the AND of the two stages that the patched
synchronizer calls ``reset_ready_n``.

Bench and formal failure before the fix
---------------------------------------

The bench patch of release 1.3 (``eco/apb_tb.patch``) adds to run ``test=apb_reset`` one APB write, and in a second
pass one read, at every setup edge from P-1 to P(m+6) of ``presetn`` pulses across 0, 1 and 6 edges, with traffic
on every interface. Each write is read back two edges later and again after the reset, and each outcome is checked
against the interface's table. Run ``test=reset_phases`` gains 55 cases on both resets: falls and rises 1 ps to 1 ns
either side of a clock edge, a rise either side of E1 and E3 for the two outcomes of the recovery window, pulse
pairs one, two and three edges apart, a 1 ps pulse, and both resets pulsed during a scan shift and then asserted
with ``scan_en`` at 0. The bench keeps its twelve runs, the most that sign-off allows.

With the RTL of release 1.2 and this bench, built with Verilator as sign-off builds it, run ``test=apb_reset`` fails
on the write at P3 of each pulse and on nothing else::

    ERROR in cycle 28057: APB write at P3 of a 0-edge presetn pulse completed without pslverr and was dropped
    ERROR in cycle 51149: APB write at P3 of a 1-edge presetn pulse completed without pslverr and was dropped
    ERROR in cycle 87364: APB write at P3 of a 6-edge presetn pulse completed without pslverr and was dropped
    BENCH FAIL

Run ``test=reset_phases`` passes there. On the RTL with both patches every run passes (``signoff run
signoff/dce_eco2.toml --only lock,design,bench`` at 40d0c59, 16 of 16), and with ``tests/cases/fault_apb_refusal.patch``,
which puts the refusal from the state reset back, run ``test=apb_reset`` fails again (sign-off ``faults``). The formal
task ``apb_write_released`` gives a counterexample on release 1.2, a ``CTRL`` write with its setup phase at P3
dropped at P4, and ``apb_write_eco`` proves with PDR that on release 1.3 a write to a read-write register completes
without ``apb_pslverr`` exactly when it takes effect, for ``presetn`` pulses of any length and any legal APB
sequence (``tests/formal``).

Estimate and result
-------------------

The estimate, written before the first run, was one gate, nothing removed, resized or moved, and four nets with new
pins: the third stage's QN, the tap of the fourth stage's tree, the tree net that loses the C1 input, and the gate's
output. The first run met it exactly, and no neighbour was moved. Both flops stand close to the gate this time:
the tap (``net2951``, driven by an inverter of the tree) is 4.1 um from it, and the third stage's flop 4.6 um.

.. list-table:: ``[frozen]`` figures against run 16's final database
   :header-rows: 1

   * - figure
     - estimate
     - run 17
   * - cells added
     - 1
     - 1 (``u_apb_reset.ready_hold``, NOR2x1)
   * - cells removed, resized, moved
     - 0
     - 0
   * - nets rerouted
     - 4
     - 4 (``_011179_``, ``net2951``, ``net2949`` and ``u_apb_reset.ready_hold_n``)

The script removes the 69 fillers within 2 um of the gate, places it with every other cell locked, destroys the wires
of the four nets, routes them with incremental global and detailed routing (0 violations), and fills the gaps again.
``make eco2`` takes under a minute with the final report and GDS, and gave the same DEF byte for byte when run
again after a change of a comment in the patch. The two tree nets span the die, so their whole routing was redone
(the picture ``17-eco.png``). The goals in ``signoff/dce_eco2.toml`` allow two more nets for the router's
neighbours.

Slack
-----

The flow's final report of run 17 gives the same worst slacks as run 16's: +41.43 ps setup and +32.93 ps hold at SS,
+14.06 ps hold at FF. Through the new gate, setup at SS has 4,066.9 ps and hold at FF 104.6 ps, on 5 ns of ``pclk``.
The third stage's QN also feeds the scan input of ``apb_prdata[25]``, whose hold at FF rose from 14.7 to 20.0 ps with
the longer net, and the fourth stage's input from 23.4 to 29.4 ps. These come from ``report_checks`` on each final
database with its SPEF, one corner loaded.

Equivalence
-----------

``make eco2-equivalence`` proves the netlist of the RTL with both patches equal to that RTL in 23 s, and sign-off's
``equiv`` check proves run 17 equal to that netlist (6 of 6). The direct proof of the routed database against the
patched RTL was tried again. With the default job it ended INCONCLUSIVE after 941 s ("no relation between the
registers was found; name the reset"), as for run 16. With both resets named, six cycles of reset and unset registers
chosen after the reset, it used up its search at 2,059 s and was INCONCLUSIVE again (``tools/README.rst``).

Sign-off
--------

Before the whole run, ``signoff run signoff/dce_eco2.toml --only frozen,goals,electrical,slack`` on the first layout
passed ``frozen`` 6 of 6, ``electrical`` 13 of 13 and ``slack`` 42 of 42, so the new wires keep the transition and
capacitance limits. ``make signoff ECO2_SIGNOFF_ARGS=--record`` then ran in a clean worktree of 40d0c59 on the results
of runs 15 to 17, with the sign-off runs of the three levels side by side at 5 cores each. The run of release 1.3's
ECO gave::

    PASS  frozen       6 of 6 items passed, 403 s
    PASS  electrical   13 of 13 items passed, 1259 s
    PASS  slack        42 of 42 items passed, 1263 s
    PASS  bench        16 of 16 items passed, 2410 s
    PASS  clocks       16 of 16 items passed, 6402 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 307 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dce_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Sign-off figures, run 16 (release 1.2 record) against run 17
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - setup at SS, ``func`` and ``shift``
     - +43.7, +99.3 ps
     - +43.6, +99.2 ps
   * - hold at FF, TT and SS
     - +13.75, +20.0, +32.6 ps
     - +13.75, +20.0, +32.6 ps
   * - cells placed, cell area
     - 60,262, 8,820.7 um2
     - 60,263, 8,820.8 um2
   * - wire length
     - 659,628 um
     - 659,634 um
   * - power on the workload
     - 91.785 mW
     - 91.785 mW
   * - surviving mutants
     - two control mutants, 92 and 99
     - the same two

Sign-off counted 1 cell added and 4 nets rerouted, as the script did. Synthesis of the RTL with both patches gave
46,754 cells, against 47,248 for release 1.2's, because it took other choices elsewhere. The ECO keeps run 16's
netlist apart from its gate, and ``equiv`` proves it equal to the new netlist. The run of ``signoff/dce_eco.toml`` on
run 16 beside it gave ``SIGNOFF PASS dce_eco: 31 passed``, its record 17 of 17 among them, with its clocks check at
6,039 s of 10,800 s. The project's checks passed 7 of 7 on run 17, and the views of run 17 agreed with the block
(excerpt)::

    PASS  func SS slack    setup 43.12 and hold 32.57 ps, sign-off 43.59 and 32.57; 6994 endpoints at ports within 0.65 ps
    PASS  Liberty slow     71 ports of 7 interfaces within 3.1 ps (view against block: rcv_scale[7] setup 239.9 against 243.0 ps); input hold within 3.9 ps, not judged
    PASS  func FF slack    setup 234.48 and hold 13.75 ps, sign-off 234.12 and 13.75; 7130 endpoints at ports within 0.41 ps
    PASS  Liberty fast     71 ports of 7 interfaces within 3.5 ps (view against block: rcv_scale[7] setup 358.6 against 362.0 ps); input hold within 4.2 ps, not judged
    PASS  Liberty typical  71 ports of 7 interfaces within 3.4 ps (view against block: rcv_scale[7] setup 317.0 against 320.3 ps); input hold within 4.5 ps, not judged

The run of ``signoff/dce.toml`` on run 15 did not finish. Six minutes in, while a CI run of the project and an
equivalence job shared the machine, memory in use reached 43 GB of 48 and the kernel's out-of-memory killer stopped
it (``Out of memory: Killed process 1934 (python3) ... anon-rss:6193604kB``). The command therefore ended with exit 2
after 122 minutes. ``make signoff`` now gives each of the three runs 4 cores.

Release run
-----------

``make signoff ECO2_SIGNOFF_ARGS=--release`` ran in a clean worktree of f110bb0, the release commit, from an empty
build folder, with nothing else on the machine. It rebuilt run 15 from synthesis to GDS, both ECOs and the hand-off of
run 17 in 9 minutes, each DEF equal byte for byte to the earlier builds, proved both patched netlists equal to their
RTL, signed off the three levels side by side at 4 cores each (at most 41 GB in use), and ran the project's checks
and the hand-off reports on run 17. It ended with exit 0 after 104 minutes::

    PASS  clocks       16 of 16 items passed, 5246 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 266 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dce_eco2: 31 passed; not applicable: antenna, rebuilt, levels

    SIGNOFF PASS dce_eco: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       9 of 9 items passed, 498 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    latency      pass    205 s
    stages       pass    119 s
    routed       pass      9 s
    floorplan    pass     14 s
    scan_shift   pass      2 s
    xcheck       pass      2 s
    views        pass    217 s
    7 passed, 0 failed

The release bars of ``dce_eco2`` were met (``release`` true in its report, nothing open). The clocks checks took 4,831
s (``dce_eco``), 5,053 s (``dce``) and 5,246 s (``dce_eco2``). The hand-off manifest of run 17 names f110bb0 with no
local change.
