First layout of the 1.2 GHz grade
==================================

Run 18 is the first layout of the grade: release 1.3's RTL synthesized at 833 ps with the effort at high
(``tools/synth_1g2.tcl`` of 46d455c) and laid out by ``make 1g2`` on run 15's floorplan with the released flow
settings. It carries only the first fix of "Plan of the 1.2 GHz grade", to show what synthesis and the flow reach at
833 ps unaided. The whole flow took 3.4 minutes after a synthesis of 1.1 minutes.

The floorplan files (``floorplan.mk``, ``floorplan.tcl``) came out equal to run 15's, since the outline is sized from
run 15's cell report. Built again after a change of comments in the synthesis script, and again after the settings
named the grade's constraints (DR-43), the final DEF and SPEF were the same byte for byte.

Timing
------

Run 17's deficit at 833 ps was closed by synthesis alone. ``signoff run signoff/dce_1g2.toml --only
slack,electrical,frozen`` passed all three checks::

    PASS  frozen       4 of 4 items passed, 203 s
    PASS  electrical   13 of 13 items passed, 650 s
    PASS  slack        42 of 42 items passed, 653 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 at 833 ps
     - run 18
   * - worst setup at SS, ``func`` (sign-off)
     - -40.3 ps (the deficit script)
     - +16.7 ps
   * - failing endpoints
     - 207
     - 0
   * - hold at FF (sign-off)
     - not timed
     - +12.6 ps
   * - slowest dispatch and combine stages
     - 873 and 865 ps
     - 817 and 814 ps
   * - SLVT share
     - 15.5%
     - 10.4% (6,243 of 59,933 cells)

The planned fixes after the first were not needed for timing: the port paths of ``tok_route`` and ``cmb_ready`` kept
+18.6 and +22.3 ps, and the block scale stage +29.0 ps.

Register fanout
---------------

``scripts/check_routed.py`` failed. 17 pipeline registers drive more than 32 cells: the subtract control of each of
the eight FP32 adders (``u_combine.g_lane[*].u_lane.u_add.align_subtract``, 64 to 78), ``write_finish_token[0,1,3]``
(38) and ``u_receive.u_drain.drain_next[3]`` (37). The netlist already has them: at 833 ps, at medium effort as at
high, synthesis builds the adder so that the subtract control reaches 57 to 78 cells, where at 909 ps it stayed
within 32. The cause is the period, not the effort.

Run 19 has synthesis copy every pipeline register that more than 28 cells read (``set_register_copies``), and the
subtract control three times. A copy of a register without a reset needs ``set_register_policy -unreset``, under
which a copy may power up unlike its source until the register first loads. Sign-off's ``equiv`` and ``rtl``
checks pair copies with their source.
