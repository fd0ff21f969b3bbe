.. ======================================================================
.. 2026-12-21-clock-plan-1.1.rst
.. Hold cells recovered at their causes, runs 15 to 22
.. ======================================================================

===================================================================
Runs 15 to 22: hold cells recovered at their causes (release 1.1)
===================================================================

1 Why
=====

Release 1.0 (run 12) took 7,309 hold cells, 510.8 um2 and 5.01% of the
cell area, ten times the estimate of *Orsay-HXE specification*, section
14.4. The hold report charged them to SRAM inputs (1,865 cells), input
ports (1,785), register-to-register copies across clock gates (3,034) and
scan links (565). Every run below starts from release 1.0's synthesized
netlist and placement, which the changes leave as they were: the
final flow rebuilt ``1_synth.v`` and ``3_place.def`` byte for byte. The
RTL stays frozen at ``9671300``.

2 Flow's error against the sign-off
===================================

The hold aim was 10 ps everywhere. To set it from the flow's own error,
run 12's final database was timed in the flow at FF, once on placement
estimates and once on extracted wires, and each endpoint's hold slack was
set against the sign-off's on the same endpoint (every endpoint with less
than 40 ps at sign-off, about 26,000 a mode). The difference is the
flow's slack minus the sign-off's.

=============================== ========= ======== ======== ========
flow timing, endpoints          median    99th     largest  smallest
=============================== ========= ======== ======== ========
estimate, registers (func)      +0.6 ps   +14.1    +40.0    -9.9
extracted, registers (func)     +0.6 ps   +2.5     +5.5     -5.2
extracted, input ports (shift)  +4.2 ps   +6.8     +8.2     +2.2
extracted, ports, constraints   +0.9 ps   +3.5     +4.9     -1.1
read again (shift)
extracted, SRAM inputs          +2.0 ps   +4.5     +6.3     -3.3
=============================== ========= ======== ======== ========

The placement estimate strays by up to 40 ps, so the repair on extracted
wires decides. In shift mode the input-port paths read up to 8.2 ps
optimistic, because the port budgets' reference register is picked when
the constraints are read, and the flow read them before any wire was
extracted. Read again after extraction (``read_constraints_on_extraction``
in ``flow/load_corners.tcl``), the pick rests on the sign-off's arrivals
and the largest error on any register or port endpoint is 5.5 ps. The
aim is therefore 6 ps at registers and ports, and stays 10 ps at the
SRAM inputs, whose views are typical only. Clock-gate enables had at
least +86.9 ps at sign-off and output ports read 2 ps or more
pessimistic in the flow, so neither bounds the aim.

3 Runs
======

The runs are listed below. Cells and area are those of the hold report
on each final database, and the tree stage's count comes from its log.

=== =========================================== ====== ====== ====== ===== ===================================
run change                                      tree   final  final  final result
                                                cells  cells  um2    share
=== =========================================== ====== ====== ====== ===== ===================================
12  release 1.0                                 4,479  7,309  510.8  5.01%
15  aims 6 and 10 ps, only missed ends padded   3,409  3,792  307.2  3.07%
16  run 15 with the tree's skew bound at 20 ps  3,409  -      -      -     the same tree, so not routed
17  even, odd, halo planned at -95, -75, -105   1,849  2,872  204.7  2.08% clock report FAIL: halo sink at
                                                                           -61.3 ps, 43.7 ps off plan
18  halo planned at -70                         1,849  2,823  202.4  2.05% clock report pass
19  run 18 with a hold repair on global routes  1,849  -      -      -     no gain: 961 cells added after
                                                                           routing against 926
20  run 18, tree-stage aim 0 ps                 1,437  2,861  205.3  2.08% no gain
21  run 18, tree-stage aim -10 ps               753    2,743  195.6  1.99% 0.06 points, within the spread of
                                                                           a run; not taken
22  run 18, constraints read again on           1,849  2,816  201.9  2.05% taken: make signoff --record
    extraction
=== =========================================== ====== ====== ====== ===== ===================================

Run 15 took its gain from the padding that the repairs had put on ends
that already met the aim. In run 12 the repair on extracted wires found
339 ends under the aim and added 2,710 cells, nearly all one HB1 on an
end that met it narrowly. With only missed ends padded it added 369.

Run 17 planned the halo macros at -105 ps, the shift that their worst
input needed, but the two macros in the north-west corner, farthest from
the clock root at the south edge, reached no earlier than -61 ps through
the join's repeater chain. The plan was set at -70 ps, which all four
reach within 20 ps, and the halo inputs keep a few cells (run 18).

4 Before and after
==================

Hold cells by class at the tree stage (placement estimates) and on the
final database are listed below, for release 1.0 (run 12), the new aims
alone (run 15) and the new aims with the new offsets (run 22).

===================================== ======= ======= ======= ======= ======= =======
class                                 tree 12 tree 15 tree 22 final   final   final
                                                              12      15      22
===================================== ======= ======= ======= ======= ======= =======
SRAM inputs, even                     671     716     0       744     771     0
SRAM inputs, odd                      633     663     0       634     676     0
SRAM inputs, halo                     395     390     0       487     407     32
walker, even address and outputs      31      21      17      43      31      19
input ports, DMA                      829     798     799     1,063   798     799
input ports, network interface        245     241     401     275     243     407
input ports, hop engine               201     155     162     308     161     203
input ports, AHB-Lite and scan        15      10      9       139     13      10
output ports                          0       0       0       17      0       0
register to register, func            189     89      32      1,295   96      451
register to register, clover engine   972     179     290     1,739   411     719
scan links                            298     147     139     565     185     176
total cells                           4,479   3,409   1,849   7,309   3,792   2,816
total area (um2)                      343.8   284.4   142.3   510.8   307.2   201.9
===================================== ======= ======= ======= ======= ======= =======

The SRAM inputs are gone but for 32 cells at the two far halo macros.
The input ports now hold 57% of the hold area. Their registers stand at
the mean arrival (in run 22 the DMA's head and skid registers 1 ps
after it at SS and 3 ps before it at FF), so the rest is the port
budget itself: the minimum input delay of 0 counts from the reference
register's early arrival, which shares no clock path with the capture,
so the 5% derate on both whole branches (about 20 ps at FF), the 8 ps
uncertainty, the flop's hold of about 6 ps and the 6 ps aim stand
against a port buffer and wire of about 18 ps. A DMA skid input takes
two cells. The network interface's ingress register moved from 7 ps
before the mean at FF to the mean, because the halo joins load the tree
net above it, and took 160 more cells.

The copies across clock gates went from 3,034 cells to 1,170, one HB1
cell a pin. The tree's skew bound of 20 ps (run 16) built the same tree
as 40 ps, so the gated branches already sit within the tree's own skew
(27 ps at SS, 21 ps at FF), and a copy with only an inverter between
two registers on different gates falls short by a few ps of the derate's
spread. Of the 967 cells added after the tree, about 850 are on such
copies, where the placement estimate read the hold better than
extraction.

The scan links across leaf nets stay at 886 after the reorder, since the
flops' tree is unchanged, and take 176 cells.

5 Timing and clocks
===================

The clock report of run 22 (extracted wires) is below.

.. code-block:: text

   corner       mean   earliest     latest       skew  verdict
   slow        290.2      276.5      303.5       27.0  pass
   fast        195.4      185.1      206.4       21.3  -
   group          plan       SS SS worst       FF branches   credit FF credit  verdict
   clover_sram     -80    -79.7    -83.9    -54.6    190.6     70.2     48.3  pass
   walker          -60    -69.5    -69.8    -47.4    280.6     55.4     38.0  pass
   even_sram       -95    -95.7   -101.5    -66.6    356.0     77.9     54.1  pass
   odd_sram        -75    -73.6    -71.4    -52.5    386.1     54.3     39.2  pass
   halo_sram       -70    -62.0    -61.0    -37.4    289.1     47.6     27.4  pass

The mean insertion rose from 278.6 to 290.2 ps at SS, because the joins
now hang on the tree's upper nets (the even joins on the root net), and
the walker moved with the mean to -69.5 ps, within 20 ps of its plan.
The flow's final stage read +64.7 ps of setup at SS and +6.1 ps of hold
at FF. The sign-off (section 6) gives +73.3 ps of setup at SS, from
``u_gather.read_word[368]`` into the renormaliser's width stage
(``u_gather.u_renorm.u_width.clear[0]``), and +4.6 ps of hold at FF in
both modes, on the copy ``u_halo_rx.entry_flit[112]`` into
``u_halo_rx.write_flit[112]`` (run 12: +51.6 and +7.6 ps). That hold end
reads 1.5 ps better in the flow than at sign-off, within the 6 ps aim's
allowance of section 2. The worst hold at an SRAM pin is +8.8 ps at FF,
at ``u_halo0.u_macro/wd_in[16]``, an estimate on the typical-only view.

6 Sign-off of run 22
====================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` rebuilt the
layout from the RTL in the project's checkout, with the lock copied in,
and took 28 minutes. It replaced a first build of the same commit whose
sign-off had been cut off, and gave the same hold account, clock report
and flow figures as that build, which sections 3 to 5 list. Every own
check passed (floorplan check on the placed and final database and its
self-test, feed points, clock report, hold account, scan shift of the 19
chains through the final netlist), and so did the sign-off command, the
views, their check and its self-test (16 items failed on the spoiled
views, every spoiled item among them) and the integration report.
``--record`` wrote ``runs/signoff.csv``. The sign-off's excerpt
(``flow/signoff_excerpt.py``):

::

    verdict: PASS
    PASS   lock         3 of 3 items passed
    PASS   design       14 of 14 items passed
    PASS   bench        17 of 17 items passed
    PASS   coverage     3 of 3 items passed
    PASS   mutants      2 of 2 items passed
           pass  all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside);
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
           pass  drop/VDD: 2.1077 % (at most 3), 14.8 mV at clkbuf_leaf_1__016998_ (115.83, 53.19)
           pass  drop/VSS: 2.1856 % (at most 3), 15.3 mV at u_halo1.u_macro (35.36, 168.864)
    PASS   drc          3 of 3 items passed
    PASS   lvs          7 of 7 items passed
    PASS   corners      11 of 11 items passed
    PASS   parasitics   3 of 3 items passed
    PASS   slack        36 of 36 items passed
           pass  setup/func/SS: 0.073263 ns (at least 0), u_gather.read_word[368]$_DFF_P_/QN to u_gather
           pass  hold/func/SS: 0.016744 ns (at least 0), u_clover.g_lane[0].u_lane.matrix_sum[5]$_DFF_P_
           pass  setup/func/TT: 0.25645 ns (at least 0), ni_tx_ready to u_gather.send_ready$_DFF_P_/D
           pass  hold/func/TT: 0.011243 ns (at least 0), u_clover.g_lane[0].u_lane.matrix_sum[5]$_DFF_P_
           pass  setup/func/FF: 0.31029 ns (at least 0), ni_tx_ready to u_gather.send_ready$_DFF_P_/D
           pass  hold/func/FF: 0.004571 ns (at least 0), u_halo_rx.entry_flit[112]$_DFF_P_/QN to u_halo_
           ... and 3 more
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

The figures of both releases are listed below. Power is the workload's
at TT: the sign-off command's total, and the integration report's split
by class from the same activity (run 12's split from *Orsay-HXE
integration notes*, section 8, as released).

=================================== ====================== ======================
figure                              release 1.0 (run 12)   release 1.1 (run 22)
=================================== ====================== ======================
setup, func, SS                     +51.6 ps               +73.3 ps
hold, func and shift, FF            +7.6 ps (SRAM pin)     +4.6 ps (register)
setup, shift, SS                    +1041.3 ps             +1044.1 ps
insertion at SS, mean and latest    278.6 ps, 293.7 ps     290.2 ps, 303.5 ps
skew at SS                          33.5 ps                27.0 ps
hold cells                          7,309, 510.8 um2,      2,816, 201.9 um2,
                                    5.01%                  2.05%
cells, cell area                    61,979, 10,194.4 um2   57,553, 9,859.9 um2
SLVT share                          4.6%                   5.6%
static drop, VDD and VSS            2.13%, 2.19%           2.11%, 2.19%
wire length                         537,729 um             523,415 um
power, sign-off, TT                 76.16 mW               76.11 mW
sequential cells, TT                5.74 mW                5.74 mW
combinational cells, TT             3.00 mW                2.97 mW
clock tree, TT                      2.55 mW                2.56 mW
logic, TT                           11.29 mW               11.27 mW
SRAMs, Liberty and stated, TT       65.08 mW               65.05 mW
=================================== ====================== ======================

The logic's power barely moves: with 4,493 hold cells fewer, the
combinational cells take 0.03 mW less, and the clock tree stays within
0.01 mW. The SLVT share rose from 4.6% to 5.6%, because there are fewer
cells in all (the hold cells are LVT) and 376 more SLVT cells, which the
repairs after the tree chose; which paths those sit on was not read. It
stays far under the 25% limit.

7 Not done
==========

- The input ports were not planned as an early group. Moving the port
  registers earlier moves the same shortfall onto the copies behind
  them (the DMA's head register into stage 1, the ingress register into
  the halo write register), which would in turn need the whole DMA path
  and the halo write register to move, and the macros further still.
- The joins load the tree's upper nets. A join through one buffer at
  the tap would spare the tree's own sinks, and was not tried.
- The tree-stage aim of -10 ps (run 21) read 0.06 points better, within
  the spread of one run, and was not taken.
