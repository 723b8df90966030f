Integration notes for the dispatch and combine engine
=====================================================

The chip carries four copies of ``dce``, one in each compute quadrant, with the data edge facing the quadrant's NoC
station. Every copy is the same hardened block, so one set of views serves all four. What the ports carry is
specified in "Interface of the dispatch and combine engine".

Release 1.5 replaces both released parts by one more ECO each: run 22 is run 17 with three gates added at the APB
register file, and run 23 is run 21, the 1.2 GHz grade, with the same three gates ("ECO of release 1.5 on the 1.1 GHz
part" and "on the 1.2 GHz grade" in ``runs/``). Each keeps its part's pins, outline, clock tree, the place of every
other cell and its timing, so the views change only in the netlist, the layout and the parasitics. Take the views of
run 22 from ``make eco3-handoff`` (``build/handoff-eco3``) and those of run 23 from ``make 1g2-eco-handoff``
(``build/handoff-1g2eco``). The views check holds each LEF equal to that of the run it replaces. The rest of these
notes holds for both.

Release 1.3 is run 17. Run 16, the ECO of run 15 in release 1.2, lets a reset pulse of any length reset its domain
whole, and run 17, the ECO of run 16, refuses every APB write that the APB reset would drop. Both keep run 15's pins,
outline, clock tree and the place of every cell. Run 16 adds two cells at the core reset synchronizer and run 17 one
gate at the APB register file ("ECO of release 1.2" and "ECO of release 1.3" in ``runs/``). Up to release 1.4, take
the views of run 17, which ``make eco2-handoff`` writes into ``build/handoff-eco2``. The netlists and layouts of run
15 (``build/handoff``) and run 16 (``build/handoff-eco``) hold the faults of review cases DR-19 and DR-23 and must not
be used. The tables below come from run 15 (``make`` at b44ed5d, then ``make signoff`` at af349c1) unless they name a
later run. The hand-off reports of runs 16 and 17 give the same clock arrivals, scan chains and hold buffers as run
15's, and two and three more cells.

Views
-----

``make eco2-handoff`` writes the views of run 17 into ``build/handoff-eco2`` from its routed database, with the same
rules as ``make handoff`` for run 15. Each timing view, each set of
constraints and each clock report comes from a session with one corner loaded, because with several loaded the fast
view takes the slow clock-to-output. ``MANIFEST`` lists every file with its run, commit and checksum.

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
the flow to ``scan_chains.txt`` in its results. ``make checks`` holds the views to the block: the LEF's pins to the
RTL's ports and their planned edges and layers, each Liberty view to the block's own port timing within 5 ps, and
each generated SDC, read with the netlist and SPEF in a fresh timer session, to the sign-off slacks within 3 ps.
On run 17, in the record run of 40d0c59, every item passed, within the same 3.1, 3.5 and 3.4 ps as run 15's, and
on run 16, in the release run of 7cef838, as well.
On run 15, with the views of ef16f01, every item passed. The views are within 3.1 ps (slow), 3.5 ps (fast) and 3.4
ps (typical) of the block on the sampled ports, and where they differ they ask more setup than the block needs. The
views of release 1.0 (0e1a69b) were up to 5.9 ps pessimistic at SS, because the router's timer wrote them with the
inputs of one gate on one net taken as switching together ("Hand-off of run 15" in ``runs/``).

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

.. list-table:: Power and static drop at TT on the workload, run 15 (sign-off ``power`` and ``ir``)
   :header-rows: 1

   * - quantity
     - value
   * - power of one copy
     - 91.8 mW, of which 61.4 mW is the SRAMs' own and added figures (estimate)
   * - ``VDD`` drop in the block
     - 1.15% (8.0 mV)
   * - ``VDD`` drop left to the chip grid
     - 1.85% (13.0 mV)
   * - ``VSS`` drop in the block
     - 1.05% (7.3 mV)
   * - ``VSS`` drop left to the chip grid
     - 1.95% (13.7 mV)

Clocks
------

``clk`` (909 ps) and ``pclk`` (5 ns) are asynchronous. Every crossing inside the block goes through a synchronizer
or a handshake, so the chip need not balance one clock against the other. Each clock enters at its own pin on the
north edge and has its own tree in the block.

The chip tree should balance the registers that talk to the block against the block's mean register arrival, because
the port budgets are counted from it (see Port budgets). The SRAM clock pins are hung about 40 ps ahead of the
registers inside the block and play no part in this.

.. list-table:: Clock arrival at the block's registers from the clock pin, run 15 (``reports/clock_CORNER.rpt``)
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - ``clk`` range
     - ``pclk`` mean
     - ``pclk`` range
   * - SS
     - 303.0 ps
     - 288.1 to 326.2 ps
     - 117.9 ps
     - 111.0 to 119.3 ps
   * - TT
     - 226.0 ps
     - 212.0 to 245.2 ps
     - 86.5 ps
     - 82.3 to 88.0 ps
   * - FF
     - 182.0 ps
     - 168.2 to 198.6 ps
     - 68.2 ps
     - 65.7 to 69.9 ps

These are late arrivals of the rising edge with the constraints' 5% late derate on cells and wires, each corner
timed in a session of its own, with the clock pin driven by a BUFx2_ASAP7_75t_L. Without the derate the arrivals are
about 5% less. The SRAM clock pins arrive 44.0 ps (SS), 32.8 ps (TT) and 26.5 ps (FF) ahead of the registers' mean.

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

.. list-table:: Scan chains, run 15
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``clk``
     - 728 or 729
   * - 15
     - ``pclk``
     - 307

The shift time is set by the longest chain. The first stages of the two reset synchronizers are not scanned. Once the
clock tree is built the chains are stitched again leaf by leaf, so the order of the flops changes with every layout,
and ``scan_chains.txt`` of the same run must go with the netlist.

1.2 GHz grade
-------------

The 1.2 GHz grade (release 1.4, run 21) is release 1.3's RTL laid out again with ``clk`` at 833 ps. Take its views
from ``make 1g2-handoff``, which writes them into ``build/handoff-1g2`` with the same rules as above. The grade takes
the place of release 1.3 in the same quadrant, in either orientation.

What is the same as release 1.3:

- the function, cycle for cycle, with the dispatch latency of 3 cycles and the combine latency of 6
- the outline (131.868 by 259.470 um), every pin with its layer, place and order, and the M9 supply straps. The
  views check holds the grade's LEF, its size and every pin and strap, equal to run 17's, and sign-off holds the
  grade's pins, outline and M9 to run 17's DEF.
- the port budgets, which are absolute delays, the APB clock of 5 ns, the scan shift at 100 MHz over 16 chains, and
  the reset and enable sequence, which counts edges
- the netlist that synthesis builds from the RTL (release 1.3's), but not the layout, so the hold buffers, the
  clock tree and the scan chain order are the grade's own

What differs:

.. list-table:: Release 1.3 (run 17) and the grade (run 21), from the hand-off reports and sign-off
   :header-rows: 1

   * - figure
     - run 17
     - run 21
   * - ``clk`` period, and the crossing and reset bounds
     - 909 ps
     - 833 ps
   * - ``clk`` registers' mean arrival at SS, TT, FF
     - 303.0, 226.0, 182.0 ps
     - 313.0, 234.4, 189.5 ps
   * - ``clk`` registers' arrival range at SS
     - 288.1 to 326.2 ps
     - 293.5 to 339.8 ps
   * - SRAM clock pins ahead of the registers' mean at SS
     - 44.0 ps
     - 42.3 ps
   * - ``pclk`` registers' mean arrival at SS, TT, FF
     - 117.9, 86.5, 68.2 ps
     - 91.9, 67.3, 53.2 ps
   * - power on the workload at TT (estimate)
     - 91.8 mW
     - 100.6 mW, 67.1 mW of it in the SRAMs (estimate)
   * - static drop in the block at TT (estimate)
     - 1.15% (8.0 mV) on ``VDD``
     - 1.51% (10.6 mV) on ``VDD`` and 1.12% (7.9 mV) on ``VSS``, at TT on the workload
   * - SLVT share
     - 15.5%
     - 23.1%
   * - cells placed (with taps, tree and hold buffers)
     - 60,263
     - 59,782
   * - longest scan chain
     - 729 flops
     - 729 flops

The chip's tree must balance the grade's clock pin to the grade's own arrivals, which its timing views and
constraints carry. A chip tree built for run 17 reaches the grade's registers about 10 ps early at SS, and every
output of the grade then leaves that much later than the outside budget counts, while an input may change 7.5 ps
before the grade's registers at FF. ``pclk`` arrives 26 ps earlier, which the APB budget of 2 ns takes up. The
grade draws more current through the same straps. Its block drop on ``VDD`` (10.6 mV) leaves the chip grid 1.49%
(10.4 mV) of the 3%, less than the 1.85% (13.0 mV) that release 1.3 left, and 1.88% (13.1 mV) on ``VSS``. The
quadrant's drop must be checked again with four copies of the grade against those shares (review case DR-38). The
grade's scan chains hold other flops in another order, so its ``scan_chains.txt`` must go with its netlist.

What rests on estimates
-----------------------

- The kit gives the SRAM a typical view only, which both timing views use. Every timing figure through an SRAM is
  that view derated by 10%, at every corner.
- The SRAM power is the Liberty's placeholder figure with 3 mW added to each macro, so the power and the static drop
  above are estimates and err high.
- The GDS has no SRAM layout. DRC and LVS took each SRAM as its LEF pins.
- One set of RC rules serves the slow and the fast corner.
