.. ======================================================================
.. 2026-12-21-grid.rst
.. Denser top mesh and wider M6 straps for the static drop
.. ======================================================================

==========================================================
Run 8: denser top mesh and wider M6 straps for the drop
==========================================================

1 What was run
==============

``make gds clock-report NUM_THREADS=8`` on commit ``919a57e``, which
changes only the power grid (``flow/settings/pdn.tcl``): M8 and M9 at
2.0 um on a 7.2 um pitch (from 1.6 um on 21.6 um), M6 at 0.544 um (from
0.288 um). The reasons are in run 7's record
(``2026-12-21-signoff-routed.rst``, section 4). The feed points were
regenerated from the new M9 straps (``make sources``). Then
``signoff run signoff/orsay_hxe.toml --only power,ir`` and
``--only grid,routing,drc``, each with its own ``--out`` at 4 threads.

2 Result
========

========================= ========= ============= =========== ===========
stage                     cells     cell area     setup WNS   hold WNS
========================= ========= ============= =========== ===========
placement                 54,228    9,530 um2     +83.2 ps    -
clock tree (estimated)    -         -             +68.0 ps    +6.2 ps
global route              -         -             +38.8 ps    -20.3 ps
final, extracted          64,177    10,312 um2    +68.6 ps    +4.0 ps
========================= ========= ============= =========== ===========

Placement is unchanged, as the grid does not enter it. Global routing
left 9 gcell edges over their adjusted capacity by 9 tracks, each with
free tracks (3 in run 7): the wider M6 straps take about 5% more of the
M6 tracks. Detailed routing left no violation; shift hold +4.0 ps at FF.
The clock report passed (insertion 277.1 ps mean and 32.9 ps skew at
SS; clover offset -78.3 ps, walker -53.8 ps; hold buffers 6.38% of the
cell area).

Sign-off, ``--only power,ir``, as printed by ``flow/signoff_excerpt.py``
from its report (the pending rows that failed were stale and have been
removed; power_mw was 76.184):

::

    verdict: FAIL
    FAIL   power        5 of 6 items passed
           fail  pending/*: nothing fails under the pending row orsay_hxe:power: remove the row
    FAIL   ir           2 of 3 items passed
           pass  drop/VDD: 2.1187 % (at most 3), 14.8 mV at clkbuf_leaf_1__016998_ (115.776, 54.27)
           pass  drop/VSS: 2.1861 % (at most 3), 15.3 mV at u_halo1.u_macro (35.36, 168.864)
           fail  pending/*: nothing fails under the pending row orsay_hxe:ir: remove the row

The run ``--only grid,routing,drc`` passed grid (7 of 7) and routing (6
of 6), and drc found no judged violation on 92 of the 460 windows (its
only failed item was the stale pending row); 50,841 markers lay in the
14 rules that stock blocks break too, which it does not judge (37,669
in run 7; the split by rule was not read).

The worst VDD point is now the middle of the band above the
clover lanes, where only M6 feeds the cells; the worst VSS point is
still the north-west halo macro, 5 um from the die edge.

3 Decision
==========

The grid stays. A whole sign-off from a clean checkout follows
(``make signoff``), recorded in run 9.
