Supply mesh
===========

The final report of run 04 read a static drop of 49 mV on VDD at the slow corner (0.63 V), 7.8%
against the specification's 3% per rail. Its activity is the report's default, not the workload
of sign-off, so the figure only ranks grids. The RTL gained about 3,600 cells between run 04 and the
trial, so the first comparison also carries that change.

The voltage file showed the average drop at 15 mV over the whole core and the lowest voltage at the
east end of the west strip, next to the west SRAM column. Two parts of the grid gave it:

- The M5 straps carried the current up to 21.6 um between via stacks to the M8 mesh. M8 and M9 carry
  no signals, so they now stand at a 10.8 um pitch.
- With M5 straps every 10.8 um the last rows of the west strip reached a strap from one side only.
  At 5.4 um from an offset of 1.0 um a strap pair stands at each end of the strip.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst (mV)
     - VDD average (mV)
     - VSS worst (mV)
     - overflow at global route
   * - M5 10.8, M8/M9 21.6 (run 04)
     - 49.1
     - 15.4
     - 50.7
     - 67 tracks
   * - M5 10.8, M8/M9 10.8 (trial, not committed)
     - 29.0
     - 5.6
     - 29.9
     - 77 tracks
   * - M5 5.4, M8/M9 10.8 (run 06)
     - 16.9
     - 2.6
     - 19.4
     - 81 tracks

The remaining peaks (up to 17.7 mV on VSS) sit at single spots in the west strip, where the port
stages switch. Sign-off's drop analysis at the workload's power was not run here.

.. image:: 06-routed.png
