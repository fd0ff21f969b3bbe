.. ======================================================================
.. 2026-12-21-signoff-clean.rst
.. make signoff from a clean checkout: SIGNOFF PASS
.. ======================================================================

==========================================================
Run 9: make signoff from a clean checkout, SIGNOFF PASS
==========================================================

1 What was run
==============

A fresh clone of commit ``e75416b`` (RTL frozen at ``9671300``, the grid
of run 8), with an empty build folder::

    make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"

This synthesized the RTL, ran the layout from floorplan to GDS, then the
project's own checks (the floorplan check on the placed and the final
database, the feed-point check, the clock report, the scan shift test
through the final netlist) and the whole sign-off, with ``--record``. The
whole target took about 33 minutes, 29 of them in the sign-off command. The final DEF is byte for byte that of
run 8 (same MD5), as the flow is repeatable at a fixed thread count.

The clone stood outside the project's parent folder, so the sign-off
command found no locked files there and reported ``lock`` as N/A; the
lock check passed on the same files in the project (runs 7 and 10).

2 Own checks
============

========================= ============================================
check                     result
========================= ============================================
floorplan, placed         pass: 54.0% of the core, 1.200:1, 11 macros
                          R0 or MY and none in the band, no M7 shape
                          in the band, every pin on its side, 19 chains
                          of 153 to 844 flops, SLVT 3.9%, layers
                          M2-M7
floorplan, final          pass (utilisation printed only: 55.9%
                          without fill), SLVT 2,445 of 64,177
                          cells (3.8%)
feed points               the committed file matches the final layout
clock report              pass: 277.1 ps mean insertion, 291.2 ps
                          latest, 32.9 ps skew at SS; clover -78.3 ps
                          and walker -53.8 ps against -80 and -60;
                          hold buffers 6.38% of the cell area
scan shift, final netlist 19 of 19 chains pass
========================= ============================================

3 Sign-off
==========

The verdict was ``SIGNOFF PASS orsay_hxe: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``. The excerpt was
printed by ``flow/signoff_excerpt.py`` from the run's ``report.json``
(lines cut at 110 characters):

::

    verdict: PASS
    N/A    lock         0 of 0 items passed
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
           pass  drop/VDD: 2.1187 % (at most 3), 14.8 mV at clkbuf_leaf_1__016998_ (115.776, 54.27)
           pass  drop/VSS: 2.1861 % (at most 3), 15.3 mV at u_halo1.u_macro (35.36, 168.864)
    PASS   drc          3 of 3 items passed
    PASS   lvs          7 of 7 items passed
    PASS   corners      11 of 11 items passed
    PASS   parasitics   3 of 3 items passed
    PASS   slack        36 of 36 items passed
           pass  setup/func/SS: 0.078543 ns (at least 0), u_clover.g_lane[0].u_lane.k3_low[0]$_DFF_P_/QN to u_clov
           pass  hold/func/SS: 0.021249 ns (at least 0), u_clover.clover_loaded$_DFFE_PP_/QN to u_dma.stage1_data[
           pass  setup/func/TT: 0.23727 ns (at least 0), ni_tx_ready to u_gather.u_spare0_gate.u_icg/ENA
           pass  hold/func/TT: 0.011645 ns (at least 0), u_gather.u_renorm.u_shift.mantissas[19]$_DFFE_PP_/QN to u
           pass  setup/func/FF: 0.28936 ns (at least 0), ni_tx_ready to u_gather.u_spare0_gate.u_icg/ENA
           pass  hold/func/FF: 0.002619 ns (at least 0), u_dma.even_wdata[155]$_DFF_P_/QN to u_even0.u_macro/wd_in
           pass  setup/shift/SS: 1.0452 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D
           pass  hold/shift/SS: 0.021249 ns (at least 0), u_clover.clover_loaded$_DFFE_PP_/QN to u_dma.stage1_data
           pass  setup/shift/TT: 1.0721 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D
           pass  hold/shift/TT: 0.011645 ns (at least 0), u_gather.u_renorm.u_shift.mantissas[19]$_DFFE_PP_/QN to 
           pass  setup/shift/FF: 1.0877 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_P_/D
           pass  hold/shift/FF: 0.002619 ns (at least 0), u_dma.even_wdata[155]$_DFF_P_/QN to u_even0.u_macro/wd_i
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

Figures: power_mw 76.184 on the workload; cell_area_um2 10,312,
core_area_um2 36,085 and die_area_um2 44,181 as the command reports
them; synth_cells 51,161; wire length 538,800 um; 65,643
timed endpoints, 15 exceptions over 202 endpoints. The recorded figures
are in ``runs/signoff.csv``.

4 Margins
=========

Func setup keeps +78.5 ps at SS, 6.9% of the period. Hold is thin:
+2.6 ps at FF in both modes, on ``u_dma.even_wdata[155]`` into the
``u_even0`` macro's write data, and +11.6 ps at TT. The flow repairs hold
to a margin of 3 ps at FF; its final stage read +4.0 ps, and sign-off's
extraction 1.4 ps less. The drop is 2.12% on VDD
and 2.19% on VSS against 3%.

DRC judged a sample: 92 of the die's 460 windows (the command's default
draw). A second draw with ``--seed 11`` on the same layout is in run 10.
