ECO of release 1.2 (run 16)
===========================

Run 16 is run 15's routed database with the reset fix of review case DR-19 put in by ``make eco``. The patch in
``eco/rtl.patch`` keeps the readies and valids in reset while the state reset lasts (``reset_ready_n = third_stage
&& reset_state_n`` in ``dce_reset_sync``). Synthesis of the patched RTL makes that AND one OR of the two flops' QN
outputs ahead of the ready reset tree, and leaves the rest of every ready and valid cone as it was, so the ECO puts
the same gate at the root of run 15's tree and changes nothing else of the logic.

Units with the fault
--------------------

We read every unit that the two resets reach, and ran a directed simulation of the whole block with ``rst_n`` pulses
of 0, 1, 2 and 6 edges behind both synchronizers. With the released synchronizer only the pulse of no edge (m = 0)
does harm, because at E4 the handshake flops leave reset for the first time and load from state that is cleared at
that same edge. For m of 1 or more the state is already cleared when they first load, and with the patch they stay
in reset at E4 too, for every m.

.. list-table:: Units and a released ``rst_n`` or ``presetn`` pulse of no edge
   :header-rows: 1

   * - unit
     - handshake flops (ready reset)
     - fault
   * - token-in skid buffers and dispatch sequencer
     - ``in_ready``, ``spare_enable``, ``out_valid``
     - yes, ``tok_ready`` reloads from the old count and credits, beats are taken while stopped and up to four stale
       beats leave on dispatch-out (DR-20)
   * - dispatch stage and dispatch-out
     - ``stage_valid``, ``out_valid``, ``spare_valid``, ``spare_select``, ``advance``
     - carries the stale beats above to the port, no fault of its own
   * - dispatch header and scale
     - none (loaded by the first beat)
     - only through the stale beats
   * - receive-in registers
     - ``in_ready``, ``out_valid``
     - yes, ``rcv_ready`` reloads from the old run bit and a beat is written into the cleared buffers (DR-21)
   * - receive write
     - ``protocol_error``, ``peer_release_valid``
     - no, it only takes the stray beat
   * - receive drain
     - ``release_request``
     - yes, a release of buffer 0 that no drain produced is sent (DR-21)
   * - expert-out
     - ``exp_valid``
     - yes, one beat of the discarded batch is sent (DR-21)
   * - return-in skid buffers
     - ``in_ready``, ``out_valid``
     - yes, ``ret_ready`` reloads, a beat is taken and four stale beats reach capture (DR-22)
   * - combine capture, decode and lanes
     - none
     - only through the stale beats, which give later rows wrong sums (DR-22)
   * - combine readout
     - ``cmb_valid``
     - yes, a beat of a discarded row leaves and a later line is lost (DR-19)
   * - core control
     - none
     - no, a state reset of one edge clears it whole
   * - event crossing
     - none (notices held until echoed)
     - no, on either clock
   * - APB registers
     - none (the APB synchronizer's ready output is unused)
     - no fault of pulse length; a write that ends at the fourth ``pclk`` edge is dropped for every length (DR-23,
       open)

Bench failure before the fix
----------------------------

The patched bench (``eco/tb.patch``) pulses ``rst_n`` for 0, 1 and 6 ``clk`` edges in run ``test=core_reset``, and
``presetn`` for 0, 0, 1, 1 and 6 ``pclk`` edges in run ``test=apb_reset``, each in mid-traffic on every interface,
with an access on every interface in the first cycle after the reset. On the released RTL, run ``test=core_reset``
fails in its first phase, the pulse that spans no edge, and the other eleven runs pass::

    ERROR in cycle 2189: receive-in accepted a write in reset
    ERROR in cycle 2189: ready high 5 edges into the core reset: token 0, receive 1, return 0
    ERROR in cycle 2189: valid high 5 edges into the core reset: dispatch 0, expert 0, combine 1
    ERROR in cycle 2191: dispatch-out sent an unexpected message 020000000001
    ERROR in cycle 2505: combine-out: expected 0080 bb3abf8c...c10abeec, seen 0080 bb3abf8c...3de6bfed
    core reset across 0 clk edges in traffic: FAILED

The bench was built with Verilator as sign-off builds it (``verilator --binary --timing``) and run with
``+test=core_reset +period_ns=0.909``. With the phases in the order 1, 6, 0 the first two pass on the released RTL and
only the pulse of no edge fails. On the patched RTL all twelve runs pass, and the twelve take 4.4 to 4.9 s against
3.6 s before. The formal task ``pending_short_released`` fails on the released synchronizer and
``pending_short_eco`` proves the readout equal to its surviving mutant behind the patched one, with ``rst_n`` pulses
of any length (``tests/formal``).

Estimate and result
-------------------

The estimate, written into ``signoff/dce_eco.toml`` before the first run, was one gate added, nothing removed,
resized or moved, and six nets with new pins. The first run met it, and the detailed router moved one more net
(``dsp_header[41]``) to clear its own markers. A review of that layout then found that the two flops stand 89 um
apart, so the gate's input from the fourth stage and the fourth stage's new input from the third stage's INVx1 were
89 um wires, which broke the 250 ps transition limit at 8 pins (296.7 ps at the gate's B input, review case DR-24).
The second version takes the fourth stage from the nearest net of its own buffer tree with the QN polarity
(``net7008``, driven 16.2 um away) and gives the fourth stage's input an INVx3 of its own. The estimate became two
cells and seven nets.

.. list-table:: ``[frozen]`` figures against run 15's final database
   :header-rows: 1

   * - figure
     - estimate
     - first version
     - second version (run 16)
   * - cells added
     - 1, then 2
     - 1
     - 2 (``u_core_reset.ready_hold``, NOR2x1, and ``u_core_reset.state_drive``, INVx3)
   * - cells removed, resized, moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 6, then 7
     - 7
     - 8 (the seven of the script and ``_011074_``, moved by the router)
   * - transition violations
     - 0
     - 8
     - 0

The script removes the 54 fillers within 2 um of the gate's start point, places the two new cells with every other
cell locked, destroys the wires of the seven nets, routes them with incremental global and detailed routing, and
fills the gaps again. It runs in about a minute, and ``make eco`` gives the same DEF and netlist byte for byte when
run again. Pins, pin order, outline, clock tree and the placement of every other cell are those of run 15 (sign-off
``frozen``, 6 of 6).

Slack
-----

.. list-table:: Flow's final report (``6_timing.rpt``), ps
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup at SS
     - +41.43
     - +41.43
   * - hold at SS
     - +32.93
     - +32.93
   * - hold at FF
     - +14.06
     - +14.06

Through the new gate, setup at SS has 201.5 ps and hold at FF 63.0 ps. The fourth stage's input has 53.2 ps of hold at
FF and the scan input behind the third stage 32.1 ps, against 67.9 ps in run 15, because its inverter now drives
that input alone.

Sign-off
--------

``make signoff ECO_SIGNOFF_ARGS=--record`` ran in a clean worktree of 52b6a4b on the results of run 15 and the ECO,
with the sign-off runs of both levels side by side at 7 cores each. The ECO's run gave::

    PASS  frozen       6 of 6 items passed, 540 s
    PASS  slack        42 of 42 items passed, 672 s
    PASS  clocks       16 of 16 items passed, 6093 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 123 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Sign-off figures, run 15 (release 1.1 record) against run 16
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup at SS, ``func`` and ``shift``
     - +43.6, +99.3 ps
     - +43.7, +99.3 ps
   * - hold at FF, TT and SS
     - +13.75, +20.0, +32.6 ps
     - +13.75, +20.0, +32.6 ps
   * - cells placed, cell area
     - 60,260, 8,820.5 um2
     - 60,262, 8,820.7 um2
   * - wire length
     - 659,515 um
     - 659,628 um
   * - power on the workload
     - 91.784 mW
     - 91.785 mW
   * - surviving mutants
     - two control mutants, 92 and 99
     - the same two

The ECO's synthesized netlist has 47,248 cells against the released 47,606, because synthesis of the patched RTL
took other choices elsewhere. The ECO keeps the released netlist apart from its two cells, and sign-off's ``equiv``
check proves it equal to the patched netlist.

The run of ``signoff/dce.toml`` on run 15 beside it gave ``SIGNOFF PASS dce: 30 passed``, with its record 17 of 17
and the nine faults caught, and its clocks check took 6,313 s of 10,800 s. The whole command took 122 minutes and
ended with exit 2, because the project's checks of run 16 passed 6 of their 7 steps. The floorplan check reads the
floorplan database from the results folder, and the ECO's folder had none::

    checks: floorplan FAIL (exit 1) in 0 s
        check_floorplan: no .../results/asap7/dce/eco/2_floorplan.odb

Commit dab8ab9 copies run 15's floorplan there, and the check then passed 13 of 13 items on run 16. The other steps
passed: latency (3 and 6 cycles), stages (dispatch 95.2% to 100%, combine 93.2% to 100%), routed (SLVT 15.5%,
utilization 59.6%, fanout at most 32), scan shift, the four-state simulation, and the views of run 16 against the
block (excerpt)::

    PASS  func SS slack    setup 43.56 and hold 32.57 ps, sign-off 43.66 and 32.57; 6994 endpoints at ports within 0.28 ps
    PASS  Liberty slow     71 ports of 7 interfaces within 3.1 ps (view against block: rcv_scale[7] setup 240.4 against 243.5 ps); input hold within 3.9 ps, not judged
    PASS  func FF slack    setup 235.04 and hold 13.75 ps, sign-off 235.15 and 13.75; 7122 endpoints at ports within 0.11 ps
    PASS  Liberty fast     71 ports of 7 interfaces within 3.5 ps (view against block: rcv_scale[7] setup 359.1 against 362.6 ps); input hold within 4.2 ps, not judged
    PASS  Liberty typical  71 ports of 7 interfaces within 3.4 ps (view against block: rcv_scale[7] setup 317.0 against 320.3 ps); input hold within 4.5 ps, not judged

Release run
-----------

``make signoff ECO_SIGNOFF_ARGS=--release`` ran in a clean worktree of 7cef838, the release commit, from an empty
build folder. It rebuilt run 15 from synthesis to GDS, the ECO and both hand-offs, each DEF equal byte for byte to
the earlier builds, proved the patched netlist equal to the patched RTL, signed off both levels side by side, and
ran the project's checks and the hand-off reports on run 16. It ended with exit 0 after 103 minutes::

    PASS  clocks       16 of 16 items passed, 4914 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 111 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dce_eco: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       9 of 9 items passed, 361 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    latency      pass    233 s
    stages       pass    149 s
    routed       pass     11 s
    floorplan    pass     20 s
    scan_shift   pass      3 s
    xcheck       pass      2 s
    views        pass    261 s
    7 passed, 0 failed

The release bars of ``dce_eco`` were met (``release`` true in its report, nothing open). The hand-off manifest of
run 16 names 7cef838 with no local change.
