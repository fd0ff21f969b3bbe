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
875 MHz (1142 ps), with eleven SRAM macros. The final layout holds 57,553
cells, with the clock trees and 2,816 hold cells (run 22), from 51,161
cells at synthesis. Release 1.2 adds 30 cells to it by ECO (section 16).

The block is hardened as one flat level. At this size a partition would add
abstracts, a budget split and a flat-timing step without shortening any
run, and the skew schedule of section 13 needs the SRAM clock pins and the
lane registers in one tree.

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

Each figure names the run that gave it (*Orsay-HXE runs*, section 1).
Run 22 is the final layout of release 1.1, which passes sign-off in both
modes at SS, TT and FF, and its figures are as built. Run 12 is the final
layout of release 1.0, from the same synthesized netlist and placement
with the clock plan of release 1.0. Run 4 is the trial placement at two
lanes (*Run 4: trial placement at two lanes*), and its figures are
estimates, because they rest on ideal clocks and a placement before the
outline was frozen. Run 4 figures that its record does not list were read
from its placed database by timing queries with ideal clocks. Every figure
that rests on the typical-only SRAM views is an estimate too.

1.1 Names
---------

The names below are fixed, because the sign-off limits use them. Any new
port takes the prefix of its interface.

================================ ===================================================
item                             name
================================ ===================================================
level and top module             ``orsay_hxe``
sign-off configuration           ``signoff/orsay_hxe.toml``, which includes
                                 ``signoff/orsay_hxe.limits.toml``
clocks (SDC names, source ports) ``core_clk``, ``hclk``, ``scan_clk``
modes                            ``func`` (functional), ``shift`` (scan shift)
port prefixes                    ``hop_`` west, ``ni_`` north, ``dma_`` south,
                                 ``ahb_`` east
resets                           ``core_rst_n`` (core_clk domain, asynchronous,
                                 synchronised inside), ``ahb_hresetn`` (hclk
                                 domain, released on hclk by the fabric), both
                                 active low
test ports                       ``scan_mode``, ``scan_en``, ``scan_in[18:0]``,
                                 ``scan_out[18:0]``
sizing parameter                 ``CLOVER_LANES`` (3 planned, 2 to 4 accepted,
                                 2 built)
bench figures                    ``FIGURE clover_site_cycles``,
                                 ``FIGURE clover_lanes``,
                                 ``FIGURE egress_latency_cycles``
================================ ===================================================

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
even. The network interface routes a flit by its slot range. Faces 0, 2, 4
and 6 go to the neighbour in the positive direction of mu, and faces 1, 3,
5 and 7 to the neighbour in the negative direction.

3 Data formats
==============

3.1 Numbers
-----------

A component is a 16-bit two's complement integer m. A spinor or half-spinor
has one shared 8-bit two's complement exponent e, and a component's value
is m * 2^e. The zero spinor has every component 0 and e = -128. Every
non-zero result has e in -127..127.

A spinor has 24 components. Component k = 6*s + 2*c + r holds spin s
(0..3), colour c (0..2) and r = 0 for the real part or 1 for the imaginary
part. A half-spinor has the 12 components of spins 0 and 1 in the same
order. The complex component 3*s + c is called psi[s][c] below.

3.2 Spinor word (spinor banks, 512 bits)
----------------------------------------

The spinor word is laid out as follows.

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

The halo flit is laid out as follows.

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
F[n] = word (n >> 3), bits 16*(n mod 8)+15 : 16*(n mod 8). The fields hold
the following.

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
- The exponent is E + s. Above 127 it is set to 127 and every rounded
  component m_i is saturated by its sign. A positive one becomes 32767, a
  negative one -32767, and a component that rounded to 0 stays 0. Below
  -127 the result is the zero spinor.

4.2 Spin projection (gather)
----------------------------

For face f with axis mu and sigma as in 2.1, the half-spinor is
h[0] = psi[0] + sigma*a0*psi[p0] and h[1] = psi[1] + sigma*a1*psi[p1]
(per colour), with the exact 17-bit sums renormalised at the spinor's
exponent, N = 12. The partners and factors are listed below.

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

A received half-spinor h of face f is expanded to four spins. Spins 0 and 1
are h[0] and h[1], and spins 2 and 3 follow the table below. The values are
exact 17-bit integers at the flit's exponent. When bit f of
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

The eleven macros are the kit's ASAP7 fake SRAMs, each behind a wrapper.
They cover 13,246.8 um2 and are organised in four banks as follows.

========= ==================== ============== ================ ======================== ============== ==============
bank      macros               size (um)      instances        organisation             writers        readers
========= ==================== ============== ================ ======================== ============== ==============
even      2 x fakeram7_64x256  33.25 x 46.8   u_even0, u_even1 64 sites x 512 bits,     DMA            gather
                                                               392 used
odd       2 x fakeram7_64x256  33.25 x 46.8   u_odd0, u_odd1   64 sites x 512 bits      merge, DMA     clover engine
clover    3 x fakeram_256x128  16.72 x 84     u_clover0..2     256 rows x 384 bits      DMA            clover engine
halo      4 x fakeram_256x64   16.72 x 42     u_halo0..3       256 slots x 256 bits,    halo receiver  merge
                                                               160 used per exchange
========= ==================== ============== ================ ======================== ============== ==============

Read data is valid in the cycle after a read (``ce`` high, ``we`` low) and
is captured in that cycle. A macro's read data is not defined in any other
cycle, and the kit's model drives X then. Macro word bits are the flit or
spinor bits in order (halo macro k holds flit bits 64k+63:64k). The
testbench uses the project's own behavioural model of each macro kind,
because the kit ships only a stub of the 64x256 and its other models OR
their writes.

Each macro has a typical Liberty view only (218 ps clock to output, 50 ps
setup and hold). The constraints derate its delays by 10% each way and grow
its setup and hold checks by 10%, so every timing figure that rests on
these views is an estimate.

Every macro is single-ported. In each cycle each bank has one owner, taken
by the fixed priority below. A loser keeps its request and is served in a
later cycle.

========= ======================================== =========================
bank      priority, highest first                   loser
========= ======================================== =========================
even      gather read, DMA write                    DMA write waits
odd       merge write, clover read, DMA write       clover read or DMA waits
clover    clover read, DMA write                    DMA write waits
halo      receiver write, merge read                merge read waits
========= ======================================== =========================

Accesses to one address take effect in cycle order, and a read returns
every write of earlier cycles. DMA writes wait in the DMA's stages for up
to three cycles, or longer while their bank is taken, so the block orders
them before the reads that begin after their acceptance. The DMA reports
an accepted write to the even bank that has not yet reached it
(``even_pending``), and one to the clover words of the site that the
clover engine reads next (``clover_pending``, against the engine's
``next_site``). While ``even_pending`` is high the top holds
``ni_send_ready`` low, so a send reads every even-bank word accepted
before it. While ``clover_pending`` is high the clover engine does not
start that site's reads, so they see every write to the site accepted
before them, and writes to other sites do not hold the engine. DMA writes
accepted during a send or during a site's reads have a free order against
them (*Orsay-HXE port and register interface*, section 8.6).

6 DMA address map
=================

``dma_addr`` is 10 bits wide and counts 256-bit words. The map is listed
below.

============= ============================================================
address       target
============= ============================================================
0x000-0x07F   even bank, site = addr[6:1], half = addr[0] (macro 0 or 1)
0x080-0x0FF   odd bank, site = addr[6:1], half = addr[0]
0x100-0x2FF   clover bank, site = (addr - 0x100) >> 3, pair j = addr[2:0].
              Pair j = 0..5 writes word 2j (data bits 127:0) and word
              2j+1 (bits 255:128), and j = 6 and 7 are unmapped.
0x300-0x3FF   unmapped
============= ============================================================

A write to an unmapped address is accepted, dropped and counted in
``ERR_DMA``.

7 Halo slot protocol
====================

Each slot is EMPTY, FULL or READ. The receiver and the merge keep the
states as follows.

- Receiver stage 1 checks a flit for a slot index below 160, a parity equal
  to the expected exchange parity, and an EMPTY slot that is not the slot
  being written by stage 2. A failing flit is dropped and counts in exactly
  one of ``ERR_RANGE``, ``ERR_PARITY`` or ``ERR_DUPLICATE``, checked in
  that order. A passing flit moves to stage 2.
- Receiver stage 2 writes the flit into the halo bank and sets the slot
  FULL at the end of that cycle.
- The merge reads a slot only while it is FULL, and sets it READ in the
  cycle of the read.
- ``slot_full`` shows FULL only, so a READ slot is never ready for the
  merge.
- ``exchange_done`` is a register, high in the cycle after the 160th
  granted read. At the end of that cycle every slot returns to EMPTY and
  the expected parity toggles. ``ni_halo_credit`` is high for one cycle, in
  the next cycle.
- Stage 1 checks against the registered slot states and parity, so a flit
  of the next exchange is dropped up to and including the
  ``exchange_done`` cycle and accepted from the credit cycle on.
- The receiver never stalls the ingress. ``ni_rx_ready`` is high from the
  first configuration snapshot after core reset, since each stage
  finishes in one cycle.

The expected parity is 0 after core reset. The network interface holds one
exchange credit after reset and delivers the flits of one exchange only
while it holds a credit. A flit of the next exchange that arrives before the
credit carries the wrong parity and is dropped and counted. The network
interface must not do this, since that flit is lost.

A dropped flit is not replaced. The merge then waits at the site that
needs the slot (``hop_sum_ready`` low once the two beats behind that site
are held, and no credit) until the slot arrives with the right parity, or
until a core reset. A flit repeated two
exchanges late carries a matching parity again and cannot be told apart
from a good one, so the network interface must deliver every flit of
exchange n, repeats included, before the credit that ends exchange n + 1.
A core reset of one block alone restarts its parities at 0 while its
neighbours keep counting, so the node resets the engines of a partition
together (*Orsay-HXE integration notes*, section 9.1).

The halo slot protocol is model-checked in Murphi (*Halo slot protocol
models*).

The gather's egress parity is 0 after core reset and toggles at the end of
each send.

8 Configuration and status registers
====================================

The AHB-Lite slave decodes ``ahb_haddr[7:0]`` and takes word accesses only.
The registers are listed below.

========= ================ ==== ===========================================
offset    name             type content
========= ================ ==== ===========================================
0x00      ID               RO   0x48584531
0x04      CAPABILITY       RO   [3:0] CLOVER_LANES, [15:8] 160 halo slots,
                                [23:16] 64 sites per parity
0x08      BOUNDARY_SIGN    RW   [7:0] negate the remote term of face f
0x0C      COMMAND          WO   [0] write 1 to clear the error counters,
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

9.1 Clocks and clock muxes
--------------------------

The block has three clocks, listed below.

========== ============== ======================================= ================
clock      period         domain                                  tree root
========== ============== ======================================= ================
core_clk   1142 ps        all datapath logic and every SRAM       u_core_clock_mux
hclk       5.0 ns         AHB-Lite slave and its registers,       u_hclk_mux
                          asynchronous to core_clk
scan_clk   10 ns          scan shift only                         both muxes
========== ============== ======================================= ================

The core_clk period is that of 875 MHz (1142.9 ps) rounded down. A clock
mux wrapper (``hxe_clock_mux``) stands at the root of each tree and passes
``scan_clk`` while ``scan_mode`` is high. The select is static in each
mode, so the mux needs no glitch guard. In ``func`` the constraints hold
``scan_mode``, ``scan_en`` and ``scan_clk`` at 0 by case analysis. In
``shift`` they hold ``scan_mode`` and ``scan_en`` at 1, hold ``core_clk``
and ``hclk`` at 0 and define ``scan_clk`` alone. The block has no divided
or generated clock.

9.2 Clock gates
---------------

Clock gates are the kit's ICG cell (``ICGx1_ASAP7_75t_L``) behind
``hxe_clock_gate``, with the test enable on ``scan_en``, so every gated
register is clocked while the chains shift. The RTL has 45 gates, all on
core_clk. Each gates registers that load only on an event, namely the
capture registers of the SRAM reads, the skid and buffer entries, the
merge's term records and its hold, shift, chain and held registers, the
clover engine's row bank and active operands, and the DMA stages. The hclk
domain has none. A gate is not a sink of the tree. The registers behind it
are, and the tree is balanced through the gate.

9.3 Resets
----------

Resets are synchronous inside the block, because no ASAP7 scan flop has an
asynchronous reset. Inside the core domain the reset is named ``reset`` and
is active high.

``core_rst_n`` is sampled by a 2-stage synchroniser (``u_core_reset_sync``)
followed by a register, whose output is the synchronous reset of the core
domain. Assertion and release both take three core_clk edges, so core_clk
must run during reset. The second stage's output is also used as an early
copy (``reset_early``), which closes the port handshakes one edge earlier,
so no core port takes a transfer once the reset has been seen. The path
from the pin to the first stage is timed with a maximum delay of one
core_clk period.

``ahb_hresetn`` is deasserted synchronously by the fabric and is the
synchronous reset of the hclk domain directly, so the slave samples a
transfer in the first cycle after it ends. It is timed with the AHB-Lite
budget. Only its copy for the core domain passes a synchroniser.

9.4 Configuration and status crossing
-------------------------------------

Configuration moves from hclk to core_clk as a snapshot (section 8
fields), and status moves back the same way, by a level request and
acknowledge through 2-stage synchronisers. The receiving side asks. The
answering side loads its snapshot register and holds it until the request
falls. After its own reset the answering side is not armed until it has
seen the request low, and the asking side withdraws a request while it
sees the other side not armed. It then waits a settling time (31 core_clk
or 15 hclk cycles) before it asks again. A reset of either domain alone,
at any point of a transfer, therefore never leaves the handshake hung or
delivers a snapshot that changes under its capture. A write never waits
for the core, and a write during a transfer marks the snapshot for another
transfer. After a core reset, ``run`` rises only on a snapshot whose
transfer began after the core left reset, and every core port keeps its
ready and valid outputs low until then.

The crossing paths have no hold check, since the two clocks are
asynchronous. They are timed with a maximum delay of one core_clk period,
which is enough because a snapshot is held for at least two cycles of the
receiving clock before the synchronised request or acknowledge captures
it.

9.5 Scan
--------

Every flop is scanned, in 18 core_clk chains and one hclk chain
(``scan_in[17:0]`` and ``scan_out[17:0]`` for core_clk, bit 18 for hclk),
each at most 1,000 flops long (section 14.5). The chains are stitched by
placement after the first global placement. Once the clock tree stands,
each chain keeps its flops, its first flop and its last flop, and the
flops between are reordered so that flops on one leaf clock net follow
each other, with the leaf groups ordered along the chain. A link between
two leaf nets, often behind two different clock gates, tends to need hold
cells at FF (section 14.4). The walker's 18 flops hang on one driver of
their own, so they form one contiguous segment of their chain and the
walker's offset crosses a chain once. No chain ends on a synchroniser's
first stage. Every SRAM's ``ce`` is held low while ``scan_en`` is high,
so shifting writes no macro. After scan mode both resets are applied
and the even and clover banks are written again by DMA, because the
core_clk edges before the core reset acts run from the shifted state
(*Orsay-HXE port and register interface*, section 9.3). The RTL ties
``scan_out`` low, and the scan ports are listed as inserted in the sign-off
configuration.

10 Units
========

The units and their depths are listed below. Each is a module of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 22 38 26

   * - Unit
     - Module (instance)
     - Function
     - Depth
   * - face gather
     - ``hxe_gather`` (``u_gather``)
     - face-site walker with parity-dependent strides, even spinor read,
       spin projection, renormalisation, three-entry egress buffer
     - walker loop of one cycle, first flit 6 cycles after the request is
       accepted
   * - halo receiver
     - ``hxe_halo_rx`` (``u_halo_rx``)
     - ingress register, flit checks, halo write, slot states
     - 2 stages to the SRAM write
   * - merge
     - ``hxe_merge`` (``u_merge``)
     - hop-sum skid buffer and assembly, halo reads (1 to 4 per site),
       reconstruction, exponent alignment, addition, renormalisation, odd
       spinor write
     - 13 cycles from a site's last beat to its odd write, one site per
       4 cycles
   * - clover engine
     - ``hxe_clover`` (``u_clover``), ``hxe_cmac``
       (``u_clover.g_lane[k].u_lane``)
     - odd spinor and clover reads, entry selection, ``CLOVER_LANES``
       complex multiply-accumulate lanes, row bank, site renormalisation,
       output skid buffer
     - operand, 2 multiply stages, 40-bit accumulate loop of one cycle,
       width and shift stages, one site per 72 / ``CLOVER_LANES`` cycles
   * - DMA fill
     - ``hxe_dma`` (``u_dma``)
     - port skid buffer, address decode, write staging to every bank
     - 3 register stages, write at the third edge after acceptance
   * - configuration
     - ``hxe_ahb`` (``u_ahb``), ``hxe_cdc`` (``u_cdc``)
     - AHB-Lite slave and registers on hclk, snapshot transfers of
       configuration and status, status counters
     - zero wait states, 2-stage synchronisers
   * - renormaliser
     - ``hxe_renorm``, ``hxe_renorm_width``, ``hxe_renorm_shift``
     - section 4.1 as a width stage and a shift stage, with one copy of
       the shift for each group of values
     - 2 stages
   * - wrappers
     - ``hxe_sram_*``, ``hxe_clock_gate``, ``hxe_clock_mux``,
       ``hxe_sync``, ``hxe_reset_sync``
     - one per macro kind and per special cell
     -

The clover engine is the largest unit and sets the size. Each lane performs
one complex 16x16 multiply-accumulate per cycle, so one odd site
(72 complex products) takes 72 / ``CLOVER_LANES`` cycles. The lane's
accumulate loop is one cycle, the 40-bit add and its clear mux only, and
everything else in the lane is pipelined around it.

Inside the core domain every unit has ``clk``, ``reset`` (synchronous,
active high), ``run`` (configuration has arrived since the last reset) and
``scan_en`` (clock gate test enable). A bank request (``*_ce``, ``*_we``,
``*_addr``, ``*_wdata``) is driven from registers, the DMA's clover write
enables through one AND gate. ``*_gnt`` inputs come from the bank muxes in
``orsay_hxe`` and are combinational from the winners' requests
(section 10.8).

In the pipeline tables below, edge 0 is the rising edge named above each
table, and the registers of a row take their values at the edge in its
first column. Cycle k is the cycle that ends at edge k.

10.1 hxe_gather (u_gather)
--------------------------

The gather's ports are listed below.

===================== ====== ===== ==========================================
port                  dir    width meaning
===================== ====== ===== ==========================================
send_valid            in     1     ni_send_valid
send_ready            out    1     ni_send_ready: run, idle, not in reset
tx_valid              out    1     ni_tx_valid
tx_ready              in     1     ni_tx_ready
tx_data               out    256   ni_tx_data
even_ce               out    1     read of the even bank (highest priority)
even_addr             out    6     site
even_rdata            in     512   read data, the cycle after even_ce
busy                  out    1     a send is in progress
tx_parity             out    1     parity of the next or current send
===================== ====== ===== ==========================================

The walker's address, parity, face and count registers (6, 1, 3 and
8 bits) form a loop of one cycle. They step at every read, and only
``even_ce`` and ``reset`` enter the loop from outside, each straight from
its flop. The stride depends on the face, the slot and the parity, and the
first site of each face comes from a table. The walker rests at slot 0
(address 3, parity 1) after reset and after each send. The first flit is
valid at most 7 cycles after the request is accepted, with ``tx_ready``
high.

The pipeline of one send is listed below, with edge 0 at the acceptance of
the request and an empty egress buffer.

====== ==================== =================================================
edge   stage                registers loaded
====== ==================== =================================================
0      accept               ``busy``, ``walking`` and ``even_ce`` (the read
                            of slot 0)
1      read                 both even macros read the walker's address, the
                            walker steps, the read tags (slot, projection
                            controls) are loaded
2      capture              392 bits of read data, straight from the macros
                            into a clock-gated register
3      projection, width    the 17-bit projected sums pass the
                            renormaliser's width stage (shift, clear and
                            saturate flags, exponent)
4      shift                mantissas of the half-spinor
5      push                 the flit enters the egress buffer, so
                            ``ni_tx_valid`` is high in cycle 6
6      first transfer       earliest transfer of flit 0 on the egress
====== ==================== =================================================

The read, projection and shift stages advance together whenever the third
entry of the egress buffer is empty. A read is issued only if the buffer
will be empty after the pop of that cycle, because a read is committed two
cycles before its data reaches the stages. With ``tx_ready`` high the gather
sends one flit per cycle, and the 160th flit transfers at edge 165. ``busy``
is high from the cycle after the acceptance through the cycle in which the
160th flit is transferred. ``send_ready`` is high again in the next cycle,
and the egress parity toggles at the same edge as the last transfer.

10.2 hxe_halo_rx (u_halo_rx)
----------------------------

The receiver's ports are listed below.

===================== ====== ===== ==========================================
port                  dir    width meaning
===================== ====== ===== ==========================================
rx_valid, rx_ready    in/out 1     ni_rx_valid, ni_rx_ready
rx_data               in     256   ni_rx_data
halo_we               out    1     stage 2 write (wins the halo bank)
halo_addr             out    8     slot
halo_wdata            out    256   flit, bits 255:209 zero
slot_full             out    160   slot is FULL (register)
consume_valid         in     1     merge reads consume_slot this cycle
consume_slot          in     8     slot read by the merge
exchange_done         in     1     all 160 slots READ
expected_parity       out    1     parity of the exchange being received
error_range           out    1     one-cycle pulse per dropped flit
error_duplicate       out    1     one-cycle pulse per dropped flit
error_parity          out    1     one-cycle pulse per dropped flit
===================== ====== ===== ==========================================

The pipeline of one flit is listed below, with edge 0 at its transfer on
the ingress.

====== ==================== =================================================
edge   stage                registers loaded
====== ==================== =================================================
0      ingress register     flit bits 208:0, clock-gated by ``rx_valid``
1      stage 1              range, parity and duplicate checks, giving the
                            stage 2 write registers or one error pulse
2      stage 2              the halo bank write and the slot's FULL flag,
                            the error counter in ``u_cdc``
====== ==================== =================================================

The slot states are 160 FULL flags (``slot_full``) and 160 READ flags. A
consume moves a FULL slot to READ. ``exchange_done`` clears every flag and
toggles the expected parity, and it wins over a write or a consume in the
same cycle. Stage 1 takes the ingress register in every cycle and stage 2
always wins the bank, so the receiver has no stall and needs no second skid
entry. ``rx_ready`` is ``run``, registered.

10.3 hxe_merge (u_merge)
------------------------

The merge's ports are listed below.

===================== ====== ===== ==========================================
port                  dir    width meaning
===================== ====== ===== ==========================================
hop_sum_valid/ready   in/out 1     hop_sum_valid, hop_sum_ready
hop_sum_data          in     128   hop_sum_data
boundary_sign         in     8     BOUNDARY_SIGN (core copy)
slot_full             in     160   from u_halo_rx
halo_ce               out    1     read of the halo bank
halo_addr             out    8     slot read
halo_gnt              in     1     low while u_halo_rx writes
halo_rdata            in     256   flit, the cycle after a granted read
consume_valid         out    1     granted read this cycle
consume_slot          out    8     its slot
exchange_done         out    1     one-cycle pulse: all 160 slots read
odd_we                out    1     write of a whole 512-bit site (wins the odd bank)
odd_addr              out    6     site
odd_wdata             out    512   spinor word
site_done             out    1     pulse in the cycle of each site's odd write
site_taken            in     1     from u_clover: a site was read from the odd bank
===================== ====== ===== ==========================================

Hop-sum beats enter a two-entry skid buffer. An 8-bit beat count from core
reset marks beat 0 of each application, which takes ``BOUNDARY_SIGN``.
Beats 0 to 2 of a site are assembled into three 128-bit registers and
beat 3 gives the local exponent. Beat 0 of the next site may enter as the
held site starts.

The halo reads follow the sites in order and, within a site, the faces in
axis order x, y, z, t. The t term exists for every site and is always read
last, so the read of slot 159 is the 160th. A candidate slot register walks
this sequence. A read is issued when the candidate slot is FULL, the read
request register is free or granted, and, for a site's first read, the next
of the two term records is free. The read is listed below with edge 0 at its
issue.

====== ==================== =================================================
edge   stage                registers loaded
====== ==================== =================================================
0      request              ``halo_ce`` and ``halo_addr``, held while
                            ``halo_gnt`` is low
1      read                 the halo bank reads if granted (``consume_valid``
                            high in cycle 1), the slot becomes READ
2      capture              200 bits of the flit, clock-gated
3      record               the term, its presence, its face side and the
                            site's largest halo exponent
====== ==================== =================================================

A site starts (cycle S) when its local sum is assembled, its term record
is full (the t term has landed) and fewer than 64 sites are outstanding.
The site's pipeline is listed below, with edge 0 at the transfer of its
last hop-sum beat and its slots already FULL, so that S is cycle 2.

====== ==================== =================================================
edge   stage                registers loaded
====== ==================== =================================================
0      skid buffer          beat 3
1      assembly             beats 0 to 2 and the local exponent
2      site start           hold registers: local sum, four terms, drops
                            E - e saturated at 31, negate flags, presence,
                            E - 3
3-6    spin alignment       one spin per cycle, six components of the local
                            sum and of every term, reconstructed by
                            section 4.3, negated and shifted to E with three
                            guard bits, absent terms zero
4-7    spin sums            six five-term sums (22 bits) enter a chain of
                            five spin registers
8      width stage          ``hxe_renorm_width`` over the 24 sums, six
                            copies of the shift
9-12   shift stage          ``hxe_renorm_shift`` of six values, one spin per
                            cycle, spins 0 to 2 held
13     odd write            the 512-bit word (spin 3 straight from the shift
                            stage), ``site_done`` high in cycle 13
====== ==================== =================================================

Nothing after the site start stalls, and the spin stage takes one site per
four cycles. The merge counts the sites it has started and the clover
engine has not yet taken, from 0 after core reset, and starts a site only
while the count is below 64. So it never writes site s of the next
application before the clover engine has read site s of the current one,
and ``hop_sum_ready`` is low while it waits for this. ``hop_sum_ready``
also falls when the skid buffer holds two beats, which happens while the
assembly holds a site that waits for its halo terms. ``exchange_done`` is
registered at the granted read of slot 159 and is high in the next cycle.

10.4 hxe_clover (u_clover), hxe_cmac (u_clover.g_lane[k].u_lane)
----------------------------------------------------------------

Parameter ``CLOVER_LANES`` (2, 3 or 4, set to 2 at the top). Lane k
computes rows k, k + CLOVER_LANES, ... of the twelve output rows, six
products per row, so a site takes 72 / CLOVER_LANES cycles, 36 at two
lanes. The lane count was chosen from the placed cell counts of the first
trial layouts, 52,868 cells at two lanes and 55,652 at three, against the
planned 50,000 (run 2, *Run 2: cell counts by lane count*). The engine's
ports are listed below.

===================== ====== ===== ==========================================
port                  dir    width meaning
===================== ====== ===== ==========================================
site_done             in     1     from u_merge: one more site is in the odd bank
next_site             out    6     the site whose reads start next
dma_pending           in     1     from u_dma: a write to next_site's clover words
                                   is on its way
site_taken            out    1     odd-bank read of a site granted this cycle
odd_ce                out    1     read of the odd bank
odd_addr              out    6     site
odd_gnt               in     1     low while the merge writes
odd_rdata             in     512   spinor word, the cycle after a granted read
clover_ce             out    1     read of the three clover macros (highest)
clover_addr           out    8     row 4*site + q
clover_rdata          in     384   words 3q..3q+2, the cycle after clover_ce
out_valid/ready       out/in 1     hop_out_valid, hop_out_ready
out_data              out    128   hop_out_data
===================== ====== ===== ==========================================

A 7-bit count of ``site_done`` pulses less the sites fetched lets site s be
fetched after s + 1 pulses. The four clover rows of a site are read on
consecutive cycles, and the odd word is requested with the first row and
held until granted. Each read lands in clock-gated capture registers with
nothing in front of them (1,552 bits, since words 5 and 11, the other zero
fields and bits 511:392 of the spinor word are not kept). The captured site
then moves into the active operand registers in one cycle, with e_psi + e_C,
which frees the capture registers for the next site.

Each lane selects its matrix entry, conjugate flag and spinor component
through a 36-, 24- or 18-way mux on (group, column) at 2, 3 or 4 lanes. A
lane (``hxe_cmac``) has the four stages below. The product
(a + ib)(c + id) takes three multiplications, k1 = c(a + b), k2 = a(d - c)
and k3 = b(c + d), with real part k1 - k3 and imaginary part k1 + k2. A
conjugated entry uses k1 = c(a - b) and a real part k1 + k3, so b is never
negated and the product is exact for b = -32768.

====== ==================== =================================================
stage  name                 registers loaded
====== ==================== =================================================
1      operands             a, b, c and the 17-bit pre-sums a +- b, d - c,
                            c + d
2      partial products     six 17x9 products on the byte halves of c, a, b
3      complex product      real and imaginary parts (33 bits), zero while
                            the lane is idle
4      accumulate           sum <= clear ? product : sum + product, 40 bits
                            each, clear at column 0 of each row
====== ==================== =================================================

The site's pipeline is listed below, with edge 0 at the merge's odd write
of the site (``site_done`` high in cycle 0) and an idle engine. T stands
for 72 / CLOVER_LANES.

=========== ==================== ============================================
edge        stage                registers loaded
=========== ==================== ============================================
0           site credit          the count of sites written
1           fetch                clover row 4s and the odd word requested
2-5         read                 rows 4s..4s+3, one per cycle, and the odd
                                 word at edge 2 unless the merge writes
3-6         capture              rows and spinor, straight from the macros
7           switch               active operands, e_psi + e_C
8..7+T      issue                lane operands, one column per cycle
11..10+T    lanes                accumulators, each row group's sums enter
                                 the row bank four cycles after its last
                                 issue
12+T        width stage          ``hxe_renorm_width`` over the 24 sums,
                                 eight copies of the shift
13+T..15+T  shift stage          beats 0 to 2, one per cycle (beat 3 is the
                                 exponent from the width stage)
14+T        output               beat 0 in the head of the two-entry skid
                                 buffer, ``hop_out_valid`` high in the next
                                 cycle
15+T        first transfer       earliest transfer of beat 0, edge 51 at two
                                 lanes, 39 at three, 33 at four
=========== ==================== ============================================

A site starts (switches in) only when its reads are captured, the lanes
are idle or on their last step, no earlier site waits in the row bank or
the output stages, and the output skid buffer is empty. Once started a site
never stalls, because the lanes and the accumulate loop have no enable. A
site that the lanes finish then finds room for its three shifted beats
(the beat register and both skid entries), so it leaves the row bank
before the next site writes its first rows there, whatever ``out_ready``
does. A beat is pushed only while the second skid entry is free, so
``out_ready`` reaches flops and one clock-gate enable only. The next site
switches in at the last issue step of the one before, which gives one site
per T cycles with ``hop_out_ready`` high.

10.5 hxe_dma (u_dma)
--------------------

The DMA unit's ports are listed below.

===================== ====== ===== ==========================================
port                  dir    width meaning
===================== ====== ===== ==========================================
dma_valid/ready       in/out 1     dma_valid, dma_ready
dma_addr              in     10    dma_addr
dma_data              in     256   dma_data
even_we               out    1     write one macro of the even bank
even_half             out    1     macro 0 or 1
even_addr             out    6     site
even_wdata            out    256   half word
even_gnt              in     1     low while the gather reads
odd_we, odd_half      out    1     as for even
odd_addr              out    6     as for even
odd_wdata             out    256   as for even
odd_gnt               in     1     low while the merge or clover uses the bank
clover_we             out    3     write of clover macro m
clover_addr           out    24    row for macro m at bits 8m+7:8m
clover_wdata          out    384   word for macro m at bits 128m+127:128m
clover_gnt            in     1     low while the clover engine reads
error_unmapped        out    1     one-cycle pulse per unmapped write
even_pending          out    1     an accepted even-bank write is on its way
clover_site           in     6     the clover engine's next_site
clover_pending        out    1     an accepted write to clover_site's words is
                                   on its way
===================== ====== ===== ==========================================

The pipeline of one write is listed below, with edge 0 at its acceptance.

====== ==================== =================================================
edge   stage                registers loaded
====== ==================== =================================================
0      head                 address and data in the head register, or in
                            the skid register while the head is held
1      stage 1              decoded target, site, half, clover write
                            enables, rows and halves, and the data
2      stage 2              the target bank's request register
3      write                the macro write, if the bank grants it
====== ==================== =================================================

A bank's stage 2 holds while its grant is low, stage 1 holds while its
target's stage 2 is held, and the head holds while stage 1 holds. A write
that arrives while the head is held waits in the skid register, and
``dma_ready`` falls from the next cycle once the skid register is full.
``dma_ready`` comes from a flop. An unmapped write leaves the head at once,
never stalls and pulses ``error_unmapped`` in cycle 2. Order is kept within
a bank and not across banks, since each bank has its own stage 2.

10.6 hxe_ahb (u_ahb), hxe_cdc (u_cdc)
-------------------------------------

``hxe_ahb`` holds the AHB-Lite slave and the hclk registers. It samples an
address phase at an hclk edge with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high, decodes it in that cycle and registers the outcome.
A read loads ``ahb_hrdata`` at the address-phase edge and drives it in the
data phase. A write raises a flag at that edge and takes ``ahb_hwdata`` at
the end of the data phase, and a read right behind a write to
``BOUNDARY_SIGN`` sees the new value through a bypass. A refused access
gives the two-cycle ERROR response of section 8. Every good access has zero
wait states. ``STATUS[1]`` reads 1 from the data phase of a write on,
before the snapshot is marked.

``hxe_cdc`` holds the snapshot transfers, the status counters of the core
domain (fed by the error pulses, ``exchange_done``, ``busy`` and the
parities) and six 2-stage synchronisers (``hxe_sync``). It gives the core
``run`` and ``boundary_sign``. The configuration snapshot is 9 bits (the
clear flag and ``BOUNDARY_SIGN``), answered on hclk and asked for by the
core, and 10 bits from release 1.2, with the ``EXCHANGES`` clear flag
(section 16). The status snapshot is 84 bits (the core's run state, the five
counters and status bits 2 to 4), answered on core_clk and asked for by
hclk. Snapshot registers have no reset. One transfer takes an hclk cycle to
capture, up to three core_clk edges through the synchroniser and one to
take in, and its acknowledge returns in up to three hclk edges. That is
about 25 ns for a round trip, within the crossing time of 16 hclk cycles
(*Orsay-HXE port and register interface*, section 6.4). ``run`` is the
registered run state ANDed with the inverse of ``reset_early``, so it falls
one edge before the synchronised reset rises.

10.7 Wrappers
-------------

The wrappers are listed below.

============================ ==================================================
module                       content
============================ ==================================================
hxe_sram_64x256              fakeram7_64x256, ce gated by scan_en
hxe_sram_256x128             fakeram_256x128, ce gated by scan_en
hxe_sram_256x64              fakeram_256x64, ce gated by scan_en
hxe_clock_gate               ICG cell, enable, test enable on scan_en
hxe_clock_mux                clock select (clk0 when select low)
hxe_sync                     2-stage synchroniser, no reset
hxe_reset_sync               2-stage reset synchroniser and a register,
                             active-high output and early copy
============================ ==================================================

10.8 Bank muxes and port handshakes (orsay_hxe)
-----------------------------------------------

The top holds the bank muxes. Each is combinational from the request
registers of the units, and each grant is the inverse of the requests of
the higher-priority users, so a grant settles in the cycle of the request
and a loser's request register holds. The muxes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Bank
     - Chip enable of macro m
     - Write enable of macro m
     - Address and write data
   * - even
     - gather read, or DMA write of half m
     - DMA write of half m while the gather does not read
     - gather address while it reads, else DMA, DMA data
   * - odd
     - merge write, clover read, or DMA write of half m
     - merge write, or granted DMA write of half m
     - merge, else clover engine, else DMA, merge word half m or DMA data
   * - clover
     - clover read, or DMA write of macro m
     - DMA write of macro m while the engine does not read
     - engine row while it reads, else DMA row m, DMA word m
   * - halo
     - receiver write or merge read (all four macros)
     - receiver write
     - receiver slot while it writes, else merge slot, flit bits
       64m+63:64m

Every core valid/ready port is closed by ``run`` at the top. Each valid or
ready output is the unit's register ANDed with ``run``, and each valid or
ready input reaches the unit ANDed with ``run``, so both sides of a port see
the same transfers and none takes place before the configuration has arrived
or after ``run`` falls, one edge before the synchronised reset rises.
``ni_halo_credit`` is a register of ``run`` AND ``exchange_done``, ANDed
with ``run`` like the valid and ready outputs, so it is low from just after
edge 2 of a core reset. The data
outputs (``hop_out_data``, ``ni_tx_data``) come straight from unit
registers. ``run`` is itself decided by registers, so no input reaches an
output within a cycle.

11 Top-level ports
==================

``orsay_hxe #(parameter int CLOVER_LANES = 2)``. Every port is registered
at the block edge. The hop-sum and DMA inputs have a two-entry skid buffer.
``ni_rx`` has one register, because its receiver takes a flit in every
cycle. The egress has a three-entry buffer, because the gather commits an
even bank read two cycles before its data reaches the pipeline and full
rate needs the third entry. The clover output has a two-entry skid buffer.
The ports are listed below.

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
hop_core_reset    out   1     core    core in reset or not configured
ni_tx_valid       out   1     core    egress flit valid
ni_tx_ready       in    1     core
ni_tx_data        out   256   core
ni_rx_valid       in    1     core    ingress flit valid
ni_rx_ready       out   1     core
ni_rx_data        in    256   core
ni_send_valid     in    1     core    send request
ni_send_ready     out   1     core
ni_halo_credit    out   1     core    one-cycle exchange credit
ni_core_reset     out   1     core    core in reset or not configured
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

The budgets of these ports are given in section 14.3 and their edges in
section 12.6.

12 Floorplan
============

12.1 Outline
------------

The core is 1.2 times as wide as it is tall and sized for 53% utilisation,
counting standard cells, well taps and macros over the core area. Its area
is the synthesized cell area, with each flop counted at the size of its
scan twin, plus the macro area, divided by 0.53. Height and width follow
from the aspect ratio and are rounded to the 0.27 um rows and the 0.054 um
sites. The core stands 2.16 um inside the die, a multiple of the row height
and of the M4 pitch. At RTL freeze (RTL of commit ``9671300``) the outline
was fixed from the cell area that synthesis then gave, 9,209.1 um2 with
the scan twins: core 225.504 x 187.920 um (4,176 sites, 696 rows), die
229.824 x 192.240 um. The floorplan now sizes the core from that frozen
figure (``CORE_FROZEN_CELL_AREA``), whatever the netlist at hand. The
table below gives the plan's estimate, the outline of run 4 before the
freeze and the final layout.

=========================== ================== ====================== ======================
item                        plan               run 4 (estimate)       final (run 22)
=========================== ================== ====================== ======================
cell area                   about 7,400 um2    9,168.3 um2 at         9,859.9 um2 with the
                                               synthesis              trees and hold cells
macro area                  13,246.8 um2       13,246.8 um2           13,246.8 um2
core area                   about 38,960 um2   42,275.3 um2           42,376.7 um2
core                        about 216 x 180 um 225.288 x 187.650 um   225.504 x 187.920 um
                                               (4,172 sites, 695      (4,176 sites, 696
                                               rows), 1.201:1         rows), 1.200:1
die                         about 220 x 184 um 229.608 x 191.970 um   229.824 x 192.240 um
utilisation after placement 53%                53.9% (9,421.9 um2 of  54.0% (runs 11 to 22,
                                               cells, 125.7 um2 of    the same placement)
                                               taps)
=========================== ================== ====================== ======================

12.2 Macros
-----------

Every signal pin of a macro lies on M4 along its long west edge (in R0),
so macros are placed R0 (pins west) or MY (pins east), never turned by
90 degrees. The macros stand in the west and east thirds of the core and
the logic in the middle third, under the M7 band, as sketched below (north
at the top).

::

 +--------------------------------------------------------------------+
 | ni_rx_*, ni_halo_credit      ni_send_*, ni_tx_*                    |
 | [H0>  <H1]        |                  |                 <E0]        |
 | [H2>  <H3] halo   |   gather         |   walker        <E1] even   |
 | receiver          |                  |                      ahb_*  |
 hop_sum_* -> merge  |   clover lanes   |              registers, CDC |
 | [O0>              |                  |                             |
 | [O1> odd          |                  |  <C0]  [C1>  <C2]  clover   |
 hop_out_* <- output |   DMA staging    |                             |
 |                   dma_*, core_clk, core_rst_n, scan                |
 +--------------------------------------------------------------------+
   west third          middle third: M7 band           east third

Each bank sits where its data enters or leaves. The halo bank stands in
two mirrored pairs by the ingress pins, where the receiver writes it, with
the merge beside it. The odd spinor pair faces east toward the merge,
which writes it, and the lanes, which read it. The even spinor pair faces
west toward the gather by the egress pins. The clover bank stands 84 um
tall against the south edge, with u_clover0 facing the lanes and u_clover1
and u_clover2 as a mirrored pair around a channel, since three macros
cannot all face the logic. The DMA and clock pins in the middle of the
south edge reach every bank. Macros stand flush with the core edge where
they have no pins in front of them. Run 4 placed the macros as follows,
on its outline before the freeze (lower-left corner in die coordinates,
estimate). The final layout places them by the same rules on the frozen
outline.

============ ======== =================== ============ ==============================
instance     orient   lower left (um)     pins face    neighbour across the pins
============ ======== =================== ============ ==============================
u_odd1       MY       2.160, 2.160        east         logic (merge, lanes)
u_odd0       MY       2.160, 48.960       east         logic
u_halo2      MY       2.160, 105.792      east         u_halo3 across the channel
u_halo3      R0       27.000, 105.792     west         u_halo2 across the channel
u_halo0      MY       2.160, 147.792      east         u_halo1 across the channel
u_halo1      R0       27.000, 147.792     west         u_halo0 across the channel
u_even1      R0       194.184, 96.192     west         logic (gather)
u_even0      R0       194.184, 142.992    west         logic (gather)
u_clover0    R0       161.568, 2.160      west         logic (lanes)
u_clover1    MY       178.308, 2.160      east         u_clover2 across the channel
u_clover2    R0       210.708, 2.160      west         u_clover1 across the channel
============ ======== =================== ============ ==============================

12.3 Channels and blockages
---------------------------

The pin counts set the channels. A 64x256 has 521 signal pins along
46.8 um, a 256x128 has 267 along 84 um and a 256x64 has 139 along 42 um.
A channel between two facing pin edges must take every pin net of both out
vertically on M3 and M5 (27.8 and 20.8 tracks per um). The flow gives those
nets 70% of the tracks, about 34 nets per um, and leaves the rest to the
logic placed there. The table below gives each pair.

=============================== ============ ===================== ===================
pair                            pin nets     channel needed        run 4 (estimate)
=============================== ============ ===================== ===================
two 256x64 (each halo pair)     278          8.2 um                8.12 um
u_clover1 and u_clover2         534          15.7 um               15.68 um
two 64x256 (not used)           1,042        21.4 um at every      not paired
                                             track, 30.6 um at 70%
=============================== ============ ===================== ===================

A mirrored 64x256 pair would need at least 21 um before any logic, so the
spinor pairs are stacked with their pins toward the logic. The halo channel
of run 4 is 0.05 um under the share, because the flow rounds macro
positions to the site grid, and holds its 278 nets at 70.4% of the tracks.

Each macro column is 177.6 um tall (two 64x256 and two 256x64 in the west,
two 64x256 and one 256x128 in the east) against the core height of 187.65
um. The 10 um left over stands as one open corridor in each column, between
u_odd0 and u_halo2 and between the clover bank and u_even1 (10.03 um once
the macros are snapped to the M4 pitch). It opens the south end of the halo
channels and the north end of the clover channel to the logic. Gaps under 10
um between macro backs, or between a macro back and the core edge, are
closed to placement by blockages (7 in run 4). The rows are cut under the
blockages, rows stay 2.16 um (x) and 1.08 um (y) from every macro, and a row
piece without a well tap is removed, because a cell there would be out of
reach of every tap (taps every 25 um).

12.4 Logic placement
--------------------

The placer puts each unit's registers as listed below (10th to 90th
percentile of the register positions in run 4, estimate). The lanes stand
under the band, west of u_clover0, the gather between the even bank and the
band, the receiver by the halo bank and the ingress pins, and the merge
between the halo and odd banks by the hop-sum pins.

============================== ================= =================
unit                           x (um)            y (um)
============================== ================= =================
gather                         154 to 188        139 to 186
halo receiver                  21 to 115         135 to 184
merge                          48 to 93          87 to 179
clover lanes                   85 to 124         13 to 58
clover capture and operands    43 to 199         7 to 63
DMA                            63 to 199         39 to 101
AHB slave and crossings        168 to 207        22 to 103
============================== ================= =================

The placement density is 0.60 in the densest bins. The logic fills about a
third of the area between the macros, so this keeps the data paths compact
without crowding the channels.

12.5 M7 band and routing layers
-------------------------------

The node's torus bus passes over the block on M7. A third of the M7 tracks
is reserved for it as one vertical band in the middle of the core, where
no macro stands. M7 is vertical at a 64 nm pitch, so the die of 229.824 um
holds 3,591 M7 tracks, and a third is 1,197 tracks (76.608 um). The band
is 1,200 M7 pitches wide (76.8 um) and centred on the core, from x =
76.512 um to 153.312 um in die coordinates, over the full height of the
die, and holds 1,200 whole tracks. The floorplan check counts them
(``band_tracks``) against a third of the die's tracks. Releases 1.0 to 1.6
set the band to the middle third of the core width, which holds 1,173 to
1,175 tracks and misses the third. A routing obstruction on
M7 covers it, and the block places no M7 wire or via (V6, V7) in it. M7 is
vertical, so the band removes vertical capacity only. Buses that cross the
band east to west use M6, M4 and M2, and vertical routes inside it use M5
and M3. Cells are placed under the band.

Signal routing uses M2 to M7 (``routing.top_layer = M7``), M1 carries the
cell pins and M8 and M9 carry power only. Clock nets are estimated on M5
and M6. On the final layout the router leaves no violation and no net
above M7. Of 523,415 um of wire, M7 carries 29,117 um, and M5 and M6
carry 98,033 and 89,385 um (sign-off, run 22). In release 1.7, with the
wider band, M7 carries 25,171 um of 521,682 um, and M5 and M6 carry
97,201 and 88,290 um (run 44).

12.6 Pins
---------

The pins are placed by interface on the edges below. West and east pins are
on M6, which passes over the macros that stand against those edges, and
north and south pins on M5, at least two tracks apart. The positions within
each range are set by the pin placer.

.. list-table::
   :header-rows: 1
   :widths: 34 8 46 12

   * - Ports
     - Edge
     - Range (run 4)
     - Pins
   * - ``hop_*``
     - west
     - the whole edge
     - 260
   * - ``ni_rx_*``, ``ni_halo_credit``
     - north
     - from the west end to the east edge of the band (0 to 152.35 um),
       over the halo bank and the receiver
     - 259
   * - ``ni_tx_*``, ``ni_send_*``
     - north
     - from the west edge of the band to the east end (77.26 to
       229.61 um), over the gather and the even bank
     - 260
   * - ``dma_*``, ``core_clk``, ``core_rst_n``, ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - within the band (77.26 to 152.35 um)
     - 311
   * - ``ahb_*``, ``hclk``
     - east
     - the whole edge
     - 84

The 1,174 pins all stood on their sides in run 4, and the south range
held 782 pin positions for its 311 pins (run 4, estimate).

12.7 Power grid
---------------

The block has one supply pair, VDD and VSS, in one voltage domain. The grid
is listed below from the cells up (widths, spacings and pitches in um, one
pitch per VDD and VSS pair).

====== ========== ====== ======= ====== ========================================
layer  direction  width  spacing pitch  extent
====== ========== ====== ======= ====== ========================================
M1, M2 horizontal 0.018          0.54   rails along the cell rows
M5     vertical   0.12   0.072   10.8   straps over the whole core
M6     horizontal 0.544  0.096   10.8   straps over the whole core
M7     vertical   0.544  0.192   21.6   straps outside the band only
M8     horizontal 2.0    1.0     7.2    mesh over the whole core
M9     vertical   2.0    1.0     7.2    mesh over the whole core, supply pins
====== ========== ====== ======= ====== ========================================

The rails join the M5 straps through via stacks, and the M5 to M9 layers
are joined at their crossings. The vias from M6 to M7 and from M8 to M9
use a wider cut pitch, because the default arrays break the V6 and V8
spacing rules. The macros' supply pins are M4 rails across their width,
joined to the M5 straps that pass over them. The M5 and M6 straps run
through the band as everywhere else. Only the M7 straps and their V6 and V7
stacks stop at the band's edges, so the cells under the band are fed
sideways on M5 and M6. The plan took at most 36 um for this feed. At
run 4's outline the nearest M7 straps stand at x = 70.0 um and 156.4 um, so
a cell at the middle of the band is fed over about 43 um from the nearest
M7 strap (estimate, run 4).

The static IR drop is at most 3% per rail, counting 4 mW for each 64x256
and 256x128 macro and 2 mW for each 256x64 (36 mW for the eleven macros).
It is fed at bump points on M9 whose pattern the integration notes state
(*Orsay-HXE integration notes*, section 8.2), not over every strap. On
the final layout the static drop is 2.11% on VDD, at a leaf clock buffer
under the band, and 2.19% on VSS, at u_halo1 (sign-off, run 22). It rests
on the macros' stated power, so it is an estimate.

13 Clock tree and skew schedule
===============================

13.1 Clock tree
---------------

The core_clk tree starts at the kit cell ``u_core_clock_mux.u_select``,
beside the ``core_clk`` pin, whose port net reaches only the mux. On the
final layout (run 22) it drives 15,161 unscheduled flops, the walker's 18
flops and the clock pins of the eleven macros, and it is balanced through
the 45 clock gates. The hclk tree starts at ``u_hclk_mux.u_select`` and
drives 153 flops. In shift mode both trees run on ``scan_clk`` through the
muxes. The targets at the unscheduled core_clk flops are at most 350 ps of
insertion delay and at most 80 ps of skew, at the slow corner.

The tree builder does not read clock latencies set on pins, so the eleven
SRAM clock pins and the walker's flops are taken off the clock net before
the tree is built and joined to it afterwards. The builder uses SLVT
buffers (BUFx12f and BUFx16f, a BUFx24 at the root), since an LVT tree
gave about 375 ps of insertion. Each macro clock pin then gets a driver of
its own at the pin, and the walker's flops share one driver at their
centre. Each driver is joined to the inner net of the ungated tree whose
arrival, with the driver and its wire, lands nearest its aim without
passing it by more than the tolerance, the aim being the mean arrival
plus the planned offset. A far
tap gets a repeater every 50 um. BUFx2 SLVT cells in front of the driver
then trim each join toward its aim, with a tolerance of 4 ps, and the
trims are redone after timing repair. At the end of the tree stage every
join stood within 6.3 ps of its aim (run 22, estimated wires). The joins
of run 22 are listed below.

============ ======= =================================== ===========
group        drivers joined at                           trim cells
============ ======= =================================== ===========
clover SRAM  3       a leaf net (u_clover0) and a second 3
                     level net (u_clover1, u_clover2)
walker       1       a second level net                  2
even SRAM    2       the root net                        2
odd SRAM     2       the root net (u_odd0) and a second  4
                     level net (u_odd1)
halo SRAM    4       a second level net                  2
============ ======= =================================== ===========

The tree offered 29 inner nets to join at. The joins of the early macros
hang on the tree's upper nets and load them, so the mean arrival at the
unscheduled flops rose by about 12 ps against release 1.0. u_halo0 and
u_halo1, in the north-west corner farthest from the root at the south
edge, reach no earlier than about -61 ps through their repeaters and
carry no trim cell. The 198 trunk nets, which reach no register, are
routed on M5 and M6 at double width and spacing, and the leaf nets route
as signals. In shift mode two delay cells in front of the hclk root bring
the mean scan_clk arrival of the hclk flops near that of the core_clk
flops (328.2 against 327.3 ps at SS, estimated wires), so that the
crossings and the port budgets see one insertion. Once the joins stand,
the scan chains are reordered by leaf net (section 9.5), which cut the
links between two leaf nets from 9,438 to 886 in run 22, as in run 12.

The project's clock report judges insertion at the latest unscheduled
flop and skew over all of them, each offset at every pin of its group,
and the credit after CRPR against the unscheduled flop nearest the
slow-corner mean, as the offset less 5% of both branches below their last
shared clock pin. Its figures on the final layout are listed below
(run 22, extracted wires).

=========================== ============= ============= =============
figure                      target (SS)   SS            FF
=========================== ============= ============= =============
mean insertion              -             290.2 ps      195.4 ps
earliest and latest         at most 350   276.5 ps,     185.1 ps,
insertion                   ps latest     303.5 ps      206.4 ps
skew                        at most 80 ps 27.0 ps       21.3 ps
=========================== ============= ============= =============

13.2 Schedule
-------------

The schedule is listed below. An offset is the arrival at a sink minus the
mean arrival at the unscheduled core_clk flops, at the slow corner. It must
stay within 150 ps of nominal and within 20 ps of its plan. Offsets are
planned, measured and held to these targets at the slow corner, where the
requirements set them. An offset built from tree buffers scales with cell
delay (BUFx4 LVT 43 ps at SS against 25 ps at FF, finding R2 of the
*Orsay-HXE design review*), so it shrinks at FF to about 0.55 of its SS
value. The fast-corner hold budget uses that scaled value, which the offset
report also lists.

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 26 26

   * - Group
     - Sinks
     - Offset (SS, FF about)
     - Earns
     - Pays
   * - clover SRAM
     - the clock pins of u_clover0, u_clover1 and u_clover2
     - -80 ps, -45 ps
     - setup on the clover reads into the clover engine's capture
       registers, and hold at the 414 clover SRAM inputs
     - setup on the clover SRAM input paths, which start at staging
       registers next to the macros
   * - walker
     - every register of the gather's one-cycle address loop (address,
       parity, face and count, 18 flops)
     - -60 ps, -40 ps
     - setup on the next address into the even spinor macros, against an
       unscheduled walker
     - hold on the walker's outputs to unscheduled registers, and setup on
       its control inputs
   * - even SRAM
     - the clock pins of u_even0 and u_even1
     - -95 ps, -64 ps
     - hold at the 528 even inputs (write data from the DMA's even stage,
       address from the walker or the DMA, chip and write enable)
     - setup on those inputs, and hold on the read data into the gather's
       capture registers
   * - odd SRAM
     - the clock pins of u_odd0 and u_odd1
     - -75 ps, -50 ps
     - hold at the 528 odd inputs (write data from the merge and the DMA's
       odd stage, addresses from the merge, the clover engine and the DMA)
     - setup on those inputs, and hold on the read data into the clover
       engine and the merge
   * - halo SRAM
     - the clock pins of u_halo0 to u_halo3
     - -70 ps, -47 ps
     - hold at the 249 halo inputs (write data from the halo receiver's
       write register, addresses from the receiver and the merge)
     - setup on those inputs, and hold on the read data into the merge

Release 1.0 left the even, odd and halo macros at nominal, and their
inputs took 1,865 hold cells (section 14.4). Release 1.1 schedules all
eleven macros (section 13.7). The registers of a one-cycle loop always
move together. The accumulate loop of each lane stays unscheduled. The
clover and walker offsets are carried in the functional constraints as
ideal latencies on the scheduled clock pins, read only while the clock
tree is not built. Placement and the trial timing of run 4 used them, so
every run 4 figure in this section rests on ideal clocks and is an
estimate. The even, odd and halo offsets stand at nominal until the tree
is built, because their paths keep over 320 ps of setup at SS either way
and could not change synthesis or placement, which therefore stay those
of release 1.0. From the clock tree stage on, the joins of section 13.1
carry every offset and the constraints set no latency. The shift-mode
constraints carry no ideal latencies.

The offsets measured on the final layout are listed below (run 22, clock
report, extracted wires). The worst sink is the one furthest from the
plan.

============ ====== ========= ========== ========= ========= =======
group        plan   SS mean   SS worst   FF plan   FF        verdict
                              sink       (about)
============ ====== ========= ========== ========= ========= =======
clover SRAM  -80 ps -79.7 ps  -83.9 ps   -54 ps    -54.6 ps  pass
walker       -60 ps -69.5 ps  -69.8 ps   -40 ps    -47.4 ps  pass
even SRAM    -95 ps -95.7 ps  -101.5 ps  -64 ps    -66.6 ps  pass
odd SRAM     -75 ps -73.6 ps  -71.4 ps   -50 ps    -52.5 ps  pass
halo SRAM    -70 ps -62.0 ps  -61.0 ps   -47 ps    -37.4 ps  pass
============ ====== ========= ========== ========= ========= =======

Every group stands within 11 ps of plan at every sink and far inside
150 ps of nominal. The walker's join was trimmed against the mean of the
tree stage, and the mean rose after it, so the walker stands 9.5 ps
earlier than its plan. At FF the offsets keep about two thirds of their SS value (0.60
to 0.70), not the 0.55 of the first plan, because the whole tree shrinks
in that ratio (195.4 ps of mean insertion at FF against 290.2 ps at SS),
and the FF column of the plan takes 0.67.

13.3 Credit after CRPR
----------------------

An offset is credited only after common path pessimism removal, with the
5% derate applied to the divergent branches. A path between a scheduled
sink and an unscheduled register whose branches part at the root therefore
gains the offset less 5% of the sum of the two branches on the side that
the offset helps, and loses the offset plus that amount on the side that
pays. For an 80 ps offset on a 300 ps tree, with branches of 220 and
300 ps, the credit is 80 - 0.05 x (220 + 300) = 54 ps and the cost 106 ps.
For the walker's 60 ps, with branches of 240 and 300 ps, the credit is
33 ps and the cost 87 ps. A later divergence point shortens the branches
and brings both nearer the offset. At FF the tree is about 0.55 as long,
so the clover group's 45 ps gives about 31 ps of hold at its inputs and
the walker's 35 ps costs about 50 ps of hold at its address pins. The
budgets of section 14 take these values.

The clock report measures the branches and the credits on the final
layout against the unscheduled flop nearest the SS mean
(``u_clover.captured_row3[25]`` in run 22, ``u_dma.stage1_data[40]`` in
run 12). They are listed below beside the first plan, for release 1.0
(run 12) and release 1.1 (run 22), with extracted wires.

============================ ============= ============= =============
figure                       first plan    run 12        run 22
============================ ============= ============= =============
clover branches, summed      520 ps        189.7 ps      190.6 ps
clover credit at SS          54 ps         69.2 ps       70.2 ps
clover hold credit at FF     about 31 ps   46.4 ps       48.3 ps
walker branches, summed      540 ps        289.2 ps      280.6 ps
walker credit at SS          33 ps         40.4 ps       55.4 ps
walker credit at FF          -             27.6 ps       38.0 ps
even branches, summed        -             -             356.0 ps
even credit at SS, at FF     -             -             77.9, 54.1 ps
odd branches, summed         -             -             386.1 ps
odd credit at SS, at FF      -             -             54.3, 39.2 ps
halo branches, summed        -             -             289.1 ps
halo credit at SS, at FF     -             -             47.6, 27.4 ps
============================ ============= ============= =============

The branches part later than the first plan assumed, so the clover and
walker credits are above plan. The even and odd macros join at the root
net or a second-level net, so their branches part near the root and
their credit loses about 18 ps to the derate at SS.

13.4 Clover SRAM offset
-----------------------

A macro's clock pin carries a fixed internal delay (240 ps at the derated
typical view) before its read data leaves, so the requirements name the
clover reads for scheduled latency. Moving the three clover macros' clock
80 ps early launches their reads early and moves the capture of their
inputs early by the same amount.

The offset earns 80 ps (54 ps after CRPR) on every read path from the
clover macros, the 384 bits of each row into the clover engine's capture
registers. It also earns hold at the 414 clover macro inputs (128 data,
8 address, chip and write enable on each), whose capture moves about 45 ps
early at FF. That covers the shortfall of a staging flop at FF
(section 14.4), so these pins need no hold buffer. It pays 80 ps (106 ps
after CRPR) of setup on the clover macro input paths, which start at the
clover engine's fetch registers and at the DMA's clover stage and pass the
bank mux. The read paths lose 80 ps of hold, which the macro's clock to
output (196 ps at the early derate) covers.

In run 4, with ideal clocks, the clover read paths have +860.8 ps of setup
slack with the offset and the input paths +579.1 ps. At FF, with the
-45 ps value, the worst hold slack at the clover inputs is +26.1 ps and no
pin is short, against 390 pins short without the offset (estimate,
run 4). Because the reads land in capture registers with no logic in front
of them, the read paths need no setup credit at this floorplan, and the
offset's worth at run 4 is the hold at the 414 inputs.

On the final layout the clover macros stand at -79.7 ps (run 22,
section 13.2). The sign-off gives the clover read paths +864.9 ps of
setup at SS and the input paths +584.4 ps, and the worst hold at a clover
input is +18.7 ps at FF with no hold cell at any of the 414 pins
(run 22, section 14.4). In run 12 they stood at -78.7 ps, with +863.7,
+575.7 and +20.5 ps.

13.5 Walker offset
------------------

The gather's next address depends on the current address and the parity,
and it must reach the spinor macros across the block within a cycle. The
walker's 18 registers are the whole one-cycle loop, so moving them
together 60 ps early launches the address early without changing the
loop's own paths.

The offset earns 60 ps (33 ps after CRPR) on the address into the 12
address pins of u_even0 and u_even1 (six on each, through the bank mux),
which stay at nominal. Their chip and write enables come from the gather's
``even_ce`` register and the DMA, which are unscheduled. It pays hold on
those 12 pins (one or two hold buffers each at FF), hold on the walker's
outputs to unscheduled registers (the read tags, the send control and the
flop that follows the walker's segment in its scan chain), and setup on
its inputs, which are only ``even_ce`` and ``reset``, each straight from
its flop.

In run 4, with ideal clocks, the address path has +797.8 ps of setup slack
with the offset, because the gather stands beside the even bank. The
12 pins have +2.1 ps of hold at SS and -31.2 ps at FF with the -35 ps
value, against +3.8 ps at FF without the offset. The scan path out of the
walker's segment has -3.2 ps at SS and -10.1 ps at FF, and the walker's
inputs keep +510.5 ps of setup (estimate, run 4).

In release 1.0 the walker stood at -54.9 ps at SS and -37.1 ps at FF
against nominal even macros (run 12), and its 12 address pins took 21
hold cells. In release 1.1 the even macros stand at -95 ps (section
13.7), so the walker launches about 35 ps after their edge. Its offset
still earns 60 ps on the address path against an unscheduled walker, and
the path pays the rest of the even offset in setup. The walker stands at
-69.5 ps at SS and -47.4 ps at FF (run 22). Its address pins take one
hold cell in all, as finding R16 of the *Orsay-HXE design review*
expects, and its outputs take 18 on 30 pins (section 14.4). Every address
pin of the even bank keeps at least +594.9 ps of setup at SS, and
the walker's own inputs keep +518.1 ps (sign-off, run 22).

13.6 Loops
----------

The walker is the only scheduled loop, and its four registers (18 flops) carry one
offset. The accumulate loop of each lane (``sum_real`` and ``sum_imag``,
80 flops per lane) stays unscheduled with the lane's other registers. A
one-cycle loop launches and captures on one branch and gains nothing from an
offset of its own, and moving it whole would only shift slack between its
input paths and its output paths. In run 4 the loop's worst path,
the 40-bit add with its clear mux, has +124.7 ps of setup slack at SS
(estimate, run 4). On the final layout every accumulator flop keeps at
least +172.5 ps, the worst on the path from the clear flag (sign-off at
SS, run 22; +185.7 ps in run 12).

13.7 Spinor and halo SRAM offsets
---------------------------------

The even, odd and halo macros move early for hold at their inputs. Each
input is written from a staging flop with no logic or a bank mux in front
of the pin, and the flop's clock to output at FF (30 to 36 ps) falls
short of the macro's 55 ps hold check and the 8 ps uncertainty. With the
macros at nominal the derate's spread made it worse, and release 1.0
took 1,865 hold cells at these pins (section 14.4).

Each offset was derived from run 12, the layout of release 1.0, with
extracted wires. The table gives the worst setup slack at SS of each
bank's paths with the macros at nominal, and the worst hold slack at FF
of its inputs with the delay of their hold cells taken out, which is what
the clock alone leaves.

======= ========= ========= ========= ========== ============== ==============
bank    address   write     enables   read data  inputs, hold   read data,
        setup     data      setup     setup      at FF without  hold at FF
                  setup                          cells
======= ========= ========= ========= ========== ============== ==============
even    +567.8 ps +704.8 ps +691.7 ps +806.8 ps  -37.6 ps data, +161.9 ps
                                                 -54.7 ps at a
                                                 walker pin
odd     +428.4 ps +399.5 ps +503.1 ps +813.6 ps  -40.7 ps       +163.9 ps
halo    +632.5 ps +693.5 ps +679.1 ps +795.6 ps  -58.6 ps       +180.6 ps
======= ========= ========= ========= ========== ============== ==============

To reach the 10 ps hold aim of the SRAM inputs (section 14.4), the
capture at FF must move by the shortfall over 1.05, the late derate on
the capture branch, and the offset at SS is that over 0.67, the FF ratio
of section 13.2. That gives 92 ps for the even bank (set by its
walker-driven address pins), 72 ps for the odd bank and 97.5 ps for the
halo bank, so the plan takes -95 and -75 ps. The halo macros in the
north-west corner reach no earlier than about -61 ps (run 17, which
planned -105 ps), so the halo plan takes -70 ps, which every halo sink
reaches within 20 ps. The derivation overstates the credit, since the
clock report's credit after CRPR is lower than the offset times 1.05
(finding R16), and the walker-driven pins are budgeted at about one cell
each.

Each offset costs its bank's input paths the same amount of setup and
gives it to the read paths, which keep large margins either way. Read
data holds for 240 ps of derated clock to output (196 ps at the early
derate), which covers the earlier launch. On the final layout the even,
odd and halo inputs keep at least +594.9, +390.1 and +566.8 ps of
setup at SS, their read paths +889.9, +881.3 and +873.0 ps, and
only 32 halo inputs of u_halo0 and u_halo1 take a hold cell (sign-off and
hold report, run 22). Against the table's figures at nominal, the
even inputs gained 27 ps, and the odd and halo inputs lost 9 and 66 ps,
less than their offsets of 95, 75 and 70 ps: in run 12 these paths
carried the 1,865 hold cells of release 1.0, which are gone. That
reading rests on the cell counts; the paths were not compared cell by
cell. In shift mode the same joins clock the macros, and
every macro's ``ce`` is held low while ``scan_en`` is high (section 9.5).

14 Timing budgets and margins
=============================

14.1 Stage budget
-----------------

A core_clk stage at the slow corner (SS, 0.63 V, 100 C) has 1142 ps.
Setup uncertainty takes 35 ps, an LVT scan flop about 70 ps clock to output
and 25 ps setup, and the 5% derate about 50 ps, which leaves about 950 ps
for logic and wire. The trial placement must reach a worst setup slack of
-57 ps (5% of the period) or better, with scan flops, clock gates, derates
and uncertainty in, before the flow goes further. Run 4 reached +58.9 ps
with no negative slack, on the lanes' first multiply stage. The gather's
renormaliser width stage follows at +73.4 ps (estimate, run 4). On the
final layout, with the clock trees and extracted wires, the worst setup
slack is +73.3 ps at SS, from the gather's captured read word
(``u_gather.read_word``) into the renormaliser's width stage (sign-off,
run 22; +51.6 ps into the same stage in run 12).

14.2 SRAM paths
---------------

An SRAM read path starts at the macro's clock pin and takes 240 ps inside
the macro at the derated view (218 ps typical plus 10%). Less the 35 ps
uncertainty and the 25 ps setup of the capture flop, it leaves about 842 ps
for wire and buffers to the first register, and the capture registers of
every bank have no logic in front of them. An SRAM input path ends at a 55
ps setup check (50 ps plus 10%), which leaves about 980 ps for logic and
wire after a staging flop's clock to output. The table below gives the
worst setup slacks at SS of run 4, with ideal clocks and the schedule of
section 13, and of the final layouts of release 1.0 (run 12) and release
1.1 (run 22) at sign-off. All rest on the typical SRAM views and are
estimates. The even, odd and halo banks stand at nominal in runs 4 and
12 and at -95, -75 and -70 ps in run 22 (section 13.7).

======= ================ ================ ================ ================ ================ ================
bank    read path,       input path,      read path,       input path,      read path,       input path,
        run 4 (ps)       run 4 (ps)       run 12 (ps)      run 12 (ps)      run 22 (ps)      run 22 (ps)
======= ================ ================ ================ ================ ================ ================
even    +817.3           +623.6           +806.5           +577.0           +889.9           +594.9
odd     +834.6           +430.8           +812.0           +408.8           +881.3           +390.1
clover  +860.8 (-80 ps)  +579.1 (-80 ps)  +863.7           +575.7           +864.9           +584.4
halo    +817.9           +620.4           +795.0           +639.9           +873.0           +566.8
======= ================ ================ ================ ================ ================ ================

14.3 Port budgets
-----------------

A port path counts from the mean clock arrival at the registers. The budget
is the input delay and the output delay at the pins, the minimum delay is
0, each input is driven by a BUFx2 LVT cell and each output drives 5 fF.
The budgets apply in ``func`` only. The time left to the block is one
period less the setup uncertainty and the budget. Inputs also lose the
capture flop's setup (about 25 ps) and outputs the launch flop's clock to
output (about 70 ps), both under the 5% derate. The table below gives each
interface with the worst setup slack at SS of its inputs and outputs, in
run 4 with ideal clocks (estimate), on the final layout of release 1.0 at
sign-off (run 12) and on that of release 1.1 in the integration report,
which times every port path in the flow on extracted wires (run 22).

================== ====== ======== ======== ============== ============== ============== ============== ==============
interface          edge   clock    budget   left           after setup or run 4 slack    run 12 slack   run 22 slack
                                                           clock to       in, out        in, out        in, out
                                                           output
================== ====== ======== ======== ============== ============== ============== ============== ==============
hop engine         west   core_clk 515 ps   592 ps         about 540 ps   +236.0 ps,     +234.0 ps,     +226.9 ps,
                                                           in, 495 ps out +257.9 ps      +297.0 ps      +256.4 ps
network interface  north  core_clk 625 ps   482 ps         about 435 ps   +298.4 ps,     +138.5 ps,     +152.3 ps,
                                                           in, 390 ps out +187.1 ps      +174.5 ps      +154.0 ps
DMA                south  core_clk 460 ps   647 ps         about 590 ps   +413.9 ps,     +387.9 ps,     +327.3 ps,
                                                           in, 550 ps out +354.9 ps      +350.4 ps      +326.2 ps
AHB-Lite           east   hclk     2.5 ns   2.35 ns        about 2.2 ns   +1732.7 ps,    +1799.6 ps,    +1786.8 ps,
                                                                          +2167.5 ps     +2137.3 ps     +2142.0 ps
================== ====== ======== ======== ============== ============== ============== ============== ==============

The run 12 column was read from the sign-off's endpoint list, which names
only the worst path into each endpoint, so a port path into an endpoint
whose worst path starts inside the block is missing from it. In run 22
the DMA's worst input, ``dma_valid`` into the enable of the head
register's clock gate (+327.3 ps), is such a path: the sign-off lists
that enable at +236.3 ps from ``u_merge.write_valid``, and the endpoint
list's worst DMA input is +408.3 ps. The run 22 column therefore comes
from the integration report. On the inputs that both name, its figures
lie within 11 ps of the sign-off's. On the outputs it reads 10 to 40 ps
less than the sign-off (``hop_out_valid`` +256.4 against +294.1 ps), so
it is conservative there.

Port registers are placed at their pins and carry no scheduled offset. An
input passes the handshake's ``run`` gate and the skid or buffer control
before its first register, about 330 ps on the hop-sum valid in run 4. An
output passes one or two gates after its register, because each valid and
ready output is ANDed with ``run``. In run 4 the worst network-interface
output (``ni_rx_ready``) spent 295 ps from the ``run`` register to the
pin, which left 187 ps (estimate). On the final layout the network
interface is the tightest interface both ways. Its worst input is
``ni_tx_ready`` into the gather's send register (+152.3 ps), and its
worst output is ``ni_send_ready``, which follows the DMA's pending writes
(+154.0 ps from ``u_dma.stage1_valid``, run 22). In run 12 they had
+138.5 ps (into a clock gate enable of the gather's egress buffer) and
+174.5 ps. The
parent closes hold on the block's outputs and the block on its inputs
against the same mean arrival (*Orsay-HXE integration notes*, section 5).

14.4 Hold-buffer account
------------------------

Each SRAM input needs 55 ps of hold (50 ps plus 10%) and the 8 ps hold
uncertainty, so its data must not change for 63 ps after the macro's clock
arrival. A staging scan flop launched from the same arrival gives about 74
ps at SS and needs nothing. At FF it gives about 39 ps, so each of the 1,766
SRAM input pins needs about one hold buffer (HB2 or HB3, 29 to 37 ps at FF).
That is about 150 um2, 2% of the planned cell area, and it grows with any
skew between the staging flop and the macro. The clover offset removes the
buffers at the 414 clover inputs, and the walker offset adds one or two at
each of its 12 address pins. The hold repair is allowed the HB cells,
which the flow's cell list otherwise excludes with every xp67 cell, and
aims at 10 ps of hold slack at FF.

With ideal clocks and the FF offsets of section 13.2, run 4 found 700 of
the 1,719 timed SRAM inputs short at FF (242 even, 258 odd, none clover,
200 halo), against 1,080 without the offsets, 390 of them at the clover
inputs. 47 data inputs of u_halo3 hold flit bits 255:209, which are tied
to zero, and have no timed path. No scan input was short in either mode,
apart from the flop after the walker's segment in ``func``. At one HB3
(0.087 um2) per short pin, the estimate was about 712 cells and 62 um2,
0.6% of run 4's cell area (estimate, run 4).

The estimate proved low. Ideal clocks leave out the spread that the 5%
derate puts between launch and capture at FF, so they showed no scan link
short, and the estimate left out the input ports. The first routed layout
(run 6) took 11,238 hold cells (742.7 um2, 7.2% of the cell area). With
the repair aimed at 10 ps, run 11 took 12,906 cells (856.5 um2, 8.15%),
6,382 of them (391.1 um2) on scan links. With the chains reordered by leaf
net, release 1.0 took 7,309 cells of 510.8 um2, 5.01% of the cell area
(run 12).

Release 1.1 aims at 2.5% of the cell area, a quarter of the limit, which
the hold report judges. It changes three things (*Runs 15 to 22: hold
cells recovered at their causes*):

- The even, odd and halo macros move early (section 13.7), which removes
  the cells at their inputs.
- The repairs aim at 10 ps at the SRAM inputs, given to them as a higher
  hold uncertainty on the SRAM clock pins while they run (finding R15 of
  the *Orsay-HXE design review*), and at 6 ps elsewhere. On run 12's
  layout the flow's extracted hold at FF read at most 5.5 ps more than
  the sign-off's at any register or port endpoint, once the port budgets'
  reference register is picked on extracted wires. The constraints keep
  the 8 ps uncertainty.
- The repairs pad only the ends that miss their aim. In run 12 the repair
  on extracted wires had put 2,710 cells on ends that met the aim
  narrowly.

The hold report's account is listed below for release 1.0 (run 12) and
release 1.1 (run 22), with the estimate of run 4 in cells. A dash marks a
class that the estimate left out.

==================== ================== ============== ============== ========
class                group              run 12, cells  run 22, cells  plan
                                        (um2)          (um2)          (cells)
==================== ================== ============== ============== ========
SRAM inputs          even bank          744 (62.2)     0              242
SRAM inputs          odd bank           634 (52.6)     0              258
SRAM inputs          halo bank          487 (40.4)     32 (1.9)       200
SRAM inputs          clover bank        0              0              0
input ports          DMA                1,063 (82.7)   799 (65.6)     -
input ports          hop engine         308 (24.0)     203 (16.3)     -
input ports          network interface  275 (24.4)     407 (33.0)     -
input ports          AHB-Lite and scan  139 (8.2)      10 (0.7)       -
output ports         all                17 (0.9)       0              -
scan links           shift              565 (34.2)     176 (11.3)     0
register to register func               1,295 (76.4)   451 (29.5)     -
register to register clover engine      1,739 (101.5)  719 (42.0)     -
walker               even SRAM address  21 (1.5)       1 (0.1)        12 to 24
walker               outputs            22 (1.6)       18 (1.6)       -
total                                   7,309 (510.8)  2,816 (201.9)  about 712
share of cell area                      5.01%          2.05%          0.6%
==================== ================== ============== ============== ========

The report times the worst pin of each class at FF, with the derates, and
these paths show what sets the larger classes of release 1.1 (run 22).

- Input ports: the budget's minimum input delay is 0 from the reference
  register near the mean arrival, which the hold check takes at its early
  arrival and which shares no clock path with the capture. At the DMA's
  skid register the input launches at 180.2 ps and the register captures
  at 209.5 ps, and the port buffer gives 17.1 ps, against the 8 ps
  uncertainty, 6.3 ps of hold and the 6 ps aim. The port registers stand
  at the mean arrival (section 13.1), so the shortfall is the derate on
  the two whole branches. Planning them earlier would move it onto the
  copies behind them (the DMA's head register into stage 1, the ingress
  register into the halo write register). The network interface's
  ingress register took more cells than in release 1.0, because the halo
  joins load the tree net above it and moved it 7 ps later at FF.
- Register to register: a copy between registers behind different clock
  gates, with only an inverter between them. The clover engine's
  captured spinor launches at 175.6 ps and its active vector captures at
  208.2 ps, 21.7 ps later once CRPR returns 10.9 ps, against 31.8 ps of
  clock to output, so one HB cell fills the gap. Most of these cells
  (about 850) come from the repair on extracted wires, where the
  placement estimate had read the hold better.
- SRAM inputs: only u_halo0 and u_halo1, which stand 8 ps short of the
  halo plan, take cells (one HB1 on each of 32 write-data pins).

Most of the cells are HB1 cells (1,178 of 2,816), the smallest delay
cell. The hold figures at the SRAM pins rest on the typical-only SRAM
views and are estimates.

14.5 Scan chains
----------------

The 18 core_clk chains of at most 1,000 flops hold up to 18,000 flops. The
first full-size synthesis at three lanes gave 17,208 core_clk flops, which
16 chains could not hold (finding R11 of the *Orsay-HXE design review*) and
18 chains hold at 956 each, with about 5% of room per chain. At two lanes
run 4 had 15,177 core_clk flops in chains of 843 or 844. The final layout
has 15,179 core_clk flops in 18 chains of 843 or 844 and 153 hclk flops
in one chain (runs 12 and 22), and the reorder by leaf net keeps every chain's
length. Four lanes (16,132 registers in run 2) would still fit. One load
of the longest chain takes 844 shift cycles, 8.44 us at 100 MHz.

14.6 Throughput and latency
---------------------------

The clover engine sets the throughput at one odd site per
72 / ``CLOVER_LANES`` cycles, 36 at two lanes, so an operator application
of 64 sites takes 2,304 cycles (2.63 us) in steady state. The goal is
clover cycles per site times lanes at most 72, and the bench measures
36 x 2 = 72 (sign-off, run 22). The other units run faster. The merge
takes one site per four cycles, the hop-sum port one beat per cycle, the
ingress and the merge's halo reads one flit per cycle, and the gather one
flit per cycle with ``ni_tx_ready`` high.

The first egress flit must be valid at most 7 cycles after a send request
is accepted, because the exchange sits on the solver's critical path. The
gather counts 6 (section 10.1). The flit is valid in cycle 6 and can
transfer at edge 6, one cycle inside the bound. The bench measures 6
(sign-off, run 22).

With both units idle and the site's t-face slot read by the cycle before
its last hop-sum beat (its flit kept at least five cycles before that
beat), a site's first result beat transfers exactly 64 cycles after its
last hop-sum beat at two lanes, 13 in the merge and 51 in the clover
engine (52 at three lanes, 46 at four). When the t-face flit comes last,
the beat transfers 69 cycles after it, one cycle later for each flit of
an unbroken run kept from the second cycle after it on, because the
merge's halo reads give way to the receiver's writes (*Orsay-HXE port
and register interface*, section 4.6). A DMA
write is in its bank at the third edge after its acceptance unless its
bank is busy.

15 Verification and sign-off
============================

The specification and the reference model come before the RTL. The model is
bit-exact for projection, reconstruction, exponent alignment, the clover
product and renormalisation, and writes the test vectors with its
generator committed (*Orsay-HXE reference model*). The self-checking
testbench drives the four interfaces and compares against those vectors.
One run is the sustained workload, a full operator application with
back-to-back hop sums, which prints the three FIGURE lines of section 1.1.
The halo slot protocol (receiver, merge, exchange credit and the next
exchange) is model-checked in Murphi, once as messages and once as the
receiver and merge pipelines reading and writing the slot flags cycle by
cycle (*Halo slot protocol models*).

The targets are listed below with the figures of the final layout of
release 1.1 (run 22). Timing is signed off at SS (0.63 V, 100 C) with
OCV, and hold also at FF. Release 1.0's figures (run 12) stand in the
*Orsay-HXE release notes*, section 8, and in *Runs 15 to 22: hold cells recovered
at their causes (release 1.1)*. Release 1.2's ECO keeps them, as section
16.8 lists.

================================ ============================= ===============================
target                           value                         final layout (run 22)
================================ ============================= ===============================
core_clk, hclk, scan_clk periods 1142 ps, 5.0 ns, 10 ns        setup +73.3 ps at SS in func,
                                                               +1,044.1 ps in shift
setup uncertainty                35 ps on core_clk and         as constrained
                                 scan_clk, 150 ps on hclk
hold uncertainty                 8 ps                          hold +4.6 ps at FF in func and
                                                               shift
derates                          5% on cells and nets, 10% on  as constrained
                                 the SRAM views
port budgets, drivers and loads  section 14.3                  every interface met, worst
                                                               +152.3 ps (``ni_tx_ready``)
insertion delay at unscheduled   at most 350 ps                303.5 ps latest, 290.2 ps mean
core_clk flops
skew among unscheduled flops     at most 80 ps                 27.0 ps
scheduled offsets                within 150 ps of nominal and  clover -79.7 ps (plan -80),
                                 20 ps of plan                 walker -69.5 (-60), even -95.7
                                                               (-95), odd -73.6 (-75), halo
                                                               -62.0 (-70); every sink within
                                                               20 ps of its plan
hold buffers                     under 10% of cell area        2.05% (201.9 um2), against the
                                                               aim of 2.5%
SLVT cells                       at most 25% of cells, LVT     5.6% (3,232 of 57,553)
                                 unrestricted
outline                          1.2:1, wider than tall, at    1.200:1, 54.0% placed
                                 53% utilisation
edges                            hop engine west, network      every pin on its side
                                 interface north, DMA south,
                                 AHB-Lite east
layers                           signals M1 to M7 with a third no net above M7, and no M7
                                 of M7 reserved, M8 and M9 for shape in the band
                                 power
static IR drop                   at most 3% per rail with the  2.11% VDD, 2.19% VSS
                                 macro powers of section 12.7
clover MAC cycles                cycles per site times lanes   36 x 2 = 72
                                 at most 72
egress latency                   at most 7 cycles              6 cycles
macro area                       at least 13,246 um2           13,246.8 um2
die area                         at most 44,200 um2            44,181.4 um2
================================ ============================= ===============================

The locked sign-off limits hold the periods, uncertainties, port budgets,
the driver and load of every port, the 3% drop, the layer limit, the macro
powers and the last four goals. The project's own scripts measure what the
sign-off command does not. These are utilisation, aspect ratio, insertion
delay and skew at unscheduled flops, planned against achieved offsets,
hold-buffer area, the SLVT share, the M7 band, pin edges and scan chains.
Run 4 passed the floorplan and scan check on its 9 targets, the early
sign-off items and the equivalence of the placed netlist with the RTL, a
proof that leaves the RTL's unknown values free. Run 22, the final
layout of release 1.1, passed every own check and the whole sign-off in
both modes at SS, TT and FF, with setup +73.3 ps at SS, hold +4.6 ps at
FF and a drop of 2.11% and 2.19% (run 12, release 1.0: +51.6 ps, +7.6 ps,
2.13% and 2.19%). Its thinnest hold margin lies on a copy inside the halo
receiver (``u_halo_rx.entry_flit`` into ``u_halo_rx.write_flit``), and the
thinnest at an SRAM pin is +8.8 ps at a write-data pin of u_halo0, whose
timing view is typical only, so that figure is an estimate. The
*Orsay-HXE release notes*, section 6.3, give each figure with its run.

16 ECO 1: EXCHANGES clear and revision
======================================

Release 1.2 adds one register function to the signed-off layout of
release 1.1 as a post-layout ECO. A write with ``COMMAND[1]`` set clears
``EXCHANGES``, and ``CAPABILITY[31:24]`` reads the revision, 1 (*Orsay-HXE
port and register interface*, sections 6.2 to 6.5). The RTL, the
constraints and the flow of release 1.1 stay as they are, so that the
base layout still rebuilds from them. The RTL change is a patch that the
build applies to a copy of the sources, and the layout change is a script
on release 1.1's routed database.

16.1 Logic
----------

The change adds three registers and copies the logic of the
``COMMAND[0]`` clear for the new bit.

============================= ====== ==========================================
register                      clock  next state
============================= ====== ==========================================
``clear_exchanges_pending``   hclk   set by a ``COMMAND`` write with bit 1,
                                     cleared when a snapshot is sent, 0 in AHB
                                     reset
``config_snapshot[9]``        hclk   ``clear_exchanges_pending`` when a
                                     snapshot is sent, held otherwise, no reset
``clear_exchanges``           core   high for one cycle after the core takes in
                                     a snapshot with bit 9 set, 0 in core reset
============================= ====== ==========================================

``exchange_count`` is cleared by ``reset | clear_exchanges``, so a clear
wins over an exchange that completes at the same edge. ``config_write``
also rises for ``COMMAND[1]``, which keeps ``STATUS[1]`` pending until the
snapshot that carries the clear is acknowledged, as for ``COMMAND[0]``.
Bit 24 of the read data is 1 for ``CAPABILITY`` only.

16.2 Snapshot crossing and resets
---------------------------------

The new bit rides the configuration snapshot of section 10.6. It is
captured with the other ten bits when the hclk side answers, is held while
the core's request is up, and is taken in by the core at the edge that
takes in ``boundary_sign_q``, on the synchronised acknowledge. Its
crossing is therefore qualified by the same synchroniser as bits 0 to 8,
and ``u_cdc.clear_exchanges`` joins the sign-off's qualified crossing of
``u_cdc.config_snapshot``. The 16 hclk cycles of interface section 6.4
hold unchanged, because the bit adds no handshake.

An AHB reset clears ``clear_exchanges_pending``, so a clear that has not
been sent is lost. A snapshot already sent has no reset and may still be
taken in, so the clear acts once or not at all. A core reset clears the
counters and ``clear_exchanges``. A clear still pending on the hclk side
travels in the fresh snapshot that the core asks for after the reset, and
acts two core edges after the core takes it in, while the halo buffer is
still empty, so no exchange completed after the reset can be cleared.

16.3 Cells
----------

The cells are written out by name from the patch in the layout ECO
(``flow/eco1_netlist.tcl``), each beside the released cell that it
copies, and each drives a new net of its name without the suffix
``_cell``. No cell of release 1.1 is removed or replaced, and four released
pins are moved to new nets (the AOI21 of ``config_write``, the D pins of
``hrdata_q[24]`` and of the 16 ``exchange_count`` flops, and the SI pins
of the three flops that follow a new one in its chain).

========================================== ======= ============================================================
cell                                       kind    copies or function
========================================== ======= ============================================================
``eco1_command_clear_any_cell``            OR2x2   ``hwdata[0] | hwdata[1]`` into the AOI21 of ``config_write``
``u_cdc.clear_exchanges_pending``          SDFHx1  ``u_cdc.clear_pending``
``eco1_clear_exchanges_pending_cell``      INVx1   its true output
``eco1_clear_exchanges_pending_next_cell`` AO33x2  the AO33 of ``clear_pending``, with ``hwdata[1]``
``u_cdc.config_snapshot[9]``               SDFHx1  ``u_cdc.config_snapshot[8]``
``eco1_config_snapshot_9_cell``            INVx1   its true output
``eco1_config_snapshot_9_next_cell``       AO32x1  the hold mux of ``config_snapshot[8]``
``eco1_capability_select_cell``            AND4x1  offset 1 and ``hresetn``
``eco1_read_revision_cell``                AO31x2  loads bit 24 on a read of ``CAPABILITY``
``eco1_clear_exchanges_capture_cell``      AND3x1  the AND3 of ``clear_counters``
``eco1_clear_exchanges_hold_cell``         HB2xp67 the hold cell of ``clear_counters``
``u_cdc.clear_exchanges``                  SDFHx1  ``u_cdc.clear_counters``
``eco1_keep_exchanges_cell``               BUFx4f  drives the 16 gates below
``eco1_exchange_count_next_0_cell``        AND2x2  each counter bit's next state and not
to ``eco1_exchange_count_next_15_cell``            ``clear_exchanges``, one for each bit
========================================== ======= ============================================================

16.4 Scan
---------

Each new flop is a scan flop on a leaf net of its own clock beside its
drivers and loads, stitched into that leaf net's chain right after a flop
of the same leaf net whose link to the next flop of the leaf is direct.

=================================== ============================ ====================================
flop                                leaf net                     chain position
=================================== ============================ ====================================
``u_cdc.clear_exchanges_pending``   ``clknet_leaf_0__016997_``   after ``u_cdc.clear_pending``, chain
                                                                 18 (hclk), 153 to 155 flops
``u_cdc.config_snapshot[9]``        ``clknet_leaf_1__016997_``   after ``u_cdc.config_snapshot[8]``,
                                                                 chain 18
``u_cdc.clear_exchanges``           ``clknet_leaf_30__016998_``  after ``u_cdc.exchange_count[12]``,
                                                                 chain 13, 843 to 844 flops
=================================== ============================ ====================================

16.5 Layout ECO
---------------

The ECO starts from the base flow's ``6_final.odb`` and keeps every
released cell where it stands. ``flow/eco1_1_edit.tcl`` adds the cells and
connections of section 16.3, places each new cell in the free site nearest
to the mean of its placed neighbours' pins (leaving out clock, scan-enable
and other nets of more than 20 pins), within 10 um, and takes out only the
fill under it. The router follows the edits incrementally, so that global
and detailed routing redo only the touched nets, whose old wires are
removed first. ``flow/eco1_2_final.tcl`` extracts the wires, times the
paths through the touched nets in both modes at SS and FF, puts a delay
cell at each end of such a path that misses the flow's hold aim of 6 ps
(section 14.4) and routes it as before, fills the free sites again and
writes the final layout, netlist and chain list. Each step saves its
database.

16.6 Equivalence and frozen layout
----------------------------------

The ECO has its own sign-off configuration with the same locked limits.
Its equivalence reference is the patched RTL, synthesized by release
1.1's synthesis script, and its RTL check reads the patched copy. Its
``[frozen]`` table starts from release 1.1's final database, as the final
step wrote it in DEF beside ``6_final.odb`` (the sign-off's layout reader
does not read the router's own database format), and keeps the ports, pin
shapes, pin order, outline and placement. The check leaves fill and decap
cells out of its comparison. The project's own checks (floorplan targets, feed points,
clock report, hold account, scan shift through every chain, four-state
runs of the patched bench) run on the ECO's database and sources as on
the release's.

16.7 Estimate and goals
-----------------------

The estimate below counts the cells of the patch and the nets that its
connections touch, as the netlist step lists them before any placement
or routing, with an allowance for hold repair. The patch adds 29 cells
and touches 69 nets: 13 new nets, 16 new D nets
of the counter, 16 nets that lose a D pin, 3 leaf clock nets, 3 scan
links split, 3 scan-enable nets and 15 released nets that gain or lose a
load.
Hold repair was expected to pad up to three ends, the scan links among
them, each adding a cell and two nets. The ECO's own goals are at most
twice these counts, with no start cell moved.

========================== ========== ======================
figure                     estimate   goal (sign-off)
========================== ========== ======================
cells added                32         at most 64
nets rerouted              75         at most 150
start cells moved          0          0
cells removed              fill only  fill only (frozen)
========================== ========== ======================

16.8 Result
-----------

The ECO of run 25 added the 29 cells of the patch and one hold cell, on
the scan link of ``u_cdc.clear_exchanges_pending`` from ``ahb_hwdata[1]``
in shift mode (+4.1 ps before it, +6.9 ps after). It rerouted 72 nets,
the 69 touched, the hold cell's net and two neighbours that the detailed
router moved, and moved or removed no released cell (*Run 25: ECO 1 on
release 1.1's routed layout*). Every target of release 1.1 holds on the
ECO's database with the same figures as run 22 but these: 57,583 cells,
2,818 hold cells (2.05% of the cell area), the odd SRAM offset at
-73.7 ps and 76.12 mW at TT. The new paths have at least +521.9 ps of
setup at SS and +15.6 ps of hold at FF in functional mode.

17 Release 1.3: the 1 GHz grade
===============================

Release 1.3 is a speed grade of release 1.2's function with core_clk at
1.000 ns. It takes the same place on the chip as release 1.2, with the
same outline, pin shapes, pin order and edges, so that its abstract can
replace release 1.2's, and it carries spare cells for later metal-only
ECOs. It is built beside the released design from the ECO's patched
sources, in a folder of its own, with its own constraints
(``constraints/orsay_hxe_1g_func.sdc`` and ``_shift.sdc``), settings
(``flow/settings/1g/``, read after the release's) and sign-off
configuration (``signoff/orsay_hxe_1g.toml``, with the locked limits of
the grade). Against release 1.2's limits these change the core_clk period
and the crossing bound to 1.000 ns and the macro power of the drop to
4.6 mW for each 64x256 and 256x128 macro and 2.3 mW for each 256x64. The
port budgets stay the same in ps, because the neighbours' wires and the
tile crossing do not speed up with the clock.

17.1 Paths at 1.000 ns
----------------------

The plan starts from release 1.1's final layout (run 22, the database
that release 1.2 keeps for every path but the ECO's) timed at 1.000 ns
with the grade's functional constraints on the sign-off's SS extraction
(run 28, ``make path-classes``). A core_clk stage then has 1,000 ps, of
which the setup uncertainty takes 35 ps, an LVT scan flop about 70 ps
clock to output and 25 ps setup, and the 5% derate about 45 ps, which
leaves about 825 ps for logic and wire, 125 ps less than at 875 MHz.
The table below gives the worst setup slack at SS of each path class and
its endpoints under zero. The classes follow the units of section 10.

=================================== =============== ========= ===================================================
class                               worst slack     failing   worst path
                                                    endpoints
=================================== =============== ========= ===================================================
gather width stage                  -69.4 ps        31        ``u_gather.read_word[368]`` to
                                                              ``u_gather.u_renorm.u_width.clear[0]``
lane complex product                -65.0 ps        20        ``g_lane[0].u_lane.partial_conjugate`` to
                                                              ``product_real[32]``
merge spin sums                     -52.0 ps        13        ``u_merge.shift_halo[141]`` to ``sum_chain[43]``
lane partial products               -51.8 ps        32        ``g_lane[0].u_lane.b[9]`` to ``k3_high[23]``
clover renormaliser                 -34.8 ps        81        ``g_bank[5].g_row[1].row_real[39]`` to
                                                              ``u_clover.u_width.exponent_out[7]``
merge renormaliser                  -20.1 ps        1         ``u_merge.sum_chain[329]`` to
                                                              ``u_merge.u_width.exponent_out[7]``
lane accumulate                     -17.1 ps        11        ``u_clover.group[1]`` to
                                                              ``g_lane[0].u_lane.matrix_sum[13]``
network interface output            +6.7 ps         0         ``u_dma.stage1_valid`` to ``ni_send_ready``
network interface input             +11.1 ps        0         ``ni_send_valid`` to ``u_gather.even_ce``
gather renormaliser shift           +13.0 ps        0         ``u_renorm.u_width.shift[0]`` to
                                                              ``u_renorm.u_shift.mantissas[2]``
other registers                     +40.4 ps        0         ``u_merge.start_record`` to
                                                              ``hold_drop_local[0]``
hop engine ports                    +87.7 ps        0         ``hop_sum_valid`` to a skid buffer's clock gate
SRAM input                          +236.6 ps       0         ``u_merge.write_valid`` to ``u_odd1`` address
walker address into the even banks  +601.4 ps       0         ``u_gather.walker_address[1]`` to ``u_even0``
                                                              address
SRAM read                           +722.9 ps       0         ``u_clover1`` read data to ``captured_row2``
DMA, scan and AHB-Lite ports        +194.9 ps       0         ``term[128]`` of the merge to ``scan_out[13]``
=================================== =============== ========= ===================================================

Release 1.1 at 1.000 ns misses setup by 69.4 ps on 189 endpoints, every
one of them inside a data path, and the network interface keeps only
+6.7 ps and +11.1 ps at the released insertion. Every SRAM path and
every other port keeps over 87 ps, so the skew schedule and the SRAM
staging of section 13 serve the grade unchanged. The walker's address
reaches the even banks with 601 ps to spare.

17.2 Fixes by class
-------------------

Every failing class lies inside a multiplier, an adder tree or a
renormaliser between two registers, and none of them has a scheduled
sink, so the schedule cannot reach them without moving a whole unit's
registers. They were built at 1.142 ns, where synthesis met its own
estimate with 5 ps to spare and the repairs stopped at zero slack. The
grade's first fix is to build them at 1.000 ns: synthesis maps the
failing cones for delay, with SLVT cells where a path needs them, and the
placement, tree and routing repairs size and swap cells against the
1.000 ns constraints. The SLVT share may reach 25% of the cells, against
5.6% in release 1.1, so the repairs have room. The table below gives the
fix for each class, in the order in which it was to be tried, and where
each class ended in the grade's runs.

=================================== ============================================ =========== ===========
class                               fix                                          run 29      run 31
=================================== ============================================ =========== ===========
gather width stage                  synthesis and repair at 1.000 ns; if short,  +59.5 ps    +55.7 ps
                                    the read word registers move early, since
                                    their SRAM read paths keep over 700 ps
lane complex product                synthesis and repair at 1.000 ns             +42.4 ps    +41.9 ps
merge spin sums                     synthesis and repair at 1.000 ns             +71.8 ps    +65.7 ps
lane partial products               synthesis and repair at 1.000 ns             +53.5 ps    +50.8 ps
clover renormaliser                 synthesis and repair at 1.000 ns             +57.3 ps    +43.2 ps
merge renormaliser                  synthesis and repair at 1.000 ns             +66.4 ps    +66.3 ps
lane accumulate                     synthesis and repair at 1.000 ns; the loop   +84.8 ps    +65.3 ps
                                    stays unscheduled (section 13.6)
network interface input             port registers at their pins (section 14.3)  +54.4 ps    +25.1 ps
                                    and repair; if short, their clock arrival
network interface output            as the inputs                                +95.7 ps    +80.3 ps
=================================== ============================================ =========== ===========

The figures are the flow's, on its own extraction of the final layout
(``make grade-path-classes``). Run 29 is the grade without spare cells
and run 31 the grade as released (section 17.8). In run 31 the worst
network interface input, ``ni_tx_ready`` into the gather's
``spare1_valid`` register, carries two HB2 cells of hold repair, which
the input's minimum delay of 0 calls for.

No class needed a second fix, and no RTL change is made for the grade.
The grade's RTL is release 1.2's, so its cycle behaviour at every port,
its 6-cycle egress latency and its 36 cycles per site at two lanes are
release 1.2's. ``grade/rtl.patch`` would hold a change of the grade's
own, applied after the ECO's patch, and does not exist. The patched
bench did not run unchanged at 1.000 ns: one of its own trial sweeps was
sized in core cycles at 875 MHz, and ``grade/bench.patch`` derives it from
the period (finding R19 of the *Orsay-HXE design review*). Every check
of the bench stays as it was.

17.3 Skew schedule
------------------

The grade keeps the schedule of section 13.2, with its groups and
reasons, but for the halo macros. At 1.000 ns the clover reads still earn
what their offset gives, and the even, odd and halo inputs keep over
220 ps of setup with their offsets (+236.6 ps in run 28), so none needs
to move for setup. The walker's 60 ps still pays for its address into the
even banks, which keeps 601 ps. The halo macros stand in the north-west
corner, farthest from the tree's root. On the grade's first trees they
reached no earlier than -55 to -62 ps, and one sink stood 18.1 ps from
the plan of -70 ps (finding R21 of the *Orsay-HXE design review*), so the
grade plans them at -60 ps (``flow/settings/1g/cts.tcl``), where the tree
can reach. That is 10 ps less hold credit at their 249 inputs, which the
hold repair makes up. Every offset must stay within 150 ps of nominal
and within 20 ps of its plan at every sink, and the insertion at the
unscheduled flops at most 350 ps with at most 80 ps of skew, as in
release 1.1. The clock report of the grade measures them.

17.4 Hold at FF
---------------

SLVT cells and faster paths bring hold closer at FF. An SLVT cell is 13
to 15% faster than its LVT twin at FF, so a short path built of SLVT
cells loses a few ps of hold. The hold aim stays at 6 ps beyond the
uncertainty (section 14.4), and the repairs at each stage pad the misses.
The offsets shrink at FF in about the ratio of the whole tree, as in
release 1.1. The halo macros, planned 10 ps later than in release 1.1,
leave their inputs less hold credit: in the grade's first layout with
spares their inputs took 152 hold cells, and 102 in run 31 (hold report),
against 32 in release 1.1.
The hold cells of the whole grade stay under the aim of 2.5% of the cell
area.

17.5 Power and drop at 1 GHz
----------------------------

The grade's workload power scales with the clock. Release 1.2 reads
76.12 mW at TT and 875 MHz, so about 87 mW is expected at 1 GHz, plus the
leakage of the added SLVT cells. The drop is judged with the macro powers
of the grade's limits, 41.4 mW for the eleven macros against 36 mW, and
the logic's power at 1.000 ns. Release 1.1 read 2.11% and 2.19%, so about
2.5% is expected, under the 3% limit, on the same grid.

17.6 Spare cells
----------------

The grade carries groups of spare cells for later metal-only ECOs on a
regular grid over the standard-cell area, placed and fixed before global
placement (``flow/2_spares.tcl``, settings in
``flow/settings/1g/spares.tcl``). Their kinds follow what ECO 1 needed
(section 16.3). Each group holds the 20 cells listed below, all LVT, in
one row or stacked over two or three rows where only a channel is near
its point. ECO 1 put 16 AND2 gates on one counter, so a group holds
four, and four groups carry a change of its size. Its hold cells were
HB2 delay cells, which the platform's dont-use list bars from the
repairs but not from a metal-only ECO, so each group holds one.

================ ====== ==========================================
cell             count  use in an ECO
================ ====== ==========================================
SDFHx1           1      a register, the design's scan flop
AND2x2           4      gating and next-state terms
AND3x1, AND4x1   1 each decodes
OR2x2            1      merges of enables
AO21x1, AO31x2   1 each hold muxes and loads
AO32x1, AO33x2   1 each wider hold muxes
OA21x2           1      enables with a clear
NAND2x1, NOR2x1  1 each inverted terms
INVx1            2      polarity of a flop's QN
BUFx4f           1      a new net of high fanout
HB2xp67          1      hold delay on a new path
TIELOx1          1      ties every input of the group
================ ====== ==========================================

The grid has a pitch of 19.98 um in x and y (370 sites, 74 rows), with
its first point 2.862 um and 4.185 um from the core's lower left corner,
so that 12 by 10 points stand centred on the core, each on the site grid
and in the middle of a row. A row site then lies at most half a pitch
from the nearest point in x and in y, 20 um in all. A point on a macro,
its halo or a blockage moves its group to the nearest free row place
within one pitch, and is dropped where the moved group would stand closer
than half a pitch to another group or no free place is near. On the
grade's floorplan 70 groups stand on their points, 12 moved (11 by at
most 5.1 um, the group west of u_halo2 by 19.9 um), 5 are stacked and 38
points are dropped, so 82 groups of 1,640 cells and 178.1 um2 stand in
the layout. Beside the macros the grid thins: the last sites of the rows
west of u_clover0 lie 22.6 um (x plus y) from the nearest group's centre,
the farthest of any row site, and about 19 um from the nearest spare
cell. The floorplan check prints this reach on every run (finding R22).

Every input is tied to the group's own tie-low net, the flop's clock
among them, so the tree builder never sees a spare flop as a sink. Every
output is left without a net. The cells and the tie nets are FIRM and
dont_touch, which keeps them from placement, the repairs and the clock
tree, and the scan stitch leaves the spare flops out of every chain.
The spares count in the cells and the cell area, but not among the hold
cells. The floorplan check's target ``spare_cells`` holds the count, the
grid, the kinds, the ties, the open outputs, the chains and the status on
the placed and the final layout, and its self-test breaks a tie and
drives an output. The sign-off needs no entry for the spares. The
requirements ask that every cell serve the function; the spares serve
the metal-only ECOs that release 1.3 asks them for (finding R25).

17.7 Build and checks
---------------------

``make grade-NAME`` runs any flow or check target on the grade's folder
(``build/orsay_hxe_1g``), whose sources are the ECO's patched copy with
``grade/bench.patch`` applied after the ECO's bench patch. ``make
signoff`` of commit ``199718f`` builds and signs off release 1.1, ECO 1
and the grade, and runs every own check on each (section 21.5). The grade's
pins are made as listed in ``flow/settings/1g/pin_placement.tcl``, which
``flow/pins_from_def.py`` writes from release 1.2's final DEF
(``make grade-pins``). ``make grade-check-pins`` compares it with that
DEF, the sign-off's ``[frozen]`` table compares the grade's ports, pins,
pin order and outline with release 1.2's final layout, and the views
check compares the grade's LEF outline and pins with release 1.2's LEF.

17.8 Result
-----------

Run 31 is the grade as released: synthesis at 1.000 ns, release 1.2's
pins, the spare groups of section 17.6, the halo plan of section 17.3,
and release 1.1's flow with the grade's settings (*Run 31: the 1 GHz
grade*). The table below gives its targets beside release 1.2's, from
the sign-off and the project's own reports.

=================================== ======================== ============================
target                              release 1.2 (run 25)     release 1.3 (run 31)
=================================== ======================== ============================
core_clk period, setup at SS        1142 ps, +73.3 ps        1000 ps, +30.8 ps
hold at FF, func and shift          +4.6 ps                  +3.9 ps, +3.7 ps
insertion at unscheduled flops      290.2 ps mean, 303.5     290.4 ps mean, 305.6 latest
                                    latest
skew at unscheduled flops           27.0 ps                  28.9 ps
offsets (plan)                      clover -79.7 (-80),      clover -72.9 (-80), walker
                                    walker -69.5 (-60), even -69.6 (-60), even -97.7
                                    -95.7 (-95), odd -73.7   (-95), odd -66.8 (-75),
                                    (-75), halo -62.0 (-70)  halo -56.9 (-60)
hold cells                          2.05% of cell area       2.22% (224.1 um2)
SLVT cells                          5.6%                     3.7% (2,216 of 59,203)
die and outline                     44,181.4 um2             the same, pins equal
static drop, VDD and VSS            2.11%, 2.19%             2.35%, 2.50%
egress latency, clover cycles       6, 36 x 2 = 72           6, 36 x 2 = 72
worst port slack                    +151.8 ps (ni input)     +26.4 ps (ni input)
workload power at TT                76.12 mW                 87.05 mW
spare cells                         none                     82 groups, 1,640 cells,
                                                             178.1 um2
=================================== ======================== ============================

Every target holds. The worst setup path is a network interface input,
``ni_tx_ready`` into the gather's ``spare1_valid``, with two HB2 cells of
hold repair on it. Every offset stands within 20 ps of its plan at every
sink, the furthest the odd group's worst sink at 11.2 ps. The sign-off
passed every check but its record, which needs a run with ``--record``,
and every own check passed but the views check, whose SS timing models
overstate one hold arc by 5.10 ps (section 11.2 of the *Orsay-HXE
integration notes*; open in ``signoff/pending``).


18 ECO 2: STATUS[1] after a core reset
======================================

Release 1.4 changes two register functions of the grade as a metal-only
ECO on release 1.3's routed layout. ``STATUS[1]`` reads 1 from the read
in which ``STATUS[0]`` first shows a core reset until the core has
acknowledged the fresh configuration snapshot that it takes after the
reset, and ``CAPABILITY[31:24]`` reads 2 (*Orsay-HXE port and register
interface*, sections 6.2, 6.5 and 9.1). Every cell, place and fill cell
of release 1.3 stays, and only metal and via layers change. The RTL and
bench changes are patches (``eco/eco2_rtl.patch``,
``eco/eco2_bench.patch``) that the build applies to a copy of the grade's
sources, and the layout change is a script on the grade's routed
database, built in ``build/orsay_hxe_1g_eco2``.

18.1 Logic
----------

Two hclk terms change and two read-data registers trade their next-state
terms. The synchronised armed level of the status transfer,
``status_armed_seen``, falls when the core domain is reset, and
``STATUS[0]`` is its complement.

============================ =========================================================
register                     next state in release 1.4
============================ =========================================================
``u_cdc.config_dirty``       also set while ``status_armed_seen`` is low, so that the
                             snapshot after a core reset counts as unsent
``u_ahb.hrdata_q[1]``        ``STATUS[1]`` also reads 1 while ``status_armed_seen``
                             is low, at the same reads as ``STATUS[0]``
``u_ahb.hrdata_q[24]``       0 on every read, held otherwise (bit 25's old term)
``u_ahb.hrdata_q[25]``       1 on a read of ``CAPABILITY``, held otherwise (bit 24's
                             old term)
============================ =========================================================

``config_dirty`` stays set until a snapshot is answered after the core
has left reset, and ``config_sent_dirty`` then holds ``STATUS[1]`` until
that snapshot's completion, as for a write. Both request and armed
levels fall at the same core edge of a reset and reach hclk through
two-stage synchronisers, so they arrive within one hclk cycle of each
other. A completion caused by the reset's fall of the request is seen at
most one cycle before the armed level falls, and ``config_sent_dirty``
clears one edge after the completion is seen, so ``STATUS[1]`` does not
fall between the two. The outcome in each phase of a transfer is
tabled in interface section 9.1.

18.2 Comparison
---------------

``flow/eco2_compare.py`` finds the registers whose next state the patch
alters, by comparing the patched RTL's synthesis (``make eco2-synth``,
release 1.3's synthesis script and constraints) with the grade's final
netlist. Registers are matched by instance name, and their outputs, the
input ports and the SRAM outputs get the same random words in both
netlists. The next state of every register, every output port and every
SRAM input is compared over 256 patterns with every port free, with an
AHB read of each of the ten registers, and with an AHB write, because
free ports seldom make a bus transfer. The comparison of run 34 finds the
four registers of section 18.1 and no port, and the edit stops unless its
table is written for exactly the registers found. Random patterns can
miss a difference; the sign-off's equivalence check of the final netlist
against the patched RTL is the proof.

18.3 Gates and spares
---------------------

The change needs two gates, and each is taken from the nearest unused
spare of its kind by a query of the database: a spare is unused while
every input sits on its group's tie and its output is open, and the
distance is taken from the centre of the cells whose pins it joins. The
revision needs no gate: the two read-data bits keep their flops and
cells, and trade the cells' outputs and their feedback inputs.

============== ======= ============== ======= ========= ==========================================
gate           kind    spare          group   distance  function
============== ======= ============== ======= ========= ==========================================
status_ready   NOR2x1  spare_8_6_14   8,6     18.7 um   ``status_configured & status_armed_seen``
                                                        from the two flops' QN, into the AND3 of
                                                        ``STATUS[1]``'s read term in place of
                                                        ``status_configured``
dirty_hold     AND2x2  spare_8_7_1    8,7     13.6 um   the complement of ``config_dirty``'s
                                                        next state (the OA211) and
                                                        ``status_armed_seen``, into the inverter
                                                        that drives its D pin
============== ======= ============== ======= ========= ==========================================

The distances are Manhattan, from the spare's centre to the centre of
the logic that it joins. The farthest cell that a spare joins lies
26.2 um away (``status_ready`` to the AND3 of the read term). Both spares
are LVT and drive hclk paths of 5 ns, so neither needs a larger drive.
Seven cells of the grade are reused by name, and the edit checks each
one's kind and the pins that it joins before it moves a pin
(``flow/settings/eco2.tcl``). No spare flop is used, so no chain changes
and no register has a new name.

18.4 Nets and layers
--------------------

The change moves 12 pins: four spare inputs off their ties, two spare
outputs onto new nets, and six pins of the grade's cells. A pin that
leaves a net drops only the cut onto it (V1 onto an M1 pin, V2 onto a
flop's M2 D pin), with the wiring that then leads nowhere. A pin that
joins a net is routed to the nearest pin that stays on that net, through
a tap net of its own. The routing runs in a scratch session read from
the edited DEF, in which every other net keeps its wiring as special
wires that the router may not move (``flow/eco2_2_route.tcl``), and
``flow/eco2_splice.py`` writes the new wiring into the edited layout.

Every wire that a leaving pin leaves behind lies on M2 and M3, and the
new wires are held to M2 and M3, so the change draws on four masks: V1,
M2, V2 and M3. A V1 via carries an M1 enclosure of 18 by 22 nm, which
lies inside the M1 shape of the pin that the via lands on, so the M1
drawn with the cells, and the mask made from it, stays release 1.3's.
``make eco2-check-m1`` shows this on every build. The ``[frozen]`` table
holds M1, V3 to V9 and M4 to M9 unchanged, and keeps the ports, pins, pin
order, outline, placement and base layers. Its M1 item counts each via
that lands on a pin as an M1 change, and a spare's output has no via in
release 1.3, so no change through the spares can pass it; the item is
excepted for the 15 nets of the change, with that reason, and held for
every other net. Wiring of more than three layers was avoided
by the choice of logic: each pin move lands on a net whose old wiring
near it is on M2 and M3, and no pin joins or leaves one of the AHB decode
nets, which run up to M7. A first choice set ``config_dirty`` by an OR2
behind the inverter that feeds its D pin, which left a dead M4 jog on
the inverter's net and a wire under the M3 minimum area; the AND2 ahead
of the inverter leaves that net alone.

The estimate counts the nets whose pins change, before routing: the two
new nets, the two tie nets, and 11 nets of the grade (five that gain a
pin, three that lose one, three that do both), 15 in all. The ECO's goals are
at most twice that, and no cell added, removed, moved or resized.

========================== ========== ======================
figure                     estimate   goal (sign-off)
========================== ========== ======================
nets rerouted              15         at most 30
cells added                0          0
cells removed              0          0
cells moved                0          0
cells resized              0          0
========================== ========== ======================

18.5 New paths
--------------

Every new path is an hclk path, with the 5 ns period. The slack below is
that of the worst path through a touched net into each endpoint, from
the ECO's final step at SS (setup) and FF (hold), on extracted wires
(run 34); the run's record compares each endpoint's worst path before
and after. Shift mode gives the same hold figures, and
+7,377 ps of setup at the 10 ns scan clock.

=============================================== ============ ==========
endpoint                                        setup at SS  hold at FF
=============================================== ============ ==========
``u_ahb.hrdata_q[24]`` D                        +1787.4 ps   +76.5 ps
``u_ahb.hrdata_q[25]`` D                        +1806.4 ps   +43.8 ps
``u_cdc.config_dirty`` D                        +2033.9 ps   +62.7 ps
``u_ahb.hrdata_q[1]`` D                         > +4361 ps   +102.3 ps
``u_cdc.u_status_ack_sync.stage2_q`` SI (scan)  --           +22.1 ps
=============================================== ============ ==========

The setup slack of ``hrdata_q[1]`` is not among the 40 worst of the
report, whose last is +4361.1 ps. The worst hold slack of any path
through a touched net is +22.1 ps, on the scan link from the armed
synchroniser, whose wire the tap to ``status_ready`` lengthens. No hold or slew repair was needed, so no
spare HB2 or buffer is used.

18.6 Spares left
----------------

After ECO 2 the layout holds 80 groups with every spare unused and two
groups with one spare used each. The table gives the spares left by
kind against ECO 1's size, the largest change made so far. Each kind
holds more than ECO 1 needed, and ECO 1's 16 AND2 gates on one counter
would take the four AND2 cells of four groups near it.

============== ====== ===================
kind           left   ECO 1 used
============== ====== ===================
SDFHx1         82     3
AND2x2         327    16
AND3x1         82     1
AND4x1         82     1
OR2x2          82     1
AO21x1         82     0
AO31x2         82     1
AO32x1         82     1
AO33x2         82     1
OA21x2         82     0
NAND2x1        82     0
NOR2x1         81     0
INVx1          164    2
BUFx4f         82     1
HB2xp67        82     1
============== ====== ===================

The floorplan check tells the used spares, listed by the edit in
``1_spares_used.txt``, from the untouched ones: a used spare must have
every input off its tie and its output joined, an unlisted one must be
untouched, and the check prints the spares left by kind.

18.7 Build and checks
---------------------

``make eco2`` builds ECO 2 in ``build/orsay_hxe_1g_eco2`` from the grade's
final layout: the patched RTL's synthesis (``make eco2-synth``), the
comparison (``make eco2-compare``), the edit (``flow/eco2_1_edit.tcl``),
the routing with every other wire held (``flow/eco2_2_route.tcl``), the
splice (``flow/eco2_splice.py``), the database read back from the spliced
DEF with the grade's dont_touch flags and FIRM or LOCKED status set again
(``flow/eco2_3_load.tcl``), and the router's rule check, the timing of the
new paths and the final views (``flow/eco2_4_final.tcl``). Each step saves
its output, and a step is redone when its inputs' content changes. ``make
eco2-checks`` runs the own checks on ECO 2's database and sources, and
``make signoff`` of commit ``199718f`` builds and signs off release 1.1,
ECO 1, the grade and ECO 2 in turn. The sign-off configuration's faults plant a used spare
missing from the edit's list, a register missing from the comparison, a
V1 via moved off its pin, ``STATUS[1]`` that ignores the core reset again
(at a release) and a misjoined clover SRAM clock (at a release).

18.8 Result
-----------

Run 34 built ECO 2 as released, and runs 35 and 36 rebuilt it from a
clean checkout with the same final DEF (*Run 34: ECO 2 on the grade's
routed layout*; *Release 1.4: runs 35 and 36*). It added, removed, moved
and resized no cell, rerouted 15 nets against the estimate of 15, and
drew on V1, M2, V2 and M3, with every other layer as in release 1.3 but
the M1 enclosures of the new vias, each inside its pin. Every figure of
release 1.3 holds on its database: setup +30.8 ps at SS, hold +3.9 ps in
func and +3.6 ps in shift at FF (+3.7 ps in release 1.3, at an input far
from the change), the same insertion, skew, offsets, hold cells, SLVT
share, die, drop, power, latency and throughput. The sign-off's release
run passed with 31 checks, and every own check passed but the views
check, which keeps the grade's one item (``signoff/pending``).


19 Release 1.5: the one-macro halo derivative
=============================================

Release 1.5 is a derivative of the 1 GHz grade, ``orsay_hxe_1g_halo256``,
with release 1.4's function and the halo buffer in one 256x256 macro in
place of four 256x64 macros. The four halo macros of the grade share one
address, enable and write enable, and each holds a 64-bit quarter of the
256-bit halo word, so the kit's ``fakeram7_256x256`` holds the same 256
words whole. The derivative takes the grade's place on the chip with the
grade's die, ports, pin shapes and pin order, and carries eight macros
in place of eleven. Its sources are ECO 2's patched copy with one patch
(``halo256/rtl.patch``), which adds the wrapper ``hxe_sram_256x256``
(instance ``u_halo``, macro ``u_halo.u_macro``) and removes the four
instances ``u_halo0`` to ``u_halo3``. ``CAPABILITY`` reads 0x0240A002, as
in release 1.4, since software sees the same block. The wrapper disables
the macro while the chains shift, as the other wrappers do.

19.1 Macro
----------

The table below compares the new macro with the four that it replaces,
from the kit's Liberty and LEF views. The timing tables of the two
macros are the same, and so is the energy that the views charge on each
clock edge, enabled or not, so by the kit's views the halo's clock pins
cost a quarter of what they did. The views are abstract: they charge an
access of 256 bits what they charge for 64, so this is an estimate of
the views and not of a real array, and the locked limits give the macro
the four macros' 9.2 mW.

=========================== ============================ ============================
item                        four fakeram_256x64          one fakeram7_256x256
=========================== ============================ ============================
signal pins                 4 x 138 (64 + 64 + 10)       522 (256 + 256 + 10)
clock pins                  4                            1
clock to output             218 ps                       218 ps
setup, hold at the inputs   50 ps, 50 ps                 50 ps, 50 ps
input capacitance           5 fF, clock 25 fF            5 fF, clock 25 fF
access energy, clock pin    4 x 1.345                    1.345
leakage                     4 x 128.9 uW                 128.9 uW
size (LEF)                  4 x 16.72 x 42.0 um          33.25 x 84.0 um
area (LEF)                  2,808.96 um2                 2,793.00 um2
pin edge                    4 x 42 um on M4              84 um on M4
=========================== ============================ ============================

Every signal pin lies on M4 on the macro's west edge in R0, at a pitch of
0.144 um (three M4 tracks): the read data in the lower 36.8 um, the write
data from 39.7 to 76.5 um and the address and controls in the top 5 um.
The macros' area falls from 13,246.8 um2 to 13,230.8 um2, over the
limit's minimum of 13,230 um2. The drop analysis takes the 256x256 macro
at 9.2 mW, the four 256x64 macros' 4 x 2.3 mW at 1 GHz, by the
derivative's locked limits.

19.2 Floorplan
--------------

The halo macro stands where the receiver's writes and the merge's reads
meet. The receiver takes its flits from the ingress pins along the north
edge (``ni_rx_data`` spans x = 0.8 to 151.4 um), and the merge sends its
sums to the hop-sum pins on the west edge (core y = 87 to 144 um). The
macro stands in the north-west corner with its back to the west core
edge, its top on the core's top edge and its pin edge facing east into
that logic, MY, which puts its write-data pins nearest the ingress and
its read-data pins beside the hop-sum pins. The spinor and clover banks
keep the grade's places, which follow their own data flow. The table
below gives every macro's place from the core's origin
(``flow/settings/1g_halo256/floorplan.tcl``).

========== ========== ========== =========== ==============================
macro      x (um)     y (um)     orientation pin edge faces
========== ========== ========== =========== ==============================
u_odd1     0          0          MY          east, the merge and the lanes
u_odd0     0          48.96      MY          east
u_halo     0          103.92     MY          east, receiver and merge
u_even0    192.24     141.12     R0          west, the gather
u_even1    192.24     92.16      R0          west
u_clover0  157.464    0          R0          west, the lanes
u_clover1  176.364    0          MY          east, its channel
u_clover2  208.764    0          R0          west, its channel
========== ========== ========== =========== ==============================

The die is the grade's, 229.824 x 192.240 um (44,181.4 um2), with a core
of 225.504 x 187.920 um. The flow sizes the outline from the frozen cell
area and the grade's macro area (``CORE_FROZEN_MACRO_AREA``), so that it
is the grade's to the site. Every macro keeps the rows 2.16 um away in x
and 1.08 um in y, as in the grade, and the 8.16 um gap between the backs
of ``u_odd0`` and ``u_halo`` is closed to placement, as every gap under
10 um between macro backs is. The one macro covers the west edge where
the grade's narrower pair left rows from x = 18.9 um, so the derivative's
rows start at x = 35.424 um; the sign-off's frozen check reads the extent
of the rows as the core and is told so (``frozen.except``), while the
die, ports, pins and pin order are compared unchanged.

A channel free of cells runs along the halo macro's pin edge, 15.39 um
wide (``MACRO_PIN_CHANNELS``). It is sized by the rule of the grade's
macro channels: the macro's 522 signal pins over 70% of the M3 and M5
tracks that cross the channel (27.8 and 20.8 tracks per um), rounded up
to the site. The macro spans 33.25 um of the grade's 41.56 um bank, and
its channel ends at x = 50.80 um, 7.08 um east of the grade's bank, so
the macro and its channel take about 595 um2 more than the grade's bank
and channel did, which the logic's rows give up. The placed design fills 54.4% of the core, against 53% planned and
54.5% in the grade's placement (floorplan check).

19.3 Pins and tracks at the halo edge
-------------------------------------

The halo macro's pins leave on M4 and reach the logic on M4 to M6. Over
the 84 um of its pin edge there are 1,750 M4 tracks, of which the 522
pins take every third, and 1,312 M6 tracks, so every pin net can leave
the edge on its own horizontal track and turn on M5 in the channel, whose
747 vertical M3 and M5 tracks give 523 at the 70% share, or 517 without
the eight M5 tracks under the supply strap pair at x = 45.6 to 45.9 um.
The router routed every pin net through it with no violation. The macro and
its channel lie in the west third of the core (the channel ends at
x = 50.8 um from the die's origin), clear of the M7 band over the middle third (x = 77.3 to
152.5 um), so the band stays free of this block's M7 as the floorplan
check confirms on every run.

19.4 Halo clock offset
----------------------

The halo group keeps a plan of -60 ps on its one clock pin, derived from
the macro's paths on the derivative's first tree. The table below gives
the worst path of each kind at the macro with the offset as built,
timed on the final layout with extracted wires (SS for setup, FF for
hold, functional mode). The macro's own figures come from its typical
view under the 10% derate, so its rows are estimates of that view.

=========================== =========== ==========================================
path                        slack       binds
=========================== =========== ==========================================
read, macro to merge, SS    +745.5 ps   nothing: the merge captures on a gated leaf
write, receiver to macro,   +450.8 ps   pays the offset, with over 390 ps to spare
SS
write hold, FF              +19.6 ps    the macro's 55 ps hold (50 ps + 10%)
                                        against a staging flop's 32 ps clock to
                                        output
read hold, FF               +134.0 ps   nothing
write hold, shift, FF       +19.6 ps    the same path under scan_clk
=========================== =========== ==========================================

The write hold sets the offset. A staging flop's clock to output at FF
(32 ps) falls short of the macro's derated hold check (55 ps), so the
macro must be clocked early by the difference and the uncertainty, or
each of its 266 inputs needs hold cells. The credit that an offset gives
is what remains after CRPR with the 5% derate on both divergent branches:
the clock report measures -61.5 ps at SS for the halo pin and -35.6 ps
at FF, and credits 47.2 ps at SS and 25.7 ps at FF against its reference
flop (``u_gather.read_word[222]``) over 285.9 ps of divergent branches.
The binding write pair shares the tree down to
``clkbuf_4_0__f__017001_`` and gains 31.4 ps at FF. The tree cannot
clock the macro earlier: from the north-west corner its first join
reached no earlier than 227.9 ps against an aim of 218.0 ps, as the
grade's pair there did. The read path would welcome an earlier clock but
does not need it, and the write setup pays 60 ps of its 450 ps. The
offset stands 1.5 ps from its plan and 61.5 ps from nominal, within the
limits of 20 ps and 150 ps, and the halo inputs took no hold cells (hold
report, class SRAM inputs absent).

19.5 Power and drop
-------------------

The workload power at TT falls, by the kit's views, by the clock-pin
energy and the leakage of the three macros given up, while the logic
stays as in the grade. The views charge 1.345 pJ on each clock edge of
every macro, enabled or not, so three fewer clock pins save about
8.1 mW at 1 GHz, and leakage falls by 3 x 128.9 uW, 0.39 mW. The
sign-off's power check reports the logic and the macros apart, which
measures the figure against the grade's 87.05 mW on the same views. It
rests on the kit's abstract macro views, and no saving beyond them is
claimed for a real array.

The drop is judged with the locked 9.2 mW for the halo macro, to which
the sign-off adds the macro's Liberty power (2.98 mW), 17.4 mA on each
supply net. The macro's supply pins are 109 VDD and 110 VSS rails on M4
across its width, and the core grid's M5 straps (0.12 um, pitch 10.8 um)
cross it four times a net and join every rail by a via (436 and 440 V4
vias), under eight M6 straps. Each rail then carries about 0.16 mA over
at most 5.4 um to a strap, which adds under 1% to the grid's drop at the
west edge. The grade's worst drop lay at its halo bank (2.50% on VSS at
``u_halo1``, 5.19 mW fed by one strap a net), and the derivative's macro
reads 1.48% (VSS) and 1.60% (VDD) at its worst point, under the 3%
limit.

19.6 Spare cells
----------------

The spare cells follow the grade's plan: groups of the 20 cells of
section 17.6, on the 19.98 um grid with the same origin, placed and fixed
before placement. On the derivative's floorplan 70 groups stand on their
points, 7 moved, none stacked and 43 points are dropped, so 77 groups of
1,540 cells and 167.3 um2 stand in the layout. The halo macro and its
channel cover more of the north-west than the grade's bank and channel
did, which drops five groups there. The farthest row site from a group's
centre is 22.6 um (x plus y), at (157.5, 16.3) um west of ``u_clover0``,
as in the grade, and the floorplan check prints it on every run (finding
R22).

19.7 Build and checks
---------------------

``make halo256-NAME`` runs any flow or check target on the derivative's
folder (``build/orsay_hxe_1g_halo256``), whose sources are ECO 2's
patched copy with ``halo256/rtl.patch`` applied (``make
halo256-sources``). Its constraints are
``constraints/orsay_hxe_1g_halo256_*.sdc``, the grade's with the new
macro in the SRAM derate, and its settings
``flow/settings/1g_halo256/``, which read the grade's and then set the
macro views, the outline's macro area, the macro table, the pin channel
and the halo group's clock pin. The layout scripts are the release's: the
macro placement takes the table where a design's settings give one. ``make
halo256-checks`` runs the own checks, and ``make signoff`` of commit
``199718f`` builds and signs off release 1.1, ECO 1, the grade, ECO 2 and
the derivative. The
derivative's configuration (``signoff/orsay_hxe_1g_halo256.toml``)
compares its ports, pins, pin order and die with the grade's final
layout, and its faults plant a spoiled floorplan, a cut scan link, a
misjoined clover SRAM clock and an unreset DMA flag in the derivative's
own databases and sources.

19.8 Result
-----------

Run 37 built the derivative and signed it off (*Run 37: the one-macro
halo derivative*), and runs 38 and 39 rebuilt it from a clean checkout
with the same final DEF and passed its release run (*Release 1.5: runs
38 and 39*). The table below gives its targets beside the grade's,
from the sign-off and the project's own reports.

=================================== ======================== ============================
target                              grade (run 31)           derivative (run 37)
=================================== ======================== ============================
core_clk period, setup at SS        1000 ps, +30.8 ps        1000 ps, +41.4 ps
hold at FF, func and shift          +3.9 ps, +3.7 ps         +2.8 ps, +2.8 ps
insertion at unscheduled flops      290.4 ps mean, 305.6     278.5 ps mean, 290.0 latest
                                    latest
skew at unscheduled flops           28.9 ps                  31.5 ps
offsets (plan)                      clover -72.9 (-80),      clover -83.8 (-80), walker
                                    walker -69.6 (-60), even -71.1 (-60), even -99.8
                                    -97.7 (-95), odd -66.8   (-95), odd -67.7 (-75),
                                    (-75), halo -56.9 (-60)  halo -61.5 (-60)
hold cells                          2.22% (224.1 um2)        2.30% (232.8 um2)
SLVT cells                          3.7%                     3.3% (1,978 of 59,467)
die, pins and pin order             44,181.4 um2             the grade's, 0 changes
macro area                          13,246.8 um2             13,230.8 um2 (at least
                                                             13,230)
static drop, VDD and VSS            2.35%, 2.50%             2.21%, 2.34%
egress latency, clover cycles       6, 36 x 2 = 72           6, 36 x 2 = 72
worst port slack                    +26.4 ps (ni input)      +51.4 ps (ni input)
workload power at TT                87.05 mW                 78.41 mW
spare cells                         82 groups, 1,640 cells   77 groups, 1,540 cells
=================================== ======================== ============================

Every target holds. The workload power falls by 8.64 mW on the kit's
views, of which the macros give 8.40 mW (74.27 to 65.88 mW in the
sign-off's power check) and the clock tree most of the rest. The figure
is measured on the same views as the grade's, and the macro part rests
on the kit's abstract macro views (section 19.5). The worst drop no longer lies at the halo
macro but at clock buffers in the band. The views check passes every
item on the derivative, the timing models at ``hop_sum_valid`` included.

20 Release 1.6: power recovery of the derivative
================================================

Release 1.6, ``orsay_hxe_1g_halo256_lp``, is a low-power version of the
derivative of section 19 that the chip takes in the same place: release
1.5's function, ports, port timing, die, pins and pin order at 1 GHz,
with its logic power on the bench's workload at TT cut by at least 20%,
from 12.68 mW to at most 10.1 mW in the integration report's split. Its
sources are the derivative's copy with one patch (``lp/rtl.patch``),
which puts register groups that load in few cycles behind clock gates
of the wrapper ``hxe_clock_gate``. ``CAPABILITY`` reads 0x0240A002, as
in release 1.5, since software sees the same block.

20.1 Measured power
-------------------

The power of release 1.5 was measured on its final netlist (run 37)
with the activity that the sign-off took from the bench's workload on
that netlist (3,426 core_clk cycles at 1 GHz), wires extracted, at TT
(``make halo256-power-report``, ``flow/power_split.py``). Each
instance's power is computed twice: with the whole activity, and with
only the clock network toggling. The second gives the clock-pin power
of flops and macros, and the difference their data power. Combinational
cells belong to the unit of the registers that they feed, or failing
that of those that drive them. Clock buffers belong to a unit where every
sink below them does, and to the clock tree otherwise. The table below
gives the split in mW.

===================== ========= ======= ============= ======== ======= ======== ======= ======
unit                  flop      flop    combinational clock    leakage macro    macro   total
                      clock pin data                  buffers,         clock    access
                                                      gates
===================== ========= ======= ============= ======== ======= ======== ======= ======
gather                0.755     0.275   0.110         0.343    0.019   0        0       1.503
halo receiver         0.682     0.025   0.016         0.173    0.005   0        0       0.901
merge                 0.622     0.329   0.328         0.303    0.046   0        0       1.628
clover engine         1.361     1.754   2.303         0.633    0.050   0        0       6.100
DMA                   0.201     0.197   0.359         0.098    0.013   0        0       0.867
configuration, AHB    0.279     0.002   0.008         0.044    0.003   0        0       0.335
clock tree (shared)   0         0       0             0.924    0.002   0        0       0.927
halo macro            0         0       0.011         0.020    0.129   2.690    0.175   3.025
even macros (2)       0         0       0.030         0.121    0.258   5.380    0.509   6.299
odd macros (2)        0         0       0.035         0.069    0.260   5.380    0.312   6.055
clover macros (3)     0         0       0.036         0.082    0.387   8.070    1.029   9.603
total                 3.899     2.581   3.237         2.809    1.175   21.518   2.026   37.245
===================== ========= ======= ============= ======== ======= ======== ======= ======

The logic, every cell but the macros themselves, takes 12.67 mW here,
as in the integration report (12.68 mW), and 12.54 mW in the sign-off's
own power run, which reads its own extraction. The flops' clock pins are the largest class. Of
the 15,180 core_clk flops, 12,404 (81.7%) stand behind the 45 gates of
release 1.5, whose enables match their loads (each gate opens in the
cycles in which its registers change, 0.6% to 14.9% of the cycles), and
take 0.52 mW of clock-pin power. The gates remove 78.9% of the clock
edges at the core_clk flops. The other 2,776 core_clk flops in 190
register groups have no gate and take 3.38 mW, of which 2.62 mW is spent
on edges in which the register keeps its value. The 155 hclk flops have
no gate either and run at 200 MHz. The clock tree above the gates toggles in
every cycle: its 137 buffers take 2.44 mW, 1.38 mW of it in the 65 leaf
buffers that drive those ungated flops, against 0.35 mW in the 520
buffers below the gates.

The table below groups the ungated registers by function, with the
clock-pin power that they spend on edges that load nothing. The load
share is the share of the workload's cycles in which the register's
value changes in the RTL's run of the same workload.

========================================= ====== ====== ========== ========= ==========
group                                     groups flops  load share clock pin on idle
                                                                   mW        edges mW
========================================= ====== ====== ========== ========= ==========
renorm pipelines of gather, clover, merge 17     842    0.1-7.5%   1.016     0.975
halo receiver write flit and slot state   11     544    4.7-9.4%   0.667     0.627
clover lanes                              23     804    67%        0.937     0.315
status snapshot and counters              20     189    0-6.5%     0.237     0.236
merge records and exponents               54     209    0-7.5%     0.257     0.250
clover control and exponents              26     74     0-7.5%     0.089     0.080
gather control                            22     78     0.1-4.7%   0.095     0.093
DMA and AHB                               12     30     0-14.9%    0.037     0.034
other                                     6      6      0-6.5%     0.007     0.007
total                                     190    2,776             3.382     2.618
========================================= ====== ====== ========== ========= ==========

The largest single groups are ``u_halo_rx.write_flit`` (209 flops),
``u_gather.u_renorm.stage1_values`` (204), the gather's renorm mantissas
(192), ``u_halo_rx.slot_read`` and ``slot_full`` (160 each), the clover's
and merge's renorm mantissas (128 and 96) and ``u_cdc.status_snapshot``
(84), each loading in under 10% of the cycles. The power report lists
every group with its gate, flops, load share, open share and power.

The table below gives, for each unit, the share of the workload's
cycles in which none of its registers changes, and its longest idle
stretches.

===================== ====== ================ ===================================
unit                  idle   in stretches of  longest stretches, cycles (from
                             16 or more       cycle)
===================== ====== ================ ===================================
gather                95.0%  95.0%            2,438 (989), 696 (127), 119 (7)
halo receiver         90.4%  87.6%            2,186 (1,241), 696 (127), 120 (6)
merge                 90.3%  90.0%            730 (127), 185 (3,242), 124 (860)
clover engine         32.0%  32.0%            993 (8), 103 (3,324)
DMA                   84.9%  84.8%            2,618 (809), 167 (127), 120 (6)
configuration, AHB    40.8%  1.2%             41 (33), 9 (13)
===================== ====== ================ ===================================

The macros' clock pins take 21.52 mW of the macros' 24.58 mW in their
Liberty views, charged on every edge whether the macro is enabled or not
(finding R34).

20.2 Plan
---------

The measurement points at one cause: 2,776 flops are clocked in every
cycle but load in few, and the tree's leaf buffers that drive them run
with them. The plan puts them behind gates whose enables are their load
conditions, and takes the other fixes that were weighed only where the
measurement shows an opportunity. The table below lists the fixes with
their measured opportunity and the estimated saving at TT.

=============================== ===================== ============= ===========================
fix                             opportunity           est. saving   decision
=============================== ===================== ============= ===========================
register gates on load          2.62 mW of clock-pin  2.27 mW       taken: 25 gates, 2,496
conditions                      power on idle edges                 flops (section 20.3)
leaf buffers behind the new     1.38 mW in 65 leaf    0.9 mW        follows from the gates
gates                           buffers of ungated
                                flops
existing gates' enables         open share equals     0             none needed
                                load share (45 gates)
coarse gates on units' branches clover engine idle    under 0.05 mW not taken
                                29% of the cycles
operands held at idle stages    stage registers that  in the        taken by the stage gates
                                load every cycle      register
                                                      gates
macro clock gates               21.52 mW of the       about 19 mW   not taken in release 1.6
                                views' clock-pin      of the views
                                power
clock tree built for power      always-on tree        measured      the derivative's settings
                                2.44 mW               after build
=============================== ===================== ============= ===========================

With the gates the logic is expected at about 9.5 mW in the integration
report's split (12.68 mW less 3.2 mW), under the 10.1 mW target, and the
workload at about 75.2 mW. The configuration's goal on ``power_mw`` is
set at 75.8 mW, the target's figure: release 1.5's 78.41 mW less 20% of
its logic.

The gates' own clock pins cost 0.49 uW each at 1 GHz, 12 uW for 25. A
gate on a group of fewer than about eight flops saves less than its
enable logic and clock pin cost, so those groups, the control flags and
the state machines stay ungated (282 flops, 0.31 mW of the idle-edge
power). The walker's registers stay ungated too, because they carry
their own -60 ps offset on one clock driver (section 17.4).

A gate on the clover engine's branch above its register gates would
remove only the clock pins of its gates and the buffers between the tree
and them in its 993 idle cycles, since every clover register group is
already shut there. That is under 0.05 mW for a second gate delay in
every clover branch, so it is not taken. The same holds for the other
units, whose registers change in 5 to 15% of the cycles.

The stage gates hold each pipeline register between loads, so the logic
behind it sees no new operand in a cycle whose result is not used. This
is the operand isolation that the clover lanes and the merge's exponent
alignment need: their registers no longer reload every cycle, and no
separate isolation logic is added.

The macros' clock pins take 21.52 mW in the kit's views, and each macro
is enabled in under 15% of the cycles, so gating each macro's clock by
its request would remove about 19 mW of the views' figure. It is not
taken in release 1.6: the saving is one of the kit's abstract views
(finding R34) and is not handed to the chip, which keeps the stated
41.4 mW, and a gate in a macro's branch moves each of the five scheduled
offsets of section 19.4, which would then be derived again. It stands as
an open item.

20.3 Gates
----------

The patch adds 25 gates, 70 in all, each of ``hxe_clock_gate`` with its
test enable on ``scan_en``. Four existing gates also take registers that
load on exactly their condition (``read_slot`` and ``read_control`` on
the gather's read gate, the merge's hold tags and exponents on its hold
gate, ``write_exponent`` on the third held gate and the capture tags on
the capture gate). The table below lists the new gates. An enable that
includes the domain's reset clocks the registers that have a
synchronous reset during reset.

=============================================== ================================== ====== ===== =====
gate                                            enable                             flops  reset depth
=============================================== ================================== ====== ===== =====
``u_halo_rx.u_write_gate``                      ``entry_valid``                    217    no    0
``u_halo_rx.u_slot_full_gate``                  reset, exchange end, write, read   160    yes   2
``u_halo_rx.u_slot_read_gate``                  reset, exchange end, read          160    yes   2
``u_gather.u_stage1_gate``                      ``advance & read_valid``           304    no    1
``u_gather.u_stage2_gate``                      ``advance & stage1_valid``         208    no    1
``u_gather.u_pending_gate``                     ``even_ce``                        16     no    0
``u_clover.u_width_gate``                       ``transfer``                       72     no    1
``u_clover.u_shift_gate``                       ``shift_advance``                  128    no    4
``u_clover.u_finish_gate``                      ``last_step``                      10     no    2
``u_clover.g_lane[k].u_lane.u_operand_gate``    ``valid`` (``issuing``)            2x100  no    0
``u_clover.g_lane[k].u_lane.u_partial_gate``    ``operand_valid``                  2x151  no    0
``u_clover.g_lane[k].u_lane.u_product_gate``    ``partial_valid``                  2x66   no    0
``u_clover.g_lane[k].u_lane.u_sum_gate``        ``product_valid``                  2x80   no    0
``u_merge.u_width_gate``                        ``sum_valid``                      50     no    0
``u_merge.u_normalise_gate``                    ``normalise_active``               96     no    0
``u_merge.u_shift_exponent_gate``               last spin phase                    10     no    2
``u_merge.g_record[r].u_record_gate``           reset, record emptied, fill        2x16   yes   4
``u_cdc.u_snapshot_gate``                       ``status_respond``                 84     no    1
``u_cdc.u_error_gate``                          reset, clear, any error pulse      64     yes   2
``u_cdc.u_exchange_gate``                       reset, clear, exchange end         16     yes   1
=============================================== ================================== ====== ===== =====

A gated register holds its value in the cycles in which the old RTL
reloaded it. That is allowed only where no consumer reads it then. The
halo write flit and address are read by the bank and the slot states
only while ``halo_we`` is high, which a passing flit sets at the same
edge. The gather's stages are read only under the next stage's valid,
and the egress buffer reads stage 2 only as it pushes. The merge's
capture tags are read only through a record fill, which needs
``capture_valid``. The clover lanes' product register no longer resets
to zero while the lane is idle: the accumulator is not clocked then,
which gives the same sums, since the old RTL added zero and a clear
always comes with a valid product. It adds one flop a lane,
``product_valid``. The shared renormalisers ``hxe_renorm_width`` and
``hxe_renorm_shift`` lose their ``advance`` input and take a gated clock
from the calling unit, and ``hxe_renorm`` takes one for each stage, so
that a stage's registers and the unit's tags beside them share one gate
(sections 9.2, 10.2 and 10.4 describe release 1.5's registers).

20.4 Timing of the gates
------------------------

A gate's clock pin sits above its flops in the tree, so its enable must
arrive earlier than a flop's data would by the gate and the leaf buffers
below it, and the cell's gating check adds its setup. On the level's
first build the clock pin of ``u_clover.u_shift_gate`` leads its
launching flop by about 120 ps at SS and its gating setup is 59.1 ps
(52.6 ps at the record gates). Every enable is a register output or at
most four levels of logic from one, so the deepest keep +499.9 ps (the
clover's shift gate) and +420.0 ps (the record gates) of setup at SS and
over 100 ps of hold at FF. In scan shift, ``scan_en`` opens every gate
through its test enable, so every flop is clocked and the gates'
enables are not timed. Paths between registers behind different gates
of one unit (the lanes' stages, the gather's stages) run between gated
branches, which the tree balances as it did the 45 gates of release 1.5.

No gate stands in a macro's branch, so the plans of section 19.4 stand:
clover -80, walker -60, even -95, odd -75 and halo -60 ps. The halo
macro's write staging flops (``write_flit`` and ``halo_addr``) now stand
behind ``u_write_gate`` and the odd macros' (the merge's shift
mantissas and ``write_exponent``) behind ``u_normalise_gate`` and the
third held gate. The tree balances gated flops to the mean arrival, so
a gate does not delay the launch, but it moves the point at which the
launch branch leaves the macro's. The halo write pair now shares the
tree down to ``clknet_2_0__f`` in place of ``clkbuf_4_0__f`` (12.0 ps of
CRPR in place of 18.9 ps), and its hold at FF falls from +19.6 ps to
+11.3 ps, over the 10 ps aim at SRAM inputs (finding R37). The odd
macros' writes keep +42.7 and +39.9 ps. Each gate also adds its delay to
the insertion at its flops, which is budgeted with the result in
section 20.7 against the 350 ps limit (finding R38).

20.5 Power, hold and area
-------------------------

The table below gives the expected power at TT by class against release
1.5's, in the power report's split. The flops' clock pins fall by the
gates' closed share of the 2,496 flops' edges. The tree's leaf buffers
that drove them move behind the gates, and the buffers above them drive
25 gate clock pins in place of 2,496 flops.

=========================== ============== ==============
class at TT (mW)            release 1.5    expected
=========================== ============== ==============
flop clock pins             3.90           1.63
flop data                   2.58           2.58
combinational               3.24           3.24
clock buffers and gates     2.81           1.9
leakage of the logic        0.16           0.16
logic                       12.67          9.5
=========================== ============== ==============

The 25 gates take 25 ICG cells of 0.26 um2 each, 6.6 um2, with their
enable logic and the two ``product_valid`` flops. The copies between
registers behind different gates of one unit need hold cells where their
gates' branches leave each other low in the tree, which the hold account
measures (section 20.7).

20.6 Build and checks
---------------------

``make lp-NAME`` runs any flow or check target on the level's folder
(``build/orsay_hxe_1g_halo256_lp``), whose sources are the derivative's
copy with ``lp/rtl.patch``, ``lp/mend.patch`` and ``lp/bench.patch``
applied (``make lp-sources``). Its constraints are ``constraints/orsay_hxe_1g_halo256_lp_*.sdc``, the
derivative's with the gates' checks named, and its settings
``flow/settings/1g_halo256_lp/`` read the derivative's and widen the M7
band (section 12.5): the macro table, pin channel, spare cells and clock
schedule are the derivative's. ``make lp-checks`` runs the own checks,
``make lp-power-report`` the power report, and ``make signoff`` builds and
signs off the level with the derivative as its reference (section 21.5). The level's configuration
(``signoff/orsay_hxe_1g_halo256_lp.toml``) includes the derivative's
limits, compares its ports, pins, pin order and outline with the
derivative's final layout, sets the ``power_mw`` goal at 75.8 mW, and
plants the derivative's four faults in the level's own databases and
sources.

20.7 Result
-----------

Run 40 built the level and signed it off (*Run 40: the low-power level
of the derivative*). The table below gives its targets beside release
1.5's, from the sign-off and the project's own reports. Run 41, from a
clean checkout of release 1.6's build with the level's bench patch,
rebuilt the same final DEF with the same figures, and run 42 is its
release run (*Release 1.6: runs 41 and 42*).

=================================== ======================== ============================
target                              release 1.5 (run 37)     release 1.6 (run 40)
=================================== ======================== ============================
core_clk period, setup at SS        1000 ps, +41.4 ps        1000 ps, +15.8 ps
hold at FF, func and shift          +2.8 ps, +2.8 ps         +5.0 ps, +4.8 ps
insertion at unscheduled flops      278.5 ps mean, 290.0     317.2 ps mean, 325.6 latest
                                    latest                   (at most 350)
skew at unscheduled flops           31.5 ps                  26.0 ps (at most 80)
offsets (plan)                      clover -83.8 (-80),      clover -85.8 (-80), walker
                                    walker -71.1 (-60), even -59.0 (-60), even -106.2
                                    -99.8 (-95), odd -67.7   (-95, worst sink -108.0),
                                    (-75), halo -61.5 (-60)  odd -74.1 (-75), halo -61.1
                                                             (-60)
halo write hold at FF               +19.6 ps                 +11.3 ps (aim 10 ps)
hold cells                          2.30% (232.8 um2)        2.04% (202.7 um2)
SLVT cells                          3.3%                     5.6% (3,245 of 57,616)
die, pins and pin order             the grade's              the derivative's, 0 changes
macro area                          13,230.8 um2             13,230.8 um2
static drop, worst rail             2.34%                    2.28%
egress latency, clover cycles       6, 36 x 2 = 72           6, 36 x 2 = 72
worst port slack                    +51.4 ps (ni input)      +12.5 ps (ni input)
clock gates, core_clk flops behind  45, 81.7%                70, 98.1%
clock edges removed at the flops    78.9%                    91.2%
logic at TT, sign-off's power run   12.535 mW                9.622 mW, 23.2% less
                                                             (at most 10.028 mW)
logic at TT, integration report     12.68 mW                 9.73 mW (at most 10.1 mW)
workload power at TT                78.41 mW                 75.53 mW (goal 75.8 mW)
=================================== ======================== ============================

Every target holds. The logic falls by 2.91 mW in the sign-off's power
run: the flops by 2.26 mW and the clock network by 0.63 mW, less than
the plan's 0.9 mW for the leaf buffers, because the clover engine's
branch (0.65 mW) did not fall: its lanes' gates open in 67% of the
cycles. The power report's check holds the sign-off's figure to
10.1 mW and to 20% under release 1.5's in the same split, and is seen
to fail on a table with the logic raised by 30% (fault
``raised_logic_power``). The macros' figure is unchanged, and no macro
saving is claimed.

The copies between registers behind different gates took 582 hold
cells (60 in release 1.5), and the clover engine's own copies 480 (1,615
in release 1.5), since its lanes' stages now share gated branches with
their operands: in all 2,819 hold cells against 3,355. The setup margin
falls because each gate adds its delay to the insertion at its flops,
and the worst path is the network interface's ``ni_send_valid`` into
``u_gather.even_ce``, which carries two hold cells.

The clock tree was built with the derivative's settings. With 98.1% of
the core_clk flops behind gates, the tree's buffers above the gates
take 0.66 mW and the clover engine's branch 0.65 mW, which a tree built
to a looser skew would cut by a share of its buffers at the cost of the
hold cells and the 15.8 ps of setup margin. It was not tried, because
the logic target holds with 0.41 mW to spare.

In run 40 three mutants of the 30 drawn over all modules survived,
against 26 to be caught. The halo receiver's ``slot[4]`` stuck at 0 in
the range check and a clock inverted at a merge gate's clock pin
survived in release 1.5 too. The third was the core clock mux's select
stuck at 0 at its inverter, which passes ``core_clk`` as well as
``scan_clk`` in scan mode, and shows only with ``core_clk`` toggling in
scan mode, which the interface excludes: the functional clocks are held
low while the tester shifts (integration notes, section 14.4). The
level's bench patch (``lp/bench.patch``) answers it with a better test
and changes no locked run's stimulus or checks: the scan mode run gains
a last part, after all of the locked run's own checks, in which
``scan_clk`` is held low, ``core_clk`` runs and the core reset is
asserted. No core output may move in 16 ``core_clk`` cycles, and once
``scan_clk`` runs again the reset must reach ``ni_rx_ready``,
``ni_core_reset`` and ``hop_core_reset`` by the third ``scan_clk`` edge.
The bench's port monitors, which judge against ``core_clk``, stand aside
in that part. The mutant then fails the run (``scan_clock_select: a core
output moved on core_clk in scan mode``), and the draw catches 28 of
30; the two survivors of release 1.5 remain. The 20 mutants of the
control draw, the new enables among them, are all caught.

21 Release 1.7: mends of the low-power level
============================================

Release 1.7 is the low-power level of section 20 with two mends of its
RTL and an M7 band that holds a third of the die's M7 tracks, in one new
layout of the level in the same place. Its function, registers,
``CAPABILITY`` (0x0240A002), ports, port timing, die, pins and pin order
are release 1.6's.

21.1 Clover fetch against DMA writes
------------------------------------

The clover engine starts a site's reads only when no accepted DMA write
to that site's clover words is on its way (section 5). ``hxe_clover``
gives the site it reads next (``next_site``, its fetch counter) to
``hxe_dma``, which compares it with the site of a clover write in the
port skid, the head register, stage 1 and stage 2 and raises
``clover_pending`` on a match. A write to another site does not hold the
engine. The interface allows the DMA engine to write a site's clover
words for the next application once the first result beat of that site
has been transferred (*Orsay-HXE port and register interface*, section
8.6), so with bursts of writes the engine keeps its rate of
72 / ``CLOVER_LANES`` cycles per site. The dma_order run measures it over
128 sites of three applications with a burst of 96 clover writes after
the first result beat of sites 15, 31, 47 and 63: 36.00 cycles per site
at two lanes, and 18.00 at four in a local run of the same part. The
compare adds six-bit equality terms to the path into ``fetch_start``,
which the sign-off times with the rest.

21.2 Exchange credit at a core reset
------------------------------------

``ni_halo_credit`` is its register ANDed with ``run``, like every core
valid and ready output (section 10.8), so it is low from just after edge
2 of a core reset. The core_reset run keeps an exchange's last flit at
edge f, with the reset asserted so that edge f + 5 is its edge 2, and
checks that ``ni_halo_credit`` is low in every cycle from just after
edge 2 until the ports open again.

21.3 M7 band
------------

The level's settings (``flow/settings/1g_halo256_lp/floorplan.tcl``)
set the band to 1,200 M7 pitches (76.8 um) centred on the core, from x =
76.512 um to 153.312 um, against the middle third of the core width of
releases 1.0 to 1.6 (1,175 tracks). The band holds 1,200 whole tracks of
the 3,591 (section 12.5). The macros stand clear of it: the west macros
end at x = 35.41 um and ``u_clover0`` starts at 159.62 um. No supply
strap lay in the added strips, and the pins are fixed as in release 1.6.
The floorplan check's ``band_tracks`` item counts the whole M7 tracks
inside both the band and the M7 blockage over it against a third of the
die's, rounded up, and its self-test narrows the blockage to one track
fewer than that (1,196 tracks), which the check fails.

21.4 Sources
------------

The mends are a patch of the level's own, ``lp/mend.patch``, applied
after ``lp/rtl.patch``. The base sources and the earlier levels' patches
are those of their releases. ``lp/bench.patch`` adds the parts of
sections 21.1 and 21.2 to the dma_order and core_reset runs after their
own checks, and the scan mode part of section 20.7. It adds no run and
changes no locked run's stimulus or checks.

21.5 Build
----------

``make signoff`` builds the level and signs it off. It first builds the
derivative of section 19 as the level's reference, with its final DEF
equal to release 1.5's: the sign-off's frozen check compares the level
with that layout, the level's views check compares its abstract with the
derivative's views, and the sign-off's power run on the derivative
(``--only power``) gives the activity of the split that the power
report holds the level's logic to. The derivative's own checks are not
run on it: its band holds 1,175 tracks, and ``band_tracks`` fails it.
Then ``make lp-signoff`` builds the level, runs its own checks, the
sign-off, the views with their check and self-test, the integration
report and the power report. The layouts of release 1.1, ECO 1, the
grade and ECO 2, their ECO scripts and the derivative's own checks stay
in the tree and are built by ``make signoff`` of commit ``199718f``.

21.6 Result
-----------

Run 44 is ``make signoff`` from a clean checkout of release 1.7's build,
and run 45 its release run (*Release 1.7: runs 43 to 45*). The table
below gives the level's targets in run 44 beside release 1.6's.

=================================== ======================== ============================
target                              release 1.6 (run 40)     release 1.7 (run 44)
=================================== ======================== ============================
core_clk period, setup at SS        1000 ps, +15.8 ps        1000 ps, +43.2 ps
hold at FF, func and shift          +5.0 ps, +4.8 ps         +4.9 ps, +2.3 ps
insertion, skew at unscheduled      317.2 ps mean, 26.0 ps   276.4 ps mean, 29.5 ps
flops
hold cells                          2.04%                    2.06% (2,890 cells)
die, pins and pin order             the derivative's         the derivative's, 0 changes
M7 band, whole tracks               1,175 (32.7%)            1,200 (33.4%), at least 1,197
clover cycles per site, DMA bursts  38.62 (two lanes)        36.00
ni_halo_credit after reset edge 2   high for one cycle       low
static drop, worst rail             2.28%                    2.32%
worst port slack                    +12.5 ps (ni input)      +65.1 ps (ni input)
logic at TT, sign-off's power run   9.622 mW                 9.804 mW (at most 10.028)
workload power at TT                75.53 mW                 75.76 mW (goal 75.8 mW)
=================================== ======================== ============================

