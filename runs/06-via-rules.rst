Supply stacks within the via rules
==================================

The sign-off rule deck found M6 pads taller than the 640 nm that M6 allows across its direction and
V7 cuts without their M7 enclosure, all in the stacks from the M5 straps to the M8 mesh. From commit
f8974ff each stack keeps to 4 x 4 cuts and the M7 pads of the generated vias are stretched. Run 08
(``make`` at 10e3edd) shows what the smaller stacks cost in drop, and run 09 (``make`` at 00046ac)
doubles the stacks by halving the M8 pitch. M8 needs 1.2 um straps for that, since two straps and
their spacings must fit in a pitch.

Drop at the slow corner from the final report (default activity, 0.63 V):

.. list-table::
   :header-rows: 1

   * - run
     - M8 straps
     - cuts a stack
     - VDD worst (mV)
     - VSS worst (mV)
     - setup (ps)
     - hold, fast (ps)
   * - 06
     - 1.6 um at 10.8 um
     - 21 x 1
     - 16.9
     - 19.4
     - +35.9
     - +8.2
   * - 08
     - 1.6 um at 10.8 um
     - 4 x 1
     - 35.0
     - 32.7
     - +12.7
     - +7.6
   * - 09
     - 1.2 um at 5.4 um
     - 4 x 1
     - 21.6
     - 23.0
     - +32.4
     - +4.7

Sign-off's own drop analysis (typical corner, 0.7 V, the workload's power) read 7.1 mV, 1.01%, on
the grid of run 06 in a run that was stopped before its end, so the final report's figure is about
2.4 times sign-off's. The RTL changed between runs 06 and 08 (47,144 synthesized cells against
49,374), and setup moved by 20 ps between runs 08 and 09 on the same RTL, so the setup column
does not rank the grids. Router violations stayed at 0.

The sign-off timing run on run 06 (``--only slack,electrical,clocks``) passed electrical and slack
(setup +45.5 ps, hold +8.1 ps) and could not finish the clocks item within its hour on a machine
that ran other sign-off and flow jobs at the same time; that item had passed on run 03 in 48 min.
