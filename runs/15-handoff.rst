Hand-off of run 15
==================

Excerpts of the reports that ``make handoff`` wrote into ``build/handoff`` from the routed layout of run 15, and of
the check of the views that ``make checks`` ran on it. Both ran inside ``make signoff SIGNOFF_ARGS=--record`` in a
clean worktree of af349c1, and again in ones of ef16f01 and 9199d5c (release 1.1), after the views were written with
each gate input timed on its own. The reports below are equal in these runs, and the manifest of the last names
9199d5c. Every file that the manifest lists is rebuilt by ``make handoff``.

Views
-----

From ``MANIFEST``::

    file                       run      what
    dce.gds                    15       layout, GDS
    dce.lef                    15       abstract, LEF
    dce.spef                   15       parasitics, one extraction for every corner
    dce.v                      15       netlist without physical-only cells
    dce_fast.lib               15       timing view, fast corner (FF), 0.77 V, 0.0 C
    dce_slow.lib               15       timing view, slow corner (SS), 0.63 V, 100.0 C
    dce_typical.lib            15       timing view, typical corner (TT), 0.70 V, 25.0 C
    dce_func_slow.sdc          15       constraints, functional mode, slow corner (SS)
    dce_shift_slow.sdc         15       constraints, scan shift mode, slow corner (SS)
    ...                                 (the same for the fast and typical corners)
    dce_pins.csv               15       pin placement

Cells and utilization
---------------------

From ``reports/cells.rpt``::

    kind                          count    area um2
    standard cells                60260      8820.5
      registers                   11242      4125.2
      clock gates                   221        58.0
      buffers and inverters       23632      1562.8
      other logic                 25165      3074.5
    macros                           10     15561.0
    utilization         59.6% of the core outside macros and halos
    SLVT share          9366 of 60260 cells, 15.5% (the specification allows 32%)

Clock arrival
-------------

From ``reports/clock_slow.rpt``, ``clock_typical.rpt`` and ``clock_fast.rpt``: the late arrival of the rising edge
at each sink, from the clock pin, with the constraints' 5% late derate, in ps.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` registers
     - ``clk`` SRAM clock pins, mean
     - ``pclk`` registers
   * - SS
     - 288.1 to 326.2, mean 303.0
     - 259.0
     - 111.0 to 119.3, mean 117.9
   * - TT
     - 212.0 to 245.2, mean 226.0
     - 193.2
     - 82.3 to 88.0, mean 86.5
   * - FF
     - 168.2 to 198.6, mean 182.0
     - 155.5
     - 65.7 to 69.9, mean 68.2

The same reports count 10,644 of the 11,224 scan links with both flops on one clock leaf, and 4,975 hold buffers
(380.6 um2), of which 1,084 end on a scan input.

Scan chains
-----------

From ``reports/scan_chains.rpt``::

    16 chains, 11240 flops, 307 to 729 a chain
      clk: 15 chains of 728 to 729 flops
      pclk: 1 chain of 307 to 307 flops

Static drop
-----------

From ``reports/ir_drop.rpt``, which copies the sign-off run's ``ir`` check::

    drop/VDD   pass  1.1453 % (at most 3), 8.02 mV at rebuffer9966 (93.933, 75.87)
    drop/VSS   pass  1.0459 % (at most 3), 7.32 mV at rebuffer10125 (94.257, 71.28)

Measured figures
----------------

From ``reports/measured.rpt``, which copies the project's checks::

    combine latency (cycles)                6  limit 12  pass
    combine latency spread (cycles)         0  limit 0  pass
    dispatch latency (cycles)               3  limit 9  pass
    dispatch: slowest stage needs 873 ps, every stage must need at least 699 ps
      token-in skid 100.0%, block scale and header 98.3%, converters 95.2%, dispatch-out 80.5% (port budget)
    combine: slowest stage needs 865 ps, every stage must need at least 692 ps
      return-in skid 93.2%, gate product 99.6%, decode and bank read 93.4%, align 97.3%, sum 97.4%,
      normalize and write 97.2%, readout 100.0%, combine-out 65.9% (port budget)
    register fanout  10672 pipeline registers, at most 32 sinks through buffers, 0 over 32

Check of the views
------------------

At af349c1 and 0e1a69b the views step of ``make checks`` passed 11 of its 12 items and failed one::

    FAIL  Liberty slow     1 of 106 figures off by more than 5.0 ps, such as apb_pwdata[0] setup 2669.5 against 2675.4 ps

The slow view was 5.9 ps pessimistic on the setup of ``apb_pwdata[0]``, 4.9 ps on ``tok_valid`` and 4.3 ps on
``apb_paddr``. No sampled port was more than 0.33 ps optimistic. What we found:

- The view erred the same way at its own table points. At ideal slews the router's timer gave the path from
  ``apb_pwdata[0]`` to ``u_apb_regs.irq_status[0]`` a setup of 72.92 ps, exactly the view's, and the stand-alone timer
  that sign-off uses gave 66.70 ps.
- Of the 6.2 ps, 6.1 ps sit in one gate. ``net134`` from the port buffer ``input134`` drives both A2 and A3 of the
  OA332x1 ``_057698_``. The router's timer takes inputs of one gate that carry the same net as switching together,
  and gave the arc 58.04 ps. Timing each input on its own, as the stand-alone timer does, gave 51.92 ps. The wire
  before the gate is 2.56 ps in both. A first reading had put the gap on that wire, which was wrong.
- Sign-off times the chip top with the same stand-alone timer, which takes each input on its own, so the views must
  be written that way too. The flow keeps the router's default, which only makes such gates slower than sign-off reads them.

Commit ef16f01 writes each view with that setting. In the sign-off run of ef16f01 the views step passed every item
(excerpt)::

    PASS  LEF pins         2155 signal pins, equal to the RTL's ports with their directions
    PASS  pin places       60 north M5, 59 north M7, 1018 west M4, 1018 west M6; the farthest pin lies 32 nm from its planned place
    PASS  func SS slack    setup 43.16 and hold 32.57 ps, sign-off 43.63 and 32.57; 6994 endpoints at ports within 0.65 ps
    PASS  Liberty slow     71 ports of 7 interfaces within 3.1 ps (view against block: rcv_scale[7] setup 239.9 against 243.0 ps); input hold within 3.9 ps, not judged
    PASS  func FF slack    setup 234.51 and hold 13.75 ps, sign-off 235.31 and 13.75; 7120 endpoints at ports within 0.81 ps
    PASS  Liberty fast     71 ports of 7 interfaces within 3.5 ps (view against block: rcv_scale[7] setup 358.6 against 362.0 ps); input hold within 4.2 ps, not judged
    PASS  Liberty typical  71 ports of 7 interfaces within 3.4 ps (view against block: rcv_scale[7] setup 317.2 against 320.6 ps); input hold within 4.5 ps, not judged
    check_views: 12 passed, 0 failed

The largest gap left is ``rcv_scale[7]``, where every view asks 3.1 to 3.5 ps more setup than the block needs. At
ideal slews both timers give its worst path the same slack at SS, 983.43 against 983.50 ps, so the gap lies in how the
view's tables are built or read at the constraints' slews. We did not trace it further. The input hold of the views is shown and not judged, and it is within 4.5 ps.
