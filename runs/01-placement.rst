Placement with scan
===================

The first run took the current RTL through synthesis, floorplan and placement with the scan swap
after the floorplan and the chain stitch after global placement (``make place place-ci picture`` at
commit cf5a0a0). Timing is at the slow corner on placement estimates, before any timing repair,
since the flow repairs timing once the clock tree is built.

Synthesis gave 45,763 cells with 10,448 registers. The floorplan now counts the growth of every
DFFHQN into its SDFH twin (761 um2 for 10,446 flops), so the outline of 125.2 x 250.6 um holds
52.0% of the free area at the floorplan. Repair buffers and taps bring it to 56.6% after placement.

Report excerpt (``place_timing.rpt``)::

    utilization 56.6 % outside macros and halos, cells 8065 um2, free 14253 um2
    SLVT 8170 of 56375 cells, 14.5 %
    wns max -15.64
    tns max -451.51

The worst paths all run through the dispatch maximum tree, from a skid entry to the group and scale
maxima (-13 to -15.6 ps). The next families are the adder's normalize stage into the accumulator
write data (+12.7 ps) and the adder's align to normalize stage (+23 ps). The worst input path is
``tok_valid`` into the dispatch sequencer (+51 ps).

What failed or went unchecked:

- The floorplan check passes every item but the scan balance: 307 ``pclk`` flops form one chain
  against 676 in each ``clk`` chain (54.6% spread). No chain mixes the clocks, so 16 chains cannot
  come within 10% of each other.
- Hold was not judged at this stage.

.. image:: 01-placed.png
