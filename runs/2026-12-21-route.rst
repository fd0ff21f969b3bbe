.. ======================================================================
.. 2026-12-21-route.rst
.. First clock tree, routing and GDS
.. ======================================================================

========================================
Run 6: first clock tree, route and GDS
========================================

1 What was run
==============

``make place cts route final gds clock-report`` at 8 threads on the RTL with
the core reset outputs and the DMA ordering, then
``signoff run signoff/orsay_hxe.toml --only slack,electrical,clocks -j 4``
on the final DEF (23 minutes). Placement took 36 s, the tree 2.5 min,
routing 47 s, the final stage 9 s and the GDS merge 5 s.

The tree takes all eleven SRAM clock pins off before clock tree synthesis
and joins them afterwards: the three clover macros and the walker's
registers at a tree level whose SS arrival matches their planned offset,
the eight other macros at the mean, each trimmed with delay cells.

2 Result
========

The figures of each stage are listed below (setup at SS, hold at FF).

========================= ========= ============= =========== ===========
stage                     cells     cell area     setup WNS   hold WNS
========================= ========= ============= =========== ===========
placement                 53,164    9,417 um2     +67.5 ps    -
clock tree (estimated)    62,456    10,206 um2    +50.3 ps    +6.2 ps
global route              -         -             +45.3 ps    -5.7 ps
final, extracted          65,030    10,360 um2    +50.2 ps    +5.2 ps
========================= ========= ============= =========== ===========

Global routing had one gcell over its adjusted capacity (7 of 6 tracks);
detailed routing left 7 violations, all at macro edges.

The project's clock report on the final layout (extracted wires) passed
every target. Its lines are these:

.. code-block:: text

   Unscheduled core_clk flops: 15161
     corner       mean   earliest     latest       skew  verdict
     slow        272.9      259.4      289.5       30.1  pass
     fast        174.7      161.4      189.2       27.8  -
     group          plan       SS SS worst       FF branches   credit FF credit  verdict
     clover_sram     -80    -74.6    -70.5    -49.9    242.4     62.5     41.6  pass
     walker          -60    -61.2    -61.6    -36.8    260.2     48.2     27.7  pass
   Hold buffers
     11238 cells, 742.7 um2 of 10360.1 um2 of cells (7.17%), limit 1036.0 um2  pass

The report was seen to fail on the placement database (no tree): exit 1
with 6 targets missed.

Sign-off passed func setup (+58.9 ps at SS) and hold (+4.5 ps at FF), and
13 of 14 clocks items (the 14th was a stale pending row). It failed on
these:

- slack in shift mode at every corner: 12 hold misses between the hclk
  and core_clk domains, worst -112 ps (``u_cdc.status_request`` into its
  synchroniser), and 30 to 34 output hold misses on ``ahb_hrdata``, worst
  -33 ps. In shift mode both trees run on scan_clk, and the hclk tree is
  about 150 ps shorter than the core_clk tree.
- electrical: 53 ``ahb_*`` ports reach logic without a buffer.

3 Cause and next step
=====================

The hclk tree was built for its own clock only; in shift mode it has to
match the core_clk tree's insertion too. The AHB ports lack the port
buffers that the other interfaces got from repair. The router violations
come from two macro pairs placed 20 nm apart and abutted. The hold-buffer
area is 7.2% against the 0.6% that the specification's section 14.4
estimated, because that estimate left out about 960 input-port hold
paths and about 1,600 scan links at FF. DRC, LVS, grid, power and drop
were not run in this run.
