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
The sign-off's slack check on run 22's layout (``--only
slack,electrical,corners``) passed, with +73.3 ps of setup at SS and
+4.6 ps of hold at FF in both modes, at ``u_halo_rx.write_flit[112]``
(run 12: +51.6 and +7.6 ps). The worst setup path now ends at the
renormaliser's width stage (``u_gather.u_renorm.u_width.clear[0]``).

6 Not done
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
