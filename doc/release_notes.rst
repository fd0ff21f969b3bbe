.. ======================================================================
.. release_notes.rst
.. Releases of orsay_hxe, their changes, figures and open items
.. ======================================================================

=========================
Orsay-HXE release notes
=========================

1 Release 1.7
=============

1.1 Change
----------

Release 1.7 (``orsay_hxe_1g_halo256_lp``) is release 1.6 with two RTL
mends and an M7 band that holds a third of the die's M7 tracks, in one
new layout of the level in the same place (specification section 21).

- The clover engine waits only for accepted DMA writes to the clover
  words of the site that it reads next. It waited for any clover-bank
  write, so DMA writes in consecutive cycles to other sites held it, and
  with the next application's clover words written in bursts after the
  first result beat of sites 15, 31, 47 and 63 it took 38.62 cycles per
  site at two lanes against 36.
- ``ni_halo_credit`` is ANDed with ``run`` like every core valid and
  ready output, so a credit due in the cycle after edge 2 of a core
  reset no longer goes out.
- The band is 1,200 M7 pitches wide (x = 76.512 to 153.312 um), 1,200
  whole tracks of the die's 3,591, against 1,175 over the middle third
  of the core width, which missed the third (1,197). The floorplan check
  counts the tracks (``band_tracks``), and its self-test fails a band of
  1,196.

The mends are ``lp/mend.patch``, applied after ``lp/rtl.patch``, and
``lp/bench.patch`` adds a test for each to the dma_order and core_reset
runs, which fails without the mend. ``make signoff`` now builds the
level alone, with the derivative as its reference (specification
section 21.5). The routed layout is pictured in
``runs/layout_1g_halo256_lp.png``.

1.2 Commit and runs
-------------------

Release 1.7 is commit ``b3d467f`` for its build. Run 43 built the level
in the project's checkout and ran its own checks and sign-off. Run 44 is
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean
clone of ``b3d467f``, and run 45 the level's release run on that build
(*Release 1.7: runs 43 to 45*).

1.3 Targets and results
-----------------------

The targets are release 1.6's, with a third of the die's M7 tracks in the
band and the clover rate of the interface under the DMA bursts above.
The table below gives the results of run 44.

=================================== ======================== ============================
target                              release 1.6 (run 40)     release 1.7 (run 44)
=================================== ======================== ============================
setup at SS, 1.000 ns               +15.8 ps                 +43.2 ps
hold at FF, func and shift          +5.0 ps, +4.8 ps         +4.9 ps, +2.3 ps
insertion, skew at unscheduled      317.2 ps mean, 26.0 ps   276.4 ps mean, 29.5 ps
flops
hold cells                          2.04%                    2.06%
die, pins and pin order             release 1.5's            release 1.5's, 0 changes
M7 band, whole tracks (a third is   1,175                    1,200
1,197)
clover cycles per site under DMA    38.62                    36.00 (18.00 at four lanes,
bursts, two lanes (at most 36)                               local run)
``ni_halo_credit`` after edge 2 of  high for one cycle       low
a core reset
static drop, worst rail             2.28%                    2.32%
worst port slack                    +12.5 ps (ni input)      +65.1 ps (ni input)
logic at TT, sign-off's power run   9.622 mW                 9.804 mW (at most 10.028)
workload power at TT (goal 75.8)    75.53 mW                 75.76 mW
=================================== ======================== ============================

1.4 Open items and weaknesses
-----------------------------

Release 1.7 leaves no item of its own in ``signoff/pending``. Its
weaknesses are listed below.

- The workload power is 75.76 mW against the goal of 75.8 mW, 0.04 mW
  to spare, and the logic 9.804 mW against 10.028 mW.
- Hold at FF in shift mode is +2.3 ps.
- A steady stream of DMA writes to the even bank holds ``ni_send_ready``
  low for as long as it lasts, since a send reads the whole even face
  (*Orsay-HXE port and register interface*, section 8.6). No target
  covers it.
- The derivative, built as the level's reference, is not signed off by
  this build: its own checks and sign-off belong to release 1.5, and its
  band misses the third.
- Release 1.6's weaknesses stand (section 2.5), but the setup and port
  margins, which are now +43.2 and +65.1 ps.

2 Release 1.6
=============

2.1 Change
----------

Release 1.6 (``orsay_hxe_1g_halo256_lp``) is a low-power version of
release 1.5 with its function, ports, port timing, die, pins and pin
order at 1 GHz (specification section 20). The power of release 1.5 was
measured by unit, class and register group on its final netlist with the
bench's workload, which showed 2,776 core_clk flops clocked in every
cycle but loading in under 10% of them (2.62 mW of clock-pin power on
idle edges). One patch (``lp/rtl.patch``) on the derivative's sources
puts 2,496 of them behind 25 new gates of ``hxe_clock_gate`` on their
load conditions, 70 gates in all, with each gate's test enable on
``scan_en`` and the domain's reset in every enable whose registers have
one. ``CAPABILITY`` reads 0x0240A002, and release 1.4's bench passes on
it unchanged. A bench patch (``lp/bench.patch``) adds a last part to the
scan mode run, in which a running ``core_clk`` must not reach the core
while ``scan_mode`` is high. The floorplan, macro table, pin channel, spare cells and
clock schedule are the derivative's. The routed layout is pictured in
``runs/layout_1g_halo256_lp.png`` (``make lp-picture-routed``).

2.2 Commit and runs
-------------------

Release 1.6 is commit ``199718f`` for its build: run 40's build
(``89ba349``) with the level's bench patch, which changes the bench
alone. Run 40 built and signed off the level (*Run 40: the low-power
level of the derivative*); its sign-off passed every check but the
record, which needs a run with ``--record`` from a clean checkout. Run
41 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a
clean clone of ``199718f``: it rebuilt every level's final DEF
unchanged, run 40's included, and ended on the views check of the grade
and of ECO 2 alone (the ``tool:`` item), with ``SIGNOFF PASS`` for all
six levels and every own check of the low-power level passing. Run 42 is
``signoff run signoff/orsay_hxe_1g_halo256_lp.toml --release -j 8`` on
that build (*Release 1.6: runs 41 and 42*). It ended on ``SIGNOFF PASS
orsay_hxe_1g_halo256_lp: 31 passed``, with the locked limits compared,
all five faults caught, the power fault among them, and the record check
passing 20 of 20 figures.

2.3 Targets and results
-----------------------

The targets of release 1.6 are those of release 1.5, the derivative's
locked limits, with the logic power at TT at most 10.1 mW and 20% under
release 1.5's, and the workload power at most 75.8 mW (the configuration's
goal). The table below gives the results of run 40.

=================================== ======================== ============================
target                              release 1.5 (run 37)     release 1.6 (run 40)
=================================== ======================== ============================
setup at SS, 1.000 ns               +41.4 ps                 +15.8 ps
hold at FF, func and shift          +2.8 ps, +2.8 ps         +5.0 ps, +4.8 ps
insertion, skew at unscheduled      278.5 ps mean, 31.5 ps   317.2 ps mean (325.6 latest),
flops                                                        26.0 ps
offsets against plan                within 11.1 ps           within 13.0 ps (even, worst
                                                             sink)
hold cells, SLVT cells              2.30%, 3.3%              2.04%, 5.6%
die, pins and pin order             the grade's              release 1.5's, 0 changes
macro area                          13,230.8 um2             13,230.8 um2
static drop, worst rail             2.34%                    2.28%
egress latency, clover cycles       6, 36 x 2 = 72           6, 36 x 2 = 72
worst port slack                    +51.4 ps (ni input)      +12.5 ps (ni input)
logic at TT, sign-off's power run   12.535 mW                9.622 mW (23.2% less)
logic at TT, integration report     12.68 mW                 9.73 mW
workload power at TT                78.41 mW                 75.53 mW
clock gates, flops behind a gate    45, 81.7%                70, 98.1%
views check                         passes every item        passes every item
=================================== ======================== ============================

The power report's check holds the logic of the sign-off's power run to
10.1 mW and to 20% under release 1.5's in the same split. The macros'
figure is unchanged and no macro saving is claimed.

2.4 Closed items
----------------

- The floorplan check holds every macro's table place and orientation
  and each macro pin channel as a blocked strip free of cells, on the
  derivative and on this level, and its self-test turns the halo macro
  and puts a cell into its channel (R33).
- The plan's review found three minor faults (R37 to R39), each fixed in
  specification section 20.
- The core clock mux's select mutant, which survived run 40, is caught
  by the part that the level's bench patch adds to the scan mode run
  (runs 41 and 42).

2.5 Open items and weaknesses
-----------------------------

Release 1.6 leaves no item in ``signoff/pending``. Its weaknesses are
listed below.

- The macros' clocks are not gated. By the kit's views that would save
  about 19 mW, which is not handed to the chip, and it would move the
  five scheduled offsets (specification section 20.2).
- The clock tree was built with the derivative's settings, and a tree
  built to a looser skew for power was not tried (specification section
  20.7).
- The setup margin fell from +41.4 to +15.8 ps and the worst port from
  +51.4 to +12.5 ps, and the halo write hold at FF from +19.6 to
  +11.3 ps, 1.3 ps over its aim (R37).
- The mutant draw leaves release 1.5's two survivors. Run 40's third
  survivor, the core clock mux's select stuck at 0, which shows only with
  ``core_clk`` running in scan mode, is caught by the part that
  ``lp/bench.patch`` adds to the scan mode run (specification section
  20.7); the ``hclk`` mux has no such part.
- The power report's fault runs only at a release, since the report is
  made after the sign-off run.
- Release 1.5's weaknesses stand for its function and place (section
  3.4), but R33.

3 Release 1.5
=============

3.1 Change
----------

Release 1.5 (``orsay_hxe_1g_halo256``) is a derivative of the 1 GHz grade
with release 1.4's function and the halo buffer in one 256x256 macro in
place of four 256x64 macros (specification section 19). It holds eight
macros in place of eleven, in the grade's die, with the grade's ports,
pin shapes and pin order, so the chip takes it in the grade's place.
``CAPABILITY`` reads 0x0240A002, as in release 1.4. The RTL change is one
patch (``halo256/rtl.patch``) on ECO 2's patched sources, and release
1.4's bench passes on it unchanged with a bench model of the new macro.
The halo macro stands in the north-west corner with its pins east and a
cell-free channel of 15.39 um along its pin edge; the other macros keep
the grade's places. The routed layout is pictured in
``runs/layout_1g_halo256.png`` (``make halo256-picture-routed``).

3.2 Commit and runs
-------------------

Release 1.5 is commit ``4ff6a5d`` for its build. The records and
documents of the release follow in the commits after it, which change no
build input. Run 37 built and signed off the derivative (*Run 37: the
one-macro halo derivative*). ``make signoff`` from a clean checkout of
it, with ``--record``, rebuilt releases 1.1 to 1.4 and the derivative
with final DEFs equal to runs 26, 31, 34 and 37. All five sign-offs ended
on ``SIGNOFF PASS``, and every own check passed but the views check of
the grade and of ECO 2 (run 38). ``signoff run
signoff/orsay_hxe_1g_halo256.toml --release`` then passed on that build
with the locked limits compared, every fault of the derivative's own
checks caught and the record compared (run 39, *Release 1.5: runs 38 and
39*). Release 1.5 is signed off by the sign-off command.

3.3 Targets and results
-----------------------

The table below compares the targets of release 1.5 with the results of
run 37, from the sign-off and the project's own reports, beside the
grade's (run 31).

=================================== ======================== ============================
target                              grade (run 31)           release 1.5 (run 37)
=================================== ======================== ============================
core_clk period, setup at SS        1000 ps, +30.8 ps        1000 ps, +41.4 ps
hold at FF, func and shift          +3.9 ps, +3.7 ps         +2.8 ps, +2.8 ps
insertion at unscheduled flops      290.4 ps mean            278.5 ps mean, 290.0 latest
skew at unscheduled flops           28.9 ps                  31.5 ps
halo offset (plan -60 ps)           -56.9 ps                 -61.5 ps
hold cells, SLVT cells              2.22%, 3.7%              2.30%, 3.3%
die, pins and pin order             44,181.4 um2             the grade's, 0 changes
macros, macro area                  11, 13,246.8 um2         8, 13,230.8 um2
static drop, VDD and VSS            2.35%, 2.50%             2.21%, 2.34%
egress latency, clover cycles       6, 36 x 2 = 72           6, 36 x 2 = 72
worst port slack                    +26.4 ps (ni input)      +51.4 ps (ni input)
workload power at TT                87.05 mW                 78.41 mW (macros 65.88)
spare cells                         82 groups                77 groups
views check                         fails 2 model items      passes every item
=================================== ======================== ============================

The power figure is measured on the kit's abstract macro views, which
charge every clock edge of each macro, so one halo clock pin in place of
four gives most of the 8.64 mW (finding R34). The chip keeps the stated
41.4 mW of SRAM power.

3.4 Open items and weaknesses
-----------------------------

Release 1.5 leaves no item in ``signoff/pending``. Its frozen table
excepts the core, the extent of the rows, which the one wider macro cuts
further east than the grade's pair (x = 35.424 against 18.9 um), while
the die, ports, pins and pin order are compared unchanged. Its
weaknesses are listed below.

- The floorplan check does not hold the halo pin channel, and accepts
  any macro in R0 or MY outside the band, and no fault plants either
  change (R33, closed in release 1.6, section 2.4).
- The power saving rests on the kit's abstract views (R34).
- The spare grid keeps 77 groups, five fewer than the grade, and reaches
  22.6 um beside the clover macros (R22).
- Release 1.4's weaknesses stand for its function (section 4.6).

4 Release 1.4
=============

4.1 Change
----------

Release 1.4 (``orsay_hxe_1g_eco2``) is a metal-only ECO on release 1.3's
routed layout (ECO 2, specification section 18). ``STATUS[1]`` now reads
1 from the read in which ``STATUS[0]`` shows a core reset until the core
has acknowledged the fresh configuration snapshot that it takes after the
reset (finding R17), and ``CAPABILITY`` reads revision 2 (0x0240A002 at
two lanes).

A comparison of the patched RTL's synthesis with the grade's netlist
names the four registers of the change. Two of the grade's spare cells
(a NOR2 and an AND2) and six pin moves on the grade's own cells make it,
and no cell is added, removed, moved or resized. The new wiring was drawn
by the router with every other wire held, on V1, M2, V2 and M3 alone.
Every other layer stands as in release 1.3. On M1 only the enclosures of
the V1 vias changed, each inside the pin under it, so the merged M1 is
release 1.3's.

The RTL and bench changes are patches in ``eco/``, the layout change is
``flow/eco2_*.tcl`` on the grade's database, and ECO 2 has its own
sign-off configuration (``signoff/orsay_hxe_1g_eco2.toml``). Every target
of release 1.3 holds on ECO 2's database (run 34, *Run 34: ECO 2 on the
grade's routed layout*). The routed layout is pictured in
``runs/layout_1g_eco2.png`` (``make eco2-picture``).

4.2 Commit and runs
-------------------

Release 1.4 is commit ``50391bc`` for its build. The records and
documents of the release follow in the commits after it, which change no
build input.

``make signoff`` from a clean checkout of it, with ``--record``, rebuilt
releases 1.1, 1.2 and 1.3 and ECO 2 with final DEFs equal to runs 26, 31
and 34. All four sign-offs ended on ``SIGNOFF PASS``, and every own check
passed but the views check of the grade and of ECO 2, on the one
timing-model item that they share (run 35). ``signoff run
signoff/orsay_hxe_1g_eco2.toml --release`` then passed on that build with
the locked limits compared, every fault of ECO 2's own checks caught and
the record compared (run 36, *Release 1.4: runs 35 and 36*). Release 1.4
is signed off by the sign-off command.

On a clean clone with an empty HOME, ``.ci/run`` took 12 minutes at
commit ``458b0cc`` with ECO 2's step (19 steps, all passing).

4.3 Targets and results
-----------------------

The table compares the targets of release 1.4 (the locked limits of
``signoff/orsay_hxe_1g.limits.toml``, which ECO 2's configuration
includes, and the ECO's own goals) with the measured results of run 34
at commit ``50391bc``, from the sign-off and the project's own reports.
Runs 35 and 36 on that commit rebuilt the same final DEF and gave the
same figures.

=================================== ======================== =============================
target                              release 1.4 limit        measured (run 34)
=================================== ======================== =============================
core_clk period, func setup at SS   1.000 ns, slack >= 0     +30.8 ps (``ni_tx_ready``)
func and shift hold at FF           slack >= 0               +3.9 ps, +3.6 ps
new paths (hclk), setup and hold    slack >= 0               +1787.4 ps at SS, +22.1 ps
                                                             at FF
insertion, skew, offsets            as release 1.3           290.4 ps mean, 305.6 latest,
                                                             28.9 ps; offsets within
                                                             11.2 ps of plan
hold buffers, SLVT share            under 10%, at most 25%   2.22%, 3.7%
die, outline, pins                  release 1.3's            unchanged (frozen check)
static IR drop, 1 GHz macro power   at most 3% per rail      2.35% VDD, 2.50% VSS
egress latency, clover cycles       7, 72                    6 cycles, 36 x 2 = 72
port budgets                        every port met           worst +26.4 ps (ni input)
cells added, removed, moved,        0 each                   0, 0, 0, 0
resized
nets rerouted                       at most 30 (twice the    15
                                    plan's 15)
layers held                         every layer but those    M1, V3 to V9, M4 to M9 held;
                                    the change needs         the 15 nets of the change
                                                             excepted on M1, where only
                                                             V1 vias inside their pins
                                                             changed
STATUS[1] after a core reset,       interface 9.1, 9.5       12 bench runs pass on RTL and
CAPABILITY 0x0240A002                                        netlists; the change's
                                                             mutants killed
sign-off                            SIGNOFF PASS             PASS, 31 passed (run 36, release)
=================================== ======================== =============================

4.4 Closed items
----------------

Release 1.4 closed the items below.

- ``STATUS[1]`` follows a core reset and ``CAPABILITY`` reads revision
  2, with the interface's outcome for a core reset in each phase of a
  configuration transfer, a write during it, each reset and both, and a
  read in the first cycle after each.
- The RTL and bench patches are in ``eco/``.
- The comparison names the registers of the change
  (``flow/eco2_compare.py``).
- The metal-only layout ECO goes through the grade's spares. The router
  works on a copy in which every other wire is held, and the splice
  writes its wiring into the grade's layout.
- ECO 2's sign-off configuration holds the frozen layers, the goals and
  the faults of its own checks.
- The floorplan check tells used spares from untouched ones and counts
  those left by kind.
- The M1 check covers the vias.
- The review of ECO 2 (R26 to R32) and the fix of R17 are recorded.
- The integration notes of release 1.4 stand in section 12 of
  *Orsay-HXE integration notes*.

4.5 Open item
-------------

ECO 2's views share the grade's one open item in ``signoff/pending``, the
views check of the SS timing models at ``hop_sum_valid`` (section 5.5).
ECO 2 changes no path into that port, so its models equal the grade's
there.

4.6 Weaknesses
--------------

Release 1.4 adds the weaknesses below to those of release 1.3 (section
5.6). It fixes the weakness of ``STATUS[1]`` after a core reset (section
6.5).

- A core reset shorter than about one hclk cycle can end unseen by hclk.
  It shows in neither ``STATUS`` bit, and a snapshot that it cuts short
  counts as acknowledged, so ``STATUS[1]`` can read 0 for up to three
  reads before the core holds a value written just before the reset
  (R28). No bench run makes such a reset.
- The configuration request and the status armed level reconverge in
  ``STATUS[1]``. The change holds for a skew of one hclk cycle between
  their synchronisers, which the argument of specification section 18.1
  covers, but no bench run holds one synchroniser back (R30).
- After an AHB reset ``STATUS[1]`` waits for the first status transfer
  too, and falls within 20 hclk cycles, not the 16 of the crossing time.
  Releases 1.0 to 1.3 behave the same (R29).
- The comparison that names the changed registers rests on random
  patterns. The equivalence check of the final netlist is the proof.
- ECO 2's database is read back from DEF, and the dont_touch flags and
  FIRM or LOCKED status of the grade's database are set again from a
  list (7,338 objects). No check compares them with the grade's (R31).
- The shift-mode hold at FF moved from +3.711 to +3.589 ps at an input
  far from the change. Its cause was not traced.
- No spare flop was used, so the stitching of a used spare flop into a
  chain is still untried.

5 Release 1.3
=============

5.1 Change
----------

Release 1.3 (``orsay_hxe_1g``) is a 1 GHz speed grade of release 1.2's
function, built beside the released design and signed off against its
own locked limits (``signoff/orsay_hxe_1g.toml``, specification section
17). It takes release 1.2's place on the chip, with the same outline,
pin shapes, pin order and edges, and carries 82 groups of 20 spare cells
for later metal-only ECOs.

Its RTL is release 1.2's. Its synthesis, constraints, skew schedule and
layout are its own (``flow/settings/1g/``,
``constraints/orsay_hxe_1g_*.sdc``), and a bench patch
(``grade/bench.patch``) makes one trial sweep of the patched bench follow
the clock period. Every target of release 1.3 is met on run 31 (*Run 31:
the 1 GHz grade*). The routed layout is pictured in
``runs/layout_1g.png`` (``make grade-picture-routed``).

5.2 Commit and runs
-------------------

Release 1.3 is commit ``131b8ed``. ``make signoff`` from a clean checkout
of it, with ``--record``, rebuilt releases 1.1 and 1.2 with final DEFs
equal to run 26's and the grade with a final DEF equal to run 31's. All
three sign-offs ended on ``SIGNOFF PASS``, and every own check passed but
one, the grade's views check on a timing model (run 32, *Release 1.3:
runs 32 and 33*, section 2).

``signoff run signoff/orsay_hxe_1g.toml --release`` then passed on that
build with the locked limits compared, every fault of the own checks
caught and the record compared (run 33). Release 1.3 is signed off by the
sign-off command. The views-check item stays open in ``signoff/pending``
(section 5.5).

On a clean clone with an empty HOME, ``.ci/run`` took about 16 minutes at
commit ``131b8ed`` with the grade's steps, on a loaded machine.

5.3 Targets and results
-----------------------

The table compares the targets of release 1.3 (the locked limits of
``signoff/orsay_hxe_1g.limits.toml`` and the requirements' targets for
the grade) with the measured results. The figures come from run 31 at
commit ``c3492e4`` with the layout scripts as released, and the own
reports of the same layout. Runs 32 and 33 on the release commit
``131b8ed`` rebuilt the same final DEF and gave the same figures.

=================================== ======================== =============================
target                              release 1.3 limit        measured (run 31)
=================================== ======================== =============================
core_clk period, func setup at SS   1.000 ns, slack >= 0     +30.8 ps (``ni_tx_ready``)
func and shift hold at FF           slack >= 0               +3.9 ps, +3.7 ps
insertion, unscheduled flops (SS)   at most 350 ps           290.4 ps mean, 305.6 latest
skew, unscheduled flops (SS)        at most 80 ps            28.9 ps
offsets (SS), within 20 ps of plan  clover -80, walker -60,  -72.9, -69.6, -97.7, -66.8,
and 150 ps of nominal               even -95, odd -75, halo  -56.9; every sink within
                                    -60 ps                   11.2 ps of its plan
hold buffers                        under 10%, aim 2.5%      2.22% (224.1 um2)
SLVT share                          at most 25% of cells     3.7% (2,216 of 59,203)
die area, outline                   44,200 um2, release      44,181.4 um2; ports, pins,
                                    1.2's outline and pins   pin order, outline unchanged
static IR drop, 1 GHz macro power   at most 3% per rail      2.35% VDD, 2.50% VSS
egress latency                      at most 7 cycles         6 cycles
clover cycles per site x lanes      at most 72               36 x 2 = 72
port budgets (ps as at 875 MHz)     every port met           worst +26.4 ps (ni input)
workload power at TT                against 76.12 mW         87.05 mW (logic 12.90, SRAMs
                                                             74.38 with 41.4 stated)
spare cells                         planned count and pitch  82 groups of 20, 1,640 cells,
                                                             19.98 um grid, tied, outputs
                                                             open, out of the chains
sign-off                            SIGNOFF PASS             PASS, 31 passed (run 33, release)
=================================== ======================== =============================

5.4 Closed items
----------------

Release 1.3 closed the items below.

- The grade's plan from release 1.1's paths at 1.000 ns by class
  (specification section 17).
- Its synthesis and layout at 1.000 ns with release 1.2's outline and
  pins.
- The halo plan of the grade.
- 82 groups of spare cells with their check.
- The grade's own sign-off configuration and locked limits.
- The bench patch for the grade's period (finding R19).
- Every own check on the grade, and CI through the grade's placement.
- The review of the grade's plan (R19 to R25 of *Orsay-HXE design
  review*).
- The integration notes of the grade (section 11 of *Orsay-HXE
  integration notes*).

5.5 Open item
-------------

One item of the grade stands in ``signoff/pending``, and ECO 2's views
share it. The views check fails the SS timing models at
``hop_sum_valid``, whose falling hold arc reads 229.05 ps against the
block's 223.95 ps (5.10 ps apart, bound 5 ps, run 31). The layout tool's
model writer overstates that one endpoint's hold while its own session
times it right, so the reason starts with ``tool:``. The model errs on
the safe side, and the integration notes give the block's figure.

The item was tried again on the build of run 32. A model written in a
session of one corner and one mode came out the same, and the open
timer's writer gave a one-point model 18.66 ps below the block, which
would hide hold, so it does not stand in (*Release 1.3: runs 32 and 33*,
section 4). ``make signoff`` therefore ends on that one failure, since
the own check stands in for the item.

5.6 Weaknesses
--------------

The sign-off command fails none of the items below, which stay open with
their reasons. The weaknesses of releases 1.1 and 1.2 (sections 7.4 and
6.5) stand, and those of the layout hold for the grade too.

- The grade's bench runs with ``grade/bench.patch``. The patched bench's
  clear-order trials were sized in core cycles at 875 MHz and failed
  their own tally at 1.000 ns (R19). The patch's middle offsets are
  calibrated at 1.000 and 1.142 ns. A trial meets the end of an exchange
  on one core edge at both, shown once with an instrumented copy, and at
  other periods none would meet, which the tally cannot see.
- The spare grid thins beside the macros. The last sites of the rows
  west of ``u_clover0`` lie 22.6 um (x plus y) from the nearest group's
  centre (R22). No metal-only ECO was replayed on the spares.
- The grade's network interface input keeps +26.4 ps at SS
  (``ni_tx_ready`` into the gather), the tightest port of the block, with
  two hold cells on that path.

6 Release 1.2
=============

6.1 Change
----------

Release 1.2 (``orsay_hxe_eco1``) adds one register function as a
post-layout ECO on the signed-off layout of release 1.1 (ECO 1). A write
with ``COMMAND[1]`` set clears ``EXCHANGES``, a write of 3 clears all
five counters at one core edge, and ``CAPABILITY[31:24]`` reads the
revision, 1, so that ``CAPABILITY`` reads 0x0140A002 at two lanes
(*Orsay-HXE port and register interface*, sections 6.2 to 6.5).

The RTL, constraints and flow of release 1.1 stay as they were, so that
``make`` still rebuilds its layout. The RTL and bench changes are patches
in ``eco/``, applied to a copy of the sources, and the layout change is a
script on release 1.1's routed database (``flow/eco1_1_edit.tcl``,
``flow/eco1_2_final.tcl``, specification section 16). It added 30 cells,
rerouted 72 nets and moved no cell, and every target of release 1.1
holds on it (run 25, *Run 25: ECO 1 on release 1.1's routed layout*).
The routed layout is pictured in ``runs/layout.png`` (``make
eco-picture``).

6.2 Commit and runs
-------------------

Release 1.2 is commit ``64b7417``. ``make signoff`` from a clean checkout
of it, with ``--record``, built release 1.1 and signed it off, then
applied the ECO and signed that off. Both ended on ``SIGNOFF PASS`` with
every own check passing and the final DEFs equal to those of runs 22 and
25 (run 26). ``signoff run signoff/orsay_hxe_eco1.toml --release`` then
passed on that build with the locked limits compared, nothing open,
every fault of the own checks caught and the record compared (run 27,
*Release 1.2: runs 26 and 27*).

The commits after it add the grade of release 1.3 beside it. Their
changes to the layout scripts common to the levels leave releases 1.1
and 1.2 with the same final DEFs (runs 31 and 32).

From an empty build folder the release 1.1 part of ``make signoff`` took
about 28 minutes at 8 threads in run 22, and ``make eco-signoff`` 27
minutes in run 25, 23 of them in the sign-off command. On a clean clone
with an empty HOME, ``.ci/run`` took about five and a half minutes at
commit ``64b7417``, before the grade's steps.

6.3 Targets and results of releases 1.2 and 1.1
-----------------------------------------------

The table compares the specification's targets with the measured results
of release 1.2 and release 1.1. The figures of release 1.2 come from run
26 on its release commit ``64b7417``. Run 25, the same ECO in the project
checkout at commit ``8987402``, and the release run 27 gave the same.
Those of release 1.1 come from run 23 on its release commit ``87af68b``.
The run numbers refer to *Orsay-HXE runs*.

=================================== ===================== ============================ ============================
target                              specification         release 1.2 (run 26)         release 1.1 (run 23)
=================================== ===================== ============================ ============================
core_clk period, func setup         1142 ps at SS, OCV    +73.3 ps slack, extracted    +73.3 ps
func and shift hold                 at SS, TT and FF      +4.6 ps slack (FF, both      +4.6 ps
                                                          modes, register to register)
shift setup                         scan_clk at SS        +1044.1 ps slack             +1044.1 ps
clover MAC cycles (site x lanes)    at most 72            36 x 2 = 72                  36 x 2 = 72
egress latency                      at most 7 cycles      6 cycles                     6 cycles
insertion delay, unscheduled flops  at most 350 ps (SS)   290.2 ps mean, 303.5 latest  290.2 ps mean, 303.5 latest
skew, unscheduled flops             at most 80 ps (SS)    27.0 ps                      27.0 ps
clover SRAM offset                  -80 ps, within 20     -79.7 ps (-54.6 at FF)       -79.7 ps
walker offset                       -60 ps, within 20     -69.5 ps (-47.4 at FF)       -69.5 ps
even SRAM offset                    -95 ps, within 20     -95.7 ps (-66.6 at FF)       -95.7 ps
odd SRAM offset                     -75 ps, within 20     -73.7 ps (-52.5 at FF)       -73.6 ps
halo SRAM offset                    -70 ps, within 20     -62.0 ps, latest sink -61.0  -62.0 ps
                                                          (-37.5 at FF)
hold buffers                        under 10% of cells    2.05% (202.1 um2), aim 2.5%  2.05% (201.9 um2)
SLVT share                          at most 25% of cells  5.6% (3,232 of 57,583)       5.6% (3,232 of 57,553)
outline                             1.2:1 at 53%          1.200:1 at 54.0% (placed)    the same
die area (goal at RTL freeze)       at most 44,200 um2    44,181.4 um2                 44,181.4 um2
pin edges                           hop W, ni N, dma S,   every pin on its side        the same
                                    ahb E
signal layers, M7 band              M1 to M7, a third of  no M7 shape in the band,     the same
                                    M7 reserved           signals M2 to M7
macro area                          at least 13,246 um2   13,246.8 um2                 13,246.8 um2
placed cells                        about 50,000          54,228 placed, 57,583 after  54,228 placed, 57,553
                                                          tree, repair and ECO         after tree and repair
static IR drop                      at most 3% per rail   2.11% VDD, 2.19% VSS         2.11% VDD, 2.19% VSS
ECO: start cells moved              0                     0                            -
ECO: cells added                    at most 64 (twice     30                           -
                                    the plan's 32)
ECO: nets rerouted                  at most 150 (twice    72                           -
                                    the plan's 75)
sign-off in both modes, corners     SIGNOFF PASS          SIGNOFF PASS (26, 27)        SIGNOFF PASS (22 to 24)
=================================== ===================== ============================ ============================

Power on the workload is 76.12 mW at TT in release 1.2 (76.11 mW in
release 1.1), 36 mW of it the eleven macros' stated power. The logic
takes 11.27 mW at TT in both (sequential 5.74, combinational 2.97, clock
tree 2.56, from the integration report), and the SRAMs 65.05 mW with
their stated power. The integration notes give it at SS and FF too. The
bench figures are from the RTL, and the gate-level runs on the
synthesized and the final netlist pass too.

6.4 Closed items
----------------

Release 1.2 closed the items below.

- The ``EXCHANGES`` clear by ``COMMAND[1]`` and the revision field are
  stated in the interface with the outcome of a clear that meets an
  exchange at one core edge or a reset of either domain.
- The RTL and bench patches are in ``eco/``.
- The layout ECO on release 1.1's routed database writes each cell by
  name, places it in a free site beside its neighbours, routes only the
  touched nets and repairs hold only on the new paths.
- Its own sign-off configuration (``signoff/orsay_hxe_eco1.toml``) has
  the same locked limits, a frozen table (ports, pins, pin order, outline
  and placement unchanged), the ECO's goals and faults of the own checks
  planted in the ECO's layout and sources.
- Every own check runs on the ECO's database and patched sources.
- The review of the ECO plan is recorded (R17 and R18 of *Orsay-HXE
  design review*).
- The hand-off views are written from the ECO's database.

6.5 Weaknesses
--------------

Release 1.2 has the weaknesses below, besides those of the layout
(section 7.4). Release 1.3 keeps the first, and release 1.4 fixes it.

- ``STATUS[1]`` does not follow a core reset (finding R17). After a core
  reset alone it keeps its value, although the core takes a fresh
  snapshot before its ports open. Releases 1.0 to 1.3 behave so, and the
  interface of those releases says so.
- That a clear wins over an exchange completing at the same core edge
  cannot be seen at the ports, since the clear's arrival moves within the
  crossing time. It holds by construction, and a hand-made mutant that
  counts the exchange at that edge passed the patched bench, the one
  survivor of thirteen. The sign-off's own draw put no mutant on the
  patch.
- The hold cell copied from ``clear_counters`` onto ``clear_exchanges``
  was not needed (+70.9 ps of hold at FF with it). It stays, since the
  patch writes it.
- The frozen check starts from release 1.1's ``6_final.def``, not its
  ``6_final.odb``, because the sign-off's layout reader does not read the
  router's database format. Both are written by the same final step.

7 Release 1.1
=============

7.1 Change, commit and runs
---------------------------

Release 1.1 (``orsay_hxe``) is commit ``87af68b``. It recovered hold-cell
area at its causes in the clock plan, from 5.01% to 2.05% of the cell
area. The even, odd and halo SRAM macros are clocked early, and hold
repair is aimed from the flow's measured error. ``make signoff`` from a
clean checkout of it (run 23) and the release run (run 24) passed
(*Release 1.1: runs 23 and 24*).

7.2 Targets and results
-----------------------

The figures of release 1.1, from run 23 on commit ``87af68b``, stand
beside those of release 1.2 in the table of section 6.3.

7.3 Closed items
----------------

Release 1.1 closed the items below.

- The testbench and its vectors are locked as released.
- The even, odd and halo SRAM offsets each have their derivation in the
  specification's skew schedule (section 13.7) and the SDC.
- The hold repair's aims are derived from the flow's measured hold error
  against the sign-off and written in the settings.
- The changed clock plan was reviewed (R15 and R16 of *Orsay-HXE design
  review*).
- The hold report judges the 2.5% aim beside the 10% limit.
- The power on the workload is given before and after, with the logic
  apart from the SRAMs.
- The records of runs 15 to 22 give the hold cells by cause at the tree
  stage and final.

7.4 Weaknesses
--------------

The weaknesses below, of the layout and its checks, stand in releases 1.1
and 1.2 and hold for the grade too.

- Hold keeps +4.6 ps at FF, on a copy inside the halo receiver
  (``u_halo_rx.entry_flit[112]`` into ``write_flit[112]``). The flow read
  that end 1.5 ps better than the sign-off, within the 6 ps aim's
  allowance. The thinnest SRAM pin is +8.8 ps at a write-data pin of
  ``u_halo0``, where the SRAM's timing is an estimate on its typical-only
  view.
- The input ports now hold 57% of the hold area (1,419 cells). The port
  budgets count the minimum input delay of 0 from a reference register
  that shares no clock path with the capture, so the derate on both
  whole branches, the uncertainty and the flop's hold stand against one
  port buffer. Planning the port registers early would move the
  shortfall onto the copies behind them. It was not done.
- The two halo macros in the north-west corner, farthest from the clock
  root, reach no earlier than about -61 ps, so the halo plan is -70 ps
  and 32 of their write-data pins keep one hold cell each. The joins hang
  on the tree's upper nets and raised the mean insertion by about 12 ps.
  A join through one buffer at the tap was not tried.
- Copies between registers behind different clock gates keep 1,170
  cells, about one a pin. The tree's skew bound of 20 ps built the same
  tree as 40 ps (run 16).
- DRC was judged on samples of windows, as the command draws them (92 of
  460 in each draw). On the release 1.1 layout the runs' own draw and
  those of seeds 11, 23 and 37 passed, and on release 1.2's the draws of
  runs 25 to 27. Which windows they drew was not read, so full coverage
  of the die is not known.
- The kit has no LVS deck. LVS traced the GDS's metal and vias to the
  cells' pins, and the SRAMs are black boxes without layout. The kit has
  no antenna rules.
- Power and drop rest on the SRAMs' stated power (4 mW and 2 mW) and on
  the typical-only SRAM timing views, so paths touching the SRAMs are
  estimates. The drop was analysed at TT only.
- The equivalence of the RTL to the final netlist is a full proof except
  for 314 of 48,200 compare points in the clover lanes, which rest on
  20,000 random cycles (the command's note, runs 22 to 24). On the ECO it
  is 326 of 48,209 (run 25).
- Two mutants survive (28 of 30 in the full draw), and neither changes an
  output. ``slot >= 160`` with bit 4 of the slot stuck at 0 is
  equivalent, because clearing that bit moves no slot number across 160.
  An inverted clock into the clock gate of the merge's spin-0 register is
  equivalent at the ports. The register loads the same value half a
  cycle early, and the odd write, its only reader, never samples it in
  that half cycle (*Surviving merge mutants: a latency check and a
  proof*). The sign-off's analysis proves neither, so both count as
  survivors.
- The hand-off views are checked by ``make check-views`` (*Orsay-HXE
  integration notes*, section 10), not by the sign-off command. The
  Liberty models' arcs were compared with the block's own timing at one
  input slew and one load only. The integration figures of power by
  corner read the workload activity that the sign-off command writes.
- The specification's port-slack table for release 1.0 was read from the
  sign-off's endpoint list, which names only each endpoint's worst path
  and so misses port paths into endpoints whose worst path starts inside
  the block. Release 1.1's column comes from the integration report.

8 Release 1.0
=============

8.1 Commit and runs
-------------------

Release 1.0 (``orsay_hxe``) is commit ``8c8727d``. ``make signoff`` from
a clean checkout of it passed (run 13), and so did the release run (run
14). Its figures stand in *Release 1.0: runs 13 and 14*.

The RTL is frozen at commit ``9671300``. Its cell area, 9,209.1 um2 with
the scan twins, fixes the core at 225.504 x 187.920 um (*Orsay-HXE
runs*, section 2). The placed design is pictured in
``runs/placement.png``.

8.2 Closed items
----------------

Release 1.0 closed the items below.

- The specification and its documents (``doc/``).
- The bit-exact reference model and its vectors.
- The two Murphi models of the halo slot protocol.
- The full-size RTL with all eleven macros (frozen at commit
  ``9671300``).
- The self-checking testbench, with twelve runs, all passing on the RTL
  and on both netlists, 100% line and branch coverage, and the merge and
  result latency checked exactly.
- The constraints for both modes.
- Synthesis, and scan with 19 chains, reordered by leaf clock net after
  the tree, each shifted through the final netlist.
- The clock trees with the skew schedule, routing and the merged GDS.
- The static drop at the assumed bumps.
- The cases of both reviews (R1 to R14).
- The hold-buffer account by cause (*Run 12: hold cells by cause, scan
  chains reordered by leaf net*).
- The whole sign-off in both modes at SS, TT and FF, and each own check's
  fault in the sign-off configuration.
- The hand-off views with their own check.
