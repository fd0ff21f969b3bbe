.. ======================================================================
.. 2026-12-21-hold-margin.rst
.. Hold repair aimed at 10 ps, make signoff in the project
.. ======================================================================

===========================================================
Run 11: hold repair aimed at 10 ps, make signoff, recorded
===========================================================

1 Why
=====

Runs 9 and 10 passed sign-off with +2.6 ps of hold at FF in both modes,
on ``u_dma.even_wdata[155]`` into the write data of ``u_even0``. The
SRAMs have a typical view only, under a 10% derate, so a hold figure at
an SRAM pin is an estimate, and 2.6 ps leaves nothing for it. The flow's
final stage had read +4.0 ps there, so sign-off's extraction reads about
1.4 ps less than the flow's.

A trial in a separate checkout, with the hold repair's aim
(``HOLD_SLACK_MARGIN`` in ``flow/settings/cts.tcl``) at 10 ps in place of
3 ps, read +8.6 ps of hold at sign-off (``--only
slack,electrical,clocks``), +77.9 ps of setup, and hold buffers of 8.15%
of the cell area, under the 10% limit. The aim was committed
(``14f201f``).

2 What was run
==============

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` in the
project on commit ``14f201f``: the layout from the clock tree on (the
placement was unchanged), the own checks and the whole sign-off with
``--record``. The final DEF equals the trial's byte for byte.

3 Layout figures
================

========================= ========= ============= =========== ===========
stage                     cells     cell area     setup WNS   hold WNS
========================= ========= ============= =========== ===========
placement                 54,228    9,530 um2     +83.2 ps    -
clock tree (estimated)    63,959    10,301 um2    +68.0 ps    +10.0 ps
global route              -         -             +56.6 ps    -20.1 ps
final, extracted          67,500    10,508 um2    +69.1 ps    +10.1 ps
========================= ========= ============= =========== ===========

Shift mode at the final stage: hold +10.1 ps at FF, +25.3 ps at SS.
Global routing left 12 gcell edges over their adjusted capacity by 12
tracks, each with free tracks; detailed routing left no violation.

The clock report (extracted wires):

.. code-block:: text

   Unscheduled core_clk flops: 15161
     corner       mean   earliest     latest       skew  verdict
     slow        277.6      258.2      291.5       33.3  pass
     fast        184.5      169.8      194.5       24.7  -
     group          plan       SS SS worst       FF branches   credit FF credit  verdict
     clover_sram     -80    -78.8    -78.1    -52.8    264.6     65.5     43.8  pass
     walker          -60    -54.5    -54.3    -36.9    289.7     40.0     27.2  pass
   Hold buffers
     12906 cells, 856.5 um2 of 10508.4 um2 of cells (8.15%), limit 1050.8 um2  pass

The floorplan check passed on the placed database (54.0% of the core)
and on the final one (SLVT 2,445 of 67,500 cells, 3.6%), as did its
self-test, the feed-point check and the scan shift test through the
final netlist (19 of 19 chains).

4 Sign-off
==========

``SIGNOFF PASS orsay_hxe: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (record is N/A in a run that writes
the figures). The sign-off took 29 minutes. Setup +77.9 ps at SS; hold
+8.6 ps at FF in shift mode (``hop_sum_data[91]`` into the merge's skid
entry) and +9.0 ps in func; drop 2.12% and 2.19%; power 76.2 mW. The
excerpt was printed by ``flow/signoff_excerpt.py`` from the run's
``report.json`` (lines cut at 110 characters):

::

    verdict: PASS
    PASS   lock         2 of 2 items passed
    PASS   design       14 of 14 items passed
    PASS   bench        17 of 17 items passed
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
           pass  drop/VDD: 2.1163 % (at most 3), 14.8 mV at clkbuf_leaf_1__016998_ (115.776, 54.27)
           pass  drop/VSS: 2.1866 % (at most 3), 15.3 mV at u_halo1.u_macro (35.36, 168.864)
    PASS   drc          3 of 3 items passed
    PASS   lvs          7 of 7 items passed
    PASS   corners      11 of 11 items passed
    PASS   parasitics   3 of 3 items passed
    PASS   slack        36 of 36 items passed
           pass  setup/func/SS: 0.077915 ns (at least 0), u_clover.g_lane[0].u_lane.k3_low[0]$_DFF_P_/QN to u_clov
           pass  hold/func/SS: 0.025201 ns (at least 0), u_clover.captured_row1[39]$_DFF_P_/QN to u_clover.active_
           pass  setup/func/TT: 0.23719 ns (at least 0), ni_tx_ready to u_gather.u_spare0_gate.u_icg/ENA
           pass  hold/func/TT: 0.016586 ns (at least 0), u_gather.u_renorm.u_shift.mantissas[83]$_DFFE_PP_/QN to u
           pass  setup/func/FF: 0.28849 ns (at least 0), ni_tx_ready to u_gather.u_spare0_gate.u_icg/ENA
           pass  hold/func/FF: 0.009017 ns (at least 0), u_halo_rx.entry_flit[42]$_DFF_P_/QN to u_halo_rx.write_fl
           pass  setup/shift/SS: 1.0493 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D
           pass  hold/shift/SS: 0.025201 ns (at least 0), u_clover.captured_row1[39]$_DFF_P_/QN to u_clover.active
           pass  setup/shift/TT: 1.0756 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D
           pass  hold/shift/TT: 0.016586 ns (at least 0), u_gather.u_renorm.u_shift.mantissas[83]$_DFFE_PP_/QN to 
           pass  setup/shift/FF: 1.0906 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D
           pass  hold/shift/FF: 0.008631 ns (at least 0), hop_sum_data[91] to u_merge.g_skid[1].entry[91]$_DFF_P_/
    PASS   clocks       13 of 13 items passed
    PASS   electrical   13 of 13 items passed
    PASS   sdc          24 of 24 items passed
    PASS   constrained  19 of 19 items passed
    PASS   exceptions   3 of 3 items passed
    N/A    rebuilt      0 of 0 items passed
    N/A    levels       0 of 0 items passed
    PASS   goals        3 of 3 items passed
    N/A    faults       0 of 0 items passed
    N/A    record       0 of 0 items passed

5 Decision
==========

The 10 ps aim stays: it costs 196 um2 of cells (1.9%) and 0.6 ps of
setup, and moves the thinnest hold margin from an SRAM pin to a port
input. The recorded figures in ``runs/signoff.csv`` are this run's.


6 Further DRC draws
===================

Two more draws of 92 of the 460 windows each, on run 11's layout, at 4
threads each side by side (``signoff run signoff/orsay_hxe.toml --only
drc --seed 11`` and ``--seed 23``, each with its own ``--out``), passed:
no judged violation; 53,609 and 53,932 markers lay in rules that stock
blocks break too, which the command does not judge. Three more draws
(``--seed 37``, ``41`` and ``53``, side by side at 4 threads each)
passed too, with 52,166, 50,044 and 49,933 such markers. The draws may
overlap, and which windows each drew was not read, so the six draws
(the run's own included) cover at most 552 window draws over the 460
windows; no window is known to be missed or known to be covered.
