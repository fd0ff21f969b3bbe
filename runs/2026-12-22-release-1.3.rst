.. ======================================================================
.. 2026-12-22-release-1.3.rst
.. Release 1.3 of orsay_hxe (the 1 GHz grade), runs 32 and 33
.. ======================================================================

=====================================
Release 1.3: runs 32 and 33
=====================================

1 Release
=========

Release 1.3 of ``orsay_hxe`` is commit ``131b8ed``: the 1 GHz grade
``orsay_hxe_1g`` of release 1.2's function, built beside the released
design with its own constraints, settings and sign-off configuration
(specification section 17; *Run 31: the 1 GHz grade*). One item stands
in ``signoff/pending``: the project's views check fails the grade's SS
timing models at ``hop_sum_valid`` by 0.10 ps over its bound (the reason
starts with ``tool:``; section 4).

2 Clean run (run 32)
====================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran on a
clean clone of ``131b8ed`` with an empty build folder, in 103 minutes;
``make grade-gds NUM_THREADS=8`` ran beside it in the same clone, so that
the grade's layout was built while release 1.1 was signed off. The run
built release 1.1 from the RTL, then ECO 1 on its routed layout, then the
grade. The final DEF of release 1.1 is the same as run 26's, byte for
byte (MD5 ``f6a5922f...``), the ECO's the same as run 26's (MD5 ``358688db...``),
and the grade's the same as run 31's (MD5 ``55795983...``). The results:

- release 1.1: every own check passed, and ``SIGNOFF PASS orsay_hxe: 29
  passed``;
- ECO 1 (release 1.2): every own check passed, and ``SIGNOFF PASS
  orsay_hxe_eco1: 30 passed``;
- the grade (release 1.3): every own check of ``make grade-checks``
  passed (floorplan on the placed and final layout with the self-test,
  feed points, pins against release 1.2, clock report, hold account, scan
  shift through every chain of the final netlist, the four-state runs at
  1.000 ns), and ``SIGNOFF PASS orsay_hxe_1g: 30 passed``; the views
  were written, the views check's self-test and the integration report
  passed, and ``make grade-check-views`` failed two items,
  ``model_func_SS_hop`` and ``model_shift_SS_hop``, on the falling hold
  arc of ``hop_sum_valid`` (section 4).

``make signoff`` therefore ended on ``make signoff: failed:
grade-signoff``, for that one check and nothing else. ``--record`` wrote
the grade's 18 figures to ``runs/signoff.csv`` and left the rows of
releases 1.1 and 1.2 as they were.

3 Release run (run 33)
======================

``signoff run signoff/orsay_hxe_1g.toml --release -j 8`` then ran in the
same clone, on the build of run 32, with the locked limits in reach, in
about 90 minutes. It ended on ``SIGNOFF PASS orsay_hxe_1g: 31 passed``:
the lock check compared the locked limits, the fault check caught all
five faults of the own checks planted in the grade's layout and sources,
and the record check found all 20 figures within their bounds of
``runs/signoff.csv``.

4 The open item
===============

The views check times the grade's timing model of each mode at SS and
FF against the block's own ports. At SS the model's falling hold arc of
``hop_sum_valid`` reads 229.05 ps, and the block's own timing of the same
port 223.95 ps: 5.10 ps apart against the check's bound of 5 ps, in both
modes. The model writer's own session times the path at 223.95 ps, and
the whole gap comes from one endpoint, ``u_merge.port_beat[2]``; the
models of releases 1.1 and 1.2 are exact there. The model asks more hold
than the block needs, so it errs on the safe side; the integration notes
give the block's figure.

The item was tried again on run 32's build, after the sign-off command's
notes were corrected to say that a block's timing views are written in a
session of one corner each (as ``flow/7_views.tcl`` already does):

- a copy of the views script that defines only the func mode's scene at
  SS and writes only its model gave a model byte for byte the same as
  the flow's, 229.05 ps on the arc; so the gap comes neither from the
  shift mode's scenes nor from another corner;
- the block's own session at SS, from the final database with the
  model's constraints, times the arc as the check does: the capture
  clock at 302.92 ps plus the flop's hold of 7.62 ps less 86.59 ps from
  the port to ``u_merge.port_beat[2]/D`` gives 223.95 ps. The falling
  slew at that D pin is 10.95 ps on the fast path and 16.77 ps on the
  slow one. That the writer reads the slower slew is a guess, not shown,
  since its tables cannot be traced, and the other endpoints' slews were
  not read;
- the open timer's model writer, run on the same final DEF, SPEF and
  constraints, gives a one-point model whose falling hold at the port is
  205.29 ps, 18.66 ps below the block: that would hide hold at the level
  above, so it does not stand in for the step.

The item stays open in ``signoff/pending`` with its reason starting with
``tool:``.

5 Figures
=========

The grade's figures of runs 32 and 33 are those of run 31
(*Run 31: the 1 GHz grade*, section 2), on the same final DEF:

=================================== ============================================
figure                              release 1.3 (runs 31 to 33)
=================================== ============================================
setup, func, SS                     +30.8 ps (``ni_tx_ready`` into the gather)
hold, func and shift, FF            +3.9 ps, +3.7 ps
setup, shift, SS                    +880.4 ps
insertion at SS, mean and latest    290.4 ps, 305.6 ps
skew at SS                          28.9 ps
offsets at SS                       clover -72.9, walker -69.6, even -97.7,
                                    odd -66.8, halo -56.9 ps; every sink within
                                    11.2 ps of its plan
hold cells                          3,189, 224.1 um2, 2.22% of the cell area
SLVT share                          3.7% (2,216 of 59,203 cells)
cells, cell area                    59,203, 10,083.4 um2
die area                            44,181.4 um2, release 1.2's outline
static drop, 1 GHz macro power      2.35% VDD, 2.50% VSS
power at TT (sign-off workload)     87.05 mW
spare cells                         82 groups of 20, 1,640 cells, 178.1 um2,
                                    19.98 um grid, reach 22.6 um
egress latency, cycles x lanes      6 cycles; 36 x 2 = 72
=================================== ============================================

6 CI
====

``.ci/run`` on a clean clone of ``131b8ed`` with an empty HOME passed all
17 steps, the grade's lock check, flow through global placement,
floorplan check and its self-test, early sign-off run and equivalence of
its placed netlist among them, in about 16 minutes on a loaded machine.
