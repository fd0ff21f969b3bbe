.. ======================================================================
.. design_review.rst
.. Findings of the plan's review and their coverage
.. ======================================================================

=========================
Orsay-HXE design review
=========================

1 Scope
=======

The implementation plan was reviewed before design work against the
requirements only, by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Each finding below
has its failing case, its severity, the fix taken into the plan, and the
test or run that covers it. Serious findings name their own bench run or
flow run.

2 Findings
==========

The table lists every finding with the run that covers it. A bench run is
named by its plusargs (``signoff/orsay_hxe.toml``, ``design.json``). Run
numbers are those of *Orsay-HXE runs*, where run 22 is the final layout
of release 1.1 and run 12 that of release 1.0. The sign-off of each runs
every bench run on the RTL and on the synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - No M7 and no M5 or M6 straps in the band left the cells under it
       unconnected to the M8 and M9 mesh. One M2 rail fed from both band
       edges over 72 um carries only about 75 uA within 3%.
     - serious
     - M5 and M6 straps run through the band; only the V6 and V7 stacks
       stop at its edges, so the band is fed sideways on M6 over at most
       36 um. No macro stands in the band.
     - Power grid stage ``flow/2_pdn.tcl`` and the sign-off's grid and
       ir checks at the bump points of the integration notes. Run 7 read
       5.0% (VDD) and 4.7% (VSS) with the first grid, run 8 2.12% and
       2.19% after the M8 and M9 mesh was made denser and M6 wider, and
       the final layouts 2.13% and 2.19% (run 12) and 2.11% and 2.19%
       (run 22), with the worst VDD point under the band. The floorplan check's band test (no M7 shape in the
       band) is seen to fail on a spoiled database
       (``make check-floorplan-selftest``).
   * - R2
     - Offsets built from tree buffers scale with cell delay, so -80 ps at
       SS is about -45 ps at FF and cannot stay within 20 ps of plan at
       every corner.
     - serious
     - Offsets are planned and judged at SS. The FF value (about 0.55 of
       SS) is listed in the offset report and used for the FF hold budget.
     - The clock report (``make clock-report``) on the final layout,
       run 12: offsets -78.7 and -54.9 ps at SS against -80 and -60,
       -52.6 and -37.1 ps at FF. Run 22, with five groups: clover -79.7,
       walker -69.5, even -95.7, odd -73.6 and halo -62.0 ps at SS
       against -80, -60, -95, -75 and -70, and -54.6, -47.4, -66.6,
       -52.5 and -37.4 ps at FF. The sign-off's hold slack at FF is
       +7.6 ps (run 12) and +4.6 ps (run 22) in func and in shift.
   * - R3
     - With the AHB reset through a synchroniser, a transfer in the first
       cycle after release found the slave still in reset.
     - serious
     - ``ahb_hresetn``, released on hclk by the fabric, is the hclk
       domain's synchronous reset directly; only its copy for the core
       domain is synchronised.
     - Bench run ``test=ahb_reset``: write and read in the first cycle
       after ``ahb_hresetn`` ends. Passes in the sign-off of runs 12 and 22.
   * - R4
     - A send pulse one cycle after core reset was lost, and a request
       during a send had no defined outcome.
     - serious
     - ``ni_send_valid`` and ``ni_send_ready`` form a handshake. Ready is
       low in reset, until configuration has arrived and during a send.
       The 7-cycle bound counts from acceptance.
     - Bench runs ``test=core_reset`` (request in the first cycle after
       reset), ``test=arbitration`` (request during a send under egress
       backpressure) and ``test=workload`` (egress latency 6 cycles),
       passing in the sign-off of runs 12 and 22.
   * - R5
     - 256 slots cannot hold two exchanges of 160; a flit for a full slot
       stalled the ingress ahead of the flit that the merge waited for. A
       duplicate or out-of-range index left a slot full for ever.
     - serious
     - One exchange at a time against ``ni_halo_credit``; each flit
       carries its exchange parity; out-of-range, duplicate and
       wrong-parity flits are dropped and counted. Slots are EMPTY, FULL
       or READ, so a duplicate after a read is also dropped.
     - Murphi models (``make model``, *Halo slot protocol models*,
       section 5), and bench runs ``test=halo_errors`` and
       ``test=protocol``, passing in the sign-off of runs 12 and 22.
   * - R6
     - A core reset alone split the configuration and could hang the
       fabric on a held handshake.
     - serious
     - AHB writes never wait on the core. The hclk registers are the
       master copy, moved by snapshot with a resend mark; the core asks
       for a full transfer on leaving reset, and its ports stay not ready
       until it arrives.
     - Bench run ``test=core_reset``: core reset in mid-traffic while AHB
       writes, readback, then a full operator application with the
       programmed values. Passes in the sign-off of runs 12 and 22.
   * - R7
     - The walker and the even spinor macros shared one offset, so the
       walker-driven macro pins had no hold credit.
     - minor
     - The even spinor macros stay at nominal and the walker is scheduled
       at -60 ps; the hold buffers on the 12 macro pins it drives (six
       address pins of each even macro; the enables come from an
       unscheduled register) are budgeted.
     - The hold report (``make hold-report``), run 12: 21 hold cells on
       the 12 address pins (1.75 a pin) and 22 on the walker's outputs.
       The clock report puts all hold cells at 5.01% of the cell area,
       under the 10% limit. Release 1.1 moves the even macros to -95 ps
       (section 4, R16), so the walker launches after their edge: run 22
       has 1 hold cell on those pins and 18 on the walker's outputs, and
       2.05% of the cell area in hold cells.
   * - R8
     - Macro pins were taken to be on the short edge. Every signal pin is
       on M4 along the long west edge, so a mirrored 64x256 pair needs a
       channel of at least 21 um.
     - minor
     - Macros are placed R0 or MY only, channels sized from pin counts, C0
       faces the lanes and C1 and C2 form a mirrored pair.
     - Floorplan check (macro orientation, pin sides) on the placed and
       the final layout, and the sign-off's routing check, runs 12 and 22 (no
       router violation).
   * - R9
     - The hold cost that motivated the SRAM offset was overstated about
       fivefold.
     - minor
     - The budget was re-derived at about one hold buffer per SRAM input
       at FF; only the clover macros are scheduled.
     - The hold report, run 12: 1,865 cells on 1,222 SRAM input pins
       (1.53 a pin, against about one re-derived), and 7,309 in all
       (5.01% of the cell area), two thirds of them at input ports and
       between registers (*Orsay-HXE halo-exchange engine*, section
       14.4). Run 11 took 8.15% before the scan chains were reordered by
       leaf net. Release 1.1 schedules the even, odd and halo macros too
       (section 4): run 22 has 32 cells at SRAM inputs and 2,816 in all
       (2.05%).
   * - R10
     - The odd spinor bank has three users and no rule for DMA against the
       merge, nor for a write and a read on one site.
     - minor
     - Fixed priorities per bank (merge, clover engine, DMA on the odd
       bank) and cycle order on one address, in the specification.
     - *Orsay-HXE port and register interface*, section 8.1, and bench
       run ``test=arbitration`` (DMA writes to the odd bank during a
       merge), passing in the sign-off of runs 12 and 22.
   * - R11
     - The plan's 16 core_clk chains of at most 1,000 flops hold 16,000
       flops. The first synthesis of the full-size RTL gave 17,208
       core_clk flops and 153 hclk flops, so the chains cannot be stitched
       within the limit.
     - serious
     - 18 core_clk chains and one hclk chain (``scan_in[18:0]``,
       ``scan_out[18:0]``), which leaves about 5% of room per chain.
     - The scan stitch stage (``flow/3_scan_stitch.tcl``), the floorplan
       check's chain test (count, length, walker segment) and the scan
       shift through the final netlist, runs 12 and 22 (18 chains of 843
       or 844 flops and one of 153).

3 Second review
===============

A second reading of the plan against the requirements gave the cases
below. Each held for the plan as written; the table gives the fix and the
run that shows it on the design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - DMA writes stand in the DMA's stages for several cycles after
       acceptance, and the gather wins the even bank. A send requested
       just after the last fill beat read the old spinor of the first face
       site, and a site's clover read could likewise miss a clover word
       still on its way. The DMA port has no completion signal.
     - serious
     - The DMA reports accepted writes still on their way to the even and
       the clover bank. ``ni_send_ready`` stays low while an even-bank
       write is on its way, and the clover engine starts a site's reads
       only when no clover-bank write is, so every read sees the writes
       accepted before it began.
     - Bench run ``test=dma_order``: even-bank writes with the send request
       in the next cycle, and clover words written just before their
       site is read, each checked against the model. Passes in the sign-off
       of runs 12 and 22.
   * - R13
     - A core reset alone in mid-exchange cleared the slot flags while the
       network interface, not reset, delivered the rest of the exchange and
       waited for a credit that could never come; the hop engine likewise
       kept counting beats from the middle of a site.
     - serious
     - New outputs ``ni_core_reset`` and ``hop_core_reset``, high while the
       core is in reset or unconfigured. On their rise the network
       interface discards the exchange and the partial send and regains
       one credit at parity 0, and the hop engine restarts at beat 0 of
       site 0; the node restarts the application on every engine.
     - Bench run ``test=core_reset``: reset after 80 of 160 flits and in
       the middle of a site, neighbours restarting on the two outputs, then
       a full application checked against the model. Passes in the sign-off
       of runs 12 and 22.
   * - R14
     - With a slot emptied by the merge's read, a late repeat of its flit
       matched the parity and was written, so the next exchange's flit for
       that slot was dropped as a duplicate and stale data was used.
     - serious
     - Already in the design: slots are EMPTY, FULL or READ, and a READ
       slot drops a repeat until the exchange ends (found by the protocol
       models first).
     - Bench run ``test=halo_errors``: every slot repeated after the merge
       has read it, ``ERR_DUPLICATE`` checked, results checked. Passes in
       the sign-off of runs 12 and 22.

4 Review of the release 1.1 clock plan
======================================

Release 1.1 moves the even, odd and halo macros early (-95, -75 and
-70 ps at SS) and changes the hold-repair aims, with the RTL, synthesis
and placement of release 1.0 unchanged. The changed plan sections
(specification sections 13 and 14.4) were reviewed before the final
layout against the requirements, by working concrete cases through them:
each new offset's setup and hold at SS and FF for every writer and reader
of its bank, scan shift across the moved groups, the walker-to-even
address path, and the first DMA write after core reset. Those cases
passed with the margins of specification section 13, and the two faults
below were found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The SRAM hold aim was to reach the repair as 4 ps of extra hold
       uncertainty on the SRAM clock pins. A pin's uncertainty replaces
       its clock's 8 ps, so 4 ps set on the pins would have left the
       SRAM inputs repaired to +2 ps against the sign-off's 8 ps, not to
       the intended +10 ps.
     - minor
     - The pins get the clock's own hold uncertainty, read back from a
       path report in each mode, plus the difference between the aims
       (12 ps), and give it back after the repair (``flow/hold_aim.tcl``).
     - The tree and route stage logs print the uncertainty at the SRAM
       pins during each repair (12.0 ps in both modes, run 22), and the
       sign-off's worst SRAM input hold at FF (section 14.4).
   * - R16
     - The derivation credited the even offset as 1.05 x 0.67 x 95 =
       67 ps at FF, but the clock report's credit after CRPR is 54 ps, and
       the walker landed at -69.5 ps. ``u_even1.u_macro/addr_in[1]``, fed
       by the walker through the bank mux, then stands at -0.7 ps of hold
       at FF without a cell (trial layout, run 18).
     - minor
     - Offsets stay as planned. The derivation in specification section
       13.7 takes the credit after CRPR, and the walker-driven address
       pins are budgeted at about one hold cell each.
     - The hold report's class for the walker-driven even address pins
       (cells on 12 pins) and the clock report's credit after CRPR, run 22.

5 Review of ECO 1
=================

The plan of ECO 1 (specification section 16, with the register change in
the interface's sections 6.2 to 6.5, 8.7 and 9) was reviewed against the
requirements only. The cases worked through were the register semantics
of ``COMMAND`` and ``CAPABILITY`` on the ECO netlist, the snapshot
crossing of the new bit over 2,000 phases of the two clocks, clears in
flight across each reset at 120 offsets each and right after each reset
ends, every released net that the new cells read traced to its source,
the leaf nets, chain positions and lengths of the new scan flops, and the
equivalence setting. Those cases passed, and the two faults below were
found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - Write ``BOUNDARY_SIGN`` = 0xA5, wait for ``STATUS`` = 0, then hold
       ``core_rst_n`` low with ``ahb_hresetn`` high and poll ``STATUS``.
       The interface said that ``STATUS[1]`` reads 1 until the fresh
       snapshot after a core reset is acknowledged, but it reads 0
       throughout, on the RTL and on the ECO netlist, while the core's
       copy of ``BOUNDARY_SIGN`` is 0. The core ports stay closed until
       the fresh snapshot has arrived, so no data is wrong. Releases 1.0
       to 1.3 behave the same.
     - major
     - Releases 1.2 and 1.3 state the built behaviour. Release 1.4 (ECO
       2, specification section 18) fixes it in hardware: ``STATUS[1]``
       reads 1 in every read in which ``STATUS[0]`` shows the core reset
       and until the core has acknowledged the fresh snapshot, and
       ``CAPABILITY[31:24]`` reads 2, so software can tell the releases
       apart (interface sections 6.2, 6.3, 6.5, 9.1 and 9.5). Short
       resets and the cases of R27 and R28 stand as stated there.
     - Release 1.4: bench run ``test=core_reset`` of ECO 2's patched
       bench, which reads ``STATUS`` in every hclk cycle through each core
       reset (bit 1 equals bit 0 with no write, bit 1 stays 1 until the
       ports open, 3 at the first hclk edge after the release), bench run
       ``test=ahb_reset`` for both resets, the sign-off fault
       ``status_ignores_core_reset`` and ECO 2's equivalence check.
       Releases 1.2 and 1.3: the core_reset run of their patched bench,
       which fails on RTL whose ``STATUS[1]`` follows the core reset.
   * - R18
     - The integration notes gave release 1.1's chain lengths (chain 13
       of 843 flops, chain 18 of 153). On the ECO layout they hold 844
       and 155, so a tester program built from the notes would unload
       chain 13 one cycle short and expect it inverted.
     - minor
     - The integration notes give the chains of the ECO layout, from the
       chain list that the ECO writes (``scan_chains.txt``).
     - The scan shift through every chain of the ECO netlist with that
       list, and the sign-off fault ``stale_chain_list``, in which the
       shift fails with release 1.1's list.

6 Review of the 1 GHz grade
===========================

The plan of release 1.3 (specification section 17) was reviewed against
the requirements and the locked limits of the grade. The cases worked
through were release 1.1's layout at 1.000 ns by path class (run 28,
reproduced exactly), the grade's first layouts at 1.000 ns by class, the
thinnest hold paths at FF and the SLVT cells on them, the drop with the
grade's macro power, the die, latency and throughput goals, and the spare
cells' count, kinds, ties, open outputs, chains, reach and effect on
placement density and routing. Those cases passed but for the faults
below. R19 was found by the sign-off of run 29 before the review, and is
listed here with the rest.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The ECO's patched bench at 1.000 ns (run 29): run ``test=protocol``
       fails its own tally, ``clear_exchange_end: 1 trials with the clear
       first, 2 with the exchange first, 10 either``, so bench, coverage,
       mutants and the gate-level runs fail. The late trial offset of 64
       core cycles was sized at 875 MHz and no longer clears the clear's
       acknowledge, which follows hclk, and at 1.000 ns, where hclk is
       exactly five core cycles, none of the middle trials made the clear
       and the end of an exchange act at one core edge (the nearest was
       24 edges short).
     - major
     - ``grade/bench.patch``, applied after the ECO's bench patch to the
       grade's copy, takes the late offset from the crossing bound at the
       run's period and shifts the middle offsets with the period. The
       checks and the pass criterion are unchanged. The middle offsets
       are calibrated at 1.000 and 1.142 ns: with them two trials meet on
       one edge at 1.000 ns and one at 1.142 ns, with trials on both
       sides; at 1.05, 1.1 and 1.2 ns none meets.
     - The grade's sign-off (bench, coverage, mutants and gate-level runs
       at 1.000 ns) and its four-state runs. That a trial meets was shown
       once with a copy of the bench that prints both edges; the bench's
       tally cannot tell a meeting from a near miss.
   * - R20
     - Section 17.5 gave 46 mW for the eleven macros; the grade's limits
       give 7 x 4.6 + 4 x 2.3 = 41.4 mW.
     - minor
     - The text gives 41.4 mW.
     - The sign-off's drop of each grade run, which reads the limits.
   * - R21
     - Section 17.4 said that the SRAM inputs' hold budget is unchanged.
       On the grade's layout with spares at three threads the halo group
       stood at -55.0 ps (worst sink -51.9 ps, 18.1 ps from its plan of
       -70 ps, 1.9 ps inside the limit), and its inputs took 152 hold
       cells against 32 in release 1.1.
     - minor
     - The halo macros' plan is -60 ps in the grade
       (``flow/settings/1g/cts.tcl``), the arrival that the grade's tree
       can give them, with the reason in the specification (section
       17.3); section 17.4 gives the halo inputs' hold cells.
     - The clock report of every grade run (every sink within 20 ps of
       its plan) and the hold report by class.
   * - R22
     - Section 17.6 gave 20.6 um as the farthest row site from a group,
       from samples every 2 um along each row. Each row's last site was
       not sampled: the last sites of the rows west of u_clover0 lie
       22.55 um from the nearest group's centre (18.84 um from the
       nearest spare cell).
     - minor
     - The floorplan check prints the reach on every run, each row's
       last site included, and section 17.6 gives it.
     - The ``spare_reach`` line of the floorplan check.
   * - R23
     - A repeat of ECO 1 at its own place cannot find its cells near by:
       only one group lay within ECO 1's 10 um placement rule of the
       ``exchange_count`` flops, the 16 AND2 gates needed the eight
       nearest groups (the eighth 35.6 um away), and no group held a
       delay cell, though ECO 1 placed two HB2 cells.
     - major
     - Each group holds four AND2 gates and one HB2 delay cell, so that
       four groups carry a change of ECO 1's size (run 31). The
       platform's dont-use list binds the repairs, not the spare step.
     - The floorplan check's ``spare_cells`` target (kinds and count of
       every group). No metal-only ECO was replayed on the spares.
   * - R24
     - The grade's functional constraints kept release 1.1's reason for
       the SRAM offsets, "over 320 ps of setup at SS"; at 1.000 ns the
       SRAM inputs keep +236.6 ps on release 1.1's layout and +229.4 ps
       on a grade layout.
     - minor
     - The reason now reads "over 220 ps at 1.000 ns".
     - ``make path-classes`` on every grade run (class SRAM input).
   * - R25
     - The requirements ask that every cell serve the function, and the
       grade's spare cells drive no net.
     - note
     - Release 1.3's request asks for spare cells for later metal-only
       ECOs; section 17.6 gives their purpose, count and place.
     - The floorplan check's ``spare_cells`` target.

7 Review of ECO 2
=================

The plan of release 1.4 (specification section 18, with the interface's
sections 6.2 to 6.5, 9.1, 9.2 and 9.5) was reviewed against the
requirements. The cases worked through were every row of the interface's
section 9.1 table and section 9.5 on the patched RTL, cycle by cycle and
in a scratch simulation of the configuration transfer beside release 1.3
(three core clock phases, write-to-reset offsets every 0.25 ns over
70 ns, each hclk synchroniser made one cycle late in turn, both resets in
either order of release, core resets of 0.1 to 15 ns), the next state of
the four changed registers derived from the cells of ECO 2's netlist, the
spares, tie nets and wiring of the final layout, the scan chains, and the
sign-off of ECO 2's configuration. No port but ``ahb_hrdata[1]``,
``ahb_hrdata[24]`` and ``ahb_hrdata[25]`` changes, the core side is
unchanged, and the chains keep their flops and lengths. R17 gets its new
state in section 5, and the faults below were found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - The ``[frozen]`` table holds M1, and the check counts a via on
       every layer that it spans, so each V1 via of the change counts as
       an M1 change through its M1 enclosure: ``layer/M1: 15 changes``
       (run 34), for example ``_014877_ (VIA12 new at 167.481 126.243)``.
       A spare's output has no via, so no change through a spare can pass
       the item as it counts. The M1 enclosure of each of the 27 vias
       lies inside the M1 shape of the pin under it, so the drawn M1 is
       release 1.3's.
     - major
     - M1 stays in ``layers``, and ``except`` names the 15 nets of the
       change with that reason, so every other net stays held on M1.
       The item is no longer pending. ``layers`` also names V9.
     - The sign-off's frozen check (``layer/M1: frozen.except allows 15
       changes``) and ``make eco2-check-m1`` on every build, which fails
       when a via reaches beyond its pin (fault ``via_off_pin``).
   * - R27
     - Interface section 9.1 said that ``STATUS[1]`` reads 1 throughout
       when the reset falls between a snapshot's answer and its
       completion and the snapshot carried a write. If the core took the
       snapshot in before the reset acted, the completion is real: after
       a ``BOUNDARY_SIGN`` write taken in at a core edge and
       ``core_rst_n`` falling 6 ns later, one read returns ``STATUS`` =
       0x0 and the next 0x3 (92 of 156 scratch trials of that kind). The
       core ports are closed, so no data is wrong.
     - minor
     - The row separates the two cases: a snapshot taken in before edge 4
       of the reset reads as with no write pending, and one cut short
       reads 1 throughout.
     - Bench run ``test=core_reset`` (sign and clear trials), whose check
       allows one fall of bit 1 before bit 0 rises only after a write
       that may have been taken in.
   * - R28
     - Interface section 9.1 gave about three hclk cycles as the shortest
       core reset that ``STATUS[0]`` shows. The armed level is low for
       the synchronised reset and one more core edge while no status
       request waits, so the limit is about one hclk cycle: resets of
       4.9 ns and more always showed, and up to 4.8 ns could be missed.
       A missed reset also cuts short a snapshot that was answered and
       not yet taken in, which then counts as acknowledged, so
       ``STATUS[1]`` read 0 in up to three reads while the core held the
       reset value of ``BOUNDARY_SIGN``. The ports stay closed until the
       fresh snapshot with the written value arrives.
     - minor
     - Sections 6.3 and 9.1 give one hclk cycle (5 ns) and name the
       exception.
     - Nothing: no bench run holds ``core_rst_n`` low for less than an
       hclk cycle. Listed as a weakness of release 1.4.
   * - R29
     - After an AHB reset alone, ``status_configured`` is 0 until the
       first status transfer, asked for 16 hclk edges after the release,
       so ``STATUS[1]`` first reads 0 in the read sampled at the 20th
       edge, though the snapshot is acknowledged at the 13th. Section 9.2
       gave the crossing time, 16 cycles. Release 1.3 behaves the same.
     - minor
     - Sections 9.2 and 9.5 say that ``STATUS[1]`` also waits for the
       first status transfer, within 20 hclk cycles of the release.
     - Bench run ``test=ahb_reset``, whose deadline is 20 cycles (the
       crossing time and a read slack of 4), passed with no cycle to
       spare.
   * - R30
     - The configuration request and the status armed level fall at one
       core edge of a core reset, come through two synchronisers and
       reconverge in ``config_dirty``, ``config_sent_dirty`` and
       ``STATUS[1]``. Section 18.1 relies on their arriving within one
       hclk cycle of each other. The crossings check does not judge
       reconvergence, and in the bench's runs both first stages see the
       two levels fall before the same hclk edge, so the skew of one
       cycle is never run. In the scratch sweep every row holds with
       either synchroniser one cycle late; with the armed level two
       cycles late ``STATUS[1]`` read 0 while the written value was not
       in the core (52 trials), which two-stage synchronisers on one
       clock do not allow.
     - minor
     - The synchroniser entry of ECO 2's sign-off configuration names the
       reconvergence in its reason and points to section 18.1.
     - The argument of section 18.1 and the scratch sweep of this
       review. No bench run holds a synchroniser's first stage for one
       edge: listed as a weakness of release 1.4.
   * - R31
     - ``flow/eco2_3_load.tcl`` builds ECO 2's database from DEF, which
       holds no dont_touch and no FIRM status, and set them again on the
       spares alone. The port buffers of ``scan_en`` and ``scan_mode``,
       the clock muxes, the tree's join and trim cells and ``hclk_trim``
       lost dont_touch, and the clock muxes, macros and pins lost FIRM. A
       later ECO whose repairs run could resize a trim cell and move the
       skew schedule.
     - minor
     - The edit lists every dont_touch instance and net and every FIRM or
       LOCKED status of the grade's database (``1_attributes.txt``), and
       the load sets them again (7,338 objects). The final DEF is the
       same.
     - The load's count in its log. No check compares the statuses with
       the grade's database.
   * - R32
     - Section 18 said that ``status_ready``'s farthest cell is the armed
       synchroniser (it is the AND3 of the read term, 26.2 um away; the
       synchroniser lies about 8.6 um away), counted four nets that lose
       a pin and two that both lose and gain one (three and three), called
       the OA211 ``config_dirty``'s hold term (it gives the complement of
       the whole next state), and gave two hold slacks as "above 22 ps"
       (+76.5 ps and +62.7 ps).
     - note
     - The section gives these figures.
     - ``1_spares_used.txt``, ``1_pin_changes.txt`` and
       ``6_final_new_paths.rpt`` of the ECO 2 build.

8 Review of the one-macro halo derivative
=========================================

The plan of release 1.5 (specification section 19, with sections 13, 17
and 18) was reviewed against the requirements and the derivative's locked
limits, with its settings (``flow/settings/1g_halo256/``), constraints,
patch, sign-off configuration and build targets. The cases were worked on
the built derivative (``build/orsay_hxe_1g_halo256``), whose final
database was timed in both modes at SS and FF on extracted wires.

The pin edge carries 522 signal pins and the clock on M4 at a pitch of
0.144 um over 84 um, against 1,750 M4 tracks. The layout routed with no
violation through the 15.39 um channel, which ends at x = 50.80 um, 26.5
um west of the M7 band (77.33 to 152.50 um), and the band holds no M7
shape of the block. At SS with a 1.000 ns core_clk the halo inputs keep
+684.0 ps (write data), +450.8 ps (address), +541.8 ps (write enable) and
+613.0 ps (chip enable), and the read data keep +745.5 ps into the merge.
At FF the worst input hold is +19.6 ps, at ``wd_in[34]`` from
``u_halo_rx.write_flit[34]``, with +47.6, +93.1 and +51.4 ps at the
address, write enable and chip enable, and the read data keep +134.0 ps.
Shift mode gives the same hold figures, and the chip enable is constant
there.
The halo clock pin stands at -61.5 ps at SS, 1.5 ps from its plan and
61.5 ps from nominal. After CRPR with the 5% derate on 285.9 ps of
divergent branches it is credited with 47.2 ps at SS, 12.8 ps short of
the plan, and 25.7 ps at FF. The binding write pair shares the tree down
to ``clkbuf_4_0__f__017001_`` and gains 31.4 ps at FF. The static drop at
the halo macro comes to about 1.5% by estimate (R35). In shift mode
``scan_en`` holds the macro's ``ce_in`` low through the wrapper, and the
macro is clocked through ``u_core_clock_mux.u_select`` and the same join
as in functional mode. The change of ``scan_en`` is timed in neither mode,
as at every other wrapper, and the integration notes keep ``scan_mode``
static. The sign-off's frozen check finds no change in ports, pins or pin
order against the grade's final layout, the die is unchanged, and the one
outline change that ``except`` allows is the core read as the extent of
the rows, which now starts at x = 35.424 um in place of 18.9 um. The
spare reach (22.6 um) and the placed utilisation (54.4%, within 2% of the
planned 53%) hold.

A sign-off run of this build passed every check but the faults and the
record. Its two faults that run without ``--release``
(``spoiled_floorplan`` and ``cut_scan_link``) were not caught, because
the functional constraints changed during the run and each copy
synthesised and placed the design again over its spoiled database. These
two faults stay unjudged until a run on an unchanged tree. The faults
below were found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - The floorplan check holds neither the halo macro's pin channel nor
       its place and orientation. Its keep-out test covers only gaps under
       10 um between macro backs (nine in the derivative), and
       ``macro_orientation`` accepts R0 or MY anywhere outside the band.
       Without ``MACRO_PIN_CHANNELS`` the 15.39 x 84 um channel fills with
       cells, and with ``u_halo`` in R0 its 522 pins face the 2.16 um
       margin at the west die edge, and no test of the check looks at
       either. No fault of ``signoff/orsay_hxe_1g_halo256.toml`` plants
       such a change.
     - minor
     - The floorplan check holds every ``MACRO_PIN_CHANNELS`` strip as a
       blockage along the pin edge, as deep as the channel rule gives, and
       every ``MACRO_PLACES`` entry with its pin edge facing the core. Its
       self-test removes the channel and turns the halo macro. Open in
       release 1.5, whose build was fixed before the finding, and listed
       as its weakness. Done for release 1.6: the check's items
       ``macro_places`` and ``pin_channels`` run on every level that has a
       macro table, the derivative's included, and the self-test plants
       both faults.
     - ``make halo256-check-floorplan-selftest`` and
       ``make lp-check-floorplan-selftest``, and the fault
       ``spoiled_floorplan`` of both levels' configurations.
   * - R34
     - Section 19.1 says that a halo access now costs a quarter of what it
       did, and section 19.5 expects the workload power to fall. The
       sign-off reads 78.41 mW at TT against the grade's 87.05 mW. Of the
       8.64 mW, 8.07 mW is the clock-pin energy of the three macros given
       up (1.345 pJ on each clock edge in every cycle, enabled or not) and
       0.39 mW their leakage. The kit's 256x256 view charges an access of
       256 bits what the 256x64 view charges for 64 bits, while the locked
       limits give the macro 9.2 mW, four times 2.3 mW, because it moves
       the bits of four. The saving rests on the abstract view, and the
       section does not mark it as an estimate.
     - minor
     - Sections 19.1 and 19.5 give these figures as estimates of the kit's
       views, say that the clock pins are charged in every cycle, and
       claim no power saving for the block. No saving is handed to
       integration either. Done: sections 19.1, 19.5 and 19.8 and the
       integration notes, section 13.3, give the figure as that of the
       kit's views, and the chip keeps the stated 41.4 mW of SRAM power.
     - The sign-off's power check gives the figure. Nothing judges the
       macro model.
   * - R35
     - Section 19.5 counts 110 VDD and 111 VSS rails, three M5 straps a
       net and 9.2 mW, and expects 2.5 to 2.8% at the macro. The LEF has
       109 VDD and 110 VSS rails, the final layout crosses the macro with
       four straps a net (436 and 440 V4 vias), and the sign-off adds the
       macro's Liberty power (2.98 mW) to the locked 9.2 mW, 17.4 mA on
       each supply net. Each M4 rail then carries 0.16 mA over at most 5.4 um
       to a strap, and each strap 4.35 mA between the eight M6 straps over
       the macro, which with the platform's layer resistances gives about
       6.5 mV (0.9%) above the grid's drop at the west edge. The sign-off
       reads 1.48% (VSS) and 1.60% (VDD) at the macro, and its worst
       points, 2.34% and 2.21%, lie in the band near (105, 21) um. The
       grade's 2.50% at ``u_halo1`` came from 5.19 mW fed by one strap a
       net.
     - note
     - Section 19.5 gives the rails, straps and power that the sign-off
       uses, and the measured drop at the macro. Done.
     - The sign-off's ir check (2.34% on VSS and 2.21% on VDD, under 3%).
   * - R36
     - Section 19.2 says that the channel takes the room of the grade's
       halo channel and east column. The macro alone spans 33.25 um of the
       grade's 41.56 um bank, and the channel ends at x = 50.80 um, 7.08 um
       east of the bank's edge at 43.72 um, so the derivative takes
       595 um2 more, which is why five more spare groups are dropped
       (section 19.6). Section 19.3's 747 channel tracks include about 8
       M5 tracks under the strap pair at x = 45.6 to 45.9 um, which leaves
       517 at the 70% share for 522 pins. Section 19.4 gives its 25.7 ps of
       credit at FF as that of the worst divergent pair, but the clock
       report takes it against the reference flop
       ``u_gather.read_word[222]``, and its path table rests on the
       macros' typical-only views without being marked as an estimate.
     - note
     - Sections 19.2 to 19.4 give these figures, and the path table is
       marked as an estimate. Done.
     - ``2_floorplan.log``, ``2_spares.txt`` and the clock report of the
       derivative's build.

9 Review of the low-power level
===============================

The plan of release 1.6 (specification section 20, with sections 13, 17
and 19) was reviewed against the requirements with its patch
(``lp/rtl.patch``), constraints and sign-off configuration. The cases
were worked on the level's first build, whose final database was timed
at SS and FF on extracted wires with the functional constraints, and
against release 1.5's final database timed the same way, which gives
section 19.4's +19.6 ps of write hold at the halo macro.

Every one of the 70 gates meets its gating check. The deepest enables
keep +499.9 ps of setup at SS and +125.0 ps of hold at FF
(``u_clover.u_shift_gate``) and +420.0 ps and +104.8 ps (the record
gates, from ``reset_q`` through eight cells). No gate stands in a
macro's branch or the walker's group, and the five offsets stay within
their plans. Each register whose load narrowed is read only under a
qualifier loaded at the same edge: the halo write flit and address under
``halo_we`` (the duplicate check included), the gather's stages under
the next stage's valid and the egress push, the merge's capture tags
under ``fill``, and the lane stages under the next stage's valid. A
clear always comes with a valid product, so the lanes' sums are
unchanged when idle. A reset in the middle of a site leaves other sums
than release 1.5's, which nothing reads before the next clear, since
``row_end_delay`` is reset. The six gates in front of registers with a
synchronous reset carry the clearing terms in their enables. Every gate
takes ``scan_en`` as its test enable, and every new enable comes from
reset registers or is masked by one, so none is unknown after reset.
Hold cells fell from 3,355 (2.30%) to 2,819 (2.04%), of which about 46
serve the new copies between gated registers. The estimate of the
saving was worked again from the RTL's gate duties (2.272 mW at the
flops) and the always-on leaf buffers, which fall from 111 to 39. The
faults below were found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R37
     - Section 20.4 says that the halo write staging flops, now behind
       ``u_write_gate``, launch a gate later, which adds to the write hold
       at FF. The tree balances gated flops to the same arrival as the
       rest, and the pair now shares less of the tree: release 1.5's
       shared it down to ``clkbuf_4_0__f`` (18.9 ps of CRPR), the level's
       joins at ``clknet_2_0__f`` (12.0 ps). The write from
       ``write_flit[166]`` to ``wd_in[166]`` holds +11.3 ps at FF against
       +19.6 ps, 1.3 ps over the 10 ps aim at SRAM inputs, and the copy
       ``entry_flit`` to ``write_flit`` falls from +14.5 to +8.6 ps. The
       section also leaves out that ``u_odd1``'s write data now launch
       from gated flops (+42.7 and +39.9 ps).
     - minor
     - Section 20.4 gives the measured pairs and the odd macro's staging
       flops, and the level's result lists the halo write hold at FF
       against the 10 ps aim. Done.
     - The sign-off's hold check at FF in both modes and the clock
       report's offsets.
   * - R38
     - Section 20.4 takes a 60 ps lead of the gate's clock and 42.5 ps of
       gating setup from a report timed without extracted wires. On the
       build, ``u_clover.u_shift_gate``'s clock pin leads its launching
       flop by about 120 ps and its gating setup is 59.1 ps (52.6 ps at
       the record gates). The plan budgets neither the insertion delay,
       whose mean rose from 278.5 to 317.2 ps and latest from 290.0 to
       325.6 ps (24 ps under the 350 ps limit), nor the worst port, where
       ``ni_send_valid`` to ``u_gather.even_ce`` fell from +96.6 to
       +12.5 ps behind two hold cells.
     - minor
     - Section 20.4 gives the measured lead and gating setup, and
       section 20.7 the insertion, skew and worst port against their
       limits. Done.
     - The clock report and the sign-off's slack check.
   * - R39
     - Section 20.1 says that 12,559 flops stand behind the 45 gates. That
       count takes in the 155 hclk flops, which have no gate; the split
       gives 12,404 of 15,180 core_clk flops.
     - minor
     - Corrected in section 20.1. Done.
     - The power report's clock-gating line.

10 Faults found in release 1.6
==============================

Release 1.6's build was worked through against the requirements and the
interface, case by case at the ports. The faults below were found, each
with its failing input, and are fixed in release 1.7 (specification
section 21).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R40
     - With the next application's clover pairs of sites 0 to 15 written
       by DMA in 96 consecutive cycles after the first result beat of
       site 15 (and of 31, 47 and 63), the clover engine takes 38.67
       cycles per site at two lanes and 22.95 at four, against 36 and 18
       (*Orsay-HXE port and register interface*, section 4.5). It
       started a site only while no clover-bank write was on its way,
       whatever its site.
     - serious
     - The engine waits only for writes to the site that it reads next
       (``lp/mend.patch``). Done.
     - Bench run ``+test=dma_order`` (its clover rate part), which
       fails at 38.62 cycles per site without the mend.
   * - R41
     - With an exchange's last flit kept at edge f and the core reset
       falling between edges f + 3 and f + 4, ``ni_halo_credit`` is high
       in the cycle after edge 2 of the reset, while every other core
       valid and ready output is low (*Orsay-HXE port and register
       interface*, section 9.1).
     - serious
     - ``ni_halo_credit`` is ANDed with ``run`` (``lp/mend.patch``).
       Done.
     - Bench run ``+test=core_reset`` (its credit part), which fails
       without the mend.
   * - R42
     - The M7 band over the middle third of the core width holds 1,175
       of the die's 3,591 M7 tracks, 22 fewer than a third, and the
       floorplan check never counted them.
     - serious
     - The band is 1,200 M7 pitches wide, and the floorplan check's
       ``band_tracks`` holds it to a third of the die's tracks. Done.
     - The floorplan check on the placed and final layout, and its
       self-test on a band of 1,196 tracks.

