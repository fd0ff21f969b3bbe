.. ======================================================================
.. 2026-12-22-eco2.rst
.. Run 34: ECO 2 on the grade's routed layout
.. ======================================================================

=================================================
Run 34: ECO 2 on the grade's routed layout
=================================================

1 Run
=====

Run 34 builds ECO 2 (release 1.4, specification section 18) on the final
layout of run 31, rebuilt unchanged in this checkout: ``make eco2`` for
the layout, ``make eco2-checks`` for the own checks, and ``signoff run
signoff/orsay_hxe_1g_eco2.toml``. The layout steps take about a minute
after the comparison, which takes 85 s. The figures below are those of
the last build of the run, at commit ``50391bc``, whose final DEF (MD5
``290b8824...``) every build of the run gave.

2 Attempts
==========

The first connection of ``config_dirty`` put an OR2 behind the inverter
that feeds its D pin. The D pin's old wiring ran up to an M4 jog, so
the cut onto the D pin left that jog dead, and the M3 stub under the cut
fell below the minimum area: the router's check of the spliced layout
gave 26 violations, 25 of them dead ends and one ``Min Area`` on M3. An
AND2 ahead of the inverter leaves the inverter's output net as it is and
changes only M2 and M3 wiring. The splice then learnt to drop the wiring
that a cut leaves leading nowhere, and the check gave 19 violations,
shorts among them, because a net whose whole old wiring died kept it:
an empty list of statements was read as none given. With that mended
the router's check reads 0.

The first sign-off of the run failed every bench run on ``CAPABILITY
reads 0240a002``, because the bench patch was not yet in the copy. The
second passed every check but two:

- ``frozen``, ``layer/M1: 15 changes``, such as ``_014877_ (VIA12 new at
  167.481 126.243)``. The check counts a V1 via on M1 by its M1
  enclosure. ``make eco2-check-m1`` found every added or removed via's
  enclosure inside the pin under it, and the review (R26) asked for an
  exception of the 15 nets on M1 in place of a pending row. With it the
  item reads ``layer/M1: frozen.except allows 15 changes`` and passes.
- ``record``, which needs a run with ``--record``.

3 Result
========

The table compares the figures of the grade (run 31) with those of ECO
2, from the sign-off and the project's own reports.

=================================== ========================== ==========================
figure                              release 1.3 (run 31)       release 1.4 (run 34)
=================================== ========================== ==========================
setup at SS, func                   +30.8 ps                   +30.8 ps
hold at FF, func and shift          +3.9 ps, +3.7 ps           +3.9 ps, +3.6 ps
insertion, skew at unscheduled      290.4 mean, 305.6 latest,  the same
flops (SS)                          28.9 ps
offsets                             within 11.2 ps of plan     the same
hold cells                          2.22% of cell area         the same
SLVT cells                          3.7%                       the same
die, outline, pins                  release 1.2's              the same
static drop, VDD and VSS            2.35%, 2.50%               2.35%, 2.50%
workload power at TT                87.05 mW                   87.05 mW
egress latency, clover cycles       6, 36 x 2 = 72             the same
worst port slack (SS)               +26.4 ps (ni input)        +26.4 ps (ni input)
cells added, removed, moved,        --                         0, 0, 0, 0
resized
nets rerouted                       --                         15 (estimate 15, goal 30)
spares used                         --                         NOR2x1 spare_8_6_14,
                                                               AND2x2 spare_8_7_1
layers changed                      --                         V1, M2, V2, M3
=================================== ========================== ==========================

The hold figure of shift mode moved from +3.711 to +3.589 ps, at the
input ``ni_rx_data[57]`` into ``u_halo_rx.entry_flit[57]``, far from the
change; the cause was not traced. The sign-off's equivalence check proved
all 15,335 registers, 427 outputs and 1,777 macro inputs of ECO 2's
netlist equal to the patched RTL's synthesis, and its frozen check found
the ports, pins, pin order, outline, placement and base layers
unchanged, and V3 to V9 and M4 to M9 as in release 1.3.

The new paths are hclk paths with at least +1787.4 ps of setup at SS and
+22.1 ps of hold at FF, the scan link from the armed synchroniser, which
the tap to the NOR2 lengthens. The endpoints of the change are compared
below, each with its worst path at SS (setup) and FF (hold) on the
grade's final layout and on ECO 2's, timed by the flow on extracted wires
in one session each.

================================================ ==================== ====================
endpoint                                         run 31, setup, hold  run 34, setup, hold
================================================ ==================== ====================
``u_ahb.hrdata_q[24]`` D                         +1841.8, +31.0 ps    +1787.4, +76.5 ps
``u_ahb.hrdata_q[25]`` D                         +1802.0, +55.3 ps    +1806.4, +43.8 ps
``u_ahb.hrdata_q[1]`` D                          +1838.2, +27.5 ps    +1838.2, +27.5 ps
``u_cdc.config_dirty`` D                         +2084.9, +43.0 ps    +2033.9, +62.7 ps
``u_cdc.u_status_ack_sync.stage2_q`` SI          +4753.5, +17.9 ps    +4739.0, +22.1 ps
``u_cdc.status_err_duplicate[15]`` SI            +4761.6, +15.3 ps    +4719.7, +29.1 ps
================================================ ==================== ====================

The worst path into ``hrdata_q[1]`` does not pass the change. The two
scan links are those of the two flops whose QN now also feeds the NOR2.
Some lines of the reports:

.. code-block:: text

   ECO: the comparison finds the 4 registers of the edits
   ECO: spare status_ready   NOR2x1_ASAP7_75t_L     spare_8_6_14   8,6      167.51   126.22    18.68    26.19
   ECO: spare dirty_hold     AND2x2_ASAP7_75t_L     spare_8_7_1    8,7      162.32   146.21    13.57    21.57
   ECO: 61170 nets held, 10 cuts removed
   ECO: spliced the wiring of 15 nets, 20 statements trimmed behind the cuts
   ECO final: 0 router violations
   ECO final: new paths: setup 1787.4 ps at SS, hold 22.1 ps at FF, shift setup 7377.2 ps, shift hold 22.1 ps
   pass  spare_cells  82 groups of 20 (82 planned), 1640 cells, ..., 2 used (0 faults)
   M1 check: pass (16 V1 vias added and 11 removed, each with its M1 enclosure inside the pin it lands on; no M1 wire changed)
   PASS  frozen       21 of 21 items passed
           note: layer/M1: frozen.except allows 15 changes

4 Own checks
============

``make eco2-checks`` passed every step: the comparison against the
edit's table, the floorplan targets of the final layout with two spares
used and the spares left by kind, the M1 check, the feed points, the
clock report (every offset within 11.2 ps of plan), the hold account
(2.22%), the scan shift through all 19 chains of ECO 2's netlist with
the chain list that the final step traces, and the 12 bench runs of the
patched bench in the four-state simulator at 1.000 ns. The views were
written and the views check's self-test caught every spoiled item. The
views check failed its two SS model items at ``hop_sum_valid``, hold
5.10 ps apart against a bound of 5 ps, exactly as on the grade (the
pending row ``views_model_hold_hop_sum_valid``, which ECO 2's views
share).

5 Not run or not covered
========================

- No bench run holds ``core_rst_n`` low for less than an hclk cycle, or
  holds one synchroniser's first stage for one edge (review findings R28
  and R30).
- No check compares the dont_touch flags and placement status of ECO 2's
  database with the grade's; the load sets 7,338 of them again from the
  grade's list (R31).
- The comparison of section 18.2 rests on random patterns; the proof is
  the sign-off's equivalence check.
- DRC ran on the command's sampled windows (92 of 460); which windows
  were drawn was not read, so whether the change's area was among them
  is not known. The router's own rule check of the whole final layout
  (``detailed_route -check_only``) found no violation.
