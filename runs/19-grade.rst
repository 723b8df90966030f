Register copies in the 1.2 GHz grade
====================================

Run 19 is run 18 with synthesis copying every pipeline register that more than 28 cells read, and the subtract
control of each FP32 adder three times (``tools/synth_1g2.tcl`` of 8a48704). Synthesis made 126 copies (11,368
registers against 11,242). The layout met every figure that run 18 met, and the fanout target too:

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
   * - worst setup at SS (sign-off)
     - +22.0 ps in ``func``, +25.3 ps in ``shift``
   * - hold at FF, TT and SS (sign-off)
     - +11.2, +16.4 and +29.6 ps
   * - register fanout
     - at most 30 cells (``scripts/check_routed.py``)
   * - SLVT share
     - 16.7% (9,853 of 58,953 cells)
   * - power on the workload at TT
     - 99.9 mW, 67.1 mW of it in the SRAMs (estimate)
   * - static drop
     - 1.04% (7.3 mV)

Sign-off
--------

``signoff run signoff/dce_1g2.toml -j 8`` at 5f46e2f took 80 minutes and failed two checks of 30::

    FAIL  gatesim      23 of 24 items passed, 1825 s
            fail final/test=reset_phases: fails from seed1, seed2, seed3, ones: BENCH FAIL
    FAIL  rtl          4 of 6 items passed, 2250 s
            fail registers: 4452 of 11193 registers' next states differ from the RTL
            note: 271 registers of the final netlist have no partner: u_combine.capture_index[2]_copy1, ...

``rtl`` compares the routed netlist with the RTL register by register from matching start states. A copy of a
register without a reset may start unlike its source, which ``set_register_policy -unreset`` allows, so the check
paired none of the copies, and every register that reads one failed after them. ``equiv``, which compares the routed
netlist with the synthesized one, passed, since both hold the copies. The copies were therefore dropped, and with them
synthesis at 833 ps, whose adders need them (run 18). Runs 20 and 21 lay out release 1.3's own netlist.

The gate-level run
------------------

The bench fails on the routed netlist, and passes on the synthesized one, in the phase that pulses both resets
inside a scan shift and then asserts them with ``scan_en`` at 0::

    ERROR in cycle 86962: valid high 4 edges into the core reset: dispatch 1, expert 1, combine 1
    rst_n and presetn pulsed inside a scan shift, then asserted with scan_en at 0: FAILED

We rebuilt sign-off's simulation of the routed netlist with a monitor on the core reset synchronizer, the three
valid registers and the bench's edge counter. The netlist does what the RTL does. ``rst_n`` falls in the time step of
a ``clk`` edge (E0), the second stage takes the old first stage at E0, the third stage is clear after E2, and the
valids are low after E3::

    E0  rst_n=0 first=1 second=1 third=1 state=1 valids 0 0 0 edges=0
    E1  rst_n=0 first=0 second=1 third=1 state=1 valids 0 0 1 edges=1
    E2  rst_n=0 first=0 second=0 third=1 state=1 valids 1 0 0 edges=2
    E3  rst_n=0 first=0 second=0 third=0 state=1 valids 1 1 1 edges=3
    E4  rst_n=0 first=0 second=0 third=0 state=0 valids 0 0 0 edges=4

(values before each edge, valids of dispatch, expert and combine; the monitor runs before the bench's check in
each step). The bench's task sets ``rst_n``
and its counter ``edges_since_fall = 0`` just after ``@(posedge clk)``, and its own ``always @(posedge clk)`` block
counts the edge. In this model the counting block runs after the task in E0's time step, so the count reaches 4 at
E3 and the check reads the valids before E3's update. On the synthesized netlist and on the RTL the block runs first,
the count reaches 4 at E4, and the check passes. The order of two bench processes in one time step is not defined,
so this is a race in the bench (review case DR-46), which is locked for the grade. Run 21's sign-off shows whether
its netlist meets the race the same way.
