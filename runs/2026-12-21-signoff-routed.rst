.. ======================================================================
.. 2026-12-21-signoff-routed.rst
.. First whole sign-off on the routed layout
.. ======================================================================

=================================================
Run 7: first whole sign-off on the routed layout
=================================================

1 What was run
==============

``make gds clock-report NUM_THREADS=8`` from an empty build folder on
commit ``8a6f010`` (the layout scripts with the macro stack gap, the port
buffers, the clock muxes at their pins, the hclk tree balanced in shift
and the SRAM clocks joined only to ungated nets), then
``signoff run signoff/orsay_hxe.toml -j 8``, whole, on the final DEF and
GDS, with the drop analysis fed at the bump points of
``signoff/orsay_hxe.sources.toml`` (commit ``0ea8a1d``). The whole run
took 28 minutes.

Beside it, on the same layout: ``make check-final`` (the floorplan check
on the final database), the clock report and the scan shift test through
the final netlist (``make scan-shift SCAN_NETLIST=build/orsay_hxe/6_final.v``).

2 Layout figures
================

Setup is at SS and hold at FF, in func unless named.

========================= ========= ============= =========== ===========
stage                     cells     cell area     setup WNS   hold WNS
========================= ========= ============= =========== ===========
placement                 54,228    9,530 um2     +83.2 ps    -
clock tree (estimated)    61,808    10,179 um2    +54.3 ps    +6.2 ps
global route              -         -             +50.7 ps    -14.7 ps
final, extracted          64,302    10,324 um2    +62.6 ps    +4.6 ps
========================= ========= ============= =========== ===========

Shift mode at the final stage: hold +4.6 ps at FF and +18.3 ps at SS.
Global routing left 3 gcell edges over their adjusted capacity by 3
tracks, each with free tracks; detailed routing left no violation. No
port is without a buffer.

The clock report (``make clock-report``, extracted wires):

.. code-block:: text

   Unscheduled core_clk flops: 15161
     corner       mean   earliest     latest       skew  verdict
     slow        274.9      254.9      287.0       32.1  pass
     fast        182.9      167.2      192.2       24.9  -
     group          plan       SS SS worst       FF branches   credit FF credit  verdict
     clover_sram     -80    -77.6    -77.2    -51.8    189.2     68.1     45.2  pass
     walker          -60    -54.0    -53.8    -36.4    287.6     39.6     26.6  pass
   Hold buffers
     9619 cells, 662.0 um2 of 10324.2 um2 of cells (6.41%), limit 1032.4 um2  pass

The floorplan check on the final database passed every target (SLVT
2,457 of 64,302 cells, 3.8%; 19 chains; no M7 shape in the band; every
pin on its side). The SLVT target was seen to fail once, on a placed
database with two thirds of its LVT cells swapped to SLVT (68.0%,
exit 1). The scan shift test passed all 19 chains of the final netlist.

3 Sign-off
==========

Verdict ``SIGNOFF FAIL``: 21 checks passed, among them equiv, rtl, lvs
(traced, the kit has no deck), routing, slack in both modes at SS, TT and
FF, clocks, electrical, corners, crossings, macros, grid, coverage, bench
and mutants. The excerpt below was printed by ``flow/signoff_excerpt.py``
from the run's ``report.json``; lines are cut at 100 characters.

::

    FAIL   gatesim      2 of 24 items passed
           fail  synth/test=workload: fails from seed2, seed3: BENCH FAIL: ni_core_reset 1, expected 0 (
           ... the same failure in every run, on the synthesized and the final netlist
    FAIL   power        5 of 6 items passed
           fail  pending/*: nothing fails under the pending row orsay_hxe:power: remove the row
    OPEN   ir           0 of 2 items passed
           fail  drop/VDD: 5.0201 % (at most 3), 35.1 mV at u_clover2.u_macro (219.284, 44.064)
           fail  drop/VSS: 4.7274 % (at most 3), 33.1 mV at u_halo1.u_macro (35.36, 168.864)
    FAIL   drc          3 of 4 items passed
           fail  pending/*: nothing fails under the pending row orsay_hxe:drc: remove the row
    PASS   slack        36 of 36 items passed
           pass  setup/func/SS: 0.075472 ns (at least 0), u_clover.g_lane[0].u_lane.c[4]$_DFF_P_/QN to
           pass  hold/func/FF: 0.004292 ns (at least 0), u_halo_rx.write_flit[51]$_DFF_P_/QN to u_halo0
           pass  hold/shift/FF: 0.004292 ns (at least 0), u_halo_rx.write_flit[51]$_DFF_P_/QN to u_halo
    FAIL   sdc          24 of 25 items passed
           fail  pending/*: nothing fails under the pending row orsay_hxe:sdc: remove the row
    FAIL   constrained  19 of 20 items passed
           fail  pending/*: nothing fails under the pending row orsay_hxe:constrained: remove the row
    FAIL   exceptions   3 of 4 items passed
           fail  pending/*: nothing fails under the pending row orsay_hxe:exceptions: remove the row
    OPEN   record       0 of 1 items passed

Power on the workload was 76.1 mW (figure power_mw).

4 Diagnosis and fixes
=====================

gatesim
  Every run failed at core cycle 3 from the random starts seed2 and
  seed3, before the reset had acted, on both netlists. The bench marked
  the cycles it did not judge with an X in a variable; a two-state
  simulator turns that assigned X into 0, 1 or a random bit, so the
  bench judged ``ni_core_reset`` in a cycle that it meant to leave out.
  The bench now marks judged cycles with a flag, and its restart monitor
  waits for one recorded value before it sees a rise. The design was not
  changed.

ir
  A map of the worst drop in 10 um tiles, from the run's voltage files,
  showed three hot regions: the macros at the east and west edges (VDD
  has no bump column within 40 um of either edge, VSS none near the
  west halo pair), the column above the clover macros at the east (VDD
  25 to 28 mV) and the south half of the band under the clover lanes (20
  to 26 mV), which only M6 feeds sideways. The resistive loss in the
  grid's metal, summed from the run's segment currents with each layer's
  sheet resistance and strap width, was 32% in M8 and 12% in M9 on VDD
  (16% and 24% on VSS), 25% in M6 and 16% in M7. M8 and M9 carry nothing
  but supply and the technology caps their width at 2 um, so the next
  layout makes them three times as dense (2.0 um at a 7.2 um pitch, from
  1.6 um at 21.6 um). M6 takes the widest strap of its width table (0.544
  um, from 0.288), which doubles the band's sideways feed.

Pending rows
  The rows for power, drc, sdc, constrained and exceptions were stale:
  nothing failed under them, and they were removed.
