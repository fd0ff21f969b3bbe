.. ======================================================================
.. 2026-12-21-placement.rst
.. Trial placement at two clover lanes
.. ======================================================================

======================================
Run 4: trial placement at two lanes
======================================

1 What was run
==============

``make place`` at ``NUM_THREADS=8`` on the RTL with ``CLOVER_LANES`` 2,
then ``make check-floorplan``, ``make early`` and ``make equivalence`` on
its result. Timing is setup at SS in func mode with scan flops, clock
gates, 5% derates, the SRAM derates, 35 ps uncertainty and the skew
schedule as ideal latencies; the clock tree is not built.

2 Result
========

The figures of the run are listed below.

=============================== ===================================
figure                          value
=============================== ===================================
core                            225.288 x 187.650 um (1.201:1)
utilisation                     53.9% (cells, taps and macros)
placed cells                    52,868, 15,330 flops, 3.0% SLVT
cell area                       9,421.9 um2
macro area                      13,246.8 um2
worst setup slack (func, SS)    +58.9 ps, TNS 0
scan chains                     18 of 843 or 844 core_clk flops,
                                one of 153 hclk flops
floorplan check                 9 of 9 targets pass
early sign-off                  lock, placement, sdc, constrained,
                                exceptions pass
equivalence, placed to RTL      equivalent (scan_en and scan_mode 0)
=============================== ===================================

The worst paths are inside the clover lanes' first multiply stage
(``u_lane.a`` to ``u_lane.k2_high``, +58.9 ps) and the gather's
renormaliser width stage (``u_gather.read_control`` to
``u_renorm.u_width.clear``, +73.4 ps). The accumulate loops are not
among the twenty worst.

3 Not checked
=============

No clock tree, hold, routing, parasitics, power or drop. The equivalence
proof holds the reference's x values as free (``golden_x: dont_care``),
because the reference has x defaults in if-else chains whose every case is
covered; it is a weaker statement than a proof with x held.
