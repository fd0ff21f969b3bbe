.. ======================================================================
.. 2026-12-22-release-1.2.rst
.. Release 1.2 of orsay_hxe, runs 26 and 27
.. ======================================================================

=====================================
Release 1.2: runs 26 and 27
=====================================

1 Release
=========

Release 1.2 of ``orsay_hxe`` is commit ``64b7417``. It is release 1.1's
layout with ECO 1: a write with ``COMMAND[1]`` set clears ``EXCHANGES``,
and ``CAPABILITY[31:24]`` reads the revision, 1 (*Run 25: ECO 1 on
release 1.1's routed layout*). The RTL, constraints and flow of release
1.1 are unchanged, and the RTL and bench changes stand as patches in
``eco/``. The testbench and its vectors equal the locked copy. Nothing
is listed in ``signoff/pending``.

2 Clean run (run 26)
====================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran on a
clean clone of ``64b7417`` with an empty build folder, in 60 minutes. It
built release 1.1 from the RTL and signed it off, then built and signed
off the ECO. The final DEF of release 1.1 is the same as run 22's, byte
for byte, and the ECO's final DEF the same as run 25's. Every step
passed:

- on release 1.1's layout, every own check as in run 23, and the
  sign-off command: ``SIGNOFF PASS orsay_hxe: 28 passed``;
- on the ECO, the synthesis of the patched RTL and the layout ECO (29
  cells of the patch, one hold cell, 0 router violations), then the own
  checks on its database: the floorplan targets, the feed points, the
  clock report (every offset within 20 ps of plan), the hold account
  (2.05% of the cell area), the scan shift of all 19 chains of the ECO
  netlist with its chain list and the 12 four-state runs of the patched
  bench;
- the ECO's sign-off: ``SIGNOFF PASS orsay_hxe_eco1: 29 passed``, with
  frozen, equivalence with the synthesis of the patched RTL, the RTL
  check on the patched copy and the ECO's goals among them;
- the ECO's views, ``make check-views`` (``Views check: pass``) and its
  self-test (the spoiled views failed 16 items, every spoiled item among
  them), and the integration report.

The clone stood where the sign-off command found no locked limits to
compare, so both sign-offs of run 26 give the lock check as not
applicable. Run 27 compared them. ``--record`` wrote the ECO's 18
figures to ``runs/signoff.csv`` and left release 1.1's rows as they
were.

3 Release run (run 27)
======================

``signoff run signoff/orsay_hxe_eco1.toml --release -j 8`` then ran in
the same clone, on the build of run 26, with the locked limits in reach,
in 25 minutes. A release runs every check and bar, with
nothing open, and plants the faults marked for a release too. It ended
on ``SIGNOFF PASS orsay_hxe_eco1: 31 passed; not applicable: antenna,
rebuilt, levels``. The excerpt (``flow/signoff_excerpt.py``):

::

    verdict: PASS
    PASS   lock         2 of 2 items passed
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
    PASS   frozen       5 of 5 items passed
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
           pass  setup/func/SS: 0.073286 ns (at least 0), u_gather.read_word[368]$_DFF_P_/QN to u_gather
           pass  hold/func/FF: 0.004571 ns (at least 0), u_halo_rx.entry_flit[112]$_DFF_P_/QN to u_halo_
           pass  hold/shift/FF: 0.004571 ns (at least 0), u_halo_rx.entry_flit[112]$_DFF_P_/QN to u_halo
    PASS   clocks       13 of 13 items passed
    PASS   electrical   13 of 13 items passed
    PASS   sdc          24 of 24 items passed
    PASS   constrained  19 of 19 items passed
    PASS   exceptions   3 of 3 items passed
    N/A    rebuilt      0 of 0 items passed
    N/A    levels       0 of 0 items passed
    PASS   goals        7 of 7 items passed
           pass  die_area_um2: 44181 (at most 44200)
           pass  cells_moved: 0 (at most 0)
           pass  cells_added: 30 (at most 64)
           pass  nets_rerouted: 72 (at most 150)
    PASS   faults       3 of 3 items passed
    PASS   record       20 of 20 items passed
           pass  die_area_um2: 44181, recorded as 44181 (within 884)

The mutant draw caught 28 of 30, and the two survivors are release 1.1's
(``runs/2026-12-21-mutants.rst``). The record check found every main
figure within 2% of ``runs/signoff.csv``. All three faults of the own
checks on the ECO were caught, each printing its message:

=========================== ==================== ==================================
fault                       check                message
=========================== ==================== ==================================
stale_chain_list            scan shift           Scan shift: FAIL
misjoined_clover_clock      clock report         Clock report: FAIL
dma_stage_no_reset          four-state runs      Four-state: +test=workload FAIL
=========================== ==================== ==================================

4 Figures
=========

The main figures, the same in runs 25, 26 and 27, are listed beside
release 1.1's.

=================================== =============================== ===============================
figure                              release 1.2 (runs 26, 27)       release 1.1 (runs 23, 24)
=================================== =============================== ===============================
setup, func, SS                     +73.3 ps                        +73.3 ps
hold, func and shift, FF            +4.6 ps (register to register)  +4.6 ps
setup, shift, SS                    +1044.1 ps                      +1044.1 ps
insertion at SS, mean and latest    290.2 ps, 303.5 ps              290.2 ps, 303.5 ps
skew at SS                          27.0 ps                         27.0 ps
offsets at SS: clover, walker       -79.7 ps, -69.5 ps              -79.7 ps, -69.5 ps
offsets at SS: even, odd, halo      -95.7 ps, -73.7 ps, -62.0 ps    -95.7 ps, -73.6 ps, -62.0 ps
hold cells                          2,818, 202.1 um2, 2.05%         2,816, 201.9 um2, 2.05%
cells, cell area                    57,583, 9,863.5 um2             57,553, 9,859.9 um2
ECO: cells added, moved, nets       30, 0, 72 (goals 64, 0, 150)    -
rerouted
static drop                         2.11% VDD, 2.19% VSS            2.11% VDD, 2.19% VSS
power on the workload, TT           76.12 mW                        76.11 mW
wire length                         523,684 um                      523,415 um
=================================== =============================== ===============================
