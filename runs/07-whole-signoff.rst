Whole sign-off
==============

The whole sign-off command ran first on the layout of run 06 and then, after the fixes below, on runs 10 and 12.
Each run read a copy of the flow's results or a clean worktree of its commit, so that no later flow run or edit could
change what was being judged.

Run 06
------

``signoff run signoff/dce.toml -D results=build/run06`` (layout of ``make`` at 9079090, RTL 548b063). It was stopped
after an hour, with the clocks check still running. Every other check passed except two:

- ``drc``: 236 markers of M6.W.2 (M6 wider than 640 nm across its direction) and 40 of V7.M7.EN.1 (V7 without its
  11 nm M7 enclosure), all in the supply stacks from M5 to M8::

      fail rule/M6.W.2: 236 of 'Max. vertical width of M6 : 640nm' at (67.96, 49.36) in dce ...
      fail rule/V7.M7.EN.1: 40 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

  A scan of every supply via in the database found 2,190 M6 pads up to 1.536 um tall and 1,107 stacks whose end cuts
  had no M7 enclosure. The generate rule from M7 to M8 gives the cuts none. Commit f8974ff keeps each stack to 4 by
  4 cuts and stretches the M7 pads by 11 nm, and the same scan then finds neither fault. Run 09 halved the M8
  pitch to win back the drop (see "Supply stacks within the via rules").
- ``gatesim``: run ``test=protocol`` failed on the routed netlist and passed on the synthesized one. The bench had
  been edited between the two compiles, which sign-off makes from the working tree, so the routed netlist ran a
  draft of the bench. The diagnosis also found a race in the bench: the receive-in driver and the dispatch-out
  monitor shared a release count on the same clock edge, and the simulator ordered them differently for the two
  netlists. Commit bcf33d1 gives the driver the count from the previous edge. Later runs start from a clean worktree.

A bench run added meanwhile (``test=drain_twice``) found that a buffer drained twice before its first release left
got one release message. Commit e4b7327 keeps a second pending release for each buffer and replaces the receive-in
skid buffer, whose spare entry could never fill, by a register stage.

Run 10
------

``signoff run signoff/dce.toml --record`` in a clean worktree of f48800b, with its own ``make``. It was stopped once
every check but clocks, sdc, constrained, exceptions, goals and record had finished. DRC now passed, and so did
gatesim on both netlists. Two misses remained:

- ``electrical``: 17 scan and clock gate enable pins at up to 265 ps against the 250 ps limit, behind a BUFx2 that
  drives a BUFx12f and 16 enables. The functional constraints hold ``scan_en`` at 0, so the timer gave its tree no
  slew and repair never sized it. From commit 0d360f8 the layout steps read the constraints with that line taken out.
  Run 11 (``make`` at 0d360f8) passed electrical, 13 of 13.
- ``make checks``: 23 bits of ``u_combine.capture_line_select`` drove 33 to 37 sinks, because each selected its
  token's 16 line-valid bits for the read and enabled the same 16 for the write. Commit ef68dd2 gives the writes
  their own copy.

Run 12
------

``signoff run signoff/dce.toml --record`` in a clean worktree of ef68dd2, after its own ``make``. It gave ``SIGNOFF PASS``::

    PASS  slack        42 of 42 items passed, 412 s
    PASS  drc          3 of 3 items passed, 1145 s
    PASS  gatesim      24 of 24 items passed, 964 s
    PASS  clocks       16 of 16 items passed, 3599 s
    figures: ... setup_slack_ns=0.038127 hold_slack_ns=0.00516 ...
    SIGNOFF PASS dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check took 3,599 s, a second short of its time-out, on one thread for each mode. The configuration now
sets ``patience = 2``, which doubles every time-out and changes no judgement. The static drop was 1.24% (8.7 mV) at
the typical corner, and the workload's power 91.2 mW, of which 61.4 mW is the SRAMs' own and added figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 10
     - run 12
   * - router and deck violations (drc)
     - 276 markers in 2 rules
     - 0
     - 0
   * - slew over the limit (electrical)
     - 0
     - 17 pins
     - 0
   * - gatesim
     - 21 of 22
     - 24 of 24
     - 24 of 24
   * - pipeline registers over 32 sinks
     - 0
     - 23
     - 0
   * - setup slack at SS (flow report)
     - +35.9 ps
     - +25.8 ps
     - +29.9 ps
   * - hold slack at FF (flow report)
     - +8.2 ps
     - +7.6 ps
     - +5.0 ps

The project's own checks (``make checks``) on run 12 passed 6 of 6. The scan balance was open in ``signoff/pending``
until the rule was restated (review case DR-17).

Run 13
------

``make signoff SIGNOFF_ARGS=--record`` in a clean worktree of 5ef5e4a, which ran ``make``, the whole sign-off run,
and ``make checks``, in 100 minutes. It gave ``SIGNOFF PASS``, and ``make checks`` passed 6 of 6::

    PASS  slack        42 of 42 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 1293 s
    PASS  clocks       16 of 16 items passed, 5703 s
    PASS  sdc          23 of 23 items passed, 5708 s
    figures: ... setup_slack_ns=0.045298 hold_slack_ns=0.013474 ...
    SIGNOFF PASS dce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    floorplan: PASS  scan balance      longest 729 flops against an even share of 702.5, 3.8% over, ...
    6 passed, 0 failed

The clocks check took 5,703 s against its time-out of 7,200 s. The static drop was 1.15% (8.1 mV) at TT, and the
workload's power 91.7 mW. ``runs/signoff.csv`` holds the run's figures.

The mutant check left two control mutants alive, as on run 12. We read both against the RTL and found no legal
stimulus that tells them apart from the design, so no test was added:

- ``rtl/dce_combine.sv`` line 215, ``read_line == decode_line`` stuck at 0 in ``decode_in_flight``. At 8 lanes a row
  takes two decode steps, so ``step`` flips at every issue and equals ``decode_line[0]``. ``read_valid`` is set only
  by the issue of the cycle before, whose line was the other step, so the read-stage entry never matches, as the plan
  says.
- ``rtl/dce_combine_readout.sv`` line 215, ``line_high`` inverted as the load condition of ``pending_header``. The
  pending register is full only while line 2k+1 of a token waits behind a full output register, and lines issue in
  order, so the value loaded one cycle earlier (line 2k) gives the same header ``{k, token}``. Only ``scan_en`` high
  during traffic, which the interface forbids, opens the output clock gate and shows the difference.

A bench run with both mutants and shadow checks added by hand passed every run, with 308 cycles of a full pending
register and 14,553 cycles of a read-stage token equal to the decode token compared. This supports the arguments and
does not prove them.

Run 15
------

Run 15 is the layout of the release. Its sign-off figures were first recorded by a run of the slack and placement
checks alone ("Hold margin and clock tree"). Then ``make signoff SIGNOFF_ARGS=--record`` ran in a clean worktree of
af349c1, whose build held run 15's results, so the flow rebuilt nothing and only the hand-off was written again. It
took 107 minutes and gave ``SIGNOFF PASS`` (excerpt)::

    PASS  slack        42 of 42 items passed, 664 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  mutants      2 of 2 items passed, 1602 s
    PASS  clocks       16 of 16 items passed, 5852 s
    PASS  faults       9 of 9 items passed, 199 s
    figures: ... power_mw=91.784 period_ns=0.909 setup_slack_ns=0.043626 hold_slack_ns=0.01375 ...
    SIGNOFF PASS dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every planted fault of the design review failed the bench, as it must. Of the record's figures only the power (91.741
to 91.784 mW) and the wire length (662,961 to 659,515 um) moved. Both had been recorded on run 13, because a run of
the slack and placement checks renews only their own figures. The mutant check left the same two control mutants
alive as on run 13.

``make checks`` then passed 6 of its 7 steps. The views step failed one item::

    latency      pass    187 s
    stages       pass    119 s
    routed       pass      9 s
    floorplan    pass     17 s
    scan_shift   pass      3 s
    xcheck       pass      3 s
    views        fail    218 s  exit 1
    views: FAIL  Liberty slow     1 of 106 figures off by more than 5.0 ps, such as apb_pwdata[0] setup 2669.5 against 2675.4 ps

The slow view is pessimistic there, and "Hand-off of run 15" gives what we found. So ``make signoff`` ended with an
error although sign-off passed. The views check was not changed.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release RUN=15`` in a clean worktree of 0e1a69b, the release commit, which holds the
record written above. The flow again rebuilt nothing. The sign-off run compared its figures with the record and
passed the release bars (excerpt)::

    PASS  slack        42 of 42 items passed, 463 s
    PASS  mutants      2 of 2 items passed, 1226 s
    PASS  clocks       16 of 16 items passed, 6055 s
    PASS  faults       9 of 9 items passed, 311 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=91.784 period_ns=0.909 setup_slack_ns=0.043626 hold_slack_ns=0.01375 ...
    SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure matched the record to the digits that the run prints. The clocks check took 6,055 s against its
time-out of 7,200 s. ``make checks`` then gave the same result as in the run before: 6 of 7 steps passed, and the
views step failed only on the slow view's setup of ``apb_pwdata[0]`` (5.9 ps against 5.0 ps). ``make handoff`` wrote
the views and reports again, with the manifest naming 0e1a69b and run 15. The whole command took 113 minutes and
ended with an error, because of that one failed check.

Run 15 with views written again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow view's miss came from the router's timer, which takes the inputs of one gate that carry the same net as
switching together ("Hand-off of run 15"). Commit ef16f01 writes the views with each input timed on its own, as
sign-off's timer does. ``make signoff SIGNOFF_ARGS=--record RUN=15`` then ran in a clean worktree of ef16f01 on the
results of run 15. The flow rebuilt nothing, the hand-off was written again from its stamp, and sign-off passed
(excerpt)::

    PASS  slack        42 of 42 items passed, 446 s
    PASS  rtl          7 of 7 items passed, 1057 s
    PASS  mutants      2 of 2 items passed, 1200 s
    PASS  clocks       16 of 16 items passed, 6134 s
    PASS  faults       9 of 9 items passed, 275 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=91.784 period_ns=0.909 setup_slack_ns=0.043626 hold_slack_ns=0.01375 ...
    SIGNOFF PASS dce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record it wrote equals the committed ``runs/signoff.csv`` byte for byte. ``make checks`` passed every step::

    latency      pass    235 s
    stages       pass    161 s
    routed       pass     10 s
    floorplan    pass     18 s
    scan_shift   pass      4 s
    xcheck       pass      3 s
    views        pass    280 s
    7 passed, 0 failed

The views step passed 12 of 12 items, the slow view within 3.1 ps of the block. ``make handoff`` wrote the reports
and a manifest naming ef16f01 and run 15, and the command ended with exit 0 after 114 minutes. The clocks check took
6,134 s of its 7,200 s. In the equivalence of the routed netlist, 109 of 37,281 compare points rested on random
cycles, against 205 in the runs before. The mutant check left the same two control mutants alive, and ``make
formal`` now proves both equal to the design, the second one under the reset rule of DR-19 (``tests/formal``).

Release 1.1
~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release RUN=15`` in a clean worktree of 9199d5c, the commit of release 1.1, on the
results of run 15. The hand-off was written again from its stamp, and the flow rebuilt nothing (excerpt)::

    PASS  slack        42 of 42 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 1144 s
    PASS  clocks       16 of 16 items passed, 5676 s
    PASS  faults       9 of 9 items passed, 265 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=91.784 period_ns=0.909 setup_slack_ns=0.043626 hold_slack_ns=0.01375 ...
    SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure matched the record to the digits that the run prints. ``make checks`` passed 7 of 7 steps, the views
step with the same 12 items as in the run before, and ``make handoff`` wrote a manifest naming 9199d5c and run 15.
The command took 106 minutes and ended with exit 0. The clocks check took 5,676 s of its 7,200 s.
