Run 17 timed at 833 ps
======================

Before any layout of the 1.2 GHz grade, we timed run 17's routed database (release 1.3) at the grade's period. The
DEF and SPEF of run 17 were read into openroad with the SS Liberty of every Vt, the SRAM's view and
``constraints/dce_1g2_func.sdc`` (the functional constraints with ``clk`` and the crossing bounds at 833 ps, 5% OCV
and 27 ps of setup uncertainty), by ``scripts/deficit_paths.tcl``. ``scripts/deficit.py`` sorts the endpoints into
the pipeline stages of the stage check and the failing paths by cause::

    python3 scripts/check_stages.py --def RUN17/6_final.def --spef RUN17/6_final.spef --sdc constraints/dce_1g2_func.sdc
    openroad -exit -no_init -threads 4 scripts/deficit_paths.tcl    (DEF_FILE, SPEF_FILE, SDC_FILE, PATH_COUNT=100000)
    python3 scripts/deficit.py --work WORK --period 833 --title "run 17"

    DEFICIT run 17 at 833 ps: 14728 endpoints, 207 failing, worst -40.3 ps, total -1653.6 ps

By stage
--------

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints
     - failing
     - worst (ps)
     - TNS (ps)
   * - dispatch token-in skid
     - 1,395
     - 3
     - -40.3
     - -72.4
   * - dispatch block scale and header
     - 691
     - 44
     - -25.8
     - -575.7
   * - dispatch converters
     - 668
     - 0
     - +1.3
     - 0
   * - combine return-in skid
     - 645
     - 0
     - +27.0
     - 0
   * - combine gate product
     - 622
     - 9
     - -28.1
     - -114.5
   * - combine decode and bank read
     - 1,327
     - 0
     - +25.2
     - 0
   * - combine align
     - 656
     - 59
     - -8.3
     - -234.4
   * - combine sum
     - 536
     - 67
     - -9.0
     - -238.3
   * - combine normalize and write
     - 2,094
     - 5
     - -7.3
     - -17.4
   * - combine readout
     - 1,033
     - 20
     - -31.8
     - -400.8
   * - receive
     - 3,570
     - 0
     - +28.1
     - 0
   * - output ports
     - 918
     - 0
     - +55.2
     - 0

In the functional mode the configuration, core control and crossing endpoints keep more than 160 ps. The stage check on the same timing gave
the slowest dispatch stage 873 ps and the slowest combine stage 865 ps, with every stage within 20% of the slowest.
The clock tree's insertion delay spans 207.4 to 324.6 ps.

By cause
--------

Each failing path is put to the part that takes the most of the period beyond a share that would meet it: a port
budget where it starts or ends at a port, the SRAM where it starts at one, skew where the capture clock comes more
than 40 ps before the launch clock, a buffer tree where buffers take a quarter of the cell delay, and otherwise the
cells, by the Vt that carries most of their delay. Skew is taken from the derated clock arrivals with the
reconvergence credit given back. The figures are means over the paths of each cause.

.. list-table::
   :header-rows: 1

   * - cause
     - paths
     - worst (ps)
     - TNS (ps)
     - levels
     - LVT (ps)
     - SLVT (ps)
     - wire (ps)
     - buffers (ps)
     - hold buffers (ps)
     - SRAM (ps)
     - skew (ps)
   * - cell delay, mostly SLVT
     - 123
     - -28.1
     - -939.6
     - 26.1
     - 158
     - 640
     - 9
     - 11
     - 0
     - 0
     - +26.4
   * - port budget
     - 22
     - -40.3
     - -465.4
     - 5.5
     - 45
     - 91
     - 17
     - 184
     - 38
     - 0
     - -44.2
   * - SRAM access
     - 60
     - -8.3
     - -242.2
     - 17.5
     - 24
     - 486
     - 29
     - 24
     - 0.4
     - 240
     - +14.1
   * - buffer tree
     - 1
     - -3.5
     - -3.5
     - 18
     - 89
     - 455
     - 38
     - 199
     - 0
     - 0
     - +21.8
   * - cell delay, mostly LVT
     - 1
     - -2.9
     - -2.9
     - 21
     - 464
     - 248
     - 12
     - 39
     - 0
     - 0
     - -22.3

The worst path of each cause:

- port budget, -40.3 ps: ``tok_route[25]`` to ``u_dispatch.u_sequencer.chunk_count[1]``, 10 levels, with 30 ps of hold
  buffer after the input buffer.
- cells, -28.1 ps: ``u_combine.g_return_buffer[8].u_return_buffer.read_pointer[0]`` to
  ``u_combine.g_product[7].u_product.held_significand[15]``, 21 levels.
- SRAM, -8.3 ps: ``u_combine.u_acc_bank_4.u_ram`` to ``u_combine.g_lane[7].u_lane.u_add.align_shift[13]``.

The first reading of this table gave 35 paths of the block scale stage to skew, because it took the derated arrivals
without the reconvergence credit (45 to 51 ps). On the worst of them (``u_dispatch.gen_slice[29].u_data_skid.head[8]``
to ``u_dispatch.gen_stage_group[3].group_largest[3]``) the credit gives back 11.7 ps, and without the 5% derates the
two clock pins are about 23 ps apart. The rest is OCV on the part of the tree that the two registers do not share.
These paths are logic depth (25 levels) first.

The readout's 19 port paths start at ``cmb_ready``, which reaches about 260 register enables through five buffer
levels (183 ps) behind 26 ps of hold buffer at the port. Wire delay is small everywhere, under 40 ps a path. Run 17
has 15.5% of its cells in SLVT (the routed check of release 1.3), so the logic-depth paths, which already take 80% of
their cell delay in SLVT, have little left to gain from Vt alone. The fixes and their estimates are in "Plan of the
1.2 GHz grade".

Not timed here
--------------

The script times the functional mode and leaves out the scan inputs of the registers. In the shift mode the scan
ports are timed against both clocks, with their budget counted from the registers' mean clock arrival. Run 16's
sign-off gave +99.3 ps on ``scan_in[15]`` to ``u_apb_regs.expert_map[30]`` at SS at 909 ps, which leaves about
+23 ps at 833 ps. Sign-off's slack check of each grade run times both modes.
