Integration notes for the dispatch and combine engine
=====================================================

The chip carries four copies of ``dce``, one in each compute quadrant, with the data edge facing the quadrant's NoC
station. Every copy is the same hardened block, so one set of views serves all four. What the ports carry is
specified in "Interface of the dispatch and combine engine".

Release 1.6 lays both parts out again on run 15's floorplan: run 27 is the 1.1 GHz part and run 28 the 1.2 GHz grade
("Release 1.6 on both parts" in ``runs/``). Each keeps the outline, ports, pins, pin
order and M9 supply straps of the released parts, so it drops into the same place, but its placement, clock tree, hold
buffers and scan chain order are its own, and so are its timing views. Take the views of run 27 from ``make
part-handoff`` (``build/handoff-part``) and those of run 28 from ``make grade-handoff`` (``build/handoff-grade``). The
parts of release 1.5 and earlier (runs 15 to 17 and 21 to 23) hold the faults of review cases DR-52 to DR-56. The
tables below come from run 27 unless they name another run, and the outline, pins and straps, which runs 27 and 28
keep, from run 15.

Views
-----

``make part-handoff`` writes the views of run 27 into ``build/handoff-part`` from its routed database, and ``make
grade-handoff`` those of run 28 into ``build/handoff-grade``. Each timing view, each set of constraints and each
clock report comes from a session with one corner loaded, because with several loaded the fast view takes the slow
clock-to-output. ``MANIFEST`` lists every file with its run, commit and checksum.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dce.gds``
     - layout, with the SRAMs as empty cells because the kit has no SRAM layout
   * - ``dce.lef``
     - abstract with pins, supply straps and obstructions
   * - ``dce_slow.lib``, ``dce_typical.lib``, ``dce_fast.lib``
     - timing views at SS, TT and FF in the functional mode, written without port drivers and without OCV derates
   * - ``dce.v``
     - netlist without physical-only cells (taps, fill, decaps)
   * - ``dce.spef``
     - parasitics, extracted as sign-off extracts them; the kit's rules have one process corner, so the one file
       serves every corner
   * - ``dce_func_slow.sdc`` to ``dce_shift_fast.sdc``
     - constraints for each mode and corner, with the registers' mean clock arrival written as a number, so that
       they need no file outside the hand-off
   * - ``dce_pins.csv``
     - interface, direction, edge, layer and position of every pin
   * - ``reports/``
     - cells and utilization, clock arrival by sink group for each corner, scan chains, static drop by rail, and
       the measured latencies, stage spread and fanout of the run
   * - ``MANIFEST``
     - list of the hand-off files

The timing views leave the port drivers out, because the top's own drivers take their place, and leave the OCV
derates out, because the top applies its own to the instance. The scan chain order, which ATPG needs, is written by
the flow to ``scan_chains.txt`` in its results. ``make part-checks`` and ``make grade-checks`` hold the views to the
block: the LEF's pins to the RTL's ports and their planned edges and layers and the LEF to run 15's, each Liberty view
to the block's own port timing within 5 ps, and each generated SDC, read with the netlist and SPEF in a fresh timer
session, to the sign-off slacks within 3 ps. On run 27 every item passed, with the views within 3.7 ps (slow), 4.0
ps (fast) and 4.3 ps (typical) of the block on the sampled ports, and where they differ they ask more setup than the
block needs (``make signoff-part`` at 3e15ec1). The gap is the driver's delay on the inputs with long wires inside the
block, such as ``rcv_data[128]`` (14.7 fF) and ``tok_route[0]`` (12.6 fF). The view gives that wire as a lumped pin
capacitance, while the block's parasitics let its resistance shield part of it from the driver, so the view is
pessimistic there and agrees with the block within 0.34 ps when the inputs have an ideal transition. On run 28 every item passed too, with the views within 2.6 ps (slow),
3.2 ps (fast) and 3.4 ps (typical) (``make grade-checks`` at 7a66db7).

Outline and orientation
-----------------------

.. list-table:: Outline, run 15
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 131.868 by 259.470 um (34,216 um2)
   * - core
     - 127.548 by 255.150 um, 2.16 um inside the die on every side
   * - placement grid
     - the die spans 2,442 sites of 0.054 um and 961 rows of 0.27 um

The six data interfaces sit on the west edge and must face the NoC station. The ring between the die and core edges
holds no rows, only the pins and the ends of the supply straps.

A copy whose station lies to its east is placed mirrored about the vertical axis (MY). The data pins then face east,
the interfaces keep their north to south order and the control pins stay on the north edge. We hand off one set of
views for both orientations. MX and R180 are never used, because they reverse the station's order along the edge and
move the control pins to the south. A rotation by 90 degrees would put every layer across its preferred direction.
Note that MY moves the supply straps (see Power), so the copy's origin must be chosen to meet the chip grid.

Pins
----

The pins sit on the die edge, spread evenly and alternating between their two layers. On the west edge each bus runs
least significant bit first from the north. The spans below are for R0, and under MY the north pins mirror in x. The
pin placement file gives every position.

.. list-table:: Pins, run 15
   :header-rows: 1

   * - interface
     - prefix
     - pins
     - edge
     - span (um)
     - layers
     - clock
     - budget outside (ps)
   * - token-in
     - ``tok_``
     - 578
     - west
     - y 186.4 to 254.3
     - M4, M6
     - ``clk``
     - 400
   * - dispatch-out
     - ``dsp_``
     - 314
     - west
     - y 147.6 to 184.4
     - M4, M6
     - ``clk``
     - 360
   * - receive-in
     - ``rcv_``
     - 298
     - west
     - y 110.6 to 145.5
     - M4, M6
     - ``clk``
     - 400
   * - expert-out
     - ``exp_``
     - 282
     - west
     - y 75.5 to 108.5
     - M4, M6
     - ``clk``
     - 360
   * - return-in
     - ``ret_``
     - 290
     - west
     - y 39.4 to 73.3
     - M4, M6
     - ``clk``
     - 450
   * - combine-out
     - ``cmb_``
     - 274
     - west
     - y 5.2 to 37.3
     - M4, M6
     - ``clk``
     - 380
   * - scan
     - ``scan_``
     - 33
     - north
     - x 9.2 to 52.5
     - M5, M7
     - ``clk``, ``pclk``
     - 400
   * - core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - north
     - x 62.1 to 64.6
     - M5, M7
     -
     -
   * - APB clock and reset
     - ``pclk``, ``presetn``
     - 2
     - north
     - x 72.6 to 73.3
     - M5, M7
     -
     -
   * - APB and interrupt
     - ``apb_``, ``irq``
     - 82
     - north
     - x 73.9 to 125.6
     - M5, M7
     - ``pclk``
     - 2,000

A ready has the budget of its interface, in whichever direction it runs. The resets have no port budget. They assert
asynchronously, and the constraints bound them at 909 ps from the pin to the first stage of their synchronizers.

Layers and keep-outs
--------------------

The block routes signals on M2 to M7. M1 and M2 carry the cell rails, M5 also carries supply straps that join the
rails and the SRAM supply bars to the mesh, and M8 and M9 carry the supply mesh and no signals. The abstract obstructs
M1 to M9 and the threshold implant layers over the whole outline, so nothing of the chip may be placed or routed over
the block. Chip wires reach the pins at the edge on the pin's own layer.

Power
-----

The supply pins are the M9 straps, 12 for ``VDD`` and 12 for ``VSS``, each 1.6 um wide and running north to south.
Each net repeats every 10.8 um. The quadrant grid feeds the block through these straps. We computed the block's drop
with every strap held at the supply, so the chip grid must land on every one of them.

.. list-table:: M9 supply straps, x of the west edge of each strap, run 15
   :header-rows: 1

   * - orientation
     - ``VDD``
     - ``VSS``
     - y extent
   * - R0
     - 8.56 + 10.8k um
     - 5.36 + 10.8k um
     - 2.151 to 257.56 um (``VDD``), 2.151 to 257.319 um (``VSS``)
   * - MY
     - 2.908 + 10.8k um
     - 6.108 + 10.8k um
     - the same

k runs from 0 to 11 in both cases.

The limit is 3% static drop per rail, and the drops of the chip grid and the block add. Whatever the block takes is
therefore lost to the chip.

.. list-table:: Power and static drop at TT on the workload, run 27 (sign-off ``power`` and ``ir``)
   :header-rows: 1

   * - quantity
     - value
   * - power of one copy
     - 91.4 mW, of which 61.4 mW is the SRAMs' own and added figures (estimate)
   * - ``VDD`` drop in the block
     - 1.05% (7.3 mV)
   * - ``VDD`` drop left to the chip grid
     - 1.95% (13.7 mV)
   * - ``VSS`` drop in the block
     - 1.12% (7.8 mV)
   * - ``VSS`` drop left to the chip grid
     - 1.88% (13.2 mV)

Clocks
------

``clk`` (909 ps) and ``pclk`` (5 ns) are asynchronous. Every crossing inside the block goes through a synchronizer
or a handshake, so the chip need not balance one clock against the other. Each clock enters at its own pin on the
north edge and has its own tree in the block.

The chip tree should balance the registers that talk to the block against the block's mean register arrival, because
the port budgets are counted from it (see Port budgets). The SRAM clock pins are hung about 40 ps ahead of the
registers inside the block and play no part in this.

.. list-table:: Clock arrival at the block's registers from the clock pin, run 27 (``reports/clock_CORNER.rpt``)
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - ``clk`` range
     - ``pclk`` mean
     - ``pclk`` range
   * - SS
     - 299.2 ps
     - 284.0 to 327.5 ps
     - 92.1 ps
     - 90.0 to 94.6 ps
   * - TT
     - 223.9 ps
     - 210.9 to 244.3 ps
     - 67.3 ps
     - 65.2 to 69.8 ps
   * - FF
     - 180.8 ps
     - 168.7 to 197.7 ps
     - 53.1 ps
     - 50.9 to 55.6 ps

These are late arrivals of the rising edge with the constraints' 5% late derate on cells and wires, each corner
timed in a session of its own, with the clock pin driven by a BUFx2_ASAP7_75t_L. Without the derate the arrivals are
about 5% less. The SRAM clock pins arrive 48.8 ps (SS), 36.6 ps (TT) and 30.1 ps (FF) ahead of the registers' mean.
Run 27's tree is its own: at SS its registers see ``clk`` 3.8 ps earlier than those of runs 15 to 17 and 22, and
``pclk`` 25.8 ps earlier, so a chip tree balanced to an earlier release must be balanced again to these arrivals.

We assume a setup uncertainty of 27 ps on ``clk`` and 150 ps on ``pclk``, and a hold uncertainty of 8 ps on
both. Every input, the clocks included, is timed as driven by a BUFx2_ASAP7_75t_L, and every output as loaded with
5 fF.

Port budgets
------------

Each interface's budget is the time outside the block, counted from the clock edge as it reaches the block's
registers on average. The constraints take, at each corner, the register clock pin nearest the mean arrival as the
reference of every input and output delay. A register outside whose clock arrives at that time has the whole budget
for its clock to output and the wire to the pin, or for the wire from the pin and its own setup. Skew between it and
the block's mean arrival counts against the budget.

The minimum delays are 0. An input must therefore not change before the clock edge at the block's mean arrival. An
output changes no earlier than that edge, and the register that captures it outside must meet its hold from there.
The block's own share of each budget is derived in the plan (Sizes and margins). In the shift mode the functional
ports keep their budgets, and the scan ports have 400 ps against either clock in both modes.

Reset and enable sequence
-------------------------

Both resets act through synchronizers, so each clock must run while its reset is asserted. A pulse of any length that
reaches the first flop resets its domain whole, as "Interface of the dispatch and combine engine" (Resets) gives edge
by edge. The two-edge rule of release 1.1 no longer applies. Software brings a copy up as follows:

#. Assert ``rst_n`` and ``presetn``, then release them in either order.
#. Wait for the fifth ``pclk`` edge after ``presetn`` rises. Accesses before it may be refused with ``apb_pslverr``
   or read values from before the reset, as "Interface of the dispatch and combine engine" (Resets) gives edge by
   edge. From release 1.3 no write completes without ``apb_pslverr`` and is then dropped, and a write taken just
   before the reset is returned to its default by it.
#. Poll ``STATUS`` until it reads 0x7. It follows the core about two ``pclk`` edges late, so a short core reset may
   not show in it.
#. Write ``DEVICE`` (the copy's own device id and the active device mask), ``SLOT_BASE`` and ``EXPERT_MAP0`` to
   ``7``.
#. Clear ``IRQ_STATUS``, whose bit 2 the power-up reset may have set ("Interface of the dispatch and combine
   engine", Registers), and set ``IRQ_ENABLE``.
#. Set the enables in ``CTRL``.

After a core reset alone the registers keep their values and ``IRQ_STATUS[2]`` is set. Every engine stays stopped
until software clears its enable and sets it again, and the peers restart their rounds first so that both ends start
from buffer 0. After an APB reset alone the registers return to their defaults and the engines stop at a boundary, so
software repeats steps 2 to 6.

A map is changed by clearing its engine's enable, waiting for the engine's idle bit in ``STATUS``, writing the map and
setting the enable again. A map write while its engine is enabled or busy is refused with ``apb_pslverr`` and is then
repeated. For dispatch this can happen after ``STATUS`` showed it idle ("Interface of the dispatch and combine engine",
Registers). A round or a partly received buffer that is under way keeps the old own id or ``SLOT_BASE`` until it ends,
and a new active mask applies at once to the flags that receive holds. From release 1.5 this also holds for an engine
that a ``CTRL`` write started just before an APB reset (review case DR-33). With release 1.4 and earlier, a write to
``DEVICE``, ``SLOT_BASE`` or a map in the first cycle after an APB pulse of no edge could be taken while such an engine
ran, which the sequence above, polling ``STATUS`` first, never meets. After power-up and after scan, ``clk`` must run
while ``presetn`` is asserted, or ``presetn`` must span at least one ``pclk`` edge, or a map refusal left in the flops
can stay until an engine is enabled (DR-48). A power-on reset generator meets this.

Scan
----

The block has 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` drives every scan flop and the test
enable of every clock gate through a buffer tree. In the shift mode both ``clk`` and ``pclk`` run at 10 ns (100 MHz),
and each must be pulsed, because chain 15 shifts on ``pclk``. With ``scan_en`` at 0 the functional constraints apply,
and no capture mode is constrained on its own.

.. list-table:: Scan chains, run 27
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``clk``
     - 733 or 734
   * - 15
     - ``pclk``
     - 308

The shift time is set by the longest chain. The first stages of the two reset synchronizers are not scanned. Once the
clock tree is built the chains are stitched again leaf by leaf, so the order of the flops changes with every layout,
and ``scan_chains.txt`` of the same run must go with the netlist.

1.2 GHz grade
-------------

The 1.2 GHz grade (run 28) is release 1.6's RTL laid out with ``clk`` at 833 ps. Take its views from ``make
grade-handoff``, which writes them into ``build/handoff-grade`` with the same rules as above. The grade takes the
place of the 1.1 GHz part in the same quadrant, in either orientation.

What is the same as the 1.1 GHz part:

- the function, cycle for cycle, with the dispatch latency of 3 cycles and the combine latency of 6
- the outline (131.868 by 259.470 um), every pin with its layer, place and order, and the M9 supply straps. Sign-off
  holds the pins, outline and M9 of both parts to run 15's DEF, and the views check holds each part's LEF, its size
  and every pin and strap, equal to run 15's.
- the port budgets, which are absolute delays, the APB clock of 5 ns, the scan shift at 100 MHz over 16 chains, and
  the reset and enable sequence, which counts edges
- the netlist, which synthesis builds from the same RTL against the 909 ps constraints, but not the layout, so the
  hold buffers, the clock tree and the scan chain order are the grade's own

What differs:

.. list-table:: The 1.1 GHz part (run 27) and the grade (run 28), from the hand-off reports and sign-off
   :header-rows: 1

   * - figure
     - run 27
     - run 28
   * - ``clk`` period, and the crossing and reset bounds
     - 909 ps
     - 833 ps
   * - ``clk`` registers' mean arrival at SS, TT, FF
     - 299.2, 223.9, 180.8 ps
     - 296.8, 221.6, 178.6 ps
   * - ``clk`` registers' arrival range at SS
     - 284.0 to 327.5 ps
     - 280.6 to 328.1 ps
   * - SRAM clock pins ahead of the registers' mean at SS
     - 48.8 ps
     - 45.0 ps
   * - ``pclk`` registers' mean arrival at SS, TT, FF
     - 92.1, 67.3, 53.1 ps
     - 94.0, 68.6, 54.1 ps
   * - power on the workload at TT (estimate)
     - 91.4 mW, 61.4 mW of it in the SRAMs
     - 100.9 mW, 67.1 mW of it in the SRAMs
   * - static drop in the block at TT (estimate)
     - 1.05% (7.3 mV) on ``VDD`` and 1.12% (7.8 mV) on ``VSS``
     - 1.35% (9.5 mV) on ``VDD`` and 1.11% (7.7 mV) on ``VSS``
   * - SLVT share
     - 12.0%
     - 24.0%
   * - cells placed (with the tree and hold buffers, without taps and fill)
     - 59,059
     - 61,119
   * - hold buffers
     - 4,682
     - 5,589
   * - longest scan chain
     - 734 flops
     - 734 flops

The chip's tree must balance each part's clock pin to that part's own arrivals, which its timing views and constraints
carry. At SS the grade's ``clk`` registers see the clock 2.4 ps earlier on the mean than run 27's and ``pclk`` 1.9 ps
later, so a chip tree balanced to one part is off by that much for the other. The grade draws more current through the
same straps. Its block drop on ``VDD`` (9.5 mV) leaves the chip grid 1.65% (11.6 mV) of the 3%, against 1.95% (13.7 mV)
that the 1.1 GHz part leaves, and 1.89% (13.3 mV) on ``VSS``. The quadrant's drop must be checked with four copies of
the grade against those shares (review case DR-38). The grade's scan chains hold other flops in another order, so its
``scan_chains.txt`` must go with its netlist.

What rests on estimates
-----------------------

- The kit gives the SRAM a typical view only, which both timing views use. Every timing figure through an SRAM is
  that view derated by 10%, at every corner.
- The SRAM power is the Liberty's placeholder figure with 3 mW added to each macro, so the power and the static drop
  above are estimates and err high.
- The GDS has no SRAM layout. DRC and LVS took each SRAM as its LEF pins.
- One set of RC rules serves the slow and the fast corner.
