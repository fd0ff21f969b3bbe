.. ======================================================================
.. 2026-12-22-release-1.5.rst
.. Release 1.5 of orsay_hxe (the one-macro halo derivative), runs 38 and 39
.. ======================================================================

=====================================
Release 1.5: runs 38 and 39
=====================================

1 Release
=========

Release 1.5 of ``orsay_hxe`` is the one-macro halo derivative of the
1 GHz grade (``orsay_hxe_1g_halo256``, specification section 19; *Run 37:
the one-macro halo derivative*). Its build inputs are those of commit
``4ff6a5d``; the commits after it change only ``doc/``, ``runs/``,
``tools/README.rst``, the README and the comment of ``signoff/pending``.
Nothing of the derivative stands in ``signoff/pending``.

2 Clean run (run 38)
====================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran on a
clean clone of ``4ff6a5d`` with an empty build folder, in 142
minutes; ``make grade-gds`` and ``make halo256-gds`` ran beside it at six
threads in the same clone, so that both layouts were built while release
1.1 was signed off. The run built release 1.1 from the RTL, then ECO 1 on
its routed layout, then the grade, ECO 2 on the grade's routed layout and
the derivative. Every final DEF is the same as before, byte for byte:
release 1.1's and ECO 1's as run 26's (MD5 ``f6a5922f...``,
``358688db...``), the grade's as run 31's (``55795983...``), ECO 2's as
run 34's (``290b8824...``) and the derivative's as run 37's
(``b8a18e79...``). The results:

- release 1.1: every own check passed, and ``SIGNOFF PASS orsay_hxe: 29
  passed``;
- ECO 1 (release 1.2): every own check passed, and ``SIGNOFF PASS
  orsay_hxe_eco1: 30 passed``;
- the grade (release 1.3): every own check of ``make grade-checks``
  passed, and ``SIGNOFF PASS orsay_hxe_1g: 30 passed``; the views check
  failed its two SS model items at ``hop_sum_valid``, the ``tool:`` item
  of ``signoff/pending``;
- ECO 2 (release 1.4): every own check of ``make eco2-checks`` passed,
  and ``SIGNOFF PASS orsay_hxe_1g_eco2: 30 passed``; the views check
  failed the same two items as the grade's;
- the derivative (release 1.5): every own check of ``make halo256-checks``
  passed (both floorplan checks and the self-test, feed points, clock
  report, hold account at 2.30%, scan shift through all 19 chains, the 12
  four-state runs), and ``SIGNOFF PASS orsay_hxe_1g_halo256: 30 passed``;
  the views were written, and the views check, its self-test and the
  integration report passed.

``make signoff`` therefore ended on ``make signoff: failed: grade-signoff
eco2-signoff``, for the views check of the grade and of ECO 2 and nothing
else. ``--record`` wrote the
derivative's 18 figures to ``runs/signoff.csv`` and left the rows of
releases 1.1 to 1.4 as they were.

3 Release run (run 39)
======================

``signoff run signoff/orsay_hxe_1g_halo256.toml --release -j 8`` then
ran in the same clone, on the build of run 38, with the locked limits in
reach, in 22 minutes. It ended on ``SIGNOFF PASS orsay_hxe_1g_halo256: 31
passed``: the lock check compared the locked limits, the frozen check
passed its five items (``outline: frozen.except allows 1 changes``, the
core's row extent, specification section 19.2), the fault check caught
all four faults of the derivative's own checks planted in its layout and
sources (``spoiled_floorplan``, ``cut_scan_link``,
``misjoined_clover_clock`` and ``dma_stage_no_reset``), and the record
check found all 20 figures within their bounds of the recorded ones.
Some lines of its report:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  frozen       5 of 5 items passed, 183 s
   PASS  slack        36 of 36 items passed, 196 s
   PASS  bench        17 of 17 items passed, 232 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 26 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS orsay_hxe_1g_halo256: 31 passed; not applicable: antenna, rebuilt, levels

4 Not checked
=============

The DRC deck ran on sampled windows, as for every level. The floorplan
check does not hold the halo macro's pin channel, place or orientation
beyond R0 or MY (finding R33), so a floorplan that lost them would pass
it. The power saving rests on the kit's abstract macro views (R34). CI
(``.ci/run``, 26 steps) passed on a clean clone of ``c6dbd12`` with an
empty HOME in 12 minutes, beside run 38.
