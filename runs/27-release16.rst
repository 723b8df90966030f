Release 1.6 on both parts (runs 27 and 28)
==========================================

Runs 27 and 28 lay both parts out from release 1.6's RTL, the released RTL with every patch in ``eco/``: run 27 is
the 1.1 GHz part (``make part``, level ``dce``) and run 28 the 1.2 GHz grade (``make grade``, level ``dce_1g2``),
both at 8c077e2 on run 15's floorplan, which ``make reference`` rebuilt first with its final DEF equal byte for byte
to the earlier builds. They replace runs 24 to 26 ("First layouts of release 1.6" in ``runs/``), whose drain drove
its 24-bit slot base select from one register: the patch now selects each 12 bits with a copy of its own of the
draining buffer's register.

Flow
----

.. list-table:: Figures of the flow's final reports
   :header-rows: 1

   * - figure
     - run 27
     - run 28
   * - ``clk`` period
     - 909 ps
     - 833 ps
   * - cells after synthesis, registers
     - 47,390, 11,306
     - 47,390, 11,306
   * - worst setup slack, TNS
     - +39.4 ps, 0
     - +11.5 ps, 0
   * - worst hold slack
     - +12.8 ps
     - +14.0 ps
   * - global route overflow
     - 83 tracks
     - 126 tracks
   * - detailed route violations
     - 0
     - 0
   * - cell area without fill and taps
     - 8,779 um2
     - 8,959 um2
   * - SLVT share, utilization after routing
     - 12.0%, 59.3%
     - 24.0%, 60.5%
   * - most sinks on a pipeline register
     - 32
     - 32

Both runs took about 3.5 minutes each, side by side at 8 threads. The grade's congestion map shows its overflow in the
middle column and at the east edge of the west macro column, between ``u_acc_bank_3`` and ``u_acc_bank_2``; detailed
routing left no violation. The pictures are ``27-units.png``, ``27-congestion.png``, ``28-units.png`` and
``28-congestion.png``.

Bench on release 1.5's RTL
--------------------------

The bench of release 1.6 as at 8c077e2 was run by sign-off's bench check (``signoff run --only bench``) on release 1.5's
RTL, at 909 ps with ``signoff/dce.toml`` and at 833 ps with ``signoff/dce_1g2.toml``, each with the design file pointed
at a copy of the sources with ``eco/copies_rtl.patch`` left out. At both periods the runs ``dispatch``, ``receive`` and
``protocol`` fail (13 of 16 items passed), with these eight cases failed::

    chunk across an APB reset and a dispatch start: FAILED            (DR-52)
    drain across an APB reset and a receive start: FAILED             (DR-52)
    release with dispatch stopped since a core reset: FAILED          (DR-53)
    release after dispatch ran with own id 1: FAILED                  (DR-53)
    buffer partly received across a SLOT_BASE write: FAILED           (DR-54)
    buffer whose flags cover a new active mask: FAILED                (DR-54)
    round open across a DEVICE write: FAILED                          (DR-54)
    dispatch start held across an APB reset: FAILED                   (DR-55)

The first lines of three of them, at 909 ps, with the 64 hex digits of each data beat shortened to four::

    ERROR in cycle 5344: dispatch-out: expected 59340000003c 36 7c7c..., seen 19340000003c 36 7c7c...
    ERROR in cycle 3125: release message: expected c00000000002, seen 000000000002
    ERROR in cycle 6804: buffer whose flags cover a new active mask: 0 dispatch, 8 expert and 0 combine beats still expected after 600 cycles

On release 1.6's RTL all twelve runs pass at both periods, in the bench check of each sign-off run below.

Sign-off of run 27
------------------

``make signoff-part SIGNOFF_ARGS=--record`` at 3e15ec1 signed off run 27 at 8 cores and gave ``SIGNOFF PASS dce``
with 30 checks passed in about 44 minutes, then ran the project's checks and made the hand-off, and ended with exit
0. It wrote the record under ``dce`` (cc69d39)::

    PASS  slack        42 of 42 items passed, 211 s
    PASS  frozen       5 of 5 items passed, 217 s
    PASS  bench        16 of 16 items passed, 637 s
    PASS  power        4 of 4 items passed, 834 s
    PASS  rtl          7 of 7 items passed, 852 s
    PASS  gatesim      24 of 24 items passed, 1088 s
    PASS  ir           2 of 2 items passed, 1126 s
    PASS  mutants      2 of 2 items passed, 1297 s
    PASS  clocks       16 of 16 items passed, 2065 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       20 of 20 items passed, 491 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dce: 30 passed; not applicable: antenna, rebuilt, levels, record

Its mutant check caught 29 of 30 mutants of the whole draw (one more proved equivalent) and 18 of 20 control mutants.
The two control survivors, 100 and 92, are those that ``make formal`` proves equal to the design. The third survivor,
mutant 26, drops the third stage from the APB reset's early view (``second_stage && third_stage && reset_state_n``
with ``third_stage`` at 1). With a ``presetn`` pulse across no edge the stages go low one after the other for one
``pclk`` cycle each, so after P2 the second stage is high again while the last is still high, and the mutant lifts
the start hold from P3 to P4, where the registers take their defaults. The start hold case swept pulses across one
edge only. It now sweeps pulses across no edge as well (d2e98bc), and with mutant 26 put into a copy of the sources
it fails at 909 ps (15 errors) and at 833 ps (16), the first::

    ERROR in cycle 38333: 0-edge pulse, dsp_ready up 0 cycles after P2: tok_ready high for 5 cycles before CTRL was
    set again

Release 1.6's RTL passes all twelve runs with the new case at both periods.

.. list-table:: Figures of run 27 (sign-off and the project's checks at 3e15ec1)
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, ``func`` and ``shift``
     - +55.3 ps, +104.0 ps
   * - hold at FF, TT and SS
     - +9.1, +14.2, +20.7 ps
   * - cells after synthesis (sign-off), standard cells placed
     - 47,380, 59,059 (4,682 hold buffers)
   * - cell area, wire length
     - 8,778.9 um2, 657,765 um
   * - power on the workload at TT (estimate)
     - 91.43 mW, 61.39 mW of it in the SRAMs
   * - static drop on ``VDD`` and ``VSS``
     - 1.05% (7.34 mV), 1.12% (7.81 mV)
   * - stage spread
     - dispatch 94.8% to 100%, combine 96.5% to 100%; the port stages 77.9% (dispatch-out) and 66.6% (combine-out)
   * - longest scan chain
     - 734 flops against an even share of 706.5
   * - ``clk`` registers at SS, mean and range
     - 299.2 ps, 284.0 to 327.5 ps; SRAM clock pins 48.8 ps ahead
   * - views against the block
     - within 3.7 ps (slow), 4.0 ps (fast), 4.3 ps (typical); LEF equal to run 15's

``make part-paths`` was added to the target after this run had started, and was run by hand on the same layout::

    CORE REPORT enable 123.9 ps, 4 cycles of 909.0 ps, report 84.7 ps: 3844.6 ps of 4900.0 ps, margin 1055.4 ps

``make signoff-part SIGNOFF_ARGS=--record`` ran again at d2e98bc on the same layout, with the new bench, and gave
``SIGNOFF PASS dce`` with 30 checks passed in about 37 minutes. The project's checks passed 7 of 7 with the same
figures, ``make part-paths`` ran within the target with the line above, the hand-off was written and the command ended
with exit 0. The mutant check caught mutant 26 in run ``test=dispatch``, and its survivors are the control mutants 100
and 92. The record it wrote equals that of cc69d39 in every figure::

    PASS  bench        16 of 16 items passed, 510 s
    PASS  gatesim      24 of 24 items passed, 1154 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  faults       20 of 20 items passed, 473 s
    SIGNOFF PASS dce: 30 passed; not applicable: antenna, rebuilt, levels, record

Sign-off of run 28
------------------

``make signoff-grade GRADE_SIGNOFF_ARGS=--record`` at 901c099, after the part's sign-off and CI, signed off run 28 at
8 cores and gave ``SIGNOFF PASS dce_1g2`` with 30 checks passed in about 68 minutes, of which the clocks check took
3,414 s. It wrote the record under ``dce_1g2`` (cd38731) and ran the core report latency::

    PASS  frozen       5 of 5 items passed, 147 s
    PASS  slack        42 of 42 items passed, 176 s
    PASS  rtl          7 of 7 items passed, 765 s
    PASS  bench        16 of 16 items passed, 924 s
    PASS  gatesim      24 of 24 items passed, 1080 s
    PASS  mutants      2 of 2 items passed, 1273 s
    PASS  clocks       16 of 16 items passed, 3414 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       20 of 20 items passed, 634 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dce_1g2: 30 passed; not applicable: antenna, rebuilt, levels, record

    CORE REPORT enable 143.5 ps, 4 cycles of 833.0 ps, report 85.8 ps: 3561.3 ps of 4900.0 ps, margin 1338.7 ps

The mutant check caught all 30 mutants of the whole draw (one more proved equivalent), mutant 26 among them, and 18 of
20 control mutants; the survivors are the control mutants 100 and 92, as on the part. The project's checks then failed
one step, and the command ended with exit 2::

    FAIL  scan chains       chain 12: scan_out[12] is driven by rebuffer15912/Y, not u_combine.g_lane\[1\].u_lane.u_add.align_large\[4\]$_DFF_P_/QN

Timing repair had put a ``CKINVDCx16`` and an ``INVx5`` between the chain's last flop and the port buffer of
``scan_out[12]``. The check traced buffers and inverters by the names ``BUF``, ``HB`` and ``INV`` only, so it stopped
at the clock-class inverter. It now traces ``CKINV`` as an inverter too, as the fanout count does (7a66db7); with the
port buffer moved by hand onto the first inverter's output, one inversion, it fails as it must. ``make grade-checks``
then passed all 7 steps on run 28 and ``make grade-handoff`` wrote the hand-off (21 files). ``make part-checks`` and
``make part-handoff`` ran again with the mended checks on run 27 and passed all 7 steps.

The views check leaves run 27's Liberty views up to 3.7 ps (slow), 4.0 ps (fast) and 4.3 ps (typical) below the
block's setup slack on the sampled inputs. We ran its timer sessions of the block and of each view again on run 27's
hand-off with the same SDC less its ``set_driving_cell``, so that every input has an ideal transition:

.. list-table:: Largest gap between a view and the block on the 70 sampled ports, setup, run 27
   :header-rows: 1

   * - corner
     - with the driving cell
     - ideal input transition
   * - slow
     - 3.70 ps (``rcv_data[128]``)
     - 0.34 ps (``exp_header[7]``)
   * - fast
     - 4.03 ps (``tok_route[0]``)
     - 0.29 ps (``dsp_data[128]``)
   * - typical
     - 4.34 ps (``tok_route[0]``)
     - 0.27 ps (``exp_data[128]``)

The three worst inputs with the driving cell, ``tok_route[0]``, ``rcv_data[128]`` and ``rcv_data[255]``, are the
sampled inputs with the longest wire to their port buffers, 12.6, 14.7 and 10.0 fF in the hand-off SPEF. The view
gives that wire as the pin's capacitance (13.2 fF on ``tok_route[0]``), and the driving cell's delay into a lumped
load is longer than into the same wire with its resistance, so the view is pessimistic by a few picoseconds there.

The fanout count through ``CKINV`` was shown failing later on a bad input made from run 27's routed DEF by
``tests/cases/fanout_through_ckinv.py``, which moves the input of ``rebuffer7330`` (a ``CKINVDCx16`` with 36 loads)
onto the net of a receive-in ready register with 2 sinks. ``scripts/check_routed.py`` then fails with exit 1, and the
same script with ``CKINV`` taken out of its pass-through names passes, since it counts the inverter as one load::

    FAIL  register fanout  10729 pipeline registers, at most 38 sinks through buffers (u_receive.g_receive_in[8].u_receive_in.in_ready$_SDFF_PP0_), at most 26 loads on a register's own net, 1 over 32

``make signoff-grade`` then ran again at 6fe8715, without ``--record`` and with a clean working folder. It gave
``SIGNOFF PASS dce_1g2`` with 31 checks passed in 59 minutes, the record check finding every figure again, passed the
project's checks 7 of 7 with the same figures, gave the same core report latency, wrote the hand-off with a manifest
that names 6fe8715 unchanged, and ended with exit 0 after 70 minutes::

    PASS  clocks       16 of 16 items passed, 2994 s
    PASS  faults       20 of 20 items passed, 505 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dce_1g2: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table:: Figures of run 28 (sign-off at 901c099, the project's checks at 7a66db7)
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, ``func`` and ``shift``
     - +11.5 ps (``ret_valid`` into a return-in register), +34.1 ps (``scan_in[15]`` into the ``pclk`` chain)
   * - hold at FF, TT and SS
     - +13.5, +20.4, +33.0 ps
   * - cells after synthesis (sign-off), standard cells placed
     - 47,380, 61,119 (5,589 hold buffers)
   * - cell area, wire length
     - 8,959.4 um2, 646,792 um
   * - power on the workload at TT (estimate)
     - 100.9 mW, 67.1 mW of it in the SRAMs
   * - static drop on ``VDD`` and ``VSS``
     - 1.35% (9.45 mV), 1.11% (7.74 mV)
   * - stage spread
     - dispatch 97.3% to 100%, combine 94.7% to 100%; the port stages 82.0% (dispatch-out) and 79.2% (combine-out)
   * - longest scan chain
     - 734 flops against an even share of 706.5
   * - ``clk`` registers at SS, mean and range
     - 296.8 ps, 280.6 to 328.1 ps; SRAM clock pins 45.0 ps ahead
   * - views against the block
     - within 2.6 ps (slow), 3.2 ps (fast), 3.4 ps (typical); LEF equal to run 15's

None of these sign-off runs was a release run. The part's hand-off manifest names 7a66db7 and marks it as changed,
because the working folder held the new record and these notes.

Release runs
------------

Release 1.6 is commit 8e60a2d, which differs from 6fe8715 in documents alone. We checked it out clean under the
project's parent folder, so that the lock could be compared, with ``build/`` a link to an empty folder, and ran the two
sign-off targets one after the other (signoff 1.6d, 8 threads each).

``make signoff-part SIGNOFF_ARGS=--release`` made release 1.6's sources, synthesized the part and rebuilt runs 15 and
27, whose final DEFs equal the earlier builds byte for byte (MD5 c8df5be8... and 852ad237...). The sign-off command
gave ``SIGNOFF PASS`` in about 36 minutes, and the target went on to the project's checks (7 of 7), the core report
latency and the hand-off, and ended with exit 0 after 43 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 114 s
    PASS  gatesim      24 of 24 items passed, 940 s
    PASS  mutants      2 of 2 items passed, 1069 s
    PASS  clocks       16 of 16 items passed, 1638 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       20 of 20 items passed, 472 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dce: 31 passed; not applicable: antenna, rebuilt, levels
    CORE REPORT enable 123.9 ps, 4 cycles of 909.0 ps, report 84.7 ps: 3844.6 ps of 4900.0 ps, margin 1055.4 ps

``make signoff-grade GRADE_SIGNOFF_ARGS=--release`` then rebuilt run 28 in the same folder, equal byte for byte to its
earlier build (MD5 46401b37...). The sign-off command gave ``SIGNOFF PASS`` in about 53 minutes, and the target ended
with exit 0 after 59 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 133 s
    PASS  clocks       16 of 16 items passed, 2724 s
    PASS  faults       20 of 20 items passed, 448 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dce_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    CORE REPORT enable 143.5 ps, 4 cycles of 833.0 ps, report 85.8 ps: 3561.3 ps of 4900.0 ps, margin 1338.7 ps

Both reports hold ``"release": true`` and no check left out. The figures are those of the record, since the layouts
are the same, and both hand-off manifests name 8e60a2d unchanged. The mutant check left the control mutants 100 and 92
alive at both levels, as before, and ``make formal`` proves both equivalent to the design.
