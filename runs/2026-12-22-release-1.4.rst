.. ======================================================================
.. 2026-12-22-release-1.4.rst
.. Release 1.4 of orsay_hxe (ECO 2 on the grade), runs 35 and 36
.. ======================================================================

=====================================
Release 1.4: runs 35 and 36
=====================================

1 Release
=========

Release 1.4 of ``orsay_hxe`` is ECO 2 on the 1 GHz grade
(``orsay_hxe_1g_eco2``, specification section 18; *Run 34: ECO 2 on the
grade's routed layout*). Its build inputs are those of commit
``50391bc``; the commits after it change only ``doc/``, ``runs/``, the
README and ``.ci/run``. Nothing of ECO 2 stands in ``signoff/pending``;
the project's views check keeps the grade's one item (section 4).

2 Clean run (run 35)
====================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran on a
clean clone of ``50391bc`` with an empty build folder, in 122 minutes;
``make grade-gds NUM_THREADS=6`` ran beside it in the same clone, so that
the grade's layout was built while release 1.1 was signed off. The run
built release 1.1 from the RTL, then ECO 1 on its routed layout, then the
grade, then ECO 2 on the grade's routed layout. Every final DEF is the
same as before, byte for byte: release 1.1's as run 26's (MD5
``f6a5922f...``), ECO 1's as run 26's (``358688db...``), the grade's as
run 31's (``55795983...``) and ECO 2's as run 34's (``290b8824...``).
The results:

- release 1.1: every own check passed, and ``SIGNOFF PASS orsay_hxe: 29
  passed``;
- ECO 1 (release 1.2): every own check passed, and ``SIGNOFF PASS
  orsay_hxe_eco1: 30 passed``;
- the grade (release 1.3): every own check of ``make grade-checks``
  passed, and ``SIGNOFF PASS orsay_hxe_1g: 30 passed``; the views check
  failed its two SS model items at ``hop_sum_valid`` (section 4);
- ECO 2 (release 1.4): every own check of ``make eco2-checks`` passed
  (the comparison found the four registers of the edit's table, the
  floorplan targets with two spares used and none untouched wrongly, the
  M1 check with 16 vias added and 11 removed inside their pins, feed
  points, clock report, hold account at 2.22%, scan shift through all 19
  chains, the 12 four-state runs of the patched bench), and ``SIGNOFF
  PASS orsay_hxe_1g_eco2: 30 passed``; the views were written, the
  views check's self-test and the integration report passed, and the
  views check failed the same two items as the grade's.

``make signoff`` therefore ended on ``make signoff: failed: grade-signoff
eco2-signoff``, for the views check of each and nothing else.
``--record`` wrote ECO 2's 18 figures to ``runs/signoff.csv`` and left the
rows of releases 1.1 to 1.3 as they were.

3 Release run (run 36)
======================

``signoff run signoff/orsay_hxe_1g_eco2.toml --release -j 8`` then ran in
the same clone, on the build of run 35, with the locked limits in reach,
in 24 minutes. It ended on ``SIGNOFF PASS orsay_hxe_1g_eco2: 31
passed``: the lock check compared the locked limits, the frozen check
passed its 21 items (``layer/M1: frozen.except allows 15 changes``), the
fault check caught all five faults of ECO 2's own checks planted in its
layout and sources (``unlisted_spare_use``, ``short_comparison``,
``via_off_pin``, ``status_ignores_core_reset`` and
``misjoined_clover_clock``), and the record check found all 20 figures
within their bounds of the recorded ones. Some lines of its report:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  frozen       21 of 21 items passed, 181 s
   PASS  slack        36 of 36 items passed, 181 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 32 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS orsay_hxe_1g_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.4 is signed off by the sign-off command.

4 Open item
===========

The project's views check fails the SS timing models of the grade and of
ECO 2 at ``hop_sum_valid``: the model writer gives the falling hold arc
229.05 ps against the block's own 223.95 ps, 5.10 ps apart against the
check's bound of 5 ps (``signoff/pending``, reason ``tool:``). ECO 2
changes no path into that port, so its models equal the grade's there.
It was last tried again on run 32's build, after the corrected notes on
writing a view in a session of one corner; this session found no new
approach and did not try it again.

5 CI
====

``.ci/run`` on a clean clone of ``458b0cc`` with an empty HOME passed all
19 steps in 11 minutes 52 seconds, ECO 2's lock, design and bench check
among them, while run 35 loaded the machine.
