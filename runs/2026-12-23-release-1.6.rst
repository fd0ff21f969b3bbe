.. ======================================================================
.. 2026-12-23-release-1.6.rst
.. Release 1.6 of orsay_hxe (the low-power level of the derivative), runs 41 and 42
.. ======================================================================

=====================================
Release 1.6: runs 41 and 42
=====================================

1 Release
=========

Release 1.6 of ``orsay_hxe`` is the low-power level of the one-macro
halo derivative (``orsay_hxe_1g_halo256_lp``, specification section 20;
*Run 40: the low-power level of the derivative*). Its build inputs are
those of commit ``199718f``. That commit adds the level's bench patch
(``lp/bench.patch``) to the build of run 40 (``89ba349``): the scan mode
run gains a last part, in which ``core_clk`` runs with ``scan_clk`` held
low and no core output may move, which catches the core clock mux's
select mutant that survived run 40 (specification section 20.7). The
patch changes the bench alone, and the level's final DEF is run 40's.
The commits after ``199718f`` change only ``doc/``, ``runs/``, the
README and the reason text of the ``tool:`` item in ``signoff/pending``.
Nothing of the level stands in ``signoff/pending``.

A first clean run on commit ``a95a51f`` was stopped after release 1.1's
sign-off had passed, when the bench patch was added; it is not counted.

2 Clean run (run 41)
====================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran on a
clean clone of ``199718f`` with an empty build folder, in 172 minutes;
``make grade-gds``, ``make halo256-gds`` and ``make lp-gds`` ran beside
it at six threads in the same clone, so that those three layouts were
built while release 1.1 was signed off. Every final DEF is the same as
before, byte for byte: release 1.1's and ECO 1's as run 26's (MD5
``f6a5922f...``, ``358688db...``), the grade's as run 31's
(``55795983...``), ECO 2's as run 34's (``290b8824...``), the
derivative's as run 37's (``b8a18e79...``) and the low-power level's as
run 40's (``6c4d7c8e...``). The results:

- release 1.1: every own check passed, and ``SIGNOFF PASS orsay_hxe: 29
  passed``;
- ECO 1 (release 1.2): every own check passed, and ``SIGNOFF PASS
  orsay_hxe_eco1: 30 passed``;
- the grade (release 1.3): every own check of ``make grade-checks``
  passed, and ``SIGNOFF PASS orsay_hxe_1g: 30 passed``; the views check
  failed its two SS model items at ``hop_sum_valid`` by 5.10 ps, the
  ``tool:`` item of ``signoff/pending``, tried again here with the same
  tool versions and the same figure;
- ECO 2 (release 1.4): every own check of ``make eco2-checks`` passed,
  and ``SIGNOFF PASS orsay_hxe_1g_eco2: 30 passed``; the views check
  failed the same two items as the grade's;
- the derivative (release 1.5): every own check of ``make halo256-checks``
  passed, and ``SIGNOFF PASS orsay_hxe_1g_halo256: 30 passed``; the views
  check, its self-test, the integration report and the power report
  passed;
- the low-power level (release 1.6): every own check of ``make
  lp-checks`` passed (both floorplan checks with the macro places and pin
  channels and the self-test, feed points, clock report, hold account,
  scan shift through all 19 chains, the 12 four-state runs), and
  ``SIGNOFF PASS orsay_hxe_1g_halo256_lp: 30 passed``; the views were
  written, and the views check, its self-test and the integration report
  passed; the power report passed its check (``Power report: pass (logic
  9.622 mW)``).

``make signoff`` therefore ended on ``make signoff: failed: grade-signoff
eco2-signoff``, for the views check of the grade and of ECO 2 and nothing
else. ``--record`` wrote the low-power level's 18 figures to
``runs/signoff.csv`` and left the rows of releases 1.1 to 1.5 as they
were. The level's figures equal run 40's: setup +15.8 ps at SS, hold
+4.8 ps at FF, cell area 9,949.3 um2, ``power_mw`` 75.53 mW. Its mutant
draw caught 28 of 30: the survivors are release 1.5's two (``slot[4]``
stuck at 0 in the halo receiver's range check, and a clock inverted at
the pin of the merge gate ``u_merge.g_held[0].u_gate.u_icg``), and the
core clock mux's select mutant is caught by the scan mode run. Some
lines of its sign-off:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 176 s
   PASS  slack        36 of 36 items passed, 207 s
   PASS  bench        17 of 17 items passed, 209 s
   PASS  gatesim      24 of 24 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1261 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orsay_hxe_1g_halo256_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

3 Release run (run 42)
======================

``signoff run signoff/orsay_hxe_1g_halo256_lp.toml --release -j 8`` then
ran in the same clone, on the build of run 41, with the locked limits in
reach, in 25 minutes. It ended on ``SIGNOFF PASS
orsay_hxe_1g_halo256_lp: 31 passed``: the lock check compared the locked
limits (``0 of 32 locked files are missing or changed``), the frozen
check found 0 changes of ports, pins, pin order and outline against the
derivative's final layout, the fault check caught all five faults of the
level's own checks planted in its layout and sources
(``spoiled_floorplan``, ``cut_scan_link``, ``dma_stage_no_reset``,
``raised_logic_power`` and ``misjoined_clover_clock``; the last three run
only at a release and are seen in action here for this level), and the
record check found all 20 figures within their bounds of the ones run 41
recorded. The mutant draw again caught 28 of 30 with the same two
survivors. Some lines of its report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  frozen       4 of 4 items passed, 156 s
   PASS  bench        17 of 17 items passed, 157 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  gatesim      24 of 24 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 23 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS orsay_hxe_1g_halo256_lp: 31 passed; not applicable: antenna, rebuilt, levels

The fault check's lines for the three faults that run only at a
release:

.. code-block:: text

   dma_stage_no_reset      the command exited with 2 and printed 'Four-state: +test=workload FAIL'
   raised_logic_power      the command exited with 2 and printed 'Power report: FAIL'
   misjoined_clover_clock  the command exited with 2 and printed 'Clock report: FAIL'

4 Not checked
=============

The DRC deck ran on sampled windows, as for every level. The macros'
power rests on the kit's abstract views (R34), and no macro clock is
gated. The ``hclk`` clock mux has no bench part like the core clock
mux's. CI (``.ci/run``, 33 steps) passed on a clean clone of
``199718f`` with an empty HOME in 16 minutes, beside run 41.
