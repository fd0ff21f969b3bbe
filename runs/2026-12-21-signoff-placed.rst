.. ======================================================================
.. 2026-12-21-signoff-placed.rst
.. Whole sign-off run on the placed design
.. ======================================================================

==========================================
Run 5: whole sign-off run on the placement
==========================================

1 What was run
==============

``signoff run signoff/orsay_hxe.toml -j 4`` on run 4's placed DEF and
synthesized netlist (commit ``fb92969``), to learn every check that the
design fails before routing. It took about 20 minutes.

2 Result
========

The checks that passed and failed are listed below.

=================================== ==========================================
checks                              outcome
=================================== ==========================================
lock, design, bench, coverage,      pass
gatesim, size, equiv, rtl, goals,
placement, macros, grid
structure                           47 constant outputs and 72 unread inputs
                                    not listed
crossings                           101 crossings without an entry
mutants                             25 of 30 caught over all modules (85%
                                    needed), 17 of 20 in control logic
routing, parasitics, slack, clocks, no routed net yet
electrical, corners, sdc,
constrained, exceptions, power, ir
drc, lvs                            no GDS yet
record                              ``runs/signoff.csv`` not yet written
=================================== ==========================================

Some lines of the report follow.

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 322 s
   PASS  rtl          7 of 7 items passed, 719 s
         note: not a full proof: 328 of 48192 compare points rest on 20000
         random cycles (u_clover.g_lane[0].u_lane.k1_high[10], ...)
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  structure    4 of 6 items passed, 38 s
         fail constant_output: 47 constant outputs not listed ...: ni_tx_data[209] ...
         fail unread_input: 72 unread inputs not listed ...: ahb_htrans[0], ahb_hwdata[10] ...
   FAIL  crossings    1 of 2 items passed, 84 s
         fail unlisted/func: 101 crossings with no [[crossing]] entry: core_rst_n
         (asynchronous) to u_core_reset_sync.stage1_q (core_clk), u_ahb.hrdata_q[20]
         (hclk) to scan_out[18] (core_clk), u_cdc.config_ack (hclk) to ...

3 Fix
=====

The constant outputs are the flit format's zero bits 255:209, and the
unread inputs are the ingress flit's bits 255:209, the AHB write data above
bit 7 and ``ahb_htrans[0]``; each is listed under ``[[allow]]`` with its
reason. The crossings are listed by scheme: the core reset into its
synchroniser, the request, acknowledge and armed levels of the two snapshot
transfers as synchronisers, and the two snapshots as qualified data. The
hclk chain's scan ports were timed against core_clk, which made a false
crossing to ``scan_out[18]``; they are now timed against hclk. The mutant
survivors were answered by new bench tests (26 of 30 and 20 of 20 caught
afterwards). Every check that needs the routed layout stands in
``signoff/pending``.
