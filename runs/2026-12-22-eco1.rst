.. ======================================================================
.. 2026-12-22-eco1.rst
.. Run 25: ECO 1 on release 1.1's routed layout
.. ======================================================================

=================================================
Run 25: ECO 1 on release 1.1's routed layout
=================================================

Release 1.2 adds the ``EXCHANGES`` clear by ``COMMAND[1]`` and the
revision in ``CAPABILITY[31:24]`` as a post-layout ECO (specification,
section 16). Run 25 applied the layout ECO (``make eco``) to the final
database of run 22 in the project checkout, at 8 threads, and ``make
eco-signoff`` then ran the own checks on the ECO's database, the ECO's
sign-off, its hand-off views with their check and the integration
report. Everything passed but the sign-off's record check, which needs a
row of the ECO in ``runs/signoff.csv`` that only a run with ``--record``
writes (runs 26 and 27). The layout ECO took 1 minute 20 seconds, the
whole target 27 minutes.

1 Trials before run 25
======================

Three trial sign-offs of the same layout preceded run 25, and they are
kept here because each failed on something that the scripts and the
configuration now avoid.

- The first sign-off of the ECO stopped in the netlist reader: each new
  cell had the name of the net that it drives, and the reader refuses a
  cell and a net of the same name. The cells now carry the suffix
  ``_cell``.
- The second failed the frozen check, whose start was the base
  ``6_final.odb``: the sign-off's layout reader does not read the
  router's database format ("incompatible database schema revision").
  The start is now ``6_final.def``, written in the same final step. The
  same run failed the design check with 18 bench runs against a bar of
  12, so the new tests ride four existing runs.
- A run of the frozen check alone then refused the exception for fill
  cells, which matched no change: the check leaves fill out of its
  comparison. The exception was dropped.

2 Cells added
=============

The layout ECO added the 29 cells of the patch and one hold cell. Each is
placed in the free site nearest to the mean of its placed neighbours'
pins, and the table gives its distance from that mean. 39 fill and decap
cells were taken out under them, and the sites left over were filled
again. No released cell moved.

======================================== ======= ===================== ======
cell                                     kind    place (um)            off
======================================== ======= ===================== ======
eco1_command_clear_any_cell              OR2x2   (169.290, 136.890) MX 0.10
u_cdc.clear_exchanges_pending            SDFHx1  (157.518, 134.730) MX 0.68
eco1_clear_exchanges_pending_cell        INVx1   (158.544, 135.540) R0 0.16
eco1_clear_exchanges_pending_next_cell   AO33x2  (159.408, 134.730) MX 1.00
u_cdc.config_snapshot[9]                 SDFHx1  (154.764, 131.760) R0 1.49
eco1_config_snapshot_9_cell              INVx1   (155.466, 132.570) MX 0.16
eco1_config_snapshot_9_next_cell         AO32x1  (156.006, 133.920) R0 0.36
eco1_capability_select_cell              AND4x1  (180.846, 138.240) R0 0.35
eco1_read_revision_cell                  AO31x2  (189.486, 133.920) R0 0.10
eco1_clear_exchanges_capture_cell        AND3x1  (152.766, 131.760) R0 0.51
eco1_clear_exchanges_hold_cell           HB2xp67 (152.766, 131.220) R0 0.70
u_cdc.clear_exchanges                    SDFHx1  (159.570, 140.670) MX 0.87
eco1_keep_exchanges_cell                 BUFx4f  (160.920, 143.100) R0 0.19
eco1_exchange_count_next_0_cell to _15   AND2x2  157.5 to 160.9,       0.25 to
                                                 143.9 to 146.1        1.36
eco1_hold_cell8265 (hold repair)         HB1xp67 (159.246, 134.460) R0 0.82
======================================== ======= ===================== ======

3 Nets rerouted
===============

The sign-off counted 72 nets rerouted against the base, for a goal of at
most 150. A comparison of the NETS sections of the two DEFs gives the
same 72: the 69 nets that the patch touches (section 16.7 of the
specification), the net of the hold cell, and two neighbours that the
detailed router moved while it cleared its violations around the new
cells (``_014379_``, a scan link in ``u_gather``, and ``_019590_``, the
D net of ``u_cdc.status_snapshot[36]``). The router started from 15
violations and ended on none after three iterations.

4 Paths through the new cells
=============================

The paths through the touched nets were timed on extracted wires after
the ECO's routing, and again after the hold cell. Their worst slacks are
below, from the ECO's final step (``6_final_new_paths.rpt``).

=============== ========= ========= ==================================================
check           routed    final     worst end
=============== ========= ========= ==================================================
setup, func SS  +521.6 ps +521.9 ps ``u_cdc.exchange_count[14]/D``, through the
                                    counter's carry and the new AND2
hold, func FF   +15.6 ps  +15.6 ps  the scan links into and out of
                                    ``u_cdc.clear_exchanges_pending``
setup, shift SS +7312 ps  +7310 ps  ``u_ahb.hrdata_q[24]/D``, the revision bit
hold, shift FF  +4.1 ps   +6.9 ps   ``u_cdc.clear_exchanges_pending/D`` from
                                    ``ahb_hwdata[1]``, mended by the HB1 cell
=============== ========= ========= ==================================================

The cross-clock path into ``u_cdc.clear_exchanges`` (from
``config_snapshot[9]``) has +934.2 ps against its 1142 ps bound, and the
scan links into and out of ``u_cdc.clear_exchanges`` hold +19.1 and
+19.4 ps at FF. The hold cell copied from ``clear_counters`` leaves
``u_cdc.clear_exchanges/D`` at +70.9 ps of hold at FF, so it was not
needed there. It stays, since the patch writes it, and costs 0.1 um2.

5 Before and after
==================

The sign-off figures of release 1.1 (run 23) and of the ECO (run 25) are
listed below.

============================ ====================== ======================
figure                       release 1.1 (run 23)   ECO 1 (run 25)
============================ ====================== ======================
setup at SS, func            +73.3 ps               +73.3 ps
hold at FF, func and shift   +4.6 ps                +4.6 ps
shift setup at SS            +1044.1 ps             +1044.1 ps
insertion, mean and latest   290.2 and 303.5 ps     290.2 and 303.5 ps
skew, unscheduled flops      27.0 ps                27.0 ps
offsets clover, walker,      -79.7, -69.5, -95.7,   -79.7, -69.5, -95.7,
even, odd, halo (SS)         -73.6, -62.0 ps        -73.7, -62.0 ps
hold cells                   2,816, 201.9 um2,      2,818, 202.1 um2,
                             2.05%                  2.05%
cells, cell area             57,553, 9,859.9 um2    57,583, 9,863.5 um2
SLVT share                   5.6% (3,232)           5.6% (3,232)
static drop VDD, VSS         2.11%, 2.19%           2.11%, 2.19%
power at TT, workload        76.11 mW               76.12 mW
wire length                  523,415 um             523,684 um
scan chains                  19, 153 to 844 flops   19, 155 to 844 flops
============================ ====================== ======================

The ECO's sign-off passed 30 checks, among them frozen (ports, pins, pin
order, outline and placement unchanged; 30 cells added, 0 moved, 0
removed, 0 resized), equivalence with the synthesis of the patched RTL,
the RTL check against the patched copy, crossings with
``u_cdc.clear_exchanges`` in the snapshot's qualified crossing, the bench
on the RTL and both netlists, coverage and mutants (28 of 30 and 20 of
20). The own checks passed on the ECO's database: floorplan targets,
feed points, the clock report, the hold account (2.05% against the aim of
2.5%), the scan shift through all 19 chains of the ECO netlist with the
ECO's chain list, the 12 four-state runs of the patched bench, and the
views and their check.

6 What was not checked
======================

The rule that a clear wins over an exchange completing at the same core
edge cannot be seen at the ports, since the clear's arrival moves within
the crossing time. A mutant that counts the exchange at that edge passed
the patched bench. The rule holds by construction (``reset |
clear_exchanges`` clears the counter), and a scratch run with probes on
the internal signals saw the edge twice and read 0; the project's bench
has no such probe, because it also runs on the flat netlists. The
sign-off's own mutant draw put no mutant on the patch, so the new logic
rests on thirteen hand-made mutants of the patched RTL, twelve of them
caught by the patched bench.
