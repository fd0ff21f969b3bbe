.. ======================================================================
.. specification.rst
.. Orsay-HXE block specification
.. ======================================================================

=====================================
Orsay-HXE halo-exchange engine
=====================================

1 Overview
==========

Orsay-HXE is the halo-exchange and clover-inverse engine of one torus node
engine of a lattice QCD machine. It owns a 4x4x4x2 sub-volume (x, y, z, t)
of 64 even and 64 odd sites. It sends the even face sites to the network as
spin-projected half-spinors, merges the remote hop terms that come back into
the local hop sums of the odd sites, and applies the inverted clover term to
every odd site. It is one flat ASAP7 block, ``orsay_hxe``, clocked at
875 MHz (1142 ps), with eleven SRAM macros.

One operator application runs as follows.

1. DMA fills the even spinor bank and the clover bank.
2. The network interface requests a send (``ni_send_valid``). The face
   gather reads the 160 even face sites, projects each one and sends one
   half-spinor per 256-bit egress flit.
3. 160 link-multiplied half-spinors arrive on the ingress. The halo receiver
   writes each into its slot of the halo buffer.
4. The hop engine streams the local hop sums of the 64 odd sites, four
   128-bit beats per site. The merge adds the remote terms of each site and
   writes the result into the odd spinor bank.
5. The clover engine follows the merge site by site and returns each result
   on ``hop_out`` for the second hop.
6. Once the merge has read all 160 halo slots, the block pulses
   ``ni_halo_credit`` and the next exchange may be delivered.

2 Lattice and site numbering
============================

A site has coordinates x, y, z in 0..3 and t in 0..1. Its linear index is
``x + 4*y + 16*z + 64*t`` and its parity is ``(x + y + z + t) mod 2``
(0 even, 1 odd). Its checkerboard index, which is also its address in the
spinor banks, is the linear index shifted right by one (0..63). Every
checkerboard index names exactly one even and one odd site.

Directions are numbered mu = 0 (x), 1 (y), 2 (z), 3 (t). Face f = 2*mu + b
holds the odd sites of the receiving block at the lower boundary of mu
(b = 0, coordinate 0) or at the upper boundary (b = 1, coordinate 3 for x,
y and z, 1 for t).

2.1 Halo slots
--------------

The following table gives the slot range of each face. Within a face, slots
follow the odd sites in increasing checkerboard index, which gives the
index formulas of the last column (v is the odd site's coordinates).

==== ======== ============ ============ ===================== =========================
face slots    odd sites    projection   remote site sent      index within the face
==== ======== ============ ============ ===================== =========================
0    0-15     x = 0        1 + gamma_x  sender's x = 3        2*(4*t + z) + (y >> 1)
1    16-31    x = 3        1 - gamma_x  sender's x = 0        2*(4*t + z) + (y >> 1)
2    32-47    y = 0        1 + gamma_y  sender's y = 3        2*(4*t + z) + (x >> 1)
3    48-63    y = 3        1 - gamma_y  sender's y = 0        2*(4*t + z) + (x >> 1)
4    64-79    z = 0        1 + gamma_z  sender's z = 3        2*(4*t + y) + (x >> 1)
5    80-95    z = 3        1 - gamma_z  sender's z = 0        2*(4*t + y) + (x >> 1)
6    96-127   t = 0        1 + gamma_t  sender's t = 1        checkerboard index
7    128-159  t = 1        1 - gamma_t  sender's t = 0        checkerboard index - 32
==== ======== ============ ============ ===================== =========================

Every odd site is on one t face, and on up to three of the x, y and z faces,
so it has one to four halo terms. 160 slots are used of 256.

The remote term of face f is ``U (1 + sigma*gamma_mu) psi`` of the
neighbouring even site, with sigma = +1 for b = 0 and -1 for b = 1. It
arrives link-multiplied, as a half-spinor.

2.2 Egress order
----------------

The gather sends flit k (k = 0..159) with slot index k. Slot k names an odd
site of the receiving block. The even site sent is the block's own site with
the same coordinates except on the face's axis, where the coordinate is the
opposite boundary (column "remote site sent"). The parity of that site is
even. The network interface routes a flit by its slot range: faces 0, 2, 4
and 6 go to the neighbour in the positive direction of mu, faces 1, 3, 5 and
7 to the neighbour in the negative direction.

3 Data formats
==============

3.1 Numbers
-----------

A component is a 16-bit two's complement integer m. A spinor or half-spinor
has one shared 8-bit two's complement exponent e, and a component's value
is m * 2^e. The zero spinor has every component 0 and e = -128. Every
non-zero result has e in -127..127.

A spinor has 24 components: component k = 6*s + 2*c + r for spin s (0..3),
colour c (0..2) and r = 0 real, 1 imaginary. A half-spinor has the
12 components of spins 0 and 1 in the same order. The complex component
3*s + c is called psi[s][c] below.

3.2 Spinor word (spinor banks, 512 bits)
----------------------------------------

=========== ==========================
bits        content
=========== ==========================
16k+15:16k  component k, k = 0..23
391:384     exponent
511:392     zero
=========== ==========================

The low 256 bits are held by macro 0 of the bank and the high 256 bits by
macro 1.

3.3 Hop-sum and output beats (128 bits)
---------------------------------------

A site crosses ``hop_sum_data`` and ``hop_out_data`` as four beats, beat b
carrying bits 128*b+127:128*b of its spinor word, beat 0 first. Beat 3
carries the exponent in bits 7:0 and zero above. Sites follow in
checkerboard order 0..63 in every operator application.

3.4 Halo flit (256 bits, egress and ingress)
--------------------------------------------

=========== ====================================================
bits        content
=========== ====================================================
16k+15:16k  half-spinor component k, k = 0..11
199:192     exponent
207:200     slot index
208         exchange parity
255:209     zero on egress, ignored on ingress
=========== ====================================================

3.5 Clover words
----------------

The inverted clover term of one odd site is two Hermitian 6x6 blocks.
Block 0 acts on spins 0 and 1 (complex components 0..5 of the spinor),
block 1 on spins 2 and 3 (components 6..11). Within a block, row and column
j = 3*(s mod 2) + c.

A site has twelve 128-bit words, seen as 96 16-bit fields
F[n] = word (n >> 3), bits 16*(n mod 8)+15 : 16*(n mod 8).

================== ============================================================
fields             content
================== ============================================================
48b + i            diagonal entry (i, i) of block b, real, i = 0..5
48b + 6 + 2p       real part of off-diagonal entry p of block b
48b + 7 + 2p       imaginary part of off-diagonal entry p of block b
36                 site exponent e_C in bits 7:0, zero above
37..47, 85..95, 84 zero
================== ============================================================

Off-diagonal entries p = 0..14 are (i, j) with i < j in row-major order:
(0,1) (0,2) (0,3) (0,4) (0,5) (1,2) (1,3) (1,4) (1,5) (2,3) (2,4) (2,5)
(3,4) (3,5) (4,5). Entry (j, i) is the complex conjugate of entry (i, j).
The value of an entry is its integer times 2^e_C.

Word w of site s lies in clover macro (w mod 3) at row 4*s + (w div 3), so
one read of row 4*s + q returns words 3q, 3q+1 and 3q+2.

4 Arithmetic
============

4.1 Renormalisation
-------------------

Every unit ends with the same renormalisation of exact integers v_i
(i = 0..N-1) at exponent E.

- If every v_i is 0, the result is the zero spinor.
- Otherwise w is the largest width of the v_i, where the width of v is the
  least n with -2^(n-1) <= v < 2^(n-1). The shift is s = w - 16.
- For s <= 0, m_i = v_i * 2^(-s), exactly.
- For s > 0, m_i = floor((v_i + 2^(s-1)) / 2^s), rounding half up, and a
  result of 32768 is saturated to 32767.
- The exponent is E + s. Above 127 it is set to 127 and every component is
  saturated: positive to 32767, negative to -32767, zero stays 0. Below
  -127 the result is the zero spinor.

4.2 Spin projection (gather)
----------------------------

For face f with axis mu and sigma as in 2.1, the half-spinor is
h[0] = psi[0] + sigma*a0*psi[p0] and h[1] = psi[1] + sigma*a1*psi[p1]
(per colour), with the exact 17-bit sums renormalised at the spinor's
exponent, N = 12.

====== ===== ===== ===== =====
axis   p0    a0    p1    a1
====== ===== ===== ===== =====
x      3     i     2     i
y      3     -1    2     1
z      2     i     3     -i
t      2     1     3     1
====== ===== ===== ===== =====

4.3 Reconstruction (merge)
--------------------------

A received half-spinor h of face f is expanded to four spins:
spins 0 and 1 are h[0] and h[1], and spins 2 and 3 follow the table. The
values are exact 17-bit integers at the flit's exponent. When bit f of
``BOUNDARY_SIGN`` is set, every component of the term is negated.

====== ====================== ======================
axis   spin 2                 spin 3
====== ====================== ======================
x      -sigma*i*h[1]          -sigma*i*h[0]
y      sigma*h[1]             -sigma*h[0]
z      -sigma*i*h[0]          sigma*i*h[1]
t      sigma*h[0]             sigma*h[1]
====== ====================== ======================

4.4 Merge addition
------------------

The terms of one odd site are its local hop sum (exponent e_L) and its one
to four reconstructed remote terms (exponents e_k). With E = the largest of
these exponents, each component t of a term of exponent e becomes
floor(t * 2^3 / 2^(E - e)), keeping three guard bits. The components are
summed exactly and renormalised at exponent E - 3, N = 24.

4.5 Clover product
------------------

For block b and row i, out[6b+i] = sum over j of C_b[i][j] * psi[6b+j],
exact complex arithmetic on the integers. The 24 real and imaginary sums
are renormalised together at exponent e_psi + e_C.

5 Memories
==========

========= ====================== ================== ========================= ============== ==============
bank      macros                 instances          organisation              writers        readers
========= ====================== ================== ========================= ============== ==============
even      2 x fakeram7_64x256    u_even0, u_even1   64 sites x 512 bits       DMA            gather
odd       2 x fakeram7_64x256    u_odd0, u_odd1     64 sites x 512 bits       merge, DMA     clover engine
clover    3 x fakeram_256x128    u_clover0..2       256 rows x 384 bits       DMA            clover engine
halo      4 x fakeram_256x64     u_halo0..3         256 slots x 256 bits      halo receiver  merge
========= ====================== ================== ========================= ============== ==============

Read data is valid in the cycle after a read (``ce`` high, ``we`` low) and
is captured in that cycle. A macro's read data is not defined in any other
cycle. Macro word bits are the flit or spinor bits in order (halo macro k
holds flit bits 64k+63:64k).

Every macro is single-ported. In each cycle each bank has one owner, taken
by fixed priority. A loser keeps its request and is served in a later cycle.

========= ======================================== =========================
bank      priority, highest first                   loser
========= ======================================== =========================
even      gather read, DMA write                    DMA write waits
odd       merge write, clover read, DMA write       clover read or DMA waits
clover    clover read, DMA write                    DMA write waits
halo      receiver write, merge read                merge read waits
========= ======================================== =========================

Accesses to one address take effect in cycle order: a read returns every
write of earlier cycles. DMA writes into a bank while a unit reads or
writes the same site have a free order; software avoids them.

6 DMA address map
=================

``dma_addr`` is 10 bits wide and counts 256-bit words.

============= ============================================================
address       target
============= ============================================================
0x000-0x07F   even bank: site = addr[6:1], half = addr[0] (macro 0 or 1)
0x080-0x0FF   odd bank: site = addr[6:1], half = addr[0]
0x100-0x2FF   clover bank: site = (addr - 0x100) >> 3, pair j = addr[2:0];
              j = 0..5 writes word 2j (data bits 127:0) and word 2j+1
              (bits 255:128); j = 6, 7 are unmapped
0x300-0x3FF   unmapped
============= ============================================================

A write to an unmapped address is accepted, dropped and counted in
``ERR_DMA``.

7 Halo slot protocol
====================

Each slot is EMPTY, FULL or READ. The receiver and the merge keep the
states as follows.

- Receiver stage 1 checks a flit: slot index below 160, parity equal to the
  expected exchange parity, and slot EMPTY (and not the slot being written
  by stage 2). A failing flit is dropped and counts in exactly one of
  ``ERR_RANGE``, ``ERR_PARITY`` or ``ERR_DUPLICATE``, checked in that
  order. A passing flit moves to stage 2.
- Receiver stage 2 writes the flit into the halo bank and sets the slot
  FULL at the end of that cycle.
- The merge reads a slot only while it is FULL, and sets it READ in the
  cycle of the read.
- ``slot_full`` shows FULL only, so a READ slot is never ready for the
  merge.
- ``exchange_done`` is a register, high in the cycle after the 160th
  granted read. At the end of that cycle every slot returns to EMPTY and
  the expected parity toggles; ``ni_halo_credit`` is high for one cycle,
  in the next cycle.
- Stage 1 checks against the registered slot states and parity, so a flit
  of the next exchange is dropped up to and including the
  ``exchange_done`` cycle and accepted from the credit cycle on.
- The receiver never stalls the ingress: ``ni_rx_ready`` is high from the
  first configuration snapshot after core reset, since each stage
  finishes in one cycle.

The expected parity is 0 after core reset. The network interface holds one
exchange credit after reset and delivers the flits of one exchange only
while it holds a credit. A flit of the next exchange that arrives before the
credit carries the wrong parity and is dropped and counted; the network
interface must not do this, since that flit is lost.

A dropped flit is not replaced. The merge then waits at the site that
needs the slot (``hop_sum_ready`` low, no credit) until the slot arrives
with the right parity, or until a core reset. A flit repeated two
exchanges late carries a matching parity again and cannot be told apart
from a good one, so the network interface must deliver every flit of
exchange n, repeats included, before the credit that ends exchange n + 1.
A core reset of one block alone restarts its parities at 0 while its
neighbours keep counting, so the node resets the engines of a partition
together (doc/integration.rst).

The halo slot protocol is model-checked in Murphi (doc/protocol_models.rst).

The gather's egress parity is 0 after core reset and toggles at the end of
each send.

8 Configuration and status registers
====================================

The AHB-Lite slave decodes ``ahb_haddr[7:0]``; word accesses only.

========= ================ ==== ===========================================
offset    name             type content
========= ================ ==== ===========================================
0x00      ID               RO   0x48584531
0x04      CAPABILITY       RO   [3:0] CLOVER_LANES, [15:8] 160 halo slots,
                                [23:16] 64 sites per parity
0x08      BOUNDARY_SIGN    RW   [7:0] negate the remote term of face f
0x0C      COMMAND          WO   [0] write 1 to clear the error counters;
                                reads 0
0x10      STATUS           RO   [0] core in reset, [1] configuration
                                transfer pending, [2] send busy,
                                [3] expected exchange parity,
                                [4] egress parity
0x14      ERR_RANGE        RO   [15:0] flits with slot index >= 160
0x18      ERR_DUPLICATE    RO   [15:0] flits for a slot not EMPTY
0x1C      ERR_PARITY       RO   [15:0] flits with the wrong parity
0x20      ERR_DMA          RO   [15:0] DMA writes to unmapped addresses
0x24      EXCHANGES        RO   [15:0] exchanges completed (wraps)
========= ================ ==== ===========================================

Error counters saturate at 0xFFFF. An access to another offset, a write to
a read-only register, or an access that is not a 32-bit word gives an
ERROR response (two cycles, ``ahb_hresp`` high with ``ahb_hreadyout`` low
and then high).

The merge takes ``BOUNDARY_SIGN`` at the first hop-sum beat of each
exchange, so a write during an exchange applies from the next one.

9 Clocks, resets and test
=========================

========== ============== ======================================= ===========
clock      period         domain                                  tree root
========== ============== ======================================= ===========
core_clk   1142 ps        all datapath logic and every SRAM        u_core_clock_mux
hclk       5.0 ns         AHB-Lite slave and its registers         u_hclk_mux
scan_clk   10 ns          scan shift only                          both muxes
========== ============== ======================================= ===========

``scan_mode`` selects ``scan_clk`` at both clock muxes. ``scan_en`` is the
test enable of every clock gate and holds every SRAM's ``ce`` low.

``core_rst_n`` is sampled by a 2-stage synchroniser (``u_core_reset_sync``)
followed by a register, whose output is the synchronous, active-high reset
of the core domain; assertion and release both take three core_clk edges,
so core_clk must run during reset. The port handshakes close one edge
earlier, so no core port takes a transfer once the reset has been seen.

``ahb_hresetn`` is deasserted synchronously by the fabric and is the
synchronous reset of the hclk domain directly, so the slave samples a
transfer in the first cycle after it ends.

Configuration moves from hclk to core_clk as a snapshot (section 8
fields), and status moves back the same way, by a level request and
acknowledge through 2-stage synchronisers. The receiving side asks; the
answering side loads its snapshot register and holds it until the request
falls. After its own reset the answering side is not armed until it has
seen the request low, and the asking side withdraws a request while it
sees the other side not armed, then waits a settling time (31 core_clk or
15 hclk cycles) before it asks again. So a reset of either domain alone,
at any point of a transfer, never leaves the handshake hung or delivers a
snapshot that changes under its capture. A write never waits for the
core; a write during a transfer marks the snapshot for another transfer.
After a core reset, ``run`` rises only on a snapshot whose transfer began
after the core left reset, and every core port keeps its ready and valid
outputs low until then.

10 Units
========

Inside the core domain every unit has ``clk``, ``reset`` (synchronous,
active high), ``run`` (configuration has arrived since the last reset) and
``scan_en`` (clock gate test enable). A bank request (``*_ce``, ``*_we``,
``*_addr``, ``*_wdata``) is a register output. ``*_gnt`` inputs come from
the bank muxes in ``orsay_hxe`` and are combinational from the winners'
requests.

10.1 hxe_gather (u_gather)
--------------------------

===================== ===== ===== ==========================================
port                  dir   width meaning
===================== ===== ===== ==========================================
send_valid            in    1     ni_send_valid
send_ready            out   1     ni_send_ready: run, idle, not in reset
tx_valid              out   1     ni_tx_valid
tx_ready              in    1     ni_tx_ready
tx_data               out   256   ni_tx_data
even_ce               out   1     read of the even bank (highest priority)
even_addr             out   6     site
even_rdata            in    512   read data, the cycle after even_ce
busy                  out   1     a send is in progress
tx_parity             out   1     parity of the next or current send
===================== ===== ===== ==========================================

The walker's address, parity, face and count registers form a loop of one
cycle. The first flit is valid at most 7 cycles after the request is
accepted, with ``tx_ready`` high.

10.2 hxe_halo_rx (u_halo_rx)
----------------------------

===================== ===== ===== ==========================================
port                  dir   width meaning
===================== ===== ===== ==========================================
rx_valid, rx_ready    in/out 1    ni_rx_valid, ni_rx_ready
rx_data               in    256   ni_rx_data
halo_we               out   1     stage 2 write (wins the halo bank)
halo_addr             out   8     slot
halo_wdata            out   256   flit
slot_full             out   160   slot is FULL (register)
consume_valid         in    1     merge reads consume_slot this cycle
consume_slot          in    8     slot read by the merge
exchange_done         in    1     all 160 slots READ
expected_parity       out   1     parity of the exchange being received
error_range           out   1     one-cycle pulse per dropped flit
error_duplicate       out   1     one-cycle pulse per dropped flit
error_parity          out   1     one-cycle pulse per dropped flit
===================== ===== ===== ==========================================

10.3 hxe_merge (u_merge)
------------------------

===================== ===== ===== ==========================================
port                  dir   width meaning
===================== ===== ===== ==========================================
hop_sum_valid/ready   in/out 1    hop_sum_valid, hop_sum_ready
hop_sum_data          in    128   hop_sum_data
boundary_sign         in    8     BOUNDARY_SIGN (core copy)
slot_full             in    160   from u_halo_rx
halo_ce               out   1     read of the halo bank
halo_addr             out   8     slot read
halo_gnt              in    1     low while u_halo_rx writes
halo_rdata            in    256   flit, the cycle after a granted read
consume_valid         out   1     granted read this cycle
consume_slot          out   8     its slot
exchange_done         out   1     one-cycle pulse: all 160 slots read
odd_we                out   1     write of a whole 512-bit site (wins the odd bank)
odd_addr              out   6     site
odd_wdata             out   512   spinor word
site_done             out   1     pulse in the cycle of each site's odd write
site_taken            in    1     from u_clover: a site was read from the odd bank
===================== ===== ===== ==========================================

The merge counts the sites it has started and the clover engine has not
yet taken, from 0 after core reset, and starts a site only while the count
is below 64. So it never writes site s of the next application before the
clover engine has read site s of the current one; ``hop_sum_ready`` is low
while it waits for this.

10.4 hxe_clover (u_clover), hxe_cmac (u_lane[k])
-----------------------------------------------

Parameter ``CLOVER_LANES`` (2, 3 or 4, set to 2 at the top). Lane k
computes rows k, k + CLOVER_LANES, ... of the twelve output rows, six
products per row, so a site takes 72 / CLOVER_LANES cycles: 36 at two
lanes. The lane count was chosen from the placed cell counts of the first
trial layouts, 52,868 cells at two lanes and 55,652 at three, against the
planned 50,000 (runs/2026-12-21-lanes.rst).

===================== ===== ===== ==========================================
port                  dir   width meaning
===================== ===== ===== ==========================================
site_done             in    1     from u_merge: one more site is in the odd bank
site_taken            out   1     odd-bank read of a site granted this cycle
odd_ce                out   1     read of the odd bank
odd_addr              out   6     site
odd_gnt               in    1     low while the merge writes
odd_rdata             in    512   spinor word, the cycle after a granted read
clover_ce             out   1     read of the three clover macros (highest)
clover_addr           out   8     row 4*site + q
clover_rdata          in    384   words 3q..3q+2, the cycle after clover_ce
out_valid/ready       out/in 1    hop_out_valid, hop_out_ready
out_data              out   128   hop_out_data
===================== ===== ===== ==========================================

10.5 hxe_dma (u_dma)
--------------------

===================== ===== ===== ==========================================
port                  dir   width meaning
===================== ===== ===== ==========================================
dma_valid/ready       in/out 1    dma_valid, dma_ready
dma_addr, dma_data    in    10,256
even_we               out   1     write one macro of the even bank
even_half             out   1     macro 0 or 1
even_addr, even_wdata out   6,256
even_gnt              in    1     low while the gather reads
odd_we, odd_half,     out         as for even
odd_addr, odd_wdata
odd_gnt               in    1     low while the merge or clover uses the bank
clover_we             out   3     write of clover macro m
clover_addr           out   24    row for macro m at bits 8m+7:8m
clover_wdata          out   384   word for macro m at bits 128m+127:128m
clover_gnt            in    1     low while the clover engine reads
error_unmapped        out   1     one-cycle pulse per unmapped write
===================== ===== ===== ==========================================

10.6 hxe_ahb (u_ahb), hxe_cdc (u_cdc)
-------------------------------------

``hxe_ahb`` holds the AHB-Lite slave and the hclk registers.
``hxe_cdc`` holds the snapshot transfers, the status counters of the core
domain (fed by the error pulses, ``exchange_done``, ``busy`` and the
parities) and the synchronisers. It gives the core ``run``,
``boundary_sign``.

10.7 Wrappers
-------------

============================ ==================================================
module                       content
============================ ==================================================
hxe_sram_64x256              fakeram7_64x256, ce gated by scan_en
hxe_sram_256x128             fakeram_256x128, ce gated by scan_en
hxe_sram_256x64              fakeram_256x64, ce gated by scan_en
hxe_clock_gate               ICG cell, enable, test enable on scan_en
hxe_clock_mux                clock select (clk0 when select low)
hxe_sync                     2-stage synchroniser
hxe_reset_sync               2-stage reset synchroniser, active-high output
============================ ==================================================

11 Top-level ports
==================

``orsay_hxe #(parameter int CLOVER_LANES = 2)``. Every port is registered
at the block edge; valid/ready pairs have a two-entry skid buffer.

================= ===== ===== ======= =========================================
port              dir   width clock   meaning
================= ===== ===== ======= =========================================
core_clk          in    1     -       core clock
core_rst_n        in    1     async   core reset, active low
hclk              in    1     -       AHB clock
scan_clk          in    1     -       scan shift clock
scan_mode         in    1     static  selects scan_clk at the clock muxes
scan_en           in    1     scan    shift enable
scan_in           in    19    scan    chain inputs (18 core_clk, 1 hclk)
scan_out          out   19    scan    chain outputs, tied low in RTL
hop_sum_valid     in    1     core    local hop sum beat valid
hop_sum_ready     out   1     core
hop_sum_data      in    128   core
hop_out_valid     out   1     core    clover result beat valid
hop_out_ready     in    1     core
hop_out_data      out   128   core
ni_tx_valid       out   1     core    egress flit valid
ni_tx_ready       in    1     core
ni_tx_data        out   256   core
ni_rx_valid       in    1     core    ingress flit valid
ni_rx_ready       out   1     core
ni_rx_data        in    256   core
ni_send_valid     in    1     core    send request
ni_send_ready     out   1     core
ni_halo_credit    out   1     core    one-cycle exchange credit
dma_valid         in    1     core    DMA write valid
dma_ready         out   1     core
dma_addr          in    10    core
dma_data          in    256   core
ahb_hresetn       in    1     hclk    AHB reset, active low, released on hclk
ahb_hsel          in    1     hclk
ahb_haddr         in    8     hclk
ahb_htrans        in    2     hclk
ahb_hwrite        in    1     hclk
ahb_hsize         in    3     hclk
ahb_hwdata        in    32    hclk
ahb_hready        in    1     hclk
ahb_hreadyout     out   1     hclk
ahb_hrdata        out   32    hclk
ahb_hresp         out   1     hclk
================= ===== ===== ======= =========================================
