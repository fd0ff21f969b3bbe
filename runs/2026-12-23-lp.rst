.. ======================================================================
.. 2026-12-23-lp.rst
.. Run 40: the low-power level of the derivative
.. ======================================================================

=============================================
Run 40: the low-power level of the derivative
=============================================

1 Run
=====

Run 40 builds the low-power level ``orsay_hxe_1g_halo256_lp`` (release
1.6, specification section 20) from the RTL: ``make lp-gds`` for the
layout (five minutes on eight threads), ``make lp-checks`` for the own
checks, ``signoff run signoff/orsay_hxe_1g_halo256_lp.toml -j 8`` (22
minutes), then the views with their check, the integration report and
the power report. Its build inputs are those of commit ``97d7703``; its
final DEF has the MD5 ``6c4d7c8e...``. The power report of release 1.5
(``make halo256-power-report``) was made on run 37's final netlist with
its sign-off activity, in the same checkout.

2 Result
========

The sign-off passed every check but the record, which had no row for the
level yet (``runs/signoff.csv has no row for orsay_hxe_1g_halo256_lp``):

::

    PASS  frozen       4 of 4 items passed, 132 s
    PASS  slack        36 of 36 items passed, 177 s
    PASS  power        5 of 5 items passed, 775 s
    PASS  mutants      2 of 2 items passed, 1287 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 4 s
    SIGNOFF FAIL orsay_hxe_1g_halo256_lp (not signed off): 30 passed; failed: record

Every own check passed: both floorplan checks with the new items
``macro_places`` and ``pin_channels`` and the self-test, the feed
points, the clock report, the hold account, the scan shift through all
19 chains, the 12 four-state runs, the views check and its self-test,
and the power report's check. The table below compares the level with
release 1.5 (run 37).

=================================== ======================== ========================
figure                              release 1.5 (run 37)     release 1.6 (run 40)
=================================== ======================== ========================
setup at SS, func                   +41.4 ps                 +15.8 ps
hold at FF, func and shift          +2.8 ps, +2.8 ps         +5.0 ps, +4.8 ps
insertion at unscheduled flops      278.5 mean, 290.0 latest 317.2 mean, 325.6 latest
skew at unscheduled flops           31.5 ps                  26.0 ps
worst offset against plan           halo -61.5 (-60)         even -108.0 (-95)
hold cells                          2.30% (232.8 um2)        2.04% (202.7 um2)
SLVT cells                          3.3%                     5.6%
cell area                           10,104.7 um2             9,949.3 um2
static drop, VDD and VSS            2.21%, 2.34%             2.28% (worst rail)
worst port, setup at SS             +51.4 ps (ni input)      +12.5 ps (ni input)
clock gates, core_clk flops behind  45, 81.7%                70, 98.1%
clock edges removed at the flops    78.9%                    91.2%
logic at TT, sign-off's power run   12.535 mW                9.622 mW (23.2% less)
logic at TT, integration report     12.68 mW                 9.73 mW
workload power at TT (power_mw)     78.41 mW                 75.53 mW
=================================== ======================== ========================

The logic falls by 2.91 mW in the sign-off's power run: the flops by
2.26 mW (6.50 to 4.24 mW), the clock network by 0.63 mW (2.81 to
2.18 mW) and the combinational cells by 0.02 mW. The flops' clock pins
fall from 3.90 to 1.63 mW as the plan expected, and the tree's buffers
and gates from 2.81 to 2.15 mW, less than the 0.9 mW the plan took for
the leaf buffers, because the clover engine's branch (0.65 mW) did not
fall: its lanes' gates open in 67% of the cycles. The macros' figure is
unchanged (21.52 mW of clock pins in the kit's views).

The setup margin falls because the gates add their delay to the
insertion at their flops. The worst path is the network interface's
``ni_send_valid`` into ``u_gather.even_ce`` (+12.1 ps in the flow,
+12.5 ps in the integration report), which carries two hold cells. The
even macros' offset stands -106.2 ps at SS on the mean and -108.0 ps at
its worst sink, 13.0 ps from the plan of -95 ps, within the 20 ps limit.

3 Not checked here
==================

The two faults that run only at a release (``misjoined_clover_clock``
and ``dma_stage_no_reset``) were not run, and the fault of the power
check (``raised_logic_power``) was added after this run. Three mutants
survived of 30 drawn over all modules: the halo receiver's
``slot[4]`` stuck at 0 in the range check and a clock inverted at a
merge gate's clock pin, both as in release 1.5, and the core clock
mux's select stuck at 0 at its inverter, which shows only with
``core_clk`` toggling in scan shift, which the interface forbids
(section 20.7). The control draw caught all 20.
