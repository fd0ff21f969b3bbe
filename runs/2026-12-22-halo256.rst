.. ======================================================================
.. 2026-12-22-halo256.rst
.. Run 37: the one-macro halo derivative
.. ======================================================================

=============================================
Run 37: the one-macro halo derivative
=============================================

1 Run
=====

Run 37 builds the derivative ``orsay_hxe_1g_halo256`` (release 1.5,
specification section 19) from the RTL: ``make halo256-gds`` for the
layout, ``make halo256-checks`` for the own checks, ``signoff run
signoff/orsay_hxe_1g_halo256.toml``, then the views with their check and
the integration report. The layout takes about ten minutes on eight
threads. The figures below are those of the last build of the run, at
commit ``4ff6a5d``, whose final DEF (MD5 ``b8a18e79...``) the build before
it gave too. Releases 1.1 to 1.4 were rebuilt in the same checkout after
the layout scripts changed, with final DEFs equal to runs 26, 31 and 34
(``f6a5922f...``, ``358688db...``, ``55795983...``, ``290b8824...``).

2 Attempts
==========

The halo macro's pin channel was first a partial placement blockage (at
most 50% filled). The detailed placer's check stopped placement on it
(``DPL-0033``), because the taps, end caps and spares fixed in its rows
lay under the blockage. Made soft as well, it placed, but the global
placer filled the channel to 8.7% only, as if it were hard, and the DEF
writer wrote ``+ SOFT + PARTIAL 50``, which a DEF reader refuses (the
picture step stopped on it). The channel is therefore a plain blockage
with its rows cut, which is what the placer had made of it.

The first tree stopped in the scan restitch, ``chain 16 branches or
breaks after 844 flops``: the repair had put two ``CKINVDCx20``
inverters between the last flop of chain 16 and ``scan_out[16]``, and
the traces of the restitch and of the floorplan check followed only
``BUF``, ``HB`` and ``INV`` cells. Both now follow ``CKINV`` cells too.

The first sign-off stopped its frozen check with ``unknown library cell
referenced (fakeram_256x64) for instance (u_halo0.u_macro)``: the check
reads the grade's final DEF with the derivative's views. The
configuration now names ``fakeram_256x64`` as a macro without a model,
which the macros check notes as not placed. The frozen check then
passed ports, pins and pin order and failed the outline on its core
alone: ``core (was 18.9 2.16 210.924 190.08, is 35.424 2.16 210.924
190.08)``, the extent of the rows, which the one wider halo macro cuts
further east than the grade's pair did. The die is unchanged, so
``except = ["core"]`` carries that reason, and the item reads
``outline: frozen.except allows 1 changes``.

The second sign-off failed two faults (``spoiled_floorplan``,
``cut_scan_link``): a comment of the derivative's constraints was edited
while it ran, so the fault's copy rebuilt the placement over the planted
fault. Run again on the rebuilt layout (``--only faults``), both were
caught.

3 Results
=========

The second sign-off passed every check but the two faults above and its
record, which needs ``--record``. Some lines of its report:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 168 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  macros       15 of 15 items passed, 485 s
   PASS  ir           2 of 2 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  mutants      2 of 2 items passed, 1192 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=78.411 period_ns=1 setup_slack_ns=0.041397
            hold_slack_ns=0.002834 ... clover_mac_cycles=72

The table below compares the derivative with the grade (run 31), from
the sign-off and the own reports.

=============================== ======================= =======================
item                            grade (run 31)          derivative (run 37)
=============================== ======================= =======================
macros                          11, 13,246.8 um2        8, 13,230.8 um2
setup at SS                     +30.8 ps                +41.4 ps
hold at FF, func and shift      +3.9 ps, +3.7 ps        +2.8 ps, +2.8 ps
insertion, skew at SS           290.4 ps mean, 28.9 ps  278.5 ps mean, 31.5 ps
halo offset (plan -60 ps)       -56.9 ps                -61.5 ps
hold cells                      2.22%                   2.30% (232.8 um2)
SLVT cells                      3.7%                    3.3% (1,978 of 59,467)
static drop, VDD and VSS        2.35%, 2.50%            2.21%, 2.34%
workload power at TT            87.05 mW                78.41 mW
macro power at TT (sign-off)    74.27 mW                65.88 mW
spare groups                    82                      77
=============================== ======================= =======================

The worst hold at FF is +2.8 ps in both modes, above the 0 ps target
and 1.1 ps below the grade's. The worst drop moved from the grade's halo
bank to clock buffers in the band (``clkbuf_leaf_25__017001_`` at
104.98, 21.06 um), so the one macro is not where the grid is weakest.
The own checks all passed: both floorplan checks with the self-test,
feed points (the grade's, unchanged), clock report, hold account (no
hold cell at any SRAM input), scan shift through all 19 chains and the
12 four-state runs. The views check passed every item, the model items
at ``hop_sum_valid`` included, which the grade's views fail. Nothing
of the run reports global-route overflow, so the run table gives none.

4 Not checked
=============

The DRC deck ran on 92 of the die's 460 windows, as for every level.
The fakeram views have no layout, so the macros are black boxes in the
GDS and in LVS.
