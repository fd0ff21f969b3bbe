.. ======================================================================
.. 2026-12-22-grade-1g.rst
.. Run 31: the 1 GHz grade
.. ======================================================================

==========================
Run 31: the 1 GHz grade
==========================

Run 31 built the grade with the fixes of the review of its plan (design
review, section 6): spare groups of 20 cells with four AND2 gates and an
HB2 cell, the halo macros planned at -60 ps, and the port buffers of
``scan_en`` and ``scan_mode`` kept from the repairs. The layout was built
at 8 threads in a scratch folder from placement on (the floorplan and
synthesis were those of run 30 with equal content), then copied into the
grade's build folder with its stamps, where make found every stage up to
date, and signed off there.

1 Worst paths by class
======================

The table gives the worst setup slack at SS of each class on the flow's
extraction (``make grade-path-classes``), against release 1.1 at
1.000 ns (run 28, sign-off extraction).

=================================== ============ ============
class                               run 28       run 31
=================================== ============ ============
gather width stage                  -69.4 ps     +55.7 ps
lane complex product                -65.0 ps     +41.9 ps
merge spin sums                     -52.0 ps     +65.7 ps
lane partial products               -51.8 ps     +50.8 ps
clover renormaliser                 -34.8 ps     +43.2 ps
merge renormaliser                  -20.1 ps     +66.3 ps
lane accumulate                     -17.1 ps     +65.3 ps
network interface input             +11.1 ps     +25.1 ps
network interface output            +6.7 ps      +80.3 ps
SRAM input                          +236.6 ps    +229.4 ps
walker into the even banks          +601.4 ps    +581.8 ps
=================================== ============ ============

2 Stages and sign-off
=====================

=================== ============ =========== =========== =========== ============
figure              placement    tree        global      final       sign-off
                                             route       (flow)
=================== ============ =========== =========== =========== ============
setup at SS         +56.9 ps     +39.7 ps    +29.4 ps    +26.6 ps    +30.8 ps
hold at FF          -            +6.2 ps     -0.2 ps     +6.0 ps     +3.7 ps
cells               55,410       58,100      -           59,203      59,203
=================== ============ =========== =========== =========== ============

Lines from the sign-off report::

    setup/func/SS  0.030765 ns (at least 0), ni_tx_ready to u_gather.spare1_valid$_DFF_P_/D
    hold/shift/FF  0.003711 ns (at least 0), ni_rx_data[57] to u_halo_rx.entry_flit[57]$_DFF_P_/D
    drop/VDD       2.3463 % (at most 3), 16.4 mV at u_halo1.u_macro (35.36, 169.248)
    drop/VSS       2.495 % (at most 3), 17.5 mV at u_halo1.u_macro (35.36, 168.864)
    power total    87.05 mW (figure power_mw), run test=workload, corner TT
    frozen         ports, pins, pin_order and outline: 0 changes
    SIGNOFF FAIL orsay_hxe_1g (not signed off): 30 passed; failed: record

The record check needs a run with ``--record``, which the release build
makes. Bench, coverage, mutants and the gate-level runs passed at
1.000 ns with ``grade/bench.patch``.

The clock report passed: insertion 290.4 ps mean and 305.6 ps latest,
skew 28.9 ps, offsets clover -72.9, walker -69.6, even -97.7, odd -66.8
and halo -56.9 ps, every sink within 11.2 ps of its plan, and 3,189 hold
cells (224.1 um2, 2.22% of the cell area). Every own check passed (floorplan on
the placed and final layout with the spare cells and its self-test, feed
points, pins against release 1.2, hold account, scan shift through all
19 chains, four-state runs of the twelve bench runs at 1.000 ns), but
the views check: the SS timing models give ``hop_sum_valid`` a falling
hold arc 5.10 ps above the block's (229.05 against 223.95 ps), one
endpoint's error in the layout tool's model writer. It is open in
``signoff/pending``.

3 Release 1.1 and 1.2 unchanged
===============================

A report target of this work rebuilt release 1.1 and the ECO in the
project checkout with the grade's scripts, at 4 threads. Their final
DEFs equal those of run 26 byte for byte, so the grade's changes to the
shared scripts leave releases 1.1 and 1.2 as they were, and the flow
gives the same layout at 4 and 8 threads.
