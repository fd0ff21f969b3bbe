.. ======================================================================
.. 2026-12-21-mutants.rst
.. Surviving merge mutants: a latency check and a proof
.. ======================================================================

=====================================================
Surviving merge mutants: a latency check and a proof
=====================================================

1 Survivors
===========

The full mutant draw of run 11 caught 27 of 30 mutants. The survivor at
``rtl/hxe_halo_rx.sv:87`` (bit 4 of ``slot`` stuck at 0 in
``slot >= 160``) is equivalent and keeps its reason. Two survivors in the
merge had no catching test:

- Mutant 13 inverts the clock at the pin of the clock gate
  ``u_merge.g_held[0].u_gate.u_icg``, so the register that keeps spin 0 of
  a site until its odd write loads on the falling edge.
- Mutant 31 holds ``halo_ce`` at 1 in ``~halo_ce`` in the merge's
  ``issue``, so a halo read is requested only in a cycle with the grant.

Each mutant was applied to a copy of the RTL in ``build/bench_dev`` and run
through the twelve bench runs with every output port traced at every
core_clk edge. Mutant 13 left all twelve traces equal to the RTL's. Mutant
31 moved the results of ten runs by one cycle, which no check judged.

2 Mutant 31: merge read timing
==============================

The merge requests a halo read as soon as its candidate slot is FULL and
holds the request until the receiver leaves the bank free. The mutant
requests it only in a cycle in which the receiver does not write, so a read
that falls due while a flit is written lands a cycle late, and the site's
start and results with it. The specification gave only the latency from
the last hop-sum beat (section 14.6), so this cycle was free at the ports.

The interface now states the read rule and the exact latency of a site that
waits for no earlier site (*Orsay-HXE port and register interface*,
section 4.6). Before the rule was written as exact, it was replayed in a
scratch bench against the probed edges of every halo read of seven runs,
the stall runs included, and it predicted all 2,240 reads. The reference
model carries no timing, so it and its document are unchanged.

The edge run now ends with a second application of its case, in which
single sites are timed at the ports once every earlier site has given its
results. The table below lists the first result beat of each timed site in
cycles after its last input.

====== ================= ==================== ======== ===== ==========
site   timed from        flits right behind   expected RTL   mutant 31
====== ================= ==================== ======== ===== ==========
8      hop-sum beat 3    none                 64       64    64
16     t-face flit       none                 69       69    69
24     t-face flit       1 kept               69       69    70
32     t-face flit       2 kept               70       70    71
40     t-face flit       3 kept               71       71    72
48     t-face flit       3 dropped            69       69    69
====== ================= ==================== ======== ===== ==========

In the draw the mutant fails the edge run at site 24:

::

    BENCH FAIL: site 24 gave its first result 70 cycles after its t-face flit, expected 69
    (test edge, core cycle 6139, 7010000)

3 Mutant 13: equivalent at the ports
====================================

The mutant changes no port value and no port timing in either signed-off
mode. Cycle k below ends at rising edge k + 1.

1. The register ``held`` of ``g_held[0]`` loads ``mantissas``, whose
   registers change only at rising edges. The gate's enable,
   ``normalise_active`` with ``normalise_phase`` = 1, also comes from
   registers on those edges. Its test enable is ``scan_en``, which is low
   in func mode and high in shift mode.
2. The design's gate takes the enable while the clock is low and passes
   edge k + 1 when the enable was high in cycle k. The mutant's gate takes
   it while the clock is high and passes the falling edge inside cycle k.
   Both see the same enable and load the same value, so ``held`` agrees
   from edge k + 2 on. It differs only when sampled at edge k + 1, after a
   cycle k with the gate enabled.
3. ``held`` is read only as bits 95:0 of the merge's odd write data, which
   ``u_odd0`` takes at a rising edge with ``write_valid`` high and
   ``scan_en`` low.
4. With ``scan_en`` low the gate is enabled in cycle k only in phase 1 of
   an active normaliser. Phase 1 follows only from phase 0 in cycle k - 1,
   since ``sum_valid`` loads phase 0 and an active phase only counts up.
   ``write_valid`` is high in cycle k only after phase 3 in cycle k - 1. The
   two exclude each other, so no odd write samples ``held`` at an edge at
   which the two designs differ. With ``scan_en`` high no macro is written.

Every odd-bank word is therefore the same in both designs, and so is every
output. Step 4 was also proved by induction on the merge alone with
SymbiYosys in a scratch folder (not kept in the repository). The same
harness finds a counterexample at step 18 when phase 1 is replaced by
phase 0. The argument needs ``scan_en`` unchanged from a falling edge to
the next rising edge, which both modes give. Only a capture cycle of a scan
test could change it in mid-cycle, and such a cycle writes arbitrary data
into the macros anyway (*Orsay-HXE integration notes*, section 4). The
sign-off's analysis did not prove the mutant, so it still counts as a
survivor.

4 Draw
======

``signoff run signoff/orsay_hxe.toml --only design,bench,coverage,mutants
--out build/bench_dev/signoff -j 4`` passed all four checks. The draw is
the same as in run 11 apart from mutant 31. Its lines for the three
survivors of run 11 are listed below (the first cut at its end).

::

    0,all,survived,,"rtl/hxe_halo_rx.sv:87: u_halo_rx.slot[4] stuck at 0 in 'slot >= 8'(SLOTS)', ...
    13,all,survived,,rtl/hxe_clock_gate.sv:13: u_merge.g_record[0].g_term[0].u_gate.clk inverted at pin CLK of u_merge.g_held[0].u_gate.u_icg
    31,all,caught,test=edge,"rtl/hxe_merge.sv:246: u_merge.halo_ce stuck at 1 in '~halo_ce', in the logic of u_merge.issue"

The figures before and after the change are compared below.

========================== ================ ================
item                       run 11           this change
========================== ================ ================
mutants, full draw         27 of 30 (90%)   28 of 30 (93.3%)
mutants, control draw      20 of 20         20 of 20
line coverage              924 of 924       924 of 924
branch coverage            388 of 388       388 of 388
edge run                   3,386 cycles     6,196 cycles
twelve runs, simulation    3.8 s            4.9 s
========================== ================ ================

The four-state runs (``make fourstate BUILD_DIR=build/bench_dev``) passed
all twelve, with the same latencies in the edge run. The gate-level runs
(``--only gatesim --out build/bench_dev/signoff_gatesim -j 4``) passed 24
of 24 items on the synthesized and the final netlist of run 11, from three
random starts and from all ones, again with the same latencies.

5 Open
======

Mutant 13 stays a survivor in the sign-off's count, and its proof stands
only in this record. The latencies are checked at two lanes, the only
count that the RTL is built with, so the figures for three and four lanes
are not simulated. Section 14.6 of the specification still gives the
64 cycles for a site whose slots are FULL. That figure is exact only when
the site's t-face slot was read one edge before its last hop-sum beat,
which the interface now states.
