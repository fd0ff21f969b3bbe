.. ======================================================================
.. protocol_models.rst
.. Murphi models of the halo slot protocol
.. ======================================================================

==========================
Halo slot protocol models
==========================

1 Models
========

The halo slot protocol (specification, section 7) is model-checked by two
Murphi models in ``model/murphi``. Both hold the network interface with its
exchange credit, the halo receiver, the halo bank and the merge's slot
reads, and both run through several exchanges so that the parity wraps.

``halo_messages.m`` sees each unit as an agent that acts on messages in one
atomic step. The messages are the flits on the ingress, ``exchange_done``
from the merge to the receiver and ``ni_halo_credit`` from the block to the
network interface. A message may stay in flight for any time, which covers
every latency of the real wires. A message that its receiver does not
expect in its present state is an error.

``halo_pipeline.m`` is clocked. One rule firing is one core_clk cycle, in
which every register takes its next value from the values of that cycle.
It holds receiver stages 1 and 2 with the stage-2 compare, the slot flags,
the halo bank with its fixed priority (the receiver's write wins), the
merge's registered read request, the ``exchange_done`` register and the
``ni_halo_credit`` register. No stall or bypass is modelled beyond those
that the specification states.

The state of each model is listed in the following table.

================= ====================================== ======================================
unit              halo_messages.m                        halo_pipeline.m
================= ====================================== ======================================
network interface credit held or spent, exchange being   as in halo_messages.m
                  sent, slots sent
ingress           up to two flits in flight, in order    one flit offered per cycle to stage 1
receiver          slot flags, expected exchange          stage 1 flit, stage 2 slot and payload,
                                                         slot flags, expected exchange
halo bank         payload of each slot                   payload of each slot
merge             read position, exchange                read request, read position, exchange,
                                                         cycles lost in a row
between units     exchange_done and credit in flight     exchange_done and ni_halo_credit
================= ====================================== ======================================

2 Size
======

The models run at the smallest size at which every pair of requests can
meet on one slot or on the bank. The size is given in the following table
against the block.

=========================== ================================ ==========================
item                        model                            block
=========================== ================================ ==========================
slots per exchange          3                                160
sites                       2 (site 0 owns slots 0 and 2,    64, with 1 to 4 slots each
                            site 1 owns slot 1)
merge read order            slot 0, slot 2, slot 1           site order
out-of-range indices        one value (3)                    160 to 255
exchange parity             1 bit                            1 bit
payload                     exchange number mod 4            256-bit flit
flits in flight (messages)  2                                set by the network
=========================== ================================ ==========================

At this size a flit and its repeat can stand in stages 1 and 2 together,
the receiver's writes can beat a merge read on the bank in two cycles in a
row, flits can arrive in another order than the merge reads them, and a
flit can stand in stage 1 in the cycle of ``exchange_done``. Each of these
is a cover point, and a cover point that is never reached fails the run.

For the bench cases of section 8, model slots 0 and 2 stand for slots 32
and 96 of site 0 (checkerboard index 0, coordinates x, y, z, t = 1, 0, 0,
0), and model slot 1 stands for slot 16 of site 1 (3, 0, 0, 0). Site 0 also
owns slot 64.

3 Network behaviour and planted faults
======================================

Every choice of the network is free in every state or cycle, and each kind
is switched by a constant at the top of the model. The choices are listed
in the following table.

================= ======= ===================================================
constant          default choice open to the network
================= ======= ===================================================
DUPLICATE_FLITS   true    repeat any flit already sent of the exchange being
                          sent or of the exchange before it
RANGE_FLITS       true    send an extra flit with an index of 160 or above,
                          with either parity
EARLY_FLITS       false   send the first flit of the next exchange before the
                          credit has come back
LATE_FLITS        false   repeat a flit of the exchange before last
                          (halo_messages.m only)
================= ======= ===================================================

Each model also carries a planted fault, off by default, so that a test can
show that the model still catches it. The faults are listed in the
following table.

======================== ================ ===========================================
constant                 model            fault
======================== ================ ===========================================
FAULT_NO_READ_STATE      halo_messages.m  the receiver returns a read slot to EMPTY
                                          instead of READ
FAULT_NO_STAGE2_COMPARE  halo_pipeline.m  stage 1 checks the slot flag but not the
                                          slot held by stage 2
FAULT_MERGE_TAKES_READ   halo_pipeline.m  the merge takes a READ slot as ready, as if
                                          ``slot_full`` meant written
======================== ================ ===========================================

4 Checks
========

A flit carries two fields that the hardware does not have: the exchange
that produced its payload and what the network meant to send (a flit of
the exchange, a repeat, an out-of-range index or an early flit). The checks
use them as follows.

================= ==============================================================
property          check
================= ==============================================================
ownership         The receiver writes only an EMPTY slot and the merge reads only
                  a FULL slot. In a cycle the slot flags see at most one update
                  (write, read or clear), so the receiver needs no priority
                  between them (pipeline).
data              A written flit belongs to the receiver's exchange and is never
                  a repeat. The merge reads a slot that was written, and its
                  payload is of the merge's own exchange, never a stale one or one
                  of the next exchange.
counting          A flit of the exchange is never dropped. An out-of-range flit
                  counts in ERR_RANGE. Every other drop counts in exactly one of
                  ERR_PARITY and ERR_DUPLICATE, by the order of the stage 1 check.
order             ``exchange_done`` comes only when every slot is READ. Merge and
                  receiver are at most one exchange apart. The credit arrives only
                  when the network interface holds none, and no more than one
                  credit circulates (messages).
progress          From every reachable state an ``exchange_done`` can be reached
                  (Rumur's liveness property). The merge's read loses the bank at
                  most two cycles in a row (slots less one, pipeline).
================= ==============================================================

5 Results
=========

``make -C model/murphi run`` generates each verifier with Rumur 2025.02.02
(Debian package ``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it on
one thread, which keeps the counterexample traces the same from run to run.
Idle fields (an empty stage, a free ingress entry, the bank after reset) are
undefined. The target fails when a default model reports an error or when a
run with a planted fault or a network fault does not report the expected
one. The results are given in the following table. The whole target takes
about 25 s, almost all of it in the C compiler.

=========================== ================================= ========================================= ======== ======== ======
run                         constants changed                 result                                    states   rules    time
=========================== ================================= ========================================= ======== ======== ======
messages                    none                              no error                                  4,955    12,057   0.04 s
pipeline                    none                              no error                                  1,854    28,368   0.20 s
messages_no_read_state      FAULT_NO_READ_STATE               repeated flit written                     160      235      0.00 s
messages_early              EARLY_FLITS, no duplicates        liveness "exchange completes" violated    4,415    10,540   0.07 s
messages_early_repeat       EARLY_FLITS                       no error                                  19,685   49,755   0.17 s
messages_late               LATE_FLITS                        flit of another exchange written          1,637    3,967    0.00 s
pipeline_no_stage2_compare  FAULT_NO_STAGE2_COMPARE           repeated flit accepted                    42       108      0.00 s
pipeline_merge_takes_read   FAULT_MERGE_TAKES_READ            merge reads a slot that is not FULL       312      3,600    0.01 s
pipeline_early              EARLY_FLITS, no duplicates        liveness "exchange completes" violated    2,952    24,592   0.36 s
pipeline_early_repeat       EARLY_FLITS                       no error                                  6,419    102,360  0.82 s
=========================== ================================= ========================================= ======== ======== ======

No fault was found in section 7 of the specification. The protocol keeps
every slot and the bank to one owner, the merge reads neither a stale nor
an early payload, and every exchange completes while the network keeps the
credit rule, under repeats and out-of-range flits. Both models are far
inside the five-minute limit, so nothing was cut for time.

6 What the models leave out
===========================

- The payload arithmetic and the rest of the merge. The payload is the
  exchange number, and a merge without its hop sum is a free choice that
  holds back its next read request.
- The port registers and skid buffers of ``ni_rx`` and ``ni_halo_credit``.
  They only add latency. The model's network interface may spend the credit
  in the cycle of the pulse, and its flit stands in stage 1 in the next
  cycle, which is earlier than the block allows.
- Resets after the first, and a core reset of one block alone, after which
  its expected parity starts again at 0 while its neighbours' gathers keep
  their egress parity.
- More than one early flit in an exchange, and a flit of the exchange whose
  index is corrupted. Such a flit is lost in the same way as an early one
  (section 8.4).
- The error counters themselves. The stage 1 verdict stands for the error
  pulse.

7 Decisions taken for the models
================================

The specification left the following points open when the models were
written. The models take them as below, and section 7 of the specification
now states the first four (section 9).

1. The receiver keeps the slot flags. ``slot_full`` shows FULL only, so the
   merge sees a READ slot as not ready.
2. ``exchange_done`` is a register, high in the cycle after the merge's last
   granted read, when every slot is READ. At the end of that cycle every
   slot becomes EMPTY and the expected parity toggles. ``ni_halo_credit`` is
   high in the next cycle.
3. Stage 1 checks against the registered flags and parity, so in the cycle
   of ``exchange_done`` it still sees the old exchange.
4. Stage 2 never waits, because its write wins the bank, so the receiver
   never stalls the ingress.
5. The merge's read request (``halo_ce``, ``halo_addr``) is a register set
   from the ``slot_full`` of the cycle before, and a request that loses the
   bank is held. The payload is checked in the grant cycle. The read data is
   captured in the next cycle, when the slot is READ and cannot be written.
6. A repeated flit carries the payload of its first copy. Repeats reach back
   one exchange by default. Out-of-range flits are extra flits.
7. Progress is Rumur's liveness property, which asks that some path from
   every reachable state reaches ``exchange_done``. A repeat of a lost flit
   is such a path, so the early-flit runs are made with repeats off, and a
   second run with repeats on shows that a repeat recovers the exchange.

8 Counterexamples and bench cases
=================================

Each counterexample below is given as the model found it and then as a
bench case at the block ports. Pipeline cycles are counted from the first
cycle after reset, in which the network offers its first flit, and a flit
offered in cycle n stands in stage 1 in cycle n + 1. Exchange 0 has parity
0, exchange 1 parity 1.

8.1 Repeat behind its first copy
--------------------------------

Run ``pipeline_no_stage2_compare`` found the following trace in 42 states.

===== ================================ ==================== ===============
cycle stage 1                          stage 2 (halo write) slot 0 flag
===== ================================ ==================== ===============
1     slot 0, parity 0, passes         idle                 EMPTY
2     repeat of slot 0, parity 0       writes slot 0        EMPTY
3     idle                             writes slot 0 again  FULL
===== ================================ ==================== ===============

In cycle 2 the flag of slot 0 is still EMPTY, because stage 2 sets it at
the end of its write cycle. Only the compare with stage 2 drops the repeat.
Without it the repeat is accepted and written over a FULL slot.

For the bench, after reset and configuration, drive two flits for slot 32 with
parity 0 in consecutive cycles of ``ni_rx`` (ready high), the first with
payload A and the second with payload B, then the other 159 flits of
exchange 0 and the 64 hop sums. Expect ERR_DUPLICATE = 1, ERR_RANGE =
ERR_PARITY = 0, site 0's result computed with payload A, and one
``ni_halo_credit`` pulse.

8.2 Merge of the next exchange before the clear
-----------------------------------------------

Run ``pipeline_merge_takes_read`` found the following trace.

===== ============== =============== ================================== =============
cycle stage 1        stage 2         merge                              flags 0, 1, 2
===== ============== =============== ================================== =============
1     slot 0         idle            idle                               E E E
2     slot 1         writes slot 0   idle                               E E E
3     slot 2         writes slot 1   sees slot 0 FULL                   F E E
4     idle           writes slot 2   requests slot 0, loses the bank    F F E
5     idle           idle            reads slot 0                       F F F
6     idle           idle            reads slot 2                       R F F
7     idle           idle            reads slot 1, last of exchange 0   R F R
8     idle           idle            reads slot 0 for exchange 1        R R R
===== ============== =============== ================================== =============

Cycle 8 is the ``exchange_done`` cycle. The faulty merge took READ slot 0
as ready in cycle 7 and reads the payload of exchange 0 as that of
exchange 1. With ``slot_full`` showing FULL only, the merge waits until
the slot has been cleared and written again.

For the bench, run two operator applications with the hop sums of the second
following those of the first without a gap, and send the flits of
exchange 1 only 32 cycles after the first ``ni_halo_credit`` pulse, with a
payload that differs from exchange 0 in every slot. Expect no output of the
second application before its flits arrive, the second application's
results computed with the exchange 1 payloads, no ERR count and two credit
pulses.

8.3 Repeat of a slot already read
---------------------------------

Run ``messages_no_read_state`` found the following sequence. The network
sends slot 0 of exchange 0 and a repeat of it. The receiver writes slot 0,
the merge reads it, and the repeat then reaches the receiver. With the READ
state the repeat counts in ERR_DUPLICATE. Without it the slot is EMPTY
again and the repeat is written, which stops the run. Without the repeat
check the same fault reaches the data. The merge finishes exchange 0, and
while ``exchange_done`` is in flight it reads the rewritten slot 0 as the
payload of exchange 1.

For the bench, deliver exchange 0 without the flit for slot 159 (site 63), so
that the exchange cannot complete, and drive all 64 hop sums. Once site 0's
result has left on ``hop_out`` (slots 32, 64 and 96 have been read), send a
repeat of slot 96 with parity 0 and another payload, then the flit for slot
159. Expect ERR_DUPLICATE = 1 and one credit pulse. Then run the second
application as in section 8.2 and expect its site 0 result to use the
exchange 1 payload of slot 96.

8.4 Flit of the next exchange before the credit
-----------------------------------------------

Runs ``messages_early`` and ``pipeline_early`` report that the exchange no
longer completes. In the messages model the first flit of the next exchange
follows the last flit of the current exchange on the ingress and reaches
the receiver before ``exchange_done``. It meets the old parity and counts in
ERR_PARITY. The pipeline model gives the exact boundary, shown in the
following table for its first two exchanges.

===== ==================================================== =====================
cycle event                                                outcome
===== ==================================================== =====================
7     last read of exchange 0
8     ``exchange_done``, parity toggles at the end
9     ``ni_halo_credit``, stage 1 holds exchange 1 slot 0    accepted
15    last read of exchange 1
16    ``exchange_done``, stage 1 holds exchange 2 slot 2     ERR_PARITY, flit lost
17    ``ni_halo_credit``
===== ==================================================== =====================

From then on exchange 2 cannot complete. The network has spent its flit for
slot 2, the merge reads slot 0 and waits for slot 2, and no credit comes
back. The block does not replace a dropped flit. Progress stops at the
first site that needs the slot, with ``hop_sum_ready`` low once the two
beats behind that site are held, and no credit, until a flit for that slot
arrives again with the expected parity. Runs ``messages_early_repeat`` and
``pipeline_early_repeat`` show that such a repeat completes the exchange
without any data error. Otherwise only a core reset recovers.

For the bench, deliver the 160 flits of exchange 0 and withhold the hop sums of
site 63. Send the flit of exchange 1 for slot 96 (parity 1) and then the
hop sums of site 63. Expect ERR_PARITY = 1 and one credit pulse. After the
pulse send the other 159 flits of exchange 1 and the hop sums of the second
application. Expect no output for its site 0 and no second credit pulse
within 2,000 cycles, with STATUS bit 3 at 1. Then send the flit for slot 96
with parity 1 again and expect the application to complete with a second
credit pulse. In a separate run, send the first flit of exchange 1 in the
cycle in which ``ni_halo_credit`` is high and expect it to be accepted with
no ERR count.

8.5 Repeat two exchanges late
-----------------------------

Run ``messages_late`` found the following sequence. Exchanges 0 and 1 are
delivered. After the last flit of exchange 1 the network repeats the flit of
exchange 0 for slot 0, and the repeat reaches the receiver after exchange 1
has completed. The receiver now expects exchange 2, whose parity is 0 like
that of exchange 0, and slot 0 is EMPTY, so the stale flit is written as
exchange 2 data. The real flit of exchange 2 for slot 0 then counts in
ERR_DUPLICATE. The parity bit cannot tell the two apart, so the block
cannot catch this.

For the bench, run three applications. After the second ``ni_halo_credit``
pulse, and before any flit of exchange 2, send the exchange 0 flit of slot 96
again (parity 0, exchange 0 payload), then the 160 flits of exchange 2.
Expect ERR_DUPLICATE = 1 and the third application's site 0 result computed
with the exchange 0 payload of slot 96. The case records the block's
behaviour outside the network's rule of section 9.

9 Points taken into the specification
=====================================

The models gave the following points, which section 7 of the
specification states.

1. ``slot_full`` shows FULL only. A READ slot is not ready for the merge
   until it has been cleared and written again (section 8.2).
2. ``exchange_done`` is high in the cycle after the merge's last granted
   read of the exchange, when all 160 slots are READ. At the end of that
   cycle every slot becomes EMPTY and the expected parity toggles, and
   ``ni_halo_credit`` is high in the next cycle. A flit of the next exchange
   that stands in stage 1 up to the ``exchange_done`` cycle is dropped, and
   from the credit cycle on it is accepted (section 8.4).
3. A dropped flit is not replaced. The merge waits at the first site that
   needs the slot, ``hop_sum_ready`` is low once the two beats behind that
   site are held, and no credit is returned until a flit for that slot
   arrives with the expected parity. Only that flit or a core reset ends
   the wait.
4. The receiver does not stall the ingress. Stage 2 always writes, so
   ``ni_rx_ready`` stays high from the first configuration snapshot after
   core reset on.
5. The network must deliver every flit of exchange n, including repeats,
   before the ``ni_halo_credit`` pulse that ends exchange n + 1. Later it
   carries the expected parity and is written as data of exchange n + 2 if
   its slot is EMPTY (section 8.5). A wider exchange number in the spare
   flit bits would only move this bound.

Two facts checked at the models' size also hold for the block and can be
stated for the RTL. The slot flags see at most one update in a cycle (a
stage 2 write, a merge read or the clear). A merge read loses the bank to
the receiver at most once for each other flit of the exchange, so at most
159 cycles in a row.
