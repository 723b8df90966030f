Hand-off of run 15
==================

Excerpts of the reports that ``make handoff`` wrote into ``build/handoff`` from the routed layout of run 15, and of
the check of the views that ``make checks`` ran on it. Both ran inside ``make signoff SIGNOFF_ARGS=--record`` in a
clean worktree of af349c1, and the reports were written again from the same results at the start of the release run
(0e1a69b), whose manifest names that commit. Every file that the manifest lists is rebuilt by ``make handoff``.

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

The views step of ``make checks`` passed 11 of its 12 items and failed one (excerpt)::

    PASS  LEF pins         2155 signal pins, equal to the RTL's ports with their directions
    PASS  func SS slack    setup 43.16 and hold 32.57 ps, sign-off 43.63 and 32.57; 6994 endpoints at ports within 0.65 ps
    PASS  func FF slack    setup 234.51 and hold 13.75 ps, sign-off 235.31 and 13.75; 7120 endpoints at ports within 0.81 ps
    FAIL  Liberty slow     1 of 106 figures off by more than 5.0 ps, such as apb_pwdata[0] setup 2669.5 against 2675.4 ps
    PASS  Liberty fast     71 ports of 7 interfaces within 3.5 ps
    PASS  Liberty typical  71 ports of 7 interfaces within 4.1 ps

The slow view is 5.9 ps pessimistic on the setup of ``apb_pwdata[0]``, against the check's 5.0 ps. The failure
stands as a miss, and the tolerance was not changed. What we found:

- The view errs the same way at its own table points. In a timer session of the block with ideal port slews of 20 ps
  on ``pclk`` and 10 ps on ``apb_pwdata[0]``, setup slack was 2,668.41 ps. The view's setup table at those slews gives
  2,662.20 ps, which is 6.2 ps less. At clock slews of 0 and 40 ps the gap was also 6.2 ps. Interpolation between
  table points does not explain it.
- Every sampled port where the view and the block differ by more than 2 ps in setup has the view pessimistic:
  ``apb_pwdata[0]`` by 5.9 ps, ``tok_valid`` by 4.9 ps, ``apb_paddr`` by 4.3 ps and ``rcv_scale[7]`` by 3.1 ps at SS.
  No sampled port is optimistic in setup by more than 0.33 ps.
- The cause is the timer in which the router writes the views. Timed in the router's own session with the same
  netlist, parasitics and constraints, the path from ``apb_pwdata[0]`` to ``u_apb_regs.irq_status[0]`` has the setup
  of the view's table exactly (72.92 ps at ideal slews). The stand-alone timer that sign-off and the check use gives
  66.70 ps. Of the 6.2 ps gap, 6.1 ps sit on one wire: from ``input134/Y`` to ``_057698_/A2`` on net ``net134`` (8.0
  fF with seven loads), the router's timer gives 8.68 ps and the stand-alone timer 2.56 ps. The cell delays are equal
  to 0.01 ps, and so are the net's total capacitance and the slew at the pin. Setting the delay calculator by name in
  the router's session changed nothing.
- The stand-alone timer writes views with single values, not tables over slew, so it cannot stand in for the router
  here. The views were left as written.

For a chip team this means the slow view asks up to 6 ps more setup margin than the block needs on these inputs. On
the sampled ports it never asked more than 0.33 ps less. These figures come from timer sessions run by hand on run
15's hand-off files, and the check does not record them.
