.. ======================================================================
.. 2026-12-21-lanes.rst
.. Cell counts by clover lane count
.. ======================================================================

=================================
Run 2: cell counts by lane count
=================================

1 What was run
==============

After the renormaliser rework, the RTL was synthesized at each accepted
lane count by the synthesis script with the top's parameter set, and placed
through the whole placement stage at two and three lanes (build folders
``build/lanes2`` and ``build/lanes3``, 6 threads each). The figures come
from the synthesis results report and the placement stage log.

2 Result
========

The counts of each value tried are listed below.

===== ================ =========== ============= ============ ===========
lanes synthesized      registers   placed cells  cell area    placed WNS
===== ================ =========== ============= ============ ===========
2     50,572           15,330      52,868        9,421.9 um2  +58.9 ps
3     53,376           15,730      55,652        9,865.1 um2  +46.7 ps
4     57,394           16,132      not placed    -            -
===== ================ =========== ============= ============ ===========

Two lanes come nearest the planned 50,000 placed cells, so
``CLOVER_LANES`` is 2. A site then takes 36 cycles, which the throughput
goal allows exactly (36 x 2 = 72). The worst placed paths at both counts
are the lane multipliers (``u_lane.a`` to ``u_lane.k2_high``), not the
accumulate loop.
