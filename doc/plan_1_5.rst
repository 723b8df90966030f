Plan of release 1.5
===================

Release 1.5 changes the refusal of the map registers after a ``presetn`` pulse, on both released parts: the 1.1 GHz
part (run 17, level ``dce_eco2``) and the 1.2 GHz grade (run 21, level ``dce_1g2``). Each is changed by a scripted
ECO on its routed database, so the new levels ``dce_eco3`` (run 22) and ``dce_1g2_eco`` (run 23) keep their part's
outline, pins, clock tree and placement. The limits are the locked files of each part, unchanged.

Fault
-----

The register file counts an engine as busy from the write that sets its enable until ``STATUS`` has shown it busy
(``start_pending``), because ``STATUS`` follows the core through a two-flop synchronizer. The state reset of
``presetn`` cleared that count. After a pulse across no edge, a ``CTRL`` write whose setup phase ends at P2 sets the
enable at P3, the core starts the engine, the reset clears the enable and the count at P4, and a write to ``DEVICE``,
``SLOT_BASE`` or a map at P5 is decided on ``STATUS`` as it stood at P3. It is taken while the engine runs with the
configuration that it loaded at P3 (review case DR-33).

A first change let the count decay at the reset as it does outside it (``start_pending & idle_view``). The formal
check of the register file then found a case that it misses: an engine whose earlier run ends at P2 to P3 leaves a
stale busy in the synchronizer, the count decays on it at P4, and the write at P5 is still taken (review case
DR-47). The change made is therefore:

.. code-block:: systemverilog

   if (!reset_state_n) begin
       start_pending <= start_pending & enable;

At P4 the enable still holds any start from P3 or earlier, so the count is kept whatever ``STATUS`` shows, and after
the reset it decays on ``STATUS`` as before. At the later edges of a longer pulse the enables are clear and the
count clears. That is safe because the core reports an enable as busy within four ``clk`` cycles (3.6 ns at 909 ps,
3.3 ns at 833 ps) of the ``pclk`` edge that sets it, within one ``pclk`` period of 5 ns, so from P6 on ``STATUS``
shows every start of P3 or earlier. An arbitrary count after power-up or scan is kept at P4 only with its enable set,
and the core then reports the engine busy while ``clk`` runs, so the count ends. With ``clk`` stopped during a
``presetn`` pulse across no edge it can stay and refuse map writes until an engine is enabled, so the interface asks
for ``clk`` to run or for the pulse to span an edge (review case DR-48).

ECO
---

The change touches one AND-OR gate for each ``start_pending`` flop in both routed netlists. Its product with the
flop's feedback takes the idle view through an inverter and the state reset from the fourth synchronizer stage's
buffer tree (``AO32x1`` in all bits of run 21 and in bits 0 and 1 of run 17, ``AO33x2`` in bit 2 of run 17). The new
product is ``sp & (reset ? idle : enable)``. One ``OAI22x1`` for each bit makes the select from the inverted reset,
the idle view flop's QN, the reset net that the gate already takes and the enable flop's QN, and drives both the
gate's reset pin and its idle pin. The rest of the gate (``write & data & reset``) is unchanged.

.. list-table:: Estimate from the cone in each start database
   :header-rows: 1

   * - figure
     - run 17 to run 22
     - run 21 to run 23
   * - cells added
     - 3
     - 3
   * - cells removed, resized, moved
     - 0
     - 0
   * - nets with new pins
     - 15
     - 14
   * - reset nets that lose a pin (``A1``)
     - 2 (``net2949`` for bits 0 and 2, ``net2948`` for bit 1)
     - 1 (``net3002``)

The 15 nets are, for each bit, the new select net, the enable and idle view QN nets that feed the new gate and the
idle view's inverter output that loses a pin, and once the inverted reset tap and the reset nets. Every idle view
inverter keeps another load, so no cell is left dead. The detailed router may still move a neighbour's wire, and
then the goals stop the run and the estimate is checked against the report.

``flow/eco3.tcl`` finds each gate by its connections and stops on any other structure. It places only the new
cells near their gates, with every other cell locked, reroutes only the changed nets, and fills. The flow's final
report and GDS steps finish the database. The script serves both parts, with the grade's settings and constraints
in its own build folder (``eco3.mk``).

Timing through the new gates is ``pclk`` logic with 5 ns of period, so setup has several ns of slack. Hold at FF
must stay above zero through each select into ``start_pending``. The enable and idle view flops get one more load
each, and their paths into the core's synchronizers are unconstrained crossings. We read setup at SS and hold at FF
in both modes through the new gates, at each part's period, from the final databases with their SPEF.

Checks
------

- The bench gets two sets of cases, ``reset_start`` (the DR-33 sequence and its neighbours: ``CTRL`` writes at P1 to
  P4, map writes from P4 until taken, pulses across 0, 1 and 6 edges, both engines) and ``reset_busy`` (DR-31). The
  bench already has the twelve runs that sign-off allows, so both run within ``apb_reset``. ``reset_start`` must
  fail on release 1.4's RTL and pass on release 1.5's. The bench also sets ``rst_n`` away from the ``clk`` edge in
  ``reset_phases`` to remove the race of DR-46.
- The fault ``busy_reset`` restores the clearing reset and must fail ``apb_reset``, beside the eleven faults of
  each part.
- The formal APB check proves the old property on release 1.5 and the new refusal against a monitor of started
  engines that no reset clears, under the core's four-cycle report.
- The netlist of the patched RTL is proven equal to that RTL, and sign-off proves each routed database equal to
  that netlist. The routed database against the RTL is tried directly once.
- Sign-off of each level with ``[frozen]`` against its start (ports, pins, pin order, outline, clock tree,
  placement, and M9 for the grade) and the goals above, then the project's checks and the hand-off with the views
  check against the run that each level replaces.
