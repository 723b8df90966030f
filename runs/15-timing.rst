Sign-off timing of run 15
=========================

Excerpts of the release run on run 15 (``make signoff SIGNOFF_ARGS=--release`` in a clean worktree of 0e1a69b), from
its reports ``timing/func/SS/setup.rpt`` and ``timing/MODE/FF/hold.rpt`` and the slack lines of ``sta.tsv``. The
sign-off run with ``--record`` at af349c1 gave the same slacks. Slacks are in ns, with parasitics extracted from the
final layout and 5% OCV.

Setup at SS, ``func``
---------------------

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - what limits it, and what would be tried next
   * - ``tok_route[25]`` to ``u_dispatch.u_sequencer.chunk_count[1]/D``
     - +0.0436
     - 400 ps of port budget, then about ten gates of the chunk counter's next-state logic behind a hold buffer that
       the port's minimum delay of 0 asks for. Next: register the route bits before the counter logic.
   * - ``u_combine.g_return_buffer[8].u_return_buffer.entry[0][2]`` to
       ``u_combine.g_product[7].u_product.held_significand[15]/D``
     - +0.0506
     - The gate product stage: the return buffer's read multiplexer, then the BF16 significand product. Next: place
       the product of lane 7 nearer return buffer 8, or move the buffer's read multiplexer a stage earlier.
   * - ``cmb_ready`` to ``u_combine.u_readout.cmb_data[201]/D``
     - +0.0552
     - 380 ps of port budget, then three gates of the load decision and a buffer tree of five levels to the enable of
       every bit of the combine-out data register. Next: a copy of the load decision for each half of the register,
       so that each tree is one level shallower.

::

    Startpoint: cmb_ready (input port clocked by clk)
    Endpoint: u_combine.u_readout.cmb_data[201]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                        0.0189    0.0007    0.3030 ^ u_combine.g_lane[1].u_lane.u_add.align_large[13]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                  0.3800    0.6830 ^ input external delay
        51   35.4562    0.0628    0.0344    0.8401 v rebuffer7070/Y (INVx6_ASAP7_75t_SL)
        36   27.2383    0.0445    0.0374    0.9927 v rebuffer8050/Y (BUFx6f_ASAP7_75t_SL)
                        0.0157    0.0000    1.0704 ^ u_combine.u_readout.cmb_data[201]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        0.0249    0.0005    1.1757 ^ u_combine.u_readout.cmb_data[201]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0552   slack (MET)

The scan inputs, timed against the crossing bound of 909 ps, follow at +0.0993 (``scan_in[15]``) and later.

Hold at FF, ``func`` and ``shift``
----------------------------------

The worst hold paths are the same in both modes, because an ``SI`` pin keeps its hold check with ``scan_en`` held at
0, and all of them are shift links between flops on one clock leaf.

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - what limits it, and what would be tried next
   * - ``u_combine.g_product[3].u_product.held_significand[3]`` to ``held_significand[1]/SI``
     - +0.0138
     - A shift link on one leaf with a direct wire. Its slack is the flop's clock to ``QN`` less the 8 ps hold
       uncertainty, the hold time and the skew left within the leaf, about 14 ps for every such link. Next: none
       in the block; a wider margin would pad some 10,000 links.
   * - ``u_dispatch.gen_slice[21].u_data_skid.head[6]`` to ``u_dispatch.gen_slice[23].u_data_skid.spare_enable[0]/SI``
     - +0.0138
     - The same kind of link.
   * - ``u_combine.g_return_buffer[7].u_return_buffer.entry[0][18]`` to ``read_pointer[2]/SI``
     - +0.0138
     - The same kind of link.
