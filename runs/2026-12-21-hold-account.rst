.. ======================================================================
.. 2026-12-21-hold-account.rst
.. Hold cells by cause, scan chains reordered by leaf net
.. ======================================================================

==============================================================
Run 12: hold cells by cause, scan chains reordered by leaf net
==============================================================

1 Why
=====

Run 11 passed sign-off with 12,906 hold cells (856.5 um2, 8.15% of the
cell area, 19% of the cell count), against about 2% that the plan
estimated (*Orsay-HXE specification*, section 14.4). ``make
hold-report`` (``flow/report_hold.tcl``) now charges every hold cell to
the pins it delays: each chain of hold cells starts on one net and ends
at one or more pins, and the class of a chain comes from those pins and
the startpoints of their fan-in. The worst pin of each class is then
timed at FF.

2 Account of run 11
===================

On run 11's final database the scan links in shift mode took half of the
hold area:

==================================== ======= ========= ====== ==========
class                                cells   area um2  pins   cells/pin
==================================== ======= ========= ====== ==========
scan links (shift)                   6,382   391.1     5,680  1.12
register to register, func           1,587   94.3      1,748  0.91
register to register, clover engine  1,380   80.5      1,152  1.20
input ports, DMA                     1,006   79.4      558    1.80
SRAM inputs, even                    748     63.0      512    1.46
SRAM inputs, odd                     646     53.5      511    1.26
SRAM inputs, halo                    446     37.9      209    2.13
input ports, hop engine              292     23.1      258    1.13
input ports, network interface       277     24.5      213    1.30
input ports, AHB-Lite and scan       99      5.9       95     1.04
walker (12 address pins, outputs)    42      3.1       49     0.86
output ports                         1       0.1       1      1.00
==================================== ======= ========= ====== ==========

A typical scan link at FF in shift mode launches from
``u_clover.active_matrix[935]``, behind the clover engine's active-row
clock gate, and captures at ``u_clover.captured_row2[32]``, behind a row
gate, on another leaf net:

.. code-block:: text

   192.0  u_clover.active_matrix[935]$_DFF_P_/CLK   launch, early
    36.0  QN                                        clock to output
    21.9  hold5685/Y (HB2xp67)                      the repair's cell
   228.7  u_clover.captured_row2[32]$_DFF_P_/CLK    capture, late
     8.0  clock uncertainty, -13.3 CRPR, 6.9 library hold
    20.0  slack (MET)

The two clock pins are 36.7 ps apart at FF with the 5% derate, as much as
the flop's clock to output, so without the cell the link misses its
10 ps aim. The chains had been stitched by placement, before the tree,
along horizontal stripes; neighbours on the die often hang on different
leaf nets and clock gates. Of the 6,382 scan-link cells, none served a
link whose two flops share a leaf net.

3 Fix
=====

``flow/4_scan_restitch.tcl``, sourced by the clock tree stage once the
tree and the joins of the schedule stand, traces each chain from its
``scan_in`` bit, keeps its flops, its first and its last flop, and orders
the flops between by leaf clock net, with the leaf groups along the
chain. Each SI pin is joined straight to the QN net of the flop before
it. The chain list, the chain lengths and the ports are unchanged, so the
scan shift test and the floorplan check read the same chains. The
walker's segment stays whole, because its 18 flops share one driver.

4 Result
========

Judged at the clock tree stage, then carried to the GDS:

========================= ============== ============= ============= =============
figure                    run 11, tree   run 12, tree  run 11, final run 12, final
========================= ============== ============= ============= =============
links across leaf nets    9,438          886           -             -
hold cells                9,273          4,479         12,906        7,309
hold area                 642.5 um2      343.8 um2     856.5 um2     510.8 um2
share of cell area        6.2%           3.4%          8.15%         5.01%
cells                     63,959         59,262        67,500        61,979
cell area                 10,301 um2     10,036 um2    10,508 um2    10,194 um2
setup WNS at SS (flow)    +68.0 ps       +46.1 ps      +69.1 ps      +41.0 ps
hold WNS at FF (flow)     +10.0 ps       +10.0 ps      +10.1 ps      +10.1 ps
========================= ============== ============= ============= =============

The scan-link cells fell from 6,382 to 565 (34.2 um2). The other classes
moved by up to 360 cells each, because a chain of hold cells that served
both a D pin and an SI pin is now charged to the D pin's class.

Setup at the tree stage fell from +68.0 to +46.1 ps. The worst path is
the same in both runs, from ``u_gather.read_word`` (clocked at 324 ps at
SS, late behind the gather's read gate) to
``u_gather.u_renorm.u_width.clear[1]`` (261 ps). The clock arrivals are
equal; the data path differs because the setup repair after the tree
restructured it differently once the SI loads had moved. The first stage
(the flop's QN) is only 3.5 ps slower. Setup stays positive at every
stage.

The account of run 12 by class, with the plan's estimate of section 14.4
of the specification beside it:

==================================== ======= ========= ====== ========== ========================
class                                cells   area um2  pins   cells/pin  estimate
==================================== ======= ========= ====== ========== ========================
SRAM inputs, even                    744     62.2      514    1.45       242 cells, one a pin
SRAM inputs, odd                     634     52.6      500    1.27       258 cells
SRAM inputs, halo                    487     40.4      208    2.34       200 cells
SRAM inputs, clover                  0       0         0      -          0 (offset)
walker, even SRAM address            21      1.5       12     1.75       12 to 24 cells
walker, outputs                      22      1.6       34     0.65       a few cells
input ports, DMA                     1,063   82.7      553    1.92       none planned
input ports, hop engine              308     24.0      258    1.19       none planned
input ports, network interface       275     24.4      213    1.29       none planned
input ports, AHB-Lite                129     7.5       74     1.74       none planned
input ports, scan                    10      0.7       6      1.67       none planned
output ports                         17      0.9       17     1.00       none planned
register to register, func           1,295   76.4      1,245  1.04       none planned
register to register, clover engine  1,739   101.5     1,311  1.33       none planned
scan links (shift)                   565     34.2      517    1.09       none planned
total                                7,309   510.8     5,462  1.34       about 712 cells, 61 um2
==================================== ======= ========= ====== ========== ========================

5 What sets the other classes
=============================

The worst pin of each class was timed at FF on run 12's final database
(``build/orsay_hxe/hold_report.txt``). The causes below are not under
the flow's control, so the layout was left as it is.

- Input ports: the budget's minimum input delay is 0 from the reference
  register's arrival, and the port registers along the die's edges hang
  at the ends of the tree. At ``u_dma.head_data[9]`` the reference
  arrives at 168.5 ps and the capture clock at 203.1 ps, 34.6 ps later,
  so about 50 ps must be added before the 5.9 ps library hold, the 8 ps
  uncertainty and the 10 ps aim are met.
- SRAM inputs: the macro's hold is 55 ps (50 ps and the 10% check
  derate). At ``u_even0``'s write data the staging flop launches at
  171.8 ps and the macro captures at 203.0 ps (9.5 ps of it given back
  by CRPR), the 5% derate spreading two arrivals that are both within
  3 ps of the mean. With 8 ps of uncertainty and the 10 ps aim, about
  65 ps must be found against a clock to output of about 36 ps, so two
  or three delay cells a pin. The plan's estimate used ideal clocks,
  without that spread.
- Register to register: copies between registers behind different clock
  gates with nothing in between, such as the clover engine's captured
  rows into ``u_clover.active_vector`` (launch 170.2 ps, capture
  198.4 ps at FF, 9.5 ps of CRPR).

Most of the cells are HB1xp67 (4,548 of 7,309), the smallest delay cell,
where a pin needs little more than one cell's delay.

6 Sign-off
==========

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 6"`` ran on a
clean clone of commit ``313acd2`` (the reorder and the faults of the own
checks) in 40 minutes and ended on ``SIGNOFF PASS``. The clone stood
outside the project's parent folder, so the lock check had nothing to
compare (N/A); ``--record`` wrote ``runs/signoff.csv``. Every own check
passed: the floorplan check on the placed and the final database and its
self-test, the feed points, the clock report, the hold account and the
scan shift through the final netlist (19 of 19 chains). The sign-off's
excerpt (``flow/signoff_excerpt.py``):

::

    verdict: PASS
    N/A    lock         0 of 0 items passed
    PASS   design       14 of 14 items passed
    PASS   bench        17 of 17 items passed
    PASS   coverage     3 of 3 items passed
    PASS   mutants      2 of 2 items passed
    PASS   gatesim      24 of 24 items passed
    PASS   size         2 of 2 items passed
    PASS   equiv        6 of 6 items passed
    PASS   rtl          7 of 7 items passed
    PASS   structure    7 of 7 items passed
    PASS   crossings    6 of 6 items passed
    N/A    frozen       0 of 0 items passed
    PASS   placement    4 of 4 items passed
    PASS   macros       15 of 15 items passed
    PASS   grid         7 of 7 items passed
    PASS   routing      6 of 6 items passed
    N/A    antenna      0 of 0 items passed
    PASS   power        5 of 5 items passed
    PASS   ir           2 of 2 items passed
           pass  drop/VDD: 2.1329 % (at most 3), 14.9 mV at clkbuf_leaf_1__016998_ (115.776, 54.27)
           pass  drop/VSS: 2.1856 % (at most 3), 15.3 mV at u_halo1.u_macro (35.36, 168.864)
    PASS   drc          3 of 3 items passed
    PASS   lvs          7 of 7 items passed
    PASS   corners      11 of 11 items passed
    PASS   parasitics   3 of 3 items passed
    PASS   slack        36 of 36 items passed
           pass  setup/func/SS: 0.051622 ns (at least 0), u_gather.read_word[368]$_DFF_P_/QN to u_gather
           pass  hold/func/FF: 0.007566 ns (at least 0), u_dma.even_wdata[211]$_DFF_P_/QN to u_even0.u_m
           pass  hold/shift/FF: 0.007566 ns (at least 0), u_dma.even_wdata[211]$_DFF_P_/QN to u_even0.u_
    PASS   clocks       13 of 13 items passed
    PASS   electrical   13 of 13 items passed
    PASS   sdc          24 of 24 items passed
    PASS   constrained  19 of 19 items passed
    PASS   exceptions   3 of 3 items passed
    N/A    rebuilt      0 of 0 items passed
    N/A    levels       0 of 0 items passed
    PASS   goals        4 of 4 items passed
           pass  die_area_um2: 44181 (at most 44200)
    PASS   faults       3 of 3 items passed
    N/A    record       0 of 0 items passed

The faults of the three own checks that run at every sign-off were
caught. Against run 11, setup at SS fell from +77.9 to +51.6 ps, hold at
FF from +8.6 to +7.6 ps (both modes, at ``u_even0``'s write data, an
estimate on the SRAM's typical view), power from 76.2 to 76.16 mW, and
the drop went from 2.12% to 2.13% on VDD and stayed at 2.19% on VSS. The RTL check of the final netlist
left 321 of 48,200 compare points in the clover lanes to 20,000 random
cycles (325 in run 11), so it is not a full proof. The clock report gave 278.6 ps mean
and 293.7 ps latest insertion and 33.5 ps of skew at SS, offsets of
-78.7 ps (clover) and -54.9 ps (walker), and hold cells of 5.01% of the
cell area.

7 Not checked
=============

The hold figures at the SRAM pins rest on the macros' typical-only
views under a 10% derate, so they are estimates. The account charges a
chain of hold cells that ends at pins of several classes to the class of
its first pin.
