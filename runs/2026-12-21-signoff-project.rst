.. ======================================================================
.. 2026-12-21-signoff-project.rst
.. Whole sign-off in the project, lock and record compared
.. ======================================================================

==============================================================
Run 10: whole sign-off in the project, lock and record checked
==============================================================

1 What was run
==============

``signoff run signoff/orsay_hxe.toml -j 8`` in the project on commit
``b361b6a``, on the layout of run 8 (the same final DEF as run 9's clean
build), so that the lock check compares the locked limits and the record
check compares the figures with ``runs/signoff.csv`` from run 9. The run
took 28 minutes. Beside it, ``signoff run signoff/orsay_hxe.toml --only
drc --seed 11`` drew another 92 of the 460 DRC windows on the same
layout (20 minutes at 4 threads).

2 Result
========

``SIGNOFF PASS orsay_hxe: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. Every figure equalled run 9's. The excerpt was
printed by ``flow/signoff_excerpt.py`` from the run's ``report.json``:

::

    verdict: PASS
    PASS   lock         2 of 2 items passed
    PASS   design       14 of 14 items passed
    PASS   bench        17 of 17 items passed
           pass  run/test=workload: BENCH PASS
           pass  run/test=stall,seed=1: BENCH PASS
           pass  run/test=stall,seed=2: BENCH PASS
           pass  run/test=core_reset: BENCH PASS
           pass  run/test=ahb_reset: BENCH PASS
           pass  run/test=arbitration: BENCH PASS
           ... and 6 more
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
           pass  drop/VDD: 2.1187 % (at most 3), 14.8 mV at clkbuf_leaf_1__016998_ (115.776, 54.27)
           pass  drop/VSS: 2.1861 % (at most 3), 15.3 mV at u_halo1.u_macro (35.36, 168.864)
    PASS   drc          3 of 3 items passed
    PASS   lvs          7 of 7 items passed
    PASS   corners      11 of 11 items passed
    PASS   parasitics   3 of 3 items passed
    PASS   slack        36 of 36 items passed
           pass  setup/func/SS: 0.078543 ns (at least 0), u_clover.g_lane[0].u_lane.k3_low[0]$_DFF_P_/QN to u_clov
           pass  hold/func/FF: 0.002619 ns (at least 0), u_dma.even_wdata[155]$_DFF_P_/QN to u_even0.u_macro/wd_in
    PASS   clocks       13 of 13 items passed
    PASS   electrical   13 of 13 items passed
    PASS   sdc          24 of 24 items passed
    PASS   constrained  19 of 19 items passed
    PASS   exceptions   3 of 3 items passed
    N/A    rebuilt      0 of 0 items passed
    N/A    levels       0 of 0 items passed
    PASS   goals        3 of 3 items passed
    N/A    faults       0 of 0 items passed
    PASS   record       20 of 20 items passed

The second DRC draw (seed 11) passed as well: no judged violation on its
92 windows; 53,115 markers lay in the 14 rules that stock blocks break
too, which the command does not judge.
