.. ======================================================================
.. integration.rst
.. Clocks, resets, test, layout and neighbour rules for integration
.. ======================================================================

==============================
Orsay-HXE integration notes
==============================

1 Block
=======

Orsay-HXE is hardened as one flat block, ``orsay_hxe``, on ASAP7. It runs
at 875 MHz and holds eleven SRAM macros and about 50,000 placed cells. The
cell count is an estimate until trial synthesis. The ports, protocols and
registers are specified in the interface document (*Orsay-HXE port and
register interface*), and the data formats in the block specification
(*Orsay-HXE halo-exchange engine*).

The macros are listed below.

================== ===== ============== ===========================
macro              count size (um)      bank
================== ===== ============== ===========================
fakeram7_64x256    4     33.25 x 46.8   even and odd spinors
fakeram_256x128    3     16.72 x 84     clover inverses
fakeram_256x64     4     16.72 x 42     halo buffer
================== ===== ============== ===========================

The macros cover 13,247 um2. With about 7,400 um2 of cells at 53%
utilisation, the core is about 216 x 180 um (1.2:1, wider than tall), with
a margin of 2.16 um to the die edge. These sizes are planned. The outline is
fixed at RTL freeze from the trial placement's cell area.

The macros have typical Liberty views only, which the constraints derate by
10% each way. Every timing figure that rests on them, including those of
the hand-off views, is an estimate.

2 Clocks
========

The block has three clock ports. Each tree starts at a clock mux, which
passes ``scan_clk`` while ``scan_mode`` is high.

========== ======= ========= ===================== ================================
clock      period  frequency tree root             source and use
========== ======= ========= ===================== ================================
core_clk   1142 ps 875 MHz   ``u_core_clock_mux``  node PLL, all datapath logic and
                                                   every SRAM
hclk       5.0 ns  200 MHz   ``u_hclk_mux``        fabric clock for the AHB-Lite
                                                   slave, asynchronous to core_clk
scan_clk   10 ns   100 MHz   both muxes            tester, scan shift only
========== ======= ========= ===================== ================================

The block is timed with a setup uncertainty of 35 ps on core_clk and
150 ps on hclk, and a hold uncertainty of 8 ps on both. The core_clk tree
has at most 350 ps of insertion delay and at most 80 ps of skew at the
unscheduled flops, at the slow corner. Both are planned targets, measured
after clock tree synthesis. Two groups inside the block run early by
plan: the clock pins of the three clover macros (-80 ps) and the gather's
address loop (-60 ps). No port register carries an offset.

hclk and core_clk must be treated as asynchronous at all levels. Inside
the block they meet only in the configuration and status snapshots, which
cross through 2-stage synchronisers. Those paths carry a maximum delay of
one core_clk period and no hold check. A parent that times the block flat
keeps the two clocks asynchronous and these constraints in force.

core_clk must run while ``core_rst_n`` is low, and hclk while
``ahb_hresetn`` is low, because both resets act synchronously.

3 Resets
========

``core_rst_n`` may fall and rise at any time. It feeds only the core
domain's 2-stage synchroniser (``u_core_reset_sync``), whose output is the
synchronous reset of the core logic, and the path to it is timed with a
maximum delay of one core_clk period. It must stay low for at least
32 core_clk cycles with core_clk running (about 37 ns). That is more than
seven hclk cycles, so the hclk domain sees the core reset through its
synchroniser and restarts the configuration transfer. When ``ahb_hresetn``
is also low for at least two hclk cycles while ``core_rst_n`` is low, as at
power-up, the hclk domain restarts the transfer by its own reset. Then
``core_rst_n`` needs to stay low for only 4 core_clk cycles, and the two
resets may be released in either order.

``ahb_hresetn`` follows AMBA. The fabric releases it synchronously to
hclk, from an hclk register and within the AHB-Lite port budget
(section 5). It must stay low for at least two hclk cycles. The block uses
it directly as the synchronous reset of the hclk domain, so the slave
serves a transfer in the first cycle after the release. Only its copy for
the core domain passes a synchroniser.

Either reset may be applied alone, at any time and in mid-traffic. What
each does at the ports is given in the interface document, section 9. A
core reset restarts the egress and ingress exchange parities and the
hop-sum beat count at 0, which the neighbouring units must follow
(section 9).

4 Scan
======

The block has two modes. Only these two are signed off.

====== =========== ========= ==================================
mode   scan_mode   scan_en   clocks
====== =========== ========= ==================================
func   0           0         core_clk and hclk
shift  1           1         scan_clk through both clock muxes
====== =========== ========= ==================================

``scan_mode`` is static and selects ``scan_clk`` at both clock muxes.
``scan_en`` switches the flops to their scan inputs, enables the clock
gates and holds the chip enable of each SRAM low. Both must be held low in
functional operation.

Every flop is scanned, in 18 core_clk chains (``scan_in[17:0]`` to
``scan_out[17:0]``) and one hclk chain (bit 18). Each chain holds at most
1,000 flops, so one load takes at most 1,000 shift cycles (10 us at
100 MHz). The chains are stitched by placement after the first global
placement, so that neighbours in a chain share a branch of the clock tree.
The registers of the gather's address loop form one contiguous segment,
and no chain ends on the first stage of a synchroniser. The chain lengths
are known after stitching.

No SRAM is read or written while ``scan_en`` is high, so shifting keeps the
memory contents. A capture cycle (``scan_mode`` high, ``scan_en`` low) can
write the macros with arbitrary data, so the banks must be filled again by
DMA before functional use.

Capture has no constraint set of its own. Both trees then run on
``scan_clk``, so the paths between the hclk and core_clk domains, which
have no hold check in functional mode, are not checked for hold either.
Test patterns should mask captures into the synchronisers and the snapshot
registers.

5 Port timing
=============

The budgets below are the specification's limits. Each is the input delay
and the output delay at the block's pins, counted from the mean clock
arrival at the block's unscheduled registers of that clock. The minimum
delay is 0 for every port. Each input is driven by a BUFx2 cell
(``BUFx2_ASAP7_75t_L``) and each output drives 5 fF. The budgets apply in
functional mode only.

The last two columns give the time left to the block, one period less the
setup uncertainty and the budget. Input paths also lose the capture flop's
setup (about 25 ps) and output paths the launch flop's clock-to-output
(about 70 ps), both under the 5% derate.

================== ====== ======== ============= ============ ==============
interface          edge   clock    input and     left to the  after setup or
                                   output delay  block        clock-to-output
================== ====== ======== ============= ============ ==============
hop engine         west   core_clk 515 ps        592 ps       about 540 ps in,
                                                              about 495 ps out
network interface  north  core_clk 625 ps        482 ps       about 435 ps in,
                                                              about 390 ps out
DMA                south  core_clk 460 ps        647 ps       about 590 ps in,
                                                              about 550 ps out
AHB-Lite           east   hclk     2.5 ns        2.35 ns      about 2.2 ns
================== ====== ======== ============= ============ ==============

Each port is registered, and its register is placed at the pin with no
scheduled offset. No combinational path runs from an input port to an
output port. The parent must deliver core_clk to its own interface
registers at the block's mean arrival (at most 350 ps of insertion delay,
planned). Any skew between the two counts against the parent's share of
the period. With a minimum delay of 0, the block closes hold on inputs
that change no earlier than its mean clock arrival. The parent closes hold
on the block's outputs on the same assumption.

``core_rst_n`` has no budget, only the maximum delay of section 3. The scan
ports carry no functional path. In shift mode the tester drives the
inputs and samples the outputs 2.0 ns after the mean arrival of
``scan_clk``.

6 Pins
======

The pins are placed by interface on the edges below. West and east pins
are on M6, which passes over the macros that stand against those edges.
North and south pins are on M5.

.. list-table::
   :header-rows: 1
   :widths: 36 8 44 12

   * - Ports
     - Edge
     - Position
     - Pins
   * - ``hop_*``
     - west
     - along the edge
     - 260
   * - ``ni_rx_*``, ``ni_halo_credit``
     - north
     - from the west end to the east edge of the M7 band, north of the
       halo bank
     - 259
   * - ``ni_tx_*``, ``ni_send_*``
     - north
     - from the west edge of the band to the east end, north of the even
       spinor bank
     - 260
   * - ``dma_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - south
     - within the band's extent
     - 311
   * - ``ahb_*``, ``hclk``
     - east
     - along the edge
     - 84

The positions inside each range are set by the pin placer and stated in the
block's LEF.

7 Routing layers and the M7 band
================================

The block routes signals on M1 to M7 and carries power only on M8 and M9.
The clock trees are routed on M5 and M6 with double width.

The node's torus bus passes over the block on M7. One third of the M7
tracks is reserved for it as a vertical band over the middle third of the
core width. The band runs from one third to two thirds of the core width,
measured from the core's west edge, over the full height of the die. At the
planned core width of 216 um it is about 72 um wide (x from about 74 um to
146 um in die coordinates) and holds about 1,125 M7 tracks at the 64 nm
pitch. The block places no M7 wire and no via to M7 (V6 or V7) in the band.
The block's LEF is to leave the band open on M7 and obstruct M7 elsewhere
(planned, since the hand-off views are not yet built). The parent may route
the torus bus on M7 inside the band only.

No macro stands in the band. M7 is vertical, so the band removes vertical
capacity only. Buses that cross it east to west use M6, M4 and M2, and
vertical routes inside it use M5 and M3.

8 Power
=======

8.1 Grid
--------

The block has one supply pair, VDD and VSS, in one voltage domain. The grid
is listed below from the cells up. The values are the flow's power grid
settings.

====== ========== ========== ========== ======================================
layer  direction  width (um) pitch (um) extent
====== ========== ========== ========== ======================================
M1, M2 horizontal 0.018      rows       rails along every row of cells
M5     vertical   0.12       10.8       straps over the whole core
M6     horizontal 0.544      10.8       straps over the whole core
M7     vertical   0.544      21.6       straps outside the band only
M8     horizontal 2.0        7.2        mesh over the whole core
M9     vertical   2.0        7.2        mesh over the whole core, supply pins
====== ========== ========== ========== ======================================

The pitch is that of one VDD and VSS pair. The rails join the M5 straps
through via stacks, and the M5, M6, M7, M8 and M9 layers are joined at
their crossings. The macros' supply pins are M4 rails, joined to the M5
straps that pass over them. In the band the M7 straps and their V6 and V7
vias stop at the band's edges. The M5 and M6 straps run through it, so the
cells under the band are fed sideways on M6 from both edges, over at most
half the band width (36 um, planned). The parent connects to the block's
supply pins on M9.

8.2 Static IR drop
------------------

The static drop is at most 3% per rail (the specification's limit). It is
analysed at the workload's power, with 4 mW for each 64x256 and 256x128
macro and 2 mW for each 256x64 (36 mW for the eleven macros), and with the
cell power from the workload's activity.

The block is assumed to be fed by VDD and VSS bumps on M9, at a pitch of
50 um for each net and staggered. VSS bumps lie on a 50 um square grid
centred on the die. VDD bumps lie on the same grid shifted by 25 um in x
and y. Each bump feeds the M9 strap of its net nearest to it; the M9
straps of each net stand 7.2 um apart, so that strap is at most 3.6 um
away in x. At the die of 229.824 x 192.240 um this gives 16 VDD
and 15 VSS bumps. A bump pad is taken as 16 um across, so it meets its
strap over 16 um of the strap's length; the drop analysis models that
contact as five feed points 4 um apart on the strap's centre line.
``flow/bump_sources.py`` derives the points from the M9 straps of the
final DEF and writes them to ``signoff/orsay_hxe.sources.toml``, which
the sign-off configuration includes. At the
typical supply of 0.7 V the limit is 21 mV, and the macros alone draw about
51 mA, or 3.2 mA for each VDD bump.

The 3% covers the drop inside the block, from the bumps to every cell and
macro pin. Drops add across the levels of the hierarchy, so the node's
supply budget must give this block 3% of each rail and hold the drop up to
the bump positions within the remainder. A level above that feeds the block
more sparsely than this pattern must repeat the analysis with its own feed
points.

9 Neighbouring units
====================

9.1 Network interface
---------------------

The network interface must keep the exchange credit rule below, because the
halo buffer holds one exchange only.

- It delivers the ingress flits of one exchange at a time, and only while it
  holds the exchange credit. It spends the credit on the first flit of an
  exchange and regains it when ``ni_halo_credit`` is high. It may offer the
  next exchange from the cycle of that pulse.
- It holds one credit after each core reset of the block. The block tells
  it by ``ni_core_reset``, which is high while the block's core is in reset
  or not yet configured: on its rise the network interface discards the
  queued flits of the exchange in progress and the partial send it was
  receiving, and regains the credit.
- It must not offer a flit of the next exchange before the credit. Such a
  flit carries the wrong parity and is dropped, so that exchange cannot end
  unless the flit is offered again.
- It must not offer a flit of an exchange after that exchange's credit has
  come back. A repeat one exchange late is dropped, but a repeat two
  exchanges late carries the expected parity and is taken as data.
- Repeats within an exchange are allowed. They are dropped and counted in
  ``ERR_DUPLICATE``.

A flit is routed by its slot index. The sender's flit already carries the
slot of the receiving block, so the network interface forwards bits 208:200
(slot index and parity) unchanged. The receiving block expects the
half-spinor multiplied by its link matrix (specification, section 2.1),
which takes place outside this block. The table below gives the neighbour
that receives each slot range (specification, sections 2.1 and 2.2).

========= ==================
slots     sent to neighbour
========= ==================
0-15      +x
16-31     -x
32-47     +y
48-63     -y
64-79     +z
80-95     -z
96-127    +t
128-159   -t
========= ==================

The block counts exchanges from core reset for its egress and ingress
parities. Each engine that exchanges halos with this one must therefore
restart its count when this block leaves core reset. When ``ni_core_reset``
rises, the node abandons the application on every engine that takes part
in it and restarts them together, since the flits of the abandoned exchange
are lost on every link. A core reset also ends a send early, so the network
interface discards the flits of a send that has fewer than 160.

9.2 Hop engine
--------------

The block counts hop-sum beats from core reset and has no framing signal,
so the hop engine restarts at beat 0 of site 0 whenever ``hop_core_reset``
rises, and discards the result beats still owed. The merge itself waits
until the clover engine has read a site of the previous application before
it writes that site again (interface document, section 8.6). ``BOUNDARY_SIGN`` is taken
at the first beat of each application (interface document, section 8.7).

9.3 DMA
-------

The DMA port has no completion signal and needs none: a send, and each
site's clover reads, wait until every DMA write to their bank accepted
before them has reached it (interface document, section 8.6). The DMA
engine writes a site's clover words for the next application only after
that site's first result beat of the current one.

10 Hand-off views
=================

``make views`` writes the views that the level above reads, into
``build/orsay_hxe/views/``:

============================ ==================================================
file                         content
============================ ==================================================
``orsay_hxe.gds``            the merged layout; the SRAMs are empty cells, as
                             the kit ships no layout of them
``orsay_hxe.lef``            abstract of the block: outline, pins, and the
                             obstructions of the layers it occupies
``orsay_hxe.v``              the final netlist, without taps and fill
``orsay_hxe_SS.lib``,        timing models at SS, TT and FF, extracted from
``_TT.lib``, ``_FF.lib``     the final layout, each corner in a session of
                             its own
``orsay_hxe_SS.spef`` ...    the block's parasitics at each corner
``orsay_hxe_func.sdc``,      the constraints of the two modes
``orsay_hxe_shift.sdc``
============================ ==================================================

The timing models are written from the functional constraints without
their driving cell on the inputs, so that an arc from an input does not
carry the driver twice; the level above puts its own drivers on the
block's pins. Arcs that touch the SRAMs rest on their typical-only views
and are estimates. The block itself was closed to the port budgets of
section 5.
