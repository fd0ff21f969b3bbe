.. ======================================================================
.. 2026-12-21-first-synthesis.rst
.. First full-size synthesis and trial placement
.. ======================================================================

==============================================
Run 1: first full-size synthesis and placement
==============================================

1 What was run
==============

The first complete RTL (all units, eleven macros, ``CLOVER_LANES`` 3) was
synthesized with ``tools/synth.tcl`` and placed with ``make place``: floorplan,
grid, scan swap, global placement, scan stitch and repair. Timing is at SS
with ideal clocks, 5% derates, the SRAM derates and the setup uncertainty.

2 Result
========

The figures of the run are listed below.

======================== ==============================
figure                   value
======================== ==============================
synthesized cells        65,043 (11 macros)
registers                17,361 (17,208 core_clk)
cell area after place    11,432 um2
placed cells             67,680
worst setup slack        +90.5 ps
======================== ==============================

Timing met at placement, but two findings stopped the run from standing.

- The scan stitch could not keep the plan's 16 core_clk chains within
  1,000 flops: 17,208 core_clk flops need at least 18 chains. The plan was
  changed to 18 core_clk chains and one hclk chain (review R11).
- The cells were a third above the planned 50,000. The largest single
  block was the renormaliser of the clover engine: 24 shifters of 40-bit
  values, each driven by one shared shift register (133 loads, 445 ps slew
  at synthesis).

3 Fix
=====

The renormaliser was split into a width stage and a shift stage with a
copy of the shift for each group of values. The clover engine now shifts
one beat (eight values) per cycle and the merge one spin (six values) per
cycle, which their rates allow. The synthesized cell count at three lanes
fell from 64,577 to 53,376 (``runs/2026-12-21-lanes.rst``).

Not checked in this run: the bench (not yet complete), equivalence and the
constraints' sign-off items.
