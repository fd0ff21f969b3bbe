.. ======================================================================
.. interface.rst
.. Ports, protocols and registers of orsay_hxe
.. ======================================================================

=======================================
Orsay-HXE port and register interface
=======================================

1 Design
========

Orsay-HXE (``orsay_hxe``) is the halo-exchange and clover-inverse engine of
one torus node engine. It sends the even face sites of its 4x4x4x2
sub-volume to the network as spin-projected half-spinors, merges the remote
hop terms that come back into the local hop sums of its 64 odd sites, and
applies the inverted clover term to each odd site. It has four interfaces.
The hop engine (west edge) streams local hop sums in and takes the clover
results out. The network interface (north) makes send requests, takes the
egress flits, delivers the ingress flits and receives the exchange credit.
The DMA port (south) fills the memories, and the AHB-Lite slave (east)
holds configuration and status.

This document states what is seen at the ports and registers. The bit
layout of the flits, beats and words, the slot numbering and the arithmetic
are given in the block specification (*Orsay-HXE halo-exchange engine*),
cited below as "the specification" with its section numbers. The expected
data for given inputs come from the reference model (*Orsay-HXE reference
model*).

The hop engine, network interface and DMA ports run on ``core_clk``
(875 MHz, 1142 ps). The AHB-Lite port runs on ``hclk`` (200 MHz), which is
asynchronous to ``core_clk``. Each port is registered at the block edge, so
no output depends combinationally on an input. In particular a ready output
does not depend on the valid input of the same cycle, and a valid output
does not depend on the ready input of the same cycle.

The parameter ``CLOVER_LANES`` (2, 3 or 4, default 2) sets the throughput
of the clover engine and the value of ``CAPABILITY[3:0]``. No port changes
with it.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. Their use is described in
the integration notes (*Orsay-HXE integration notes*).

============= ==== ===== ======== ==============================================
port          dir  width clock    meaning
============= ==== ===== ======== ==============================================
core_clk      in   1     (clock)  core clock, 1142 ps period
core_rst_n    in   1     async    core reset, active low, synchronised inside
hclk          in   1     (clock)  AHB clock, 5.0 ns period, asynchronous to
                                  core_clk
scan_clk      in   1     (clock)  scan shift clock, 10 ns period
scan_mode     in   1     static   high selects scan_clk for both clock trees,
                                  low in functional operation
scan_en       in   1     scan_clk shift enable, low in functional operation
scan_in       in   19    scan_clk chain inputs, bits 17:0 for the core_clk
                                  chains and bit 18 for the hclk chain
scan_out      out  19    scan_clk chain outputs, in the same order
============= ==== ===== ======== ==============================================

2.2 Hop engine
--------------

The hop engine ports carry one 128-bit beat per transfer in each direction.

============== ==== ===== ======== =============================================
port           dir  width clock    meaning
============== ==== ===== ======== =============================================
hop_sum_valid  in   1     core_clk a local hop-sum beat is offered
hop_sum_ready  out  1     core_clk the block takes the beat
hop_sum_data   in   128   core_clk hop-sum beat (specification, section 3.3)
hop_out_valid  out  1     core_clk a clover result beat is offered
hop_out_ready  in   1     core_clk the hop engine takes the beat
hop_out_data   out  128   core_clk result beat (specification, section 3.3)
hop_core_reset out  1     core_clk the block's core is in reset or not yet
                                   configured; the hop engine starts the
                                   application again (section 9.1)
============== ==== ===== ======== =============================================

2.3 Network interface
---------------------

The network interface ports are listed below. ``ni_send`` is a valid/ready
pair without data, and ``ni_halo_credit`` is a pulse without a handshake.

============== ==== ===== ======== =============================================
port           dir  width clock    meaning
============== ==== ===== ======== =============================================
ni_send_valid  in   1     core_clk send request
ni_send_ready  out  1     core_clk the block accepts the request
ni_tx_valid    out  1     core_clk an egress flit is offered
ni_tx_ready    in   1     core_clk the network interface takes the flit
ni_tx_data     out  256   core_clk egress flit (specification, section 3.4)
ni_rx_valid    in   1     core_clk an ingress flit is offered
ni_rx_ready    out  1     core_clk the block takes the flit
ni_rx_data     in   256   core_clk ingress flit (specification, section 3.4)
ni_halo_credit out  1     core_clk high for one cycle to return the exchange
                                   credit
ni_core_reset  out  1     core_clk the block's core is in reset or not yet
                                   configured; the network interface starts
                                   the exchange again (section 9.1)
============== ==== ===== ======== =============================================

2.4 DMA
-------

The DMA port is write-only. Each transfer writes one 256-bit word.

============== ==== ===== ======== =============================================
port           dir  width clock    meaning
============== ==== ===== ======== =============================================
dma_valid      in   1     core_clk a write is offered
dma_ready      out  1     core_clk the block takes the write
dma_addr       in   10    core_clk word address (section 5)
dma_data       in   256   core_clk word (section 5)
============== ==== ===== ======== =============================================

2.5 AHB-Lite
------------

The AHB-Lite slave ports follow the AMBA AHB-Lite names. ``ahb_hready`` is
the bus ready that the fabric returns to all slaves, and ``ahb_hreadyout``
is the ready of this slave.

============== ==== ===== ======== =============================================
port           dir  width clock    meaning
============== ==== ===== ======== =============================================
ahb_hresetn    in   1     hclk     AHB reset, active low, released on hclk
ahb_hsel       in   1     hclk     slave select
ahb_haddr      in   8     hclk     byte address within the register map
ahb_htrans     in   2     hclk     transfer type
ahb_hwrite     in   1     hclk     high for a write
ahb_hsize      in   3     hclk     transfer size, 3'b010 (word) only
ahb_hwdata     in   32    hclk     write data
ahb_hready     in   1     hclk     the previous transfer on the bus has ended
ahb_hreadyout  out  1     hclk     this slave ends its data phase
ahb_hrdata     out  32    hclk     read data
ahb_hresp      out  1     hclk     high for an ERROR response
============== ==== ===== ======== =============================================

3 Operation
===========

One operator application is seen at the ports as the following steps. After
a reset the core ports are not ready until the configuration has reached
the core (section 9).

1. The AHB master writes ``BOUNDARY_SIGN`` and waits until ``STATUS[1]``
   reads 0.
2. DMA writes the even spinor bank (128 words) and the clover bank
   (384 words).
3. The network interface requests a send. The block sends 160 egress flits,
   slot 0 first.
4. The network interface delivers the 160 ingress flits of one exchange in
   any order.
5. The hop engine sends 256 hop-sum beats, four for each odd site, site 0
   first.
6. The block returns 256 result beats on ``hop_out`` in the same order.
7. Once the merge has read all 160 halo slots, ``ni_halo_credit`` is high
   for one cycle and the network interface may deliver the next exchange.

Steps 3 to 7 overlap. The block orders them where it must, as the table
below shows. The rules that the neighbouring units keep are in section 8.

=================================== =============================================
event                               waits inside the block for
=================================== =============================================
a send request is accepted          the end of the previous send
the merge of odd site s             its four hop-sum beats and the flits of
                                    its one to four halo slots
the clover engine reads odd site s  the merge's write of site s
``ni_halo_credit``                  the merge's read of the last of the 160
                                    slots
=================================== =============================================

Operator application n of the hop-sum stream (counted from core reset)
uses halo exchange n of the ingress stream. The send requests are
independent of both, since the ingress comes from the neighbours' sends.

4 Valid/ready transfers
=======================

4.1 Handshake
-------------

A transfer takes place at a rising edge of the port's clock at which valid
and ready are both high. The rules below apply in both directions, to the
block's outputs as well as to its inputs.

- Once a sender raises valid, it keeps valid high and keeps its data (and
  ``dma_addr``) unchanged until the transfer. Only a reset of the sender
  withdraws an offered beat. For the block this is a core reset. The
  network interface and the hop engine also withdraw an offered ingress
  flit or hop-sum beat when ``ni_core_reset`` or ``hop_core_reset`` rises
  (section 9.1). A DMA write and a send request may stay offered.
- Ready may rise and fall in any cycle, whether valid is high or not.
- A sender does not wait for ready before raising valid. The block raises
  its valids without regard to ready, and it must see the same from its
  neighbours to avoid a deadlock.
- Data are ignored in cycles in which valid is low. The block's data
  outputs are not specified in those cycles.

4.2 Streams
-----------

The following table gives the unit, count and order of each stream. The
block has no framing signal. It counts beats and flits from core reset.

=========== ================= ======================= ==================================
stream      unit              count                   order and format
=========== ================= ======================= ==================================
hop_sum     128-bit beat      4 per site, 256 per     sites 0 to 63 in checkerboard
                              application             order, beat 0 first (specification,
                                                      sections 3.2 and 3.3)
hop_out     128-bit beat      4 per site, 256 per     as hop_sum
                              application
ni_send     request, no data  1 per send              none
ni_tx       256-bit flit      160 per send            slot 0 to 159 (specification,
                                                      sections 2.2 and 3.4)
ni_rx       256-bit flit      160 accepted per        any slot order (specification,
                              exchange, plus the      sections 2.1 and 3.4)
                              dropped flits
dma         256-bit word      any                     any (section 5)
=========== ================= ======================= ==================================

Egress flits carry zero in bits 255:209 and the egress parity in bit 208.
Bits 255:209 of an ingress flit are ignored.

4.3 Send request
----------------

``ni_send_ready`` is high when the core is out of reset, the configuration
has arrived, no send is in progress and no DMA write to the even bank that
has been accepted is still on its way to the bank. Such a write reaches the
bank at the third edge after its acceptance when the DMA's stages are
free, and later while a write ahead of it waits for its own bank. A send therefore reads every even-bank word that
DMA accepted before the cycle in which the request is accepted. A request accepted at an edge
starts a send of 160 flits. ``ni_send_ready`` is low at every edge from the
one after the acceptance up to and including the edge that transfers the
last flit of that send. Unless a reset intervenes, it is high again within
two cycles after that edge, or once the even-bank writes accepted during
the send have reached the bank, whichever is later. ``STATUS[2]`` shows the send as busy over the
same interval, delayed by the crossing time (section 6.4).

The flits of a send carry the egress parity in bit 208. The egress parity
is 0 after core reset and toggles when the last flit of a send has been
transferred. ``STATUS[4]`` shows it.

If a request is accepted at edge n, ``ni_tx_valid`` is high at edge n+7 or
earlier, whatever ``ni_tx_ready`` has done since. This is the egress
latency of the specification's limit (at most 7 cycles).

4.4 Ingress and the exchange credit
-----------------------------------

``ni_rx_ready`` is high in every cycle once the core runs. The receiver
checks one flit per cycle and does not hold the ingress back, whether it
keeps or drops the flit. The checks and their outcomes are in section 8.4.

The network interface holds one exchange credit after core reset. It spends
the credit on the first flit of an exchange and regains it when
``ni_halo_credit`` is high. ``ni_halo_credit`` is high for one cycle per
exchange, not in two cycles in a row, and only after the merge has read
all 160 slots of the exchange. The first flit of the next exchange
may be offered in the cycle in which ``ni_halo_credit`` is high or in any
later cycle. A flit offered from the cycle before the credit cycle on is
checked against the new expected parity (section 8.5).

4.5 Latency and throughput
--------------------------

The following table lists the timing that a testbench can rely on. Figures
in cycles are core_clk cycles.

=================================== ============================================
item                                value
=================================== ============================================
first egress flit                   valid at most 7 cycles after the request is
                                    accepted
clover results, sustained           one site (four hop_out beats) every
                                    72 / ``CLOVER_LANES`` cycles on average
                                    (36 at two lanes), with hop sums and halo
                                    flits ahead of the clover engine and
                                    ``hop_out_ready`` high
ingress                             one flit per cycle
DMA write in its bank               at most 16 cycles after acceptance, unless
                                    this or an earlier DMA write waits for the
                                    even bank during a send (section 8.2)
configuration and status crossing   at most 16 hclk cycles (80 ns), section 6.4
first result beat of a single site  exact, section 4.6
=================================== ============================================

4.6 Merge and result latency
----------------------------

The merge starts an odd site once it holds the site's four hop-sum beats
and has read the terms of all the site's halo slots. The clover engine then
returns the site's four result beats. The timing below is exact for a site
that waits for no earlier site, which is the case when every earlier site
of the application has transferred its four result beats at or before the
edge h or f below, no DMA write is on its way and ``hop_out_ready`` is
high. Edges are counted as in section 4.3, and T stands for
72 / ``CLOVER_LANES`` (36 at two lanes). The events of such a site are
listed below.

======================================== ===========================================
event                                    edge
======================================== ===========================================
a halo flit is kept (section 8.4)        f
the flit is in the halo bank, its slot   f + 2
FULL
the merge reads the slot                 r, at the earliest f + 4
the site's last hop-sum beat (beat 3) is h
transferred
the site starts in the merge             S = max(h + 2, r + 3), with r the read of
                                         the site's t-face slot
first result beat valid                  S + 26 + T
======================================== ===========================================

The merge reads the halo slots in its own order, site by site and within a
site in the axis order x, y, z, t. Every odd site s has a t-face slot
(slot 96 + s), and it is read last. The merge reads at most one slot per
cycle, and the receiver's writes take the halo bank first. A slot is read
at the first edge r that meets all of the following:

- r is f + 4 or later, with f the edge at which the slot's flit was kept.
- r is later than the merge's previous read.
- No flit is written at r, that is, none was kept at r - 2.
- For the first slot of site s + 2, r is at least S + 2 of site s.

A flit kept right behind the slot's flit, at edge f + 1, therefore does not
delay the read, while a run of flits kept at edges f + 2, f + 3 and on
delays it by one edge for each flit. A dropped flit is not written and
delays nothing.

The resulting latencies at two lanes are listed below. At three and four
lanes each is 12 and 18 cycles shorter. The first result beat is valid at
the edge given, so it transfers there.

=============================== =============================== ===================================
last input of the site          conditions                      first result beat valid at
=============================== =============================== ===================================
hop-sum beat 3, transferred at  t-face slot read at h - 1 or    h + 64
edge h                          earlier (its flit kept at
                                h - 5 or earlier and the read
                                not delayed)
t-face flit, kept at edge f     hop-sum beat 3 transferred at   f + 69, plus one for each flit of
                                f + 5 or earlier, the site's    an unbroken run kept from f + 2 on
                                other flits kept before f
=============================== =============================== ===================================

5 DMA address map
=================

``dma_addr`` counts 256-bit words. The map below gives the target of each
address and the placement of ``dma_data``. The spinor word and clover word
formats are in sections 3.2 and 3.5 of the specification.

============= ============== ===================================================
address       target         data
============= ============== ===================================================
0x000-0x07F   even bank      site ``dma_addr[6:1]``. ``dma_addr[0]`` = 0 writes
                             spinor word bits 255:0, = 1 writes bits 511:256.
0x080-0x0FF   odd bank       as the even bank
0x100-0x2FF   clover bank    site ``(dma_addr - 0x100) >> 3``, pair
                             j = ``dma_addr[2:0]``. For j = 0 to 5, data bits
                             127:0 are clover word 2j and bits 255:128 are
                             word 2j+1. j = 6 and 7 are unmapped.
0x300-0x3FF   unmapped
============= ============== ===================================================

A write to an unmapped address is accepted, has no effect and adds one to
``ERR_DMA``. Bits 511:392 of a spinor word and the clover fields that the
specification marks as zero are stored but not used by any unit. They
should be written as zero.

Two DMA writes to one address take effect in the order in which they were
accepted. The order between writes to different addresses is free. A clover
write of a pair updates both of its words in one cycle.

6 AHB-Lite slave
================

6.1 Transfers
-------------

The slave samples an address phase at a rising edge of ``hclk`` at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are
high and ``ahb_hresetn`` is high. IDLE and BUSY transfers get a zero
wait-state OKAY response and have no effect.

Every good access completes with zero wait states, with ``ahb_hreadyout``
high and ``ahb_hresp`` low. A write takes effect at the end of its data
phase. A read returns ``ahb_hrdata`` in its data phase, and it sees all
writes that ended before it, including a write in the transfer just ahead
of it. ``ahb_hrdata`` is not specified outside the data phase of a read.
Outside its own data phases the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` low.

An access gives an ERROR response when its offset is not in the register
map (this includes any offset whose bits 1:0 are not zero), when it writes
a read-only register, or when ``ahb_hsize`` is not a word. The data phase
of an ERROR response lasts two cycles. In the first, ``ahb_hresp`` is high
and ``ahb_hreadyout`` low. In the second, both are high. A write that gets
an ERROR response has no effect. Following AMBA, the address phase offered
during the first ERROR cycle is not sampled, so the master may cancel it.

6.2 Register map
----------------

The registers are listed below with the value that a read returns in the
first cycle after both resets. Unlisted bits read 0, and writes to them are
ignored.

====== ============== ==== ============ =======================================
offset name           type reset value  content
====== ============== ==== ============ =======================================
0x00   ID             RO   0x48584531   identifier ("HXE1" in ASCII)
0x04   CAPABILITY     RO   0x0240A00n   [3:0] ``CLOVER_LANES``, [15:8] 160 halo
                                        slots, [23:16] 64 sites per parity,
                                        [31:24] revision (section 6.5).
                                        0x0240A002 at two lanes.
0x08   BOUNDARY_SIGN  RW   0x00000000   [7:0] bit f negates the remote term of
                                        face f (specification, section 4.3)
0x0C   COMMAND        WO   0x00000000   [0] write 1 to clear the four error
                                        counters, [1] write 1 to clear
                                        ``EXCHANGES``. Reads 0.
0x10   STATUS         RO   0x00000003   see the next table
0x14   ERR_RANGE      RO   0x00000000   [15:0] flits with a slot index of 160
                                        or more
0x18   ERR_DUPLICATE  RO   0x00000000   [15:0] flits for a slot that is not
                                        EMPTY
0x1C   ERR_PARITY     RO   0x00000000   [15:0] flits with the wrong parity
0x20   ERR_DMA        RO   0x00000000   [15:0] DMA writes to unmapped addresses
0x24   EXCHANGES      RO   0x00000000   [15:0] exchanges completed (credits
                                        returned), wraps to 0 after 0xFFFF
====== ============== ==== ============ =======================================

The ``STATUS`` bits are listed below.

=== ============================== =====================================================
bit name                           meaning
=== ============================== =====================================================
0   core in reset                  the core domain is in reset, seen through a
                                   synchroniser on hclk
1   configuration transfer pending a write to ``BOUNDARY_SIGN``, a write to
                                   ``COMMAND`` with bit 0 or 1 set, an AHB
                                   reset or a core reset has not yet been
                                   acknowledged by the core (section 9.1)
2   send busy                      from the acceptance of a send request until its
                                   last flit is transferred
3   expected exchange parity       the parity that the receiver expects on ingress
                                   flits
4   egress parity                  the parity of the current send, or of the next one
=== ============================== =====================================================

After both resets, bit 0 reads 1 until the core is out of reset, and bit 1
until the core has also acknowledged its first configuration snapshot.

The error counters stop at 0xFFFF. A core reset clears the four error
counters and ``EXCHANGES``. A write with ``COMMAND[0]`` set clears the four
error counters, and one with ``COMMAND[1]`` set clears ``EXCHANGES``. A
write of 3 clears all five counters at the same core edge, and a write of
1 or 2 leaves the other kind counting. An AHB reset clears none of them
(section 9.2).

6.3 Configuration and status transfer
-------------------------------------

The AHB registers are the master copy of the configuration. A write never
waits for the core. The core works from a copy that is moved to core_clk as
a snapshot, and a write that arrives while a snapshot is on its way is sent
in the next one. The two clear bits of ``COMMAND`` travel in the snapshot
in the same way. The
core domain sends the status bits 2 to 4 and the five counters back to hclk
as snapshots as well. A read of ``BOUNDARY_SIGN`` returns the master copy,
which is not proof that the core has it. ``STATUS[1]`` reading 0 is, but
for a core reset too short for hclk to see (section 9.1). After a core
reset it reads 1 until the core has acknowledged the fresh snapshot that
it takes before its ports open (section 9.1).

6.4 Crossing time
-----------------

Each of the following completes within 16 hclk cycles (80 ns) while neither
domain is in reset.

- A write to ``BOUNDARY_SIGN``, or a clear by ``COMMAND``, reaches the
  core, and ``STATUS[1]`` returns to 0.
- A change of the core's status (``STATUS`` bits 2 to 4 and the counters)
  becomes visible over AHB.
- The entry of the core domain into reset, and its exit, become visible in
  ``STATUS[0]``.

One snapshot takes an hclk cycle to capture, up to three core_clk edges
through the synchroniser and one to take in, and its acknowledge returns in
up to three hclk edges. That is about 25 ns for a round trip. The bound
covers a transfer already on its way when the write arrives, plus the one
that carries it.

``hclk`` may stop between AHB transfers while the core runs. The core works
on its last snapshot, and the transfers resume when ``hclk`` runs again.

6.5 Revision
------------

``CAPABILITY[31:24]`` counts the changes to the register map and its
behaviour since the first release, as listed below.

======== ================ ==================================================
revision releases         change
======== ================ ==================================================
0        1.0, 1.1         first register map
1        1.2, 1.3         ``COMMAND[1]`` clears ``EXCHANGES``
2        1.4              ``STATUS[1]`` reads 1 from a core reset until the
                          core has acknowledged its fresh snapshot
======== ================ ==================================================

Software that clears ``EXCHANGES`` reads the revision first, because a
write of ``COMMAND[1]`` has no effect at revision 0. Software that waits
for the core after a core reset polls ``STATUS[1]`` only at revision 2 or
later, and at earlier revisions waits for ``STATUS[0]`` to fall and then
for the crossing time.

7 Scan mode
===========

While ``scan_mode`` is high both clock trees run on ``scan_clk``, and the
functional ports have no specified behaviour. While ``scan_en`` is high no
SRAM macro is read or written, so shifting keeps the memory contents. A
capture cycle (``scan_en`` low) can write the macros with arbitrary data,
so the banks must be written again by DMA after a scan test. After scan
mode both resets are applied (section 9.3) and the even and clover banks
are written again by DMA, because the core_clk edges before the core reset
acts run from the shifted state. The RTL ties
``scan_out`` low. After scan insertion each bit follows the last flop of
its chain, and it is not specified in functional operation.

8 Requests that meet
====================

8.1 Memory banks
----------------

Each bank is single-ported and has one owner per cycle, taken by fixed
priority. A request that loses is kept and served in a later cycle. Within
a bank, accesses to one address take effect in the order of the cycles in
which they win it, and a read returns the last write of an earlier cycle.
The table below gives the outcome for each pair of users of a bank, for
different sites in one cycle and for one site.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Bank
     - Users
     - Different sites, one cycle
     - One site
   * - even
     - gather read, DMA write
     - The gather reads. The DMA write waits, at most until the end of
       the send.
     - Free order. A read of a site that DMA rewrites during a send may
       return the old or the new word. Software writes the even bank only
       between sends (section 8.6).
   * - odd
     - merge write, clover engine read
     - The merge writes. The clover read waits.
     - They do not meet within an application, because the clover engine
       reads a site only after the merge has written it. Across
       applications the hop engine keeps the order (section 8.6).
   * - odd
     - merge write, DMA write
     - The merge writes. The DMA write waits.
     - Free order. Outside an application the next merge overwrites the
       site before the clover engine reads it, so the DMA word never
       reaches ``hop_out``.
   * - odd
     - clover engine read, DMA write
     - The clover engine reads. The DMA write waits.
     - Free order. A DMA write that lands between the merge's write and the
       clover engine's read of a site replaces the merged value of that
       site. Software writes the odd bank only while no application runs.
   * - clover
     - clover engine read, DMA write
     - The clover engine reads. The DMA write waits (the engine reads four
       rows per site).
     - Free order. Software keeps the rule of section 8.6.
   * - halo
     - receiver write, merge read
     - The receiver writes. The merge read waits, at most one cycle per
       flit kept in the exchange.
     - They do not meet. The receiver writes only EMPTY slots and the merge
       reads only FULL ones, so the merge always reads the flit kept for
       that slot in the current exchange.

8.2 DMA to a busy bank
----------------------

A DMA write whose bank is in use waits inside the block. The writes
accepted after it may wait as well, and ``dma_ready`` falls once the DMA
buffers are full. No write is lost, and a later write to the same address
does not overtake a write that waits. The even bank can be busy
for up to 160 cycles during a send. The other banks leave most cycles to
DMA, so a DMA write waits for them only a few cycles.

8.3 Send request during a send
------------------------------

A request offered during a send waits, with ``ni_send_valid`` held high,
until ``ni_send_ready`` rises after the last flit of the current send
(section 4.3). It is then accepted as the next send, with the toggled
egress parity. The block does not queue requests, and none is lost while
it is held.

8.4 Halo flits
--------------

Each ingress flit is checked for range, then parity, then the state of its
slot. A flit that fails is dropped and counted in exactly one counter, and
``ni_rx_ready`` stays high. A slot is EMPTY, FULL (written, not yet read by
the merge) or READ (specification, section 7). The outcome of each case is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Flit
     - Outcome
     - Counter
   * - slot index below 160, expected parity, slot EMPTY
     - kept, written into its slot, slot FULL
     - none
   * - slot index 160 to 255, any parity
     - dropped
     - ``ERR_RANGE``
   * - parity not the expected one, slot in range, any slot state
     - dropped, the slot is unchanged, so the genuine flit of the slot is
       still kept when it comes
     - ``ERR_PARITY``
   * - repeat of a slot that is FULL (before the merge has read it),
       including a repeat in the cycle right behind its first copy
     - dropped, the first copy is kept and read by the merge
     - ``ERR_DUPLICATE``
   * - repeat of a slot that is READ (after the merge has read it)
     - dropped, the slot stays READ until the exchange ends
     - ``ERR_DUPLICATE``
   * - repeat of a flit of the last exchange, offered from the cycle
       before its credit on
     - dropped, since its parity is the old one
     - ``ERR_PARITY``
   * - repeat of a flit two exchanges late
     - kept as data of the current exchange if its slot is EMPTY, because
       its parity is the expected one. The block cannot detect it.
     - none

8.5 Next exchange and the credit
--------------------------------

The halo buffer holds one exchange. An exchange ends when the merge has
read all 160 slots. Then all slots return to EMPTY, the expected parity
toggles, ``EXCHANGES`` counts one and ``ni_halo_credit`` is high for one
cycle, in that order. A flit of the next exchange offered two or more
cycles before the cycle in which ``ni_halo_credit`` is high carries the
wrong parity and is dropped and counted in ``ERR_PARITY``. It is lost, and
that exchange cannot end until the network interface offers the flit again
after the credit. A flit offered in the cycle before the credit cycle or
later is checked against the new parity. The
network interface must not offer the next exchange early (integration
notes, section 9.1).

8.6 Successive uses of a site
-----------------------------

The block orders DMA writes before the reads that begin after them, and
the merge's writes after the clover engine's reads, as follows.

- A send request waits (``ni_send_ready`` low) while a DMA write to the
  even bank accepted before it is on its way, so the send reads every such
  write. DMA writes to the even bank accepted during a send have a free
  order against that send's reads.
- The clover engine starts reading a site's clover words only when no
  accepted DMA write to that site's clover words is on its way, so the
  site sees every clover word accepted before its reads began. Writes to
  other sites do not delay the engine. The clover words of
  site s for an application are written after the first ``hop_out`` beat
  of site s of the previous application has been transferred, since the
  earlier words may still be needed until then.
- The merge does not write odd site s of an application before the clover
  engine has read site s of the previous application; ``hop_sum_ready``
  stays low while it waits.

8.7 Configuration written in mid-operation
------------------------------------------

The merge takes the core copy of ``BOUNDARY_SIGN`` at the edge that accepts
the first hop-sum beat of an application (beat 0 of site 0) and uses it for
all 64 sites of that application. A write during an application therefore
applies from the next application whose first beat is accepted after the
write has reached the core. Software that needs a value for an application
writes it and waits for ``STATUS[1]`` = 0 before the hop engine offers
that application's first beat. If the first beat is accepted while
``STATUS[1]`` is 1, whether the old or the new value applies is free.
Several writes in quick succession may reach the core as the last value
only.

A clear by ``COMMAND`` acts in the core when its snapshot arrives. A flit or
DMA write counted within the crossing time before or after the clear may be
counted before or after it. The order is free. The ``EXCHANGES`` clear
acts at one core edge. An exchange that completes at that same edge is not
counted, so ``EXCHANGES`` reads 0 after the clear and the next exchange
makes it 1.

9 Resets
========

Each clock domain has its own reset. A reset of one domain alone leaves the
other domain running with its ports consistent. No port accepts a transfer
while the logic behind it is in reset.

9.1 Core reset alone
--------------------

``core_rst_n`` enters a 2-stage synchroniser followed by a register. In
the table below, edge k is the k-th rising edge of ``core_clk`` after
``core_rst_n`` falls. When the fall is too close to edge 1 for the
synchroniser, every step comes one edge later.

====== ===========================================================================
edge   effect
====== ===========================================================================
1      the synchroniser's first stage samples the reset
2      the second stage samples it, and just after this edge every core ready
       and valid output and ``ni_halo_credit`` goes low
3      the synchronised reset rises
4      every core register holds its reset value
====== ===========================================================================

Transfers at edges 1 and 2 complete at the port as usual, and the reset then
discards their work with everything else in flight. No transfer completes at
a core port at edge 3 or later until the core is running again. The outcome
for each function is listed below.

==================== ===========================================================
function             after a core reset
==================== ===========================================================
send                 a send in progress stops, so the network interface has
                     fewer than 160 flits of it. The egress parity is 0.
halo buffer          all slots are EMPTY and the expected parity is 0. The
                     flits kept of the exchange in progress are lost, and the
                     network interface holds one credit again.
hop-sum stream       the next beat accepted is beat 0 of site 0 of a new
                     application. Result beats not yet transferred are lost.
DMA                  writes not yet in their bank are lost. Writes already in
                     a bank stay.
memory contents      kept in all four banks, apart from the lost writes
counters             the four error counters and ``EXCHANGES`` are 0, seen
                     over AHB after the first status transfer. A
                     ``COMMAND`` clear in flight when the reset is asserted
                     acts before the reset takes effect, with the fresh
                     snapshot, or not at all, in every case before the
                     first exchange after the reset can complete, so
                     ``EXCHANGES`` counts from that exchange
configuration        the core takes a fresh snapshot of the AHB registers,
                     with all values written before or during the reset
AHB slave            works throughout with zero wait states and keeps its
                     registers. ``STATUS[0]`` reads 1 within the crossing time,
                     and ``STATUS[1]`` reads 1 from the same read on (table
                     below). The other status bits and the counters keep their
                     last values until the first status transfer after the
                     reset.
==================== ===========================================================

When ``core_rst_n`` rises, the synchronised reset falls at edge 3 after the
rise (edge 4 when the rise is too close to edge 1). The core then asks for
a fresh configuration snapshot. The core readies stay low until the
snapshot has arrived, which is within the crossing time after the rise if
``ahb_hresetn`` is high, and within the crossing time after ``ahb_hresetn``
rises otherwise. ``ni_halo_credit`` is not pulsed when the reset ends.

``STATUS[1]`` shows a core reset through the same synchroniser as
``STATUS[0]``, so it reads 1 in every read in which ``STATUS[0]`` shows the
reset, and it then stays 1 until the core has acknowledged a configuration
snapshot that it asked for after the reset. That snapshot holds every value
written before or during the reset. ``STATUS[1]`` falls within the crossing
time after the ports open (the core readies rise), and never before them.
The outcome for each phase of a configuration transfer is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State when ``core_rst_n`` falls
     - ``STATUS[1]``
   * - no write pending
     - reads 0 until ``STATUS[0]`` shows the reset, then 1 until the fresh
       snapshot is acknowledged
   * - a write pending, not yet answered
     - reads 1 throughout. The written value travels in the fresh snapshot.
   * - a snapshot answered, its completion not yet seen
     - If the reset cuts the snapshot short, reads 1 throughout when it
       carried a write, and as in the first row when it carried none. If
       the core takes the snapshot in before the reset acts (before edge
       4 of the reset), the write is acknowledged, and it reads as in
       the first row, so it can read 0 for a few reads before
       ``STATUS[0]`` shows the reset.
   * - a write during the reset
     - reads 1 from the read right behind the write (section 6.1), and
       stays 1 until the fresh snapshot with that value is acknowledged
   * - the first hclk cycle after ``core_rst_n`` rises
     - a read returns ``STATUS[1:0]`` = 3, because the synchroniser still
       shows the reset

A core reset shorter than about one hclk cycle (5 ns) can end before the
synchroniser on hclk samples it. It then shows in neither bit, as in every
release, while the core takes its fresh snapshot within the crossing time
and keeps its ports closed until then. A snapshot that such a reset cuts
short is taken as acknowledged, so ``STATUS[1]`` can read 0 for up to
three reads before the core holds a value written just before the reset.

``ni_core_reset`` and ``hop_core_reset`` rise at the edge after the ports
close (edge 3 above) and fall at the edge at which the ports open again, so
they are low in every cycle in which the ports are open. They
are also high from power-up until the first configuration has arrived.
Because the block's halo slots, parities and hop-sum count restart, its
neighbours must restart too.

- On a rise of ``ni_core_reset`` the network interface abandons the send
  it is receiving and the exchange it is delivering: it discards the
  queued flits of that exchange, including the one it offers, holds one
  credit again, and sends the
  next exchange with parity 0. The node must abandon the application on
  every engine that takes part in it, since their flits of the abandoned
  exchange are lost too (*Orsay-HXE integration notes*, section 9.1).
- On a rise of ``hop_core_reset`` the hop engine abandons the application:
  it discards the result beats still owed and the hop-sum beat it offers,
  and offers beat 0 of site 0 of a new application once the ports are
  open.

9.2 AHB reset alone
-------------------

``ahb_hresetn`` is the synchronous reset of the hclk domain. At every edge
at which it is low, the slave ignores ``ahb_hsel`` and ``ahb_htrans``,
drives ``ahb_hreadyout`` high and ``ahb_hresp`` low, and its registers take
their reset values. A transfer in progress is abandoned, and a write whose
data phase ends at such an edge has no effect. AMBA requires the master to
keep ``ahb_htrans`` IDLE during the reset.

The core keeps running on its last snapshot, its ports keep working and its
counters keep counting. A ``COMMAND`` clear of either kind that has not yet
reached the core when ``ahb_hresetn`` falls acts once, within the crossing
time after the fall, or is lost. It is never applied twice, and never by
the fresh snapshot after the reset. Software that needs it writes it
again after the reset and waits for ``STATUS[1]`` = 0. After the reset a fresh snapshot carries the reset value
of ``BOUNDARY_SIGN``, or a value written since, to the core. It applies
from the next application whose first hop-sum beat is accepted after it
arrives. The status bits 2 to 4 and the counters read 0 until the first
status transfer after the reset, and then read the core's values again.
``STATUS[0]`` keeps showing the core's own state, so it reads 0 while the
core runs, and ``STATUS[1]`` reads 1 until the core has acknowledged the
fresh snapshot and the first status transfer after the reset has
arrived, within 20 hclk cycles of the release.

9.3 Both resets
---------------

With both resets low, as at power-up, all registers take their reset
values. The core ports become ready within the crossing time after the later
of the two releases. The SRAM contents are not defined after power-up. The
even and clover banks must be written by DMA before the first send and the
first application. The odd and halo banks need no initial contents.

9.4 Outputs in reset
--------------------

The table below gives the value of each output while one domain is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Outputs
     - Core reset
     - AHB reset
   * - ``hop_sum_ready``, ``hop_out_valid``, ``ni_send_ready``,
       ``ni_tx_valid``, ``ni_rx_ready``, ``ni_halo_credit``, ``dma_ready``
     - low
     - as in normal operation
   * - ``ni_core_reset``, ``hop_core_reset``
     - high
     - as in normal operation
   * - ``hop_out_data``, ``ni_tx_data``
     - not specified
     - as in normal operation
   * - ``ahb_hreadyout``
     - as in normal operation
     - high
   * - ``ahb_hresp``
     - as in normal operation
     - low
   * - ``ahb_hrdata``
     - as in normal operation
     - not specified

9.5 First cycle after a reset
-----------------------------

The outcome of a transfer offered in the first cycle after a reset ends is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 35 47

   * - Reset
     - Offered in the first cycle after it
     - Outcome
   * - core
     - ``ni_send_valid``, ``hop_sum_valid``, ``ni_rx_valid`` or
       ``dma_valid`` high
     - The ready is low, so the sender holds the transfer. It completes
       when the ready rises, once the configuration snapshot has arrived.
       Nothing is lost.
   * - core
     - an ingress flit of the first exchange
     - The network interface holds one credit. The flit must carry
       parity 0 and is kept when it is accepted.
   * - core
     - ``hop_out_ready`` or ``ni_tx_ready`` high
     - No effect. The block offers nothing until it has work.
   * - AHB
     - an address phase sampled at the first edge at which ``ahb_hresetn``
       is high
     - Served with zero wait states. A write takes effect and a read
       returns the reset value or the value written since.
   * - core
     - a read of ``STATUS`` sampled at the first hclk edge after
       ``core_rst_n`` rises
     - Reads 1 in bits 0 and 1. Bit 1 stays 1 until the fresh snapshot is
       acknowledged (section 9.1).
   * - AHB
     - a read of ``STATUS`` sampled at the first edge at which
       ``ahb_hresetn`` is high
     - Reads 0x2 while the core runs: bit 1 is 1 until the core has
       acknowledged the fresh snapshot and the first status transfer has
       arrived (section 9.2), and bits 0 and 2 to 4 read 0.
   * - both
     - any of the above
     - As for each reset alone. The core ports become ready within the
       crossing time after the later release. A read of ``STATUS``
       sampled at the first edge after the later release reads 1 in bit 1,
       and 1 in bit 0 while the synchroniser still shows the core reset.
