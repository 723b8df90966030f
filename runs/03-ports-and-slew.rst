Port buffers and slew after extraction
======================================

The first sign-off timing run (``signoff run signoff/dce.toml --only slack,electrical,clocks``) on
run 03 passed every slack item and failed two electrical ones::

    FAIL  electrical   10 of 13 items passed, 362 s
        fail slew/func/SS: 13 pins over; worst rebuffer2217/A 0.2734 ns (at most 0.25),
             u_dispatch.u_output.gen_group[7].u_spare_gate.u_icg/SE 0.2664 ns (at most 0.25)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: exp_ready, scan_out[1]
    PASS  slack        42 of 42 items passed, 364 s
    PASS  clocks       16 of 16 items passed, 2900 s
    figures: period_ns=0.909 setup_slack_ns=0.038905 hold_slack_ns=0.007622

Sign-off's slacks (+38.9 ps setup, +7.6 ps hold) came within 12 ps of the flow's own final report
(+27.2 and +6.4 ps).

Cause
-----

- The 13 slew misses lie on the scan enable tree into the clock gates' test enables. The flow saw
  no miss at global route, and extraction after detailed routing added up to 9%.
- The port buffering of global placement skips inputs under case analysis and outputs that are tied
  when it runs, which the scan outputs are until the chains are stitched. Most ports got a repair
  buffer later, by chance of their wire length. Timing repair at global route also removed the
  buffer of ``exp_ready``.

Fix
---

- Before placement repair, every switching port without a buffer of its own gets one (509 ports),
  and every port net is kept from later repairs.
- Slew and capacitance repair keep 20% in hand.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 06
   * - routed setup, slow (ps)
     - +27.2
     - +35.9
   * - routed hold, fast (ps)
     - +6.4
     - +8.2
   * - sign-off electrical items passed
     - 10 of 13
     - 13 of 13
