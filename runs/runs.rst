Runs
====

Each row is one run of the layout flow. Slacks are at the slow corner for setup and the fast corner
for hold, from the flow's own reports (placement estimates, then extracted parasitics after routing).
Overflow is the global router's count of tracks over the adjusted capacity. Area is the standard
cell area without fill and macros. The RTL changed between runs 05 and 06 (49,374 synthesized cells
against 45,763 in run 01), so areas compare only between neighbouring runs of one RTL.

.. list-table::
   :header-rows: 1

   * - run
     - command and commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - `01 <01-placement.rst>`_
     - ``make place place-ci picture`` at cf5a0a0
     - placement
     - -15.6
     - -451.5
     - not judged
     - not run
     - not run
     - 8,065
   * - `02 <02-first-route.rst>`_
     - ``make`` before 2766129
     - GDS
     - +76.8
     - 0
     - +1.7
     - 169 tracks, 157 edges
     - 22
     - 8,747
   * - `03 <02-first-route.rst>`_
     - ``make`` before 2766129, with its fixes
     - GDS
     - +27.2
     - 0
     - +6.4
     - 98 tracks, 96 edges
     - 0
     - 8,885
   * - `04 <03-ports-and-slew.rst>`_
     - ``make`` at 6098a37
     - GDS, hand-off
     - +22.0
     - 0
     - +8.1
     - 67 tracks, 66 edges
     - 0
     - 8,944
   * - 05
     - ``make`` at ce690f3
     - GDS, hand-off
     - +38.1
     - 0
     - +6.1
     - not recorded
     - 0
     - 8,930
   * - `06 <04-supply-mesh.rst>`_
     - ``make`` at 9079090
     - GDS, hand-off
     - +35.9
     - 0
     - +8.2
     - 81 tracks, 80 edges
     - 0
     - 9,418
   * - `07 <05-clean-rebuild.rst>`_
     - ``make`` in a fresh clone at 7eed7b1
     - GDS, hand-off
     - +35.9
     - 0
     - +8.2
     - 81 tracks, 80 edges
     - 0
     - 9,418
   * - `08 <06-via-rules.rst>`_
     - ``make`` at 10e3edd
     - GDS, hand-off
     - +12.7
     - 0
     - +7.6
     - 72 tracks, 71 edges
     - 0
     - 9,240
   * - `09 <06-via-rules.rst>`_
     - ``make`` at 00046ac
     - GDS, hand-off
     - +32.4
     - 0
     - +4.7
     - 66 tracks, 65 edges
     - 0
     - 9,000
   * - `10 <07-whole-signoff.rst>`_
     - ``make`` at f48800b in a clean worktree, then the whole sign-off
     - GDS, hand-off, sign-off
     - +25.8
     - 0
     - +7.6
     - 125 tracks, 118 edges
     - 0
     - 9,020
   * - `11 <07-whole-signoff.rst>`_
     - ``make`` at 0d360f8 in a clean worktree
     - GDS, hand-off
     - +41.8
     - 0
     - +6.1
     - not recorded
     - not recorded
     - not recorded
   * - `12 <07-whole-signoff.rst>`_
     - ``make`` at ef68dd2 in a clean worktree, then the whole sign-off
     - GDS, hand-off, sign-off
     - +29.9
     - 0
     - +5.0
     - 103 tracks, 101 edges
     - 0
     - 9,098
   * - `13 <13-hold-and-clock.rst>`_
     - ``make signoff SIGNOFF_ARGS=--record`` at 5ef5e4a in a clean worktree
     - GDS, hand-off, sign-off
     - +49.7
     - 0
     - +14.1
     - 94 tracks, 90 edges
     - 0
     - 8,831
   * - 14
     - ``make signoff SIGNOFF_ARGS="--release --record"`` at aed49bb in a clean worktree, from scratch
     - GDS, hand-off
     - +13.1
     - 0
     - +14.1
     - 90 tracks, 88 edges
     - 0
     - not recorded
   * - `15 <13-hold-and-clock.rst>`_
     - ``make`` at b44ed5d in a clean worktree, from the placement of run 14, then
       ``signoff run --only slack,placement --record``
     - GDS, sign-off of slack and placement
     - +41.4
     - 0
     - +14.1
     - not recorded
     - 0
     - 8,821
   * - `15 <07-whole-signoff.rst>`__
     - ``make signoff SIGNOFF_ARGS=--record`` at af349c1 in a clean worktree, on the results of run 15
     - sign-off, checks, hand-off
     - +41.4
     - 0
     - +14.1
     - not recorded
     - 0
     - 8,821
   * - `15 <07-whole-signoff.rst>`__
     - ``make signoff SIGNOFF_ARGS=--release RUN=15`` at 0e1a69b in a clean worktree, on the results of run 15
     - release sign-off, checks, hand-off
     - +41.4
     - 0
     - +14.1
     - not recorded
     - 0
     - 8,821
   * - `15 <07-whole-signoff.rst>`__
     - ``make signoff SIGNOFF_ARGS=--record RUN=15`` at ef16f01 in a clean worktree, on the results of run 15,
       with the views written again
     - sign-off, checks, hand-off
     - +41.4
     - 0
     - +14.1
     - not recorded
     - 0
     - 8,821
   * - `15 <07-whole-signoff.rst>`__
     - ``make signoff SIGNOFF_ARGS=--release RUN=15`` at 9199d5c in a clean worktree, on the results of run 15
     - release sign-off, checks, hand-off
     - +41.4
     - 0
     - +14.1
     - not recorded
     - 0
     - 8,821
   * - 15
     - ``make gds`` at d78c45c on a new machine, from scratch
     - GDS
     - +41.4
     - 0
     - +14.1
     - not recorded
     - 0
     - 8,821
   * - `16 <16-eco.rst>`_
     - ``make eco`` at 52b6a4b, the ECO of release 1.2 on run 15's final database
     - ECO, GDS, hand-off
     - +41.4
     - 0
     - +14.1
     - not run (incremental)
     - 0
     - 8,821
   * - `16 <16-eco.rst>`__
     - ``make signoff ECO_SIGNOFF_ARGS=--record`` at 52b6a4b in a clean worktree, on the results of runs 15 and 16
     - sign-off of both levels, checks, hand-off
     - +41.4
     - 0
     - +14.1
     - not run (incremental)
     - 0
     - 8,821
   * - `16 <16-eco.rst>`__
     - ``make signoff ECO_SIGNOFF_ARGS=--release`` at 7cef838 in a clean worktree, from an empty build folder
     - GDS of both levels, release sign-off, checks, hand-off
     - +41.4
     - 0
     - +14.1
     - not run (incremental)
     - 0
     - 8,821
   * - `17 <17-eco.rst>`_
     - ``make eco2`` at 40d0c59, the ECO of release 1.3 on run 16's final database
     - ECO, GDS, hand-off
     - +41.4
     - 0
     - +14.1
     - not run (incremental)
     - 0
     - 8,821
   * - `17 <17-eco.rst>`__
     - ``make signoff ECO2_SIGNOFF_ARGS=--record`` at 40d0c59 in a clean worktree, on the results of runs 15 to 17
     - sign-off of runs 16 and 17, checks, hand-off; the run of ``dce`` stopped for want of memory
     - +41.4
     - 0
     - +14.1
     - not run (incremental)
     - 0
     - 8,821
   * - `17 <17-eco.rst>`__
     - ``make signoff ECO2_SIGNOFF_ARGS=--release`` at f110bb0 in a clean worktree, from an empty build folder
     - GDS of three levels, release sign-off, checks, hand-off
     - +41.4
     - 0
     - +14.1
     - not run (incremental)
     - 0
     - 8,821
   * - `18 <18-grade.rst>`_
     - ``make 1g2`` with the synthesis of 46d455c, the 1.2 GHz grade at 833 ps on run 15's floorplan, then
       ``signoff run signoff/dce_1g2.toml --only slack,electrical,frozen``
     - GDS, sign-off of slack, electrical and frozen; register fanout over 32
     - +11.2
     - 0
     - +13.5
     - not recorded
     - 0
     - 8,909
   * - `19 <19-grade.rst>`_
     - ``make 1g2`` with the synthesis of 8a48704 (register copies), then ``signoff run signoff/dce_1g2.toml``
       at 5f46e2f
     - GDS, sign-off with ``rtl`` and ``gatesim`` failing
     - +13.1
     - 0
     - +12.7
     - not recorded
     - 0
     - 8,794
   * - `20 <21-grade.rst>`_
     - ``make 1g2`` with release 1.3's netlist, before ``SKIP_PIN_SWAP`` and ``SKIP_GATE_CLONING``
     - GDS; register fanout 38 after routing
     - +12.1
     - 0
     - +14.1
     - not recorded
     - 0
     - 8,837
   * - `21 <21-grade.rst>`_
     - ``make 1g2`` at b037584, ``signoff run signoff/dce_1g2.toml --only gatesim,rtl,equiv`` and ``--record``
       with the figures' checks, then the whole ``signoff run signoff/dce_1g2.toml`` at 45fee07, then ``make
       signoff-1g2 G12_SIGNOFF_ARGS=--release`` at 187fade from an empty build folder
     - GDS, record, ``SIGNOFF PASS`` with ``--release`` (release 1.4), checks, hand-off
     - +14.7
     - 0
     - +12.8
     - not recorded
     - 0
     - 8,862
   * - `22 <22-eco.rst>`_
     - ``make eco3`` at bb33d15, the ECO of release 1.5 on run 17's final database, then ``make signoff-eco3
       ECO3_SIGNOFF_ARGS=--record``
     - ECO, GDS, sign-off, checks, hand-off
     - +41.4
     - 0
     - +14.1
     - not run (incremental)
     - 0
     - 8,821
   * - `23 <23-eco.rst>`_
     - ``make 1g2-eco`` at bb33d15, the ECO of release 1.5 on run 21's final database, then ``make signoff-1g2-eco
       G12_ECO_SIGNOFF_ARGS=--record``
     - ECO, GDS, sign-off, checks, hand-off
     - +14.7
     - 0
     - +12.7
     - not run (incremental)
     - 0
     - 8,862
   * - `24 <24-first-layouts.rst>`_
     - ``make part`` at f542193 with the first form of release 1.6's patch, then ``make signoff-part
       SIGNOFF_ARGS=--record``
     - GDS, ``SIGNOFF PASS``, record; the project's checks failed on the fanout of ``drain_buffer`` (53 sinks)
     - +43.2
     - 0
     - +14.1
     - 77
     - 0
     - 8,827
   * - `25 <24-first-layouts.rst>`_
     - ``make grade`` before f542193, without ``SETUP_SLACK_MARGIN``
     - GDS; +3.75 ps in sign-off's slack check
     - +1.1
     - 0
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - `26 <24-first-layouts.rst>`_
     - ``make grade`` at f542193 with ``SETUP_SLACK_MARGIN = 15``
     - GDS; sign-off stopped with the machine
     - +10.6
     - 0
     - +14.1
     - 130
     - 0
     - 8,962
   * - `27 <27-release16.rst>`_
     - ``make part`` at 8c077e2, then ``make signoff-part SIGNOFF_ARGS=--record`` at 3e15ec1 and again at d2e98bc
       with the start hold case for pulses across no edge
     - GDS, ``SIGNOFF PASS`` with the record, checks, core report latency, hand-off
     - +39.4
     - 0
     - +12.8
     - 83
     - 0
     - 8,779
   * - `28 <27-release16.rst>`_
     - ``make grade`` at 8c077e2, then ``make signoff-grade GRADE_SIGNOFF_ARGS=--record`` at 901c099, then ``make
       grade-checks grade-handoff`` at 7a66db7 with the mended scan chain check, then ``make signoff-grade`` at 6fe8715
     - GDS, ``SIGNOFF PASS`` with the record, core report latency, checks, hand-off
     - +11.5
     - 0
     - +14.0
     - 126
     - 0
     - 8,959
