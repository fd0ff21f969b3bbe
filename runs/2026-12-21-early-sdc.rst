.. ======================================================================
.. 2026-12-21-early-sdc.rst
.. First early sign-off run of the constraints
.. ======================================================================

=========================================
Run 3: first early run of the constraints
=========================================

1 What was run
==============

``signoff run signoff/orsay_hxe.toml --early build/orsay_hxe/3_place.def``
on the placed design of run 1, in both modes at the slow and fast corners.

2 Result
========

lock, placement (taps), exceptions and constrained passed; sdc failed on
four items. The report's lines were these:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 15 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.46] ns as written at SS)
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 15 more: ...
   fail input_delay/shift: ahb_haddr[0], ahb_haddr[1], ahb_haddr[2] and 649 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)
   fail output_delay/shift: ahb_hrdata[0], ahb_hrdata[10], ahb_hrdata[11] and 394 more: ...

Before this run the flow's own check had also found 35 unconstrained
endpoints (the scan ports under false paths and the reset synchroniser's
first stage), an SDC filter that neither layout tool takes
(``is_clock_pin``), hierarchical names written with ``/`` where the flat
netlist has ``.``, and an early hold derate of 0.90 on the SRAM checks,
which eases the hold check instead of growing it.

3 Fix
=====

The scan ports take the DMA budget in functional mode and every port a
fifth of the scan period in shift mode, stated as ``[[timing.port]]``
entries of ``signoff/orsay_hxe.toml`` (the specification's limits give no
budget for these ports). The scan ports are timed instead of false-pathed,
``core_rst_n`` gets an input delay beside its maximum delay, the unused
clocks are held by case analysis in each mode, names follow the flat
netlist, and the SRAM checks grow by 10% both early and late.

The next early run, on run 4's placement, passed every item: sdc 24 of 24,
constrained 19 of 19, exceptions 3 of 3.
