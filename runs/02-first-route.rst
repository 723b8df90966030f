First clock tree and route
==========================

The first pass through the clock tree, global and detailed routing found two faults of the flow
and one of the floorplan. The runs used the settings of commit 2766129 before the fixes below.

Port delays counted twice after the tree
----------------------------------------

The flow reads the constraints again once the tree exists, so that port budgets count from the
registers' mean arrival. The scan ports take their delays with ``-add_delay``, so the placement
step's delays, with no reference pin, stayed beside the new ones. A scan input then launched at
time zero against registers clocked some 270 ps later, and a scan output had 270 ps less than its
budget. The written SDC of the tree step carried both sets into global routing::

    repair_timing ... final | -37.600 | -1045.6 | 70 | ...
    Inserted 2594 hold buffers.            (global route)
    final | -307.272 | -3628.608 | u_dispatch.gen_slice[9].u_data_skid.entry[1][1]/SI

The tree step now removes every port delay before it reads the constraints again. Setup after the
tree went from -37.6 to +23.3 ps.

SRAM pins at the top edge
-------------------------

Detailed routing left 22 violations, all on M4 at the pin at the top of a bank, where the bank
above abuts it::

    violation type: Short
        srcs: net:_010891_ inst:u_combine.u_acc_bank_1.u_ram
        bbox = (54.8740, 49.0080) - (54.9580, 49.0320) on Layer M4

Stacked SRAMs now stand 2.16 um apart, a whole number of rows and of M4 tracks.

Power grid vias
---------------

The stacks from the M5 straps to the M8 mesh had V6 cuts 34 nm apart (``CUTSPACING 34 34`` in the
DEF), against the 45 nm of the rule deck. The connection now has a cut pitch of 0.078 um.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (run 03)
   * - setup after the tree, slow
     - -37.6 ps
     - +29.4 ps
   * - hold buffers at global route
     - 2,594
     - 2,683
   * - router violations
     - 22
     - 0
   * - routed setup, slow
     - +76.8 ps
     - +27.2 ps
   * - routed hold, fast
     - +1.7 ps
     - +6.4 ps

The hold buffers at global route did not fall: they sit on the scan shift paths (flop to next
``SI``), which functional hold also times. Routed setup fell because the RTL changed between the
two runs (the receive and return skid buffers were cut into 32-bit slices).
