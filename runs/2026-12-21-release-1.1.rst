.. ======================================================================
.. 2026-12-21-release-1.1.rst
.. Release 1.1 of orsay_hxe, runs 23 and 24
.. ======================================================================

=====================================
Release 1.1: runs 23 and 24
=====================================

1 Release
=========

Release 1.1 of ``orsay_hxe`` is commit ``87af68b``. It keeps the RTL
frozen at ``9671300`` and release 1.0's synthesized netlist and
placement, and changes the clock plan and the hold repair: the even, odd
and halo SRAM macros clocked early (-95, -75 and -70 ps at SS), hold
aims of 10 ps at the SRAM inputs and 6 ps elsewhere, padding only the
ends that miss them, and the constraints read again on extracted wires
(*Runs 15 to 22: hold cells recovered at their causes (release 1.1)*).
The testbench and its vectors are those of release 1.0, equal to the
locked copy. Nothing is listed in ``signoff/pending``.

2 Clean run (run 23)
====================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran on a
clean clone of ``87af68b`` beside the project, with an empty build
folder, so that the sign-off command compared the locked limits, in 27
minutes. The final DEF is the same as run 22's, byte for byte, and the
GDS differs only in the dates of its library and structure records.
``--record`` wrote a ``runs/signoff.csv`` equal to the committed one.
Every step passed:

- the floorplan check on the placed and the final database, and its
  self-test on a spoiled database,
- the feed points of the drop analysis, the clock report (every offset
  within 20 ps of plan) and the hold account (2.05% of the cell area,
  against the aim of 2.5%),
- the scan shift of all 19 chains through the final netlist,
- the whole sign-off command, ``SIGNOFF PASS`` with the lock compared
  (29 checks passed; frozen, antenna, rebuilt, levels and record not
  applicable),
- ``make views``, ``make check-views`` (``Views check: pass``) and its
  self-test (the spoiled views failed 16 items, every spoiled item among
  them), and ``make integration-report``.

3 Release run (run 24)
======================

``signoff run signoff/orsay_hxe.toml --release -j 8`` then ran in the
same clone, on the build of run 23, in 20 minutes. A release runs every
check and bar, with nothing open, and plants the faults marked for a
release too. It ended on ``SIGNOFF PASS orsay_hxe: 30 passed; not
applicable: frozen, antenna, rebuilt, levels``. The excerpt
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
           pass  hold/func/FF: 0.004571 ns (at least 0), u_halo_rx.entry_flit[112]$_DFF_P_/QN to u_halo_
           pass  hold/shift/FF: 0.004571 ns (at least 0), u_halo_rx.entry_flit[112]$_DFF_P_/QN to u_halo
    PASS   clocks       13 of 13 items passed
    PASS   electrical   13 of 13 items passed
    PASS   sdc          24 of 24 items passed
    PASS   constrained  19 of 19 items passed
    PASS   exceptions   3 of 3 items passed
    N/A    rebuilt      0 of 0 items passed
    N/A    levels       0 of 0 items passed
    PASS   goals        4 of 4 items passed
           pass  die_area_um2: 44181 (at most 44200)
    PASS   faults       5 of 5 items passed
    PASS   record       20 of 20 items passed
           pass  die_area_um2: 44181, recorded as 44181 (within 884)

All five faults of the own checks were caught, each printing its
message:

=========================== ==================== ==================================
fault                       check                message
=========================== ==================== ==================================
spoiled_floorplan           floorplan check      Floorplan check: fail
moved_feed_point            feed points          differs from the final layout
cut_scan_link               scan shift           Scan shift: FAIL
misjoined_clover_clock      clock report         Clock report: FAIL
dma_stage_no_reset          four-state runs      Four-state: +test=workload FAIL
=========================== ==================== ==================================

The record check found every main figure within 2% of
``runs/signoff.csv``. The full mutant draw caught 28 of 30 (93.3%).
The four checks not applicable have nothing to judge here: no ECO
freezes the layout, the kit has no antenna rules, no committed view is
listed for rebuilding, and the block holds no hardened partition.

The main figures, the same in runs 22, 23 and 24:

=================================== =============================== ===============================
figure                              release 1.1 (runs 23, 24)       release 1.0 (runs 13, 14)
=================================== =============================== ===============================
setup, func, SS                     +73.3 ps                        +51.6 ps
hold, func and shift, FF            +4.6 ps (register to register)  +7.6 ps (an SRAM pin, estimate)
setup, shift, SS                    +1044.1 ps                      +1041.3 ps
insertion at SS, mean and latest    290.2 ps, 303.5 ps              278.6 ps, 293.7 ps
skew at SS                          27.0 ps                         33.5 ps
offsets at SS: clover, walker       -79.7 ps, -69.5 ps              -78.7 ps, -54.9 ps
offsets at SS: even, odd, halo      -95.7 ps, -73.6 ps, -62.0 ps    nominal
hold cells                          2,816, 201.9 um2, 2.05%         7,309, 510.8 um2, 5.01%
cells, cell area                    57,553, 9,859.9 um2             61,979, 10,194.4 um2
die                                 229.824 x 192.240 um,           the same
                                    44,181.4 um2
static drop                         2.11% VDD, 2.19% VSS            2.13% VDD, 2.19% VSS
power on the workload, TT           76.11 mW                        76.16 mW
wire length                         523,415 um                      537,729 um
=================================== =============================== ===============================

4 What was run and what was not
===============================

- DRC ran the flow's KLayout deck on 92 of the die's 460 windows of
  10 um in each draw. On this layout the runs' own draw
  and the draws of seeds 11, 23 and 37 (``signoff run ... --only drc
  --seed N``, each with its own output folder, in the clone of run 23)
  passed. Which windows the draws covered was not
  read, so the whole die is not known to be clean.
- The kit has no LVS deck. LVS held each cell's layout to its library's
  and traced the GDS's metal and vias to every pin; no device was
  extracted, and the SRAMs are black boxes taken as their LEF pins.
- The SRAMs have typical-only timing views, used with a 10% derate, and
  their power is the stated figure. Every figure on a path through an
  SRAM, the worst hold among the SRAM pins (+8.8 ps at FF), and the
  power and drop are estimates. The drop was analysed at TT only.
- The equivalence of the final netlist with the RTL leaves 314 of
  48,200 compare points in the clover lanes to 20,000 random cycles.
- Two mutants count as survivors. One (``slot >= 160``, bit 4 stuck at
  0) is equivalent; the other (an inverted clock into the merge's spin-0
  clock gate) is equivalent at the ports by the proof in
  ``runs/2026-12-21-mutants.rst``, which the sign-off command did not
  repeat.
- The hand-off views are checked by the project's own ``make
  check-views``, not by the sign-off command. Their Liberty arcs were
  compared with the block's timing at one input slew and one load.
