.. ======================================================================
.. index.rst
.. Table of the flow's runs
.. ======================================================================

=========================
Orsay-HXE runs
=========================

1 Runs
======

Each run that decided something is listed below, with its record. Timing
is setup at SS in func mode, with ideal clocks before the clock tree.
Hold is the worst func hold slack at FF; overflow counts the gcells over
capacity at global route; DRC is the router's violation count. For
routed runs, WNS and hold are the sign-off command's where it ran (runs
6, 7, 9 to 14, 22 to 27, 29, 31 to 45), else the flow's final stage with extracted
wires. Runs 9 to 14, 22 to 24, 26, 27, 32, 33, 35, 36, 38, 39, 41, 42, 44 and 45 ended on SIGNOFF PASS
(runs 32, 35, 38 and 41 for each of their sign-offs); hold is then the
worst of both modes. Runs 14, 24, 27, 33, 36, 39, 42 and 45 are the release runs (``--release``)
on the builds of runs 13, 23, 26, 32, 35, 38, 41 and 44. Runs 15 to 22 keep the synthesized netlist and placement of
release 1.0 and change the clock plan and hold repair. Run 25 is ECO 1
(release 1.2) on the final layout of run 22; it routed only the touched
nets, so it has no overflow figure of its own, and its sign-off passed
all but the record check, which needs a run with ``--record``. Run 26
is ``make signoff`` from a clean checkout of release 1.2, which rebuilt
runs 22 and 25 unchanged, and run 27 its release run of the ECO. Runs 28
to 31 are the 1 GHz grade (release 1.3) at a period of 1.000 ns: run 28
times release 1.1's layout at that period, and runs 29 to 31 are the
grade's own layouts; run 30's sign-off read a GDS older than its DEF and
is kept for its bench result only. Run 32 is ``make signoff`` from a clean
checkout of release 1.3, which rebuilt runs 26 and 31 unchanged, and run
33 the grade's release run. Run 34 is ECO 2 (release 1.4) on the final
layout of run 31; it routed only its own connections with every other
wire held, so it has no overflow figure, and its sign-off passed all but
the record check. Run 35 is ``make signoff`` from a clean checkout of
release 1.4's build, which rebuilt runs 26, 31 and 34 unchanged, and run
36 the release run of ECO 2. Run 37 is the one-macro halo derivative
(release 1.5), built from the RTL in the grade's die and pins; its logs
report no global-route overflow, so it has no figure there, and its
sign-off passed all but two faults spoiled by a stale build and the
record check. Run 38 is ``make signoff`` from a clean checkout of release
1.5's build, which rebuilt runs 26, 31, 34 and 37 unchanged, and run 39
the derivative's release run. Run 40 is the low-power level of the
derivative (release 1.6), built from the RTL in the derivative's place;
its sign-off passed all but the record check. Run 41 is ``make signoff``
from a clean checkout of release 1.6's build, which rebuilt runs 26, 31,
34, 37 and 40 unchanged, and run 42 the low-power level's release run.
Run 43 is the low-power level with the clover fetch and credit mends and
the wider M7 band (release 1.7); its sign-off passed all but the record
check, whose setup figure had moved. Run 44 is ``make signoff`` from a
clean checkout of release 1.7's build, which builds the derivative of
run 37 unchanged as the reference and rebuilt run 43 unchanged, and run
45 its release run.

=== ============================== ======== ========= ======== ====== ========= ===== ============ =======================================
run record                         lanes    stage     WNS (ps) TNS    hold      ovfl  DRC          cell area (um2), cells
=== ============================== ======== ========= ======== ====== ========= ===== ============ =======================================
1   2026-12-21-first-synthesis     3        placement +90.5    0      not run   -     -            11,432, 67,680 placed
2a  2026-12-21-lanes               2        placement +58.9    0      not run   -     -            9,421.9, 52,868 placed
2b  2026-12-21-lanes               3        placement +46.7    0      not run   -     -            9,865.1, 55,652 placed
3   2026-12-21-early-sdc           3        early     -        -      -         -     -            sdc failed 4 items
4   2026-12-21-placement           2        placement +58.9    0      not run   -     -            9,421.9, 52,868 placed
5   2026-12-21-signoff-placed      2        sign-off  -        -      -         -     no route     12 checks pass, 17 fail
6   2026-12-21-route               2        GDS       +58.9    0      +4.5 func 1     7            10,360, 65,030 cells
7   2026-12-21-signoff-routed      2        sign-off  +75.5    0      +4.3      3     0            10,324, 64,302 cells
8   2026-12-21-grid                2        GDS       +68.6    0      +4.0      9     0            10,312, 64,177 cells
9   2026-12-21-signoff-clean       2        sign-off  +78.5    0      +2.6      9     0            10,312, 64,177 cells
10  2026-12-21-signoff-project     2        sign-off  +78.5    0      +2.6      9     0            10,312, 64,177 cells
11  2026-12-21-hold-margin         2        sign-off  +77.9    0      +8.6      12    0            10,508, 67,500 cells
12  2026-12-21-hold-account        2        sign-off  +51.6    0      +7.6      1     0            10,194, 61,979 cells
13  2026-12-21-release-1.0         2        sign-off  +51.6    0      +7.6      1     0            10,194, 61,979 cells
14  2026-12-21-release-1.0         2        release   +51.6    0      +7.6      1     0            10,194, 61,979 cells
15  2026-12-21-clock-plan-1.1      2        GDS       +40.0    0      +6.0      -     0            10,002, 58,611 cells
16  2026-12-21-clock-plan-1.1      2        tree      +46.1    0      +6.2      -     -            9,980, 58,237 cells
17  2026-12-21-clock-plan-1.1      2        GDS       +64.5    0      +6.1      -     0            9,860, 57,575 cells
18  2026-12-21-clock-plan-1.1      2        GDS       +64.7    0      +6.1      -     0            9,860, 57,553 cells
19  2026-12-21-clock-plan-1.1      2        GDS       +66.4    0      +6.1      -     0            not counted
20  2026-12-21-clock-plan-1.1      2        GDS       +66.1    0      +6.1      -     0            9,863, 57,594 cells
21  2026-12-21-clock-plan-1.1      2        GDS       +66.4    0      +6.1      -     0            9,840, 57,290 cells
22  2026-12-21-clock-plan-1.1      2        sign-off  +73.3    0      +4.6      1     0            9,860, 57,553 cells
23  2026-12-21-release-1.1         2        sign-off  +73.3    0      +4.6      1     0            9,860, 57,553 cells
24  2026-12-21-release-1.1         2        release   +73.3    0      +4.6      1     0            9,860, 57,553 cells
25  2026-12-22-eco1                2        sign-off  +73.3    0      +4.6      -     0            9,864, 57,583 cells
26  2026-12-22-release-1.2         2        sign-off  +73.3    0      +4.6      -     0            9,864, 57,583 cells
27  2026-12-22-release-1.2         2        release   +73.3    0      +4.6      -     0            9,864, 57,583 cells
28  2026-12-22-grade-first         2        analysis  -69.4    -4,091 -         -     -            release 1.1 at 1.000 ns
29  2026-12-22-grade-first         2        sign-off  +50.4    0      +2.3      1     0            9,877, 56,928 cells
30  2026-12-22-grade-first         2        sign-off  -        -      -         -     -            bench only (GDS stale)
31  2026-12-22-grade-1g            2        sign-off  +30.8    0      +3.7      1     0            10,083, 59,203 cells
32  2026-12-22-release-1.3         2        sign-off  +30.8    0      +3.7      1     0            10,083, 59,203 cells
33  2026-12-22-release-1.3         2        release   +30.8    0      +3.7      1     0            10,083, 59,203 cells
34  2026-12-22-eco2                2        sign-off  +30.8    0      +3.6      -     0            10,083, 59,203 cells
35  2026-12-22-release-1.4         2        sign-off  +30.8    0      +3.6      -     0            10,083, 59,203 cells
36  2026-12-22-release-1.4         2        release   +30.8    0      +3.6      -     0            10,083, 59,203 cells
37  2026-12-22-halo256             2        sign-off  +41.4    0      +2.8      -     0            10,105, 59,467 cells
38  2026-12-22-release-1.5         2        sign-off  +41.4    0      +2.8      -     0            10,105, 59,467 cells
39  2026-12-22-release-1.5         2        release   +41.4    0      +2.8      -     0            10,105, 59,467 cells
40  2026-12-23-lp                  2        sign-off  +15.8    0      +4.8      -     0            9,949, 57,616 cells
41  2026-12-23-release-1.6         2        sign-off  +15.8    0      +4.8      -     0            9,949, 57,616 cells
42  2026-12-23-release-1.6         2        release   +15.8    0      +4.8      -     0            9,949, 57,616 cells
43  2026-12-23-release-1.7         2        sign-off  +43.2    0      +2.3      -     0            9,961, 57,622 cells
44  2026-12-23-release-1.7         2        sign-off  +43.2    0      +2.3      -     0            9,961, 57,622 cells
45  2026-12-23-release-1.7         2        release   +43.2    0      +2.3      -     0            9,961, 57,622 cells
=== ============================== ======== ========= ======== ====== ========= ===== ============ =======================================

The picture layout_1g.png is generated by make grade-picture-routed from
the final DEF of the 1 GHz grade, run 31. The picture layout.png is
generated by make eco-picture from the final
DEF of the ECO, run 25, on the layout of run 22. The picture
placement.png is generated by make picture from the placed DEF of runs 11
to 13, on the frozen outline. The picture layout_1g_eco2.png is
generated by make eco2-picture from the final DEF of ECO 2, run 34. The
picture layout_1g_halo256.png is generated by make
halo256-picture-routed from the final DEF of the derivative, run 37.
The picture layout_1g_halo256_lp.png is generated by make
lp-picture-routed from the final DEF of the low-power level, run 43
(release 1.7).

2 RTL freeze
============

The RTL is frozen at commit ``9671300``, the last commit that changed
``rtl/`` (the DMA write ordering and the core reset outputs). The
outline is fixed from the cell area that synthesis gave for it, with
each register counted at its scan twin's size: 9,209.1 um2, with
13,246.8 um2 of macros at 53%, for a core of 225.504 x 187.920 um and a
die of 229.824 x 192.240 um (``CORE_FROZEN_CELL_AREA`` in
``flow/settings/floorplan.tcl``, commit ``12d598f``). Runs 7 to 14 use
this outline. A later RTL change needs a reason from a report, a review
or a failing test.

3 Other records
===============

Records of work on the testbench, which built no layout, are listed
below.

============================== ==========================================================
record                         content
============================== ==========================================================
2026-12-21-mutants             the merge latency checked in the edge run, and the proof
                               that the merge clock-gate mutant changes no port
============================== ==========================================================
