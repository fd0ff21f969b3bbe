.. ======================================================================
.. 2026-12-23-release-1.7.rst
.. Release 1.7 of orsay_hxe, runs 43 to 45
.. ======================================================================

=================================
Release 1.7: runs 43 to 45
=================================

1 Release
=========

Release 1.7 of ``orsay_hxe`` is the low-power level
``orsay_hxe_1g_halo256_lp`` with two RTL mends and a wider M7 band, in one
new layout of the level (specification section 21). Its build inputs are
those of commit ``b3d467f``. The commits after it change only ``doc/``,
``runs/``, the README and the comment at the head of ``signoff/pending``.

2 Causes and fixes
==================

The clover engine started a site only while the DMA's ``clover_pending``
was low, and that flag was high while any accepted clover-bank write
stood in the port skid, the head register, stage 1 or stage 2. With the
next application's clover pairs of 16 sites written in 96 consecutive
cycles after the first result beat of sites 15, 31, 47 and 63, no site
started during a burst, and the engine took 38.62 cycles per site over
128 sites at two lanes and 22.88 at four. ``hxe_clover`` now gives its
``next_site`` to ``hxe_dma``, which raises the flag only for a write to
that site.

``ni_halo_credit`` was its register alone, loaded with ``run`` AND
``exchange_done``. ``run`` is still high at edge 2 of a core reset, so a
credit due in the cycle after edge 2 went out while every other core
valid and ready output was closed. The output is now ANDed with ``run``.

The M7 band was the middle third of the core width, x = 77.328 to
152.496 um, 1,175 whole tracks against 1,197 for a third of the die's
3,591. The level's settings set it to 1,200 M7 pitches centred on the
core, x = 76.512 to 153.312 um. The floorplan check counts the band's
whole tracks (``band_tracks``) against a third of the die's, and its
self-test narrows the band's blockage to 1,196 tracks.

The two mends are ``lp/mend.patch``. ``lp/bench.patch`` adds a part to
two existing runs, each seen to fail on the level's RTL without the
mend and to pass with it, in the four-state simulator:

=========================== ====================== ======================== ========================
part                        run                    without the mend         with the mend
=========================== ====================== ======================== ========================
clover rate under DMA       ``+test=dma_order``    38.62 cycles per site,   36.00 cycles per site,
bursts                                             FAIL                     pass
credit at a core reset      ``+test=core_reset``   ``ni_halo_credit 1 in    pass
                                                   cycle 0 after edge 2``,
                                                   FAIL
=========================== ====================== ======================== ========================

The same clover part with ``CLOVER_LANES`` forced to 4 in a local run
gave 22.88 cycles per site without the mend and 18.00 with it. The
locked runs' stimulus and checks are unchanged, and the bench still has
12 runs.

3 Run 43
========

Run 43 built the level in the project's checkout from commit
``b54e714``'s sources (the same as ``b3d467f``'s for the level): ``make
lp-gds`` at six threads, ``make lp-checks``, ``signoff run
signoff/orsay_hxe_1g_halo256_lp.toml -j 6`` and the power and
integration reports. Its final DEF has the MD5 ``63d36f0a...``. Every
own check passed, among them the floorplan check on the placed and the
final layout::

    pass  band_obstruction       M7 routing blockage over x 76.512-153.312 um
    pass  band_tracks            1200 whole M7 tracks free over the band, a third of the die's 3591 is 1197
    pass  band_clear             0 shapes on M7 in the band

and its self-test on the spoiled database::

    FAIL  band_tracks            1196 whole M7 tracks free over the band, a third of the die's 3591 is 1197

The sign-off passed every check but the record, whose setup figure
moved by more than its bound (``0.043207, recorded as 0.015792``). The
table compares the level with release 1.6 (run 40).

=================================== ======================== ========================
figure                              release 1.6 (run 40)     release 1.7 (run 43)
=================================== ======================== ========================
setup at SS, func                   +15.8 ps                 +43.2 ps
hold at FF, func and shift          +5.0 ps, +4.8 ps         +4.9 ps, +2.3 ps
insertion at unscheduled flops      317.2 mean, 325.6 latest 276.4 mean, 288.6 latest
skew at unscheduled flops           26.0 ps                  29.5 ps
worst offset against plan           even -108.0 (-95)        even -89.8 (-95)
hold cells                          2.04% (202.7 um2)        2.06% (204.8 um2)
SLVT cells                          5.6%                     3.9%
cell area                           9,949.3 um2              9,961.2 um2
static drop, worst rail             2.28%                    2.32%
worst port, setup at SS             +12.5 ps (ni input)      +65.1 ps (ni input)
M7 band                             1,175 tracks             1,200 tracks
M7 wire                             -                        25,171 um
logic at TT, sign-off's power run   9.622 mW                 9.804 mW
workload power at TT                75.53 mW                 75.76 mW
=================================== ======================== ========================

The worst setup path at SS is now in the clover engine's shift stage
(``u_clover.shift_select[2]`` to ``u_clover.u_shift.mantissas[65]``);
release 1.6's, from ``ni_send_valid`` into ``u_gather.even_ce``, has
+65.1 ps in this layout. The new compare of ``next_site`` with the DMA's
pending writes is not among the worst paths. The logic power rose by
0.18 mW and the workload power by 0.23 mW, 0.04 mW under the goal of
75.8 mW.

4 Clean run (run 44)
====================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` ran on a
clean clone of ``b3d467f`` with an empty build folder, in 40 minutes;
``make lp-gds NUM_THREADS=6`` ran beside it in the same clone after
``make lp-sources``. The derivative's final DEF is release 1.5's, byte
for byte (MD5 ``b8a18e79...``), and the level's equals run 43's
(``63d36f0a...``), with the same figures. The sign-off's power run on
the derivative gave 78.411 mW, as in run 37, and its power split the
same 12.535 mW of logic. Every own check of the level passed: both
floorplan checks and the self-test, the feed points, the clock report,
the hold account, the scan shift through all 19 chains, the 12
four-state runs, the views check and its self-test, the integration
report, and the power report (``Power report: pass (logic 9.804 mW)``).
``--record`` wrote the level's figures to ``runs/signoff.csv``. The clone
had no locked limits in reach, so the lock check was not applicable
there; run 45 compared them. Some lines of its sign-off:

::

    PASS  frozen       4 of 4 items passed, 168 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  bench        17 of 17 items passed, 233 s
    PASS  gatesim      24 of 24 items passed, 1370 s
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  mutants      2 of 2 items passed, 1510 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS orsay_hxe_1g_halo256_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The mutant draw caught 28 of 30, with release 1.5's two survivors
(``slot[4]`` in the halo receiver's range check, and a clock inverted
at the pin of the merge gate ``u_merge.g_held[0].u_gate.u_icg``).

5 Release run (run 45)
======================

``signoff run signoff/orsay_hxe_1g_halo256_lp.toml --release -j 8`` then
ran on the build of run 44, in the same clone moved beside the locked
limits, in 26 minutes. It ended on ``SIGNOFF PASS
orsay_hxe_1g_halo256_lp: 31 passed``: the lock check compared the
locked limits (``0 of 32 locked files are missing or changed``), the
frozen check found 0 changes of ports, pins, pin order and outline
against the derivative's final layout, the fault check caught all five
faults of the level's own checks, and the record check found all 20
figures within their bounds of run 44's. The mutant draw again caught 28
of 30 with the same two survivors. Some lines of its report:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 198 s
    PASS  gatesim      24 of 24 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  mutants      2 of 2 items passed, 1552 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 38 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS orsay_hxe_1g_halo256_lp: 31 passed; not applicable: antenna, rebuilt, levels

CI (``.ci/run``, 9 steps) passed on a clean clone of ``b3d467f`` with an
empty HOME in 5 minutes, beside run 44.

6 Not checked
=============

The DRC deck ran on sampled windows, as for every level. The macros'
power rests on the kit's abstract views (R34). The derivative built as
the reference was not signed off by this build, and only the sign-off's
power run was made on it. The rate at four lanes comes from a local run
of the bench part, not from a sign-off run.
