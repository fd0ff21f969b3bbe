.. ======================================================================
.. 2026-12-22-grade-first.rst
.. Runs 28 to 30: the 1 GHz grade, first layouts
.. ======================================================================

================================================
Runs 28 to 30: the 1 GHz grade, first layouts
================================================

Release 1.3 builds release 1.2's function at 1.000 ns (specification,
section 17). Run 28 timed release 1.1's final layout at that period, runs
29 and 30 built the grade's first layouts, without and with spare cells,
and signed them off. Every layout ran at 8 threads unless said otherwise.

1 Run 28: release 1.1 at 1.000 ns
=================================

``make path-classes`` read run 22's ``6_final.odb`` with the grade's
functional constraints and the sign-off's SS extraction of run 22. Setup
misses by 69.4 ps on 189 endpoints, every one inside a data path, and the
network interface keeps +6.7 ps out and +11.1 ps in. The SRAM paths keep
over 230 ps and the walker's address into the even banks 601.4 ps. The
table of section 17.1 of the specification lists every class.

2 Run 29: the grade without spare cells
=======================================

The grade was synthesized at 1.000 ns, where synthesis met its own
estimate with 22 ps to spare (50,981 cells, against 5 ps at 1.142 ns),
then floorplanned with release 1.2's pins, placed, clocked and routed
with release 1.1's scripts and the grade's constraints. Each stage met
the grade's period with margin.

==================== ================ ================ ================
stage (flow, SS)     release 1.1      run 29           run 29 at
                     at 1.142 ns      at 1.000 ns      sign-off
==================== ================ ================ ================
placement            +83.2 ps         +70.5 ps         -
clock tree           +69.1 ps         +40.4 ps         -
global route         +52.2 ps         +38.0 ps         -
final, extracted     +64.7 ps         +41.9 ps         +50.4 ps
hold at FF           +6.1 ps          +6.1 ps          +2.3 ps (shift)
==================== ================ ================ ================

The worst setup path at sign-off runs into the lanes' complex product::

    setup/func/SS  0.050426 ns (at least 0), u_clover.g_lane[0].u_lane.k2_low[0]$_DFF_P_/QN
                   to u_clover.g_lane[0].u_lane.product_imag[32]$_DFF_P_/D
    drop/VDD       2.3694 % (at most 3), 16.6 mV
    drop/VSS       2.4951 % (at most 3), 17.5 mV at u_halo1.u_macro
    power total    86.92 mW on the run test=workload, mode func, corner TT

Every class that failed in run 28 passes, the worst on the flow's
extraction at +42.4 ps (lane complex product), and the network interface
keeps +54.4 ps in and +95.7 ps out. The frozen check found ports, pins,
pin order and outline equal to release 1.2's. The sign-off failed on the
bench alone: run ``test=protocol`` of the ECO's patched bench failed its
own tally of clear-order trials at 1.000 ns (``1 trials with the clear
first, 2 with the exchange first, 10 either``), and so did coverage,
mutants and the gate-level runs, which repeat it. The cause and the fix,
``grade/bench.patch``, are finding R19 of the design review.

3 Run 30: spare cells
=====================

Run 30 added the spare cells of 17 cells a group and the bench patch. Its
sign-off is kept for the bench, which then passed 17 of 17 items at
1.000 ns, with coverage too. Its layout checks are not valid: a report
target that depends on the final DEF rebuilt the layout under the running
sign-off after the spare list had grown to 20 cells a group (the stages
are redone when their inputs' content changes), at 4 threads, so the
sign-off read a DEF newer than its GDS and its LVS failed on cells at
other places (``282595 cells differ between the GDS and the
database``). On that rebuilt layout the clock report gave the halo
macros at -59.2 ps (plan -70 ps, worst sink -57.0 ps) and 2.29% of hold
cells, and ``scan_en`` had lost its port buffer to the setup repair after
the tree (``Final: 1 ports without a buffer scan_en``). The review of the
plan found the thin halo margin, the spare groups' locality and the other
faults of design review section 6 on these layouts. Run 31 carries the
fixes.
