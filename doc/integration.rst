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
at 875 MHz and holds eleven SRAM macros. Release 1.2 adds 30 cells, and
moves none, to the final layout of release 1.1 (run 22, commit
``7e1fa82``) as a post-layout ECO (section 1.1). The ECO layout of run 25
has 57,583 placed cells with 9,863.5 um2 of cell area, clock and hold
buffers included, as the ECO's sign-off report gives them. The ports,
protocols and registers are specified in *Orsay-HXE port and register
interface*, and the data formats in *Orsay-HXE halo-exchange engine*.

The as-built figures in these notes were printed by ``make
integration-report`` (``flow/report_integration.tcl``) from the ECO layout
of run 25 at SS, TT and FF, unless a figure names another source. ``make
eco-signoff`` runs that target on the ECO's build folder
(``build/orsay_hxe_eco1/``), and the same target gives the figures again
for any later layout.

The macros are listed below.

================== ===== ============== ===========================
macro              count size (um)      bank
================== ===== ============== ===========================
fakeram7_64x256    4     33.25 x 46.8   even and odd spinors
fakeram_256x128    3     16.72 x 84     clover inverses
fakeram_256x64     4     16.72 x 42     halo buffer
================== ===== ============== ===========================

The macros cover 13,246.8 um2. The outline was fixed at RTL freeze from
9,209.1 um2 of synthesized cells, each register counted at the size of its
scan twin, at 53% utilisation and 1.2:1. The ECO keeps the outline. The
die and the core of run 25 are given below in die coordinates.

====== ================ ================= ===================
area   lower left (um)  upper right (um)  size (um)
====== ================ ================= ===================
die    0, 0             229.824, 192.240  229.824 x 192.240
core   2.160, 2.160     227.664, 190.080  225.504 x 187.920
====== ================ ================= ===================

The macros have typical Liberty views only, which the constraints derate by
10% each way. Every timing and power figure that rests on them, including
those of the hand-off views, is an estimate.

1.1 Release 1.2
---------------

Release 1.2 changes two registers of the AHB-Lite slave (*Orsay-HXE port
and register interface*, sections 6.2 to 6.5). A write with
``COMMAND[1]`` set clears ``EXCHANGES``, as ``COMMAND[0]`` clears the four
error counters, so a write of 3 clears all five counters at the same core
edge. ``CAPABILITY[31:24]`` reads the revision, which is 1 from release
1.2 and 0 in releases 1.0 and 1.1. The two registers are compared below
at two lanes.

============== ====== ============================ ============================
register       offset release 1.1                  release 1.2
============== ====== ============================ ============================
``CAPABILITY`` 0x04   0x0040A002, revision 0       0x0140A002, revision 1
``COMMAND``    0x0C   [0] clears the four error    [0] as before, [1] clears
                      counters, [1] has no effect  ``EXCHANGES``
============== ====== ============================ ============================

Software must read the revision before it uses ``COMMAND[1]``, because a
write of that bit has no effect at revision 0. The clear travels to the
core in the configuration snapshot, like the other writes, so it takes
effect within the crossing time of the same document (section 6.4), and
``STATUS[1]`` reads 1 until the core has acknowledged it.

The change adds three scan flops, two on hclk and one on core_clk, and
30 cells in all. The ECO keeps every port, pin and cell placement of
release 1.1, and only the two scan chains that take the new flops grow,
by one and two flops (section 4).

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
150 ps on hclk, and a hold uncertainty of 8 ps on both.

The insertion delay from each clock port to the register clock pins of
run 25 is listed below, for the parent's balancing. Each figure is the
mean of the early and the late arrival at a pin, on extracted wires. The
unscheduled flops are those of no schedule group. The first registers of
an interface are those that its inputs reach, and its last registers those
that drive its outputs (*Orsay-HXE halo-exchange engine*, section 14.3).
``scan_clk`` is given in shift mode, where it drives both trees.

======== ================================ ====== ===================== ====== =====================
clock    sinks                            count  SS (ps)               TT     FF (ps)
                                                 min, mean, max        mean   min, mean, max
======== ================================ ====== ===================== ====== =====================
core_clk unscheduled flops                15,162 276.5, 290.2, 303.5   227.7  185.1, 195.4, 206.4
core_clk hop engine, first registers      280    278.8, 286.6, 289.5   225.7  189.3, 194.2, 199.3
core_clk hop engine, last registers       133    279.0, 288.6, 290.0   224.8  190.0, 192.2, 195.6
core_clk network interface, first         218    284.4, 290.3, 293.6   228.2  192.7, 196.0, 200.9
         registers
core_clk network interface, last          227    278.6, 290.8, 292.6   231.3  191.7, 200.6, 202.5
         registers
core_clk DMA, first registers             535    283.0, 289.1, 290.5   225.5  191.3, 192.8, 194.1
core_clk DMA, last registers              3      279.0, 280.8, 284.4   223.8  192.8, 194.6, 195.6
hclk     flops                            155    185.2, 186.6, 187.3   143.2  118.0, 119.3, 120.2
hclk     AHB-Lite, first registers        139    185.2, 186.6, 187.3   143.2  118.0, 119.3, 120.2
hclk     AHB-Lite, last registers         34     185.7, 186.4, 187.3   143.1  118.4, 119.1, 120.2
scan_clk flops of the core_clk tree       15,162 319.5, 333.2, 346.5   261.0  213.4, 223.7, 234.6
scan_clk flops of the hclk tree           155    331.1, 332.5, 333.2   259.2  218.9, 220.3, 221.2
scan_clk first flops of the chains        19     320.9, 332.2, 341.6   260.0  214.1, 222.7, 230.2
scan_clk last flops of the chains         19     324.5, 333.1, 339.4   261.2  218.7, 224.0, 229.1
======== ================================ ====== ===================== ====== =====================

No port register is in a schedule group. Five groups inside the block run
early by design: the clock pins of the clover, even, odd and halo SRAM
macros, and the gather's address loop (the walker's 18 flops). Their
offsets against the mean at the unscheduled flops are listed below, as
``make eco-clock-report`` gives them for run 25 on extracted wires. The
worst sink is the one furthest from the plan, and every sink stands
within 10 ps of its plan at SS.

============= ===== ======== ======== ========== ========
group         sinks plan at  SS mean  SS worst   FF mean
                    SS (ps)  (ps)     sink (ps)  (ps)
============= ===== ======== ======== ========== ========
clover SRAMs  3     -80      -79.7    -83.9      -54.6
even SRAMs    2     -95      -95.7    -101.6     -66.6
odd SRAMs     2     -75      -73.7    -71.5      -52.5
halo SRAMs    4     -70      -62.0    -61.0      -37.5
address loop  18    -60      -69.5    -69.8      -47.4
============= ===== ======== ======== ========== ========

The address loop stands 9.5 ps earlier than its plan, because its join
was trimmed against the mean of the tree stage and the mean rose after
it (*Orsay-HXE halo-exchange engine*, section 13.2).

hclk and core_clk must be treated as asynchronous at all levels. Inside
the block they meet only in the configuration and status snapshots, which
cross through 2-stage synchronisers. Those paths carry a maximum delay of
one core_clk period and no hold check. A parent that times the block flat
keeps the two clocks asynchronous and these constraints in force.

3 Resets
========

Each clock domain has its own reset, and both act synchronously inside the
block, so each clock must run while its reset is low. The table below gives
what the level above must provide.

=============== ========= ======================================= =====================
reset           domain    assertion and release                   low for at least
=============== ========= ======================================= =====================
``core_rst_n``  core_clk  at any time, asynchronous to core_clk.  32 core_clk cycles
                          It enters only the 2-stage synchroniser (about 37 ns)
                          ``u_core_reset_sync``, within a
                          maximum delay of one core_clk period.
``ahb_hresetn`` hclk      released synchronously to hclk, from an 2 hclk cycles
                          hclk register of the fabric and within
                          the AHB-Lite budget (section 5)
=============== ========= ======================================= =====================

The 32 cycles of ``core_rst_n`` exceed seven hclk cycles, so the hclk
domain sees the core reset through its synchroniser and restarts the
configuration transfer. When ``ahb_hresetn`` is also low for at least two
hclk cycles while ``core_rst_n`` is low, as at power-up, ``core_rst_n``
needs to stay low for only 4 core_clk cycles, and the two resets may be
released in either order.

Either reset may be applied alone, at any time and in mid-traffic. What
each does at the ports, and what a transfer offered in the first cycle
after it meets, is specified in *Orsay-HXE port and register interface*,
section 9. The rules that a core reset sets for the neighbouring units are
given in section 9.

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
functional operation. After scan mode both resets are applied and the even
and clover banks are written again by DMA, because the core_clk edges
before the core reset acts run from the shifted state (*Orsay-HXE port and
register interface*, section 9.3).

Every flop is scanned. The 19 chains of run 25 hold 15,335 flops and are
listed below, from the chain list that the ECO writes
(``build/orsay_hxe_eco1/scan_chains.txt``), which the report holds against
the ECO layout (the flop count, and the first and last flop that each pair
of scan ports reaches in shift mode).

====== ==================================== ======== ==================================
chains ports                                clock    flops
====== ==================================== ======== ==================================
0-17   ``scan_in[k]`` and ``scan_out[k]``   core_clk 843 each, 844 in chains 1, 5, 8,
                                                     12, 13 and 16 (15,180 in all)
18     ``scan_in[18]`` and ``scan_out[18]`` hclk     155
====== ==================================== ======== ==================================

The longest chain takes 844 shift cycles to load, 8.44 us at 100 MHz. The
chains are stitched by placement after the first global placement. Once
the clock tree is built, the flops between the first and the last of each
chain are reordered by leaf clock net, so that most neighbours in a chain
share a leaf net. The registers of the gather's address loop form one
contiguous segment, and no chain ends at its scan output on the first
stage of a synchroniser.

The ECO of release 1.2 stitched each of its three flops into the chain of
its leaf clock net, right after a flop on the same leaf net, and kept the
first and last flop of every chain. Chain 13 gained
``u_cdc.clear_exchanges`` (843 to 844 flops), and chain 18 gained
``u_cdc.clear_exchanges_pending`` and ``u_cdc.config_snapshot[9]`` (153
to 155 flops). Test patterns written for release 1.1 therefore do not fit
the chains of release 1.2.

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
arrival at the block's unscheduled registers of that clock (section 2).
The minimum delay is 0 for every port. Each input is driven by a BUFx2
cell (``BUFx2_ASAP7_75t_L``) and each output drives 5 fF. The budgets of
the four interfaces apply in functional mode. In shift mode the tester
drives the inputs and samples the outputs 2.0 ns after the mean arrival of
``scan_clk``.

The table gives each interface with its worst setup slack at SS and its
worst hold slack at FF in run 25, on extracted wires, for the input and
the output paths.

================== ====== ======== ======== ================== ===============
interface          edge   clock    budget   setup at SS (ps)   hold at FF (ps)
                                            in, out            in, out
================== ====== ======== ======== ================== ===============
hop engine         west   core_clk 515 ps   +226.3, +271.2     +10.3, +30.9
network interface  north  core_clk 625 ps   +151.8, +147.0     +10.1, +33.3
DMA                south  core_clk 460 ps   +326.7, +332.1     +15.2, +96.1
AHB-Lite           east   hclk     2.5 ns   +1718.7, +2141.9   +19.2, +48.9
scan, in shift     south  scan_clk 2.0 ns   +7740.0, +7633.2   +8.4, +42.1
================== ====== ======== ======== ================== ===============

These slacks take the reference register's clock arrival on the side
that is worse for the check (the early arrival for the setup of an output,
the late one for its hold), with pessimism removal on the part of the tree
that it shares with the other register. The sign-off command takes the
arrival on the other side, so it reads more on the outputs. In run 25 it
gives +179.3 ps of output setup at SS on ``ni_send_ready`` and +46.0 ps of
output hold at FF on ``ni_tx_data[130]``, each more than the table gives
for the network interface's outputs.

Each port is registered, and no port register carries a scheduled offset.
No combinational path runs from an input port to an output port. The
parent must deliver core_clk to its own interface registers at the
block's mean arrival at the unscheduled flops (section 2). Any skew
between the two counts against
the parent's share of the period. With a minimum delay of 0, the block
closes hold on inputs that change no earlier than its mean clock arrival.
The parent closes hold on the block's outputs on the same assumption.

``core_rst_n`` has no budget, only the maximum delay of section 3. The scan
ports carry no functional path. In functional mode they are timed with the
DMA budget, and bit 18 with the AHB-Lite budget, so that every endpoint is
constrained.

6 Pins
======

The pins are placed by interface on the edges below. West and east pins
are on M6, which passes over the macros that stand against those edges,
and north and south pins on M5. The table gives the pins of run 25, with
the centres of the first and the last pin of each group along its edge
(y on the west and east edges, x on the north and south edges, in die
coordinates).

.. list-table::
   :header-rows: 1
   :widths: 36 8 8 28 10

   * - Ports
     - Edge
     - Layer
     - Centres (um)
     - Pins
   * - ``hop_*``
     - west
     - M6
     - 2.192 to 145.936
     - 261
   * - ``ni_rx_*``, ``ni_halo_credit``
     - north
     - M5
     - 0.780 to 151.404
     - 259
   * - ``ni_tx_*``, ``ni_send_*``, ``ni_core_reset``
     - north
     - M5
     - 77.388 to 190.956
     - 261
   * - ``dma_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - south
     - M5
     - 77.388 to 152.460
     - 311
   * - ``ahb_*``, ``hclk``
     - east
     - M6
     - 1.040 to 191.120
     - 84

The closest pins stand two tracks apart, 0.096 um on M5 (track pitch
0.048 um) and 0.128 um on M6 (track pitch 0.064 um). The position of each
of the 1,176 signal pins is stated in the block's LEF.

7 Routing layers and the M7 band
================================

The block routes signals on M2 to M7, with the cell pins on M1, and
carries power only on M8 and M9. The clock trees are routed on M5 and M6
with double width.

The node's torus bus passes over the block on M7. One third of the M7
tracks is reserved for it as a vertical band in the middle of the core,
over the full height of the die. The die holds 3,591 M7 tracks at the 64
nm pitch, so the band must hold at least 1,197. The band of release 1.7
(run 44) is listed below in die coordinates, beside that of run 25.
Releases 1.0 to 1.6 took the middle third of the core width, which holds
22 tracks fewer than a third of the die's.

=============================== =============================== ===============================
item                            run 25 (releases 1.0 to 1.6)    run 44 (release 1.7)
=============================== =============================== ===============================
x                               77.328 to 152.496 um            76.512 to 153.312 um
y                               0 to 192.240 um                 0 to 192.240 um
width                           75.168 um, a third of the core  76.800 um, 1,200 M7 pitches
M7 tracks in the band           1,175 of 3,591 (32.7%), short   1,200 of 3,591 (33.4%)
                                of a third
nearest M7 supply straps        x = 70.696 um and 156.360 um    x = 70.696 um and 156.360 um
=============================== =============================== ===============================

The block places no M7 wire and no via to M7 (V6 or V7) in the band, and
the floorplan check found no M7 shape there in the ECO layout of run 25.
The parent may route the torus bus on M7 inside the band only. The
abstract LEF (section 10) obstructs M7 west and east of the band and
leaves the band open, so a parent that places the block from the LEF
sees the band free for the bus. On the views of run 25 the views check
found no shape of the LEF on M7, V6 or V7 in the band (``band_open``,
section 10.4).

No macro stands in the band. M7 is vertical, so the band removes vertical
capacity only. Buses that cross it east to west use M6, M4 and M2, and
vertical routes inside it use M5 and M3.

8 Power
=======

The block has one supply pair, VDD and VSS, in one voltage domain, so both
rails carry the same current. Its power on the testbench's sustained
workload is listed below for run 25. Every pin takes the activity that the
sign-off command drew from that workload on the final netlist (3.87 us,
without cell delays, so glitches are not counted), and each corner has its
own libraries and extracted wires. The SRAMs have typical views only, so
their Liberty power is nearly the same at every corner. As at sign-off, a
stated power of 4 mW for each 64x256 and 256x128 macro and 2 mW for each
256x64 (36 mW in all) is added to it. Every total is therefore an estimate.

=========================== ========= ========= =========
item                        SS        TT        FF
=========================== ========= ========= =========
supply (V)                  0.63      0.70      0.77
sequential cells (mW)       5.05      5.74      7.48
combinational cells (mW)    2.98      2.97      3.87
clock tree (mW)             2.41      2.56      3.42
SRAMs, Liberty (mW)         29.03     29.05     29.08
SRAMs, stated (mW)          36.00     36.00     36.00
total (mW)                  75.47     76.32     79.85
current in each rail (mA)   119.8     109.0     103.7
=========================== ========= ========= =========

At TT the sign-off command gives 76.12 mW for run 25 from the same
activity.

8.1 Grid
--------

The grid is listed below from the cells up. The values are the flow's
power grid settings.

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
cells under the band are fed sideways on M5 and M6 from the nearest M7
straps, 85.664 um apart in run 25 (section 7). The parent connects to the
block's supply pins on M9.

8.2 Static IR drop
------------------

The block is assumed to be fed by VDD and VSS bumps on M9, at a pitch of
50 um for each net and staggered. VSS bumps lie on a 50 um square grid
centred on the die. VDD bumps lie on the same grid shifted by 25 um in x
and y. Each bump feeds the M9 strap of its net nearest to it. The M9
straps of each net stand 7.2 um apart, so that strap is at most 3.6 um
away in x. At the die of 229.824 x 192.240 um this gives 16 VDD and 15
VSS bumps. A bump pad is taken as 16 um across, so it meets its strap
over 16 um of the strap's length, and the drop analysis models that
contact as five feed points 4 um apart on the strap's centre line.
``flow/bump_sources.py`` derives the points from the M9 straps of the
final DEF and writes them to ``signoff/orsay_hxe.sources.toml``, which
the sign-off configuration includes.

The specification limits the static drop to 3% per rail (*Orsay-HXE
halo-exchange engine*, sections 12.7 and 15), and the drops of the block
and of the level above add. The sign-off command analyses the block's drop
at TT (0.7 V, where 3% is 21 mV) at the workload's power, with these feed
points. Its results for run 25 are listed below with the share of the 3%
that the block takes and the part left to the level above. They rest on
the SRAMs' stated power and are estimates.

====== ========= ========= ================ ========================
rail   drop (%)  drop (mV) share of the 3%  left to the level above
====== ========= ========= ================ ========================
VDD    2.11      14.8      70.3%            0.89%, 6.2 mV
VSS    2.19      15.3      72.9%            0.81%, 5.7 mV
====== ========= ========= ================ ========================

The node's supply must therefore hold its own drop, up to the bump
positions, within the last column. The workload's current at TT
(section 8) comes to about 6.8 mA for each VDD bump and 7.3 mA for each
VSS bump.

The drop was analysed at TT only. At SS the workload draws 10% more
current from a supply 10% lower, so the same grid would drop about 2.6% on
VDD and 2.7% on VSS, which would leave the level above about 0.4% and
0.3% (estimate in proportion to the current, not analysed). A level above
that feeds the block more sparsely than this pattern must repeat the
analysis with its own feed points.

9 Neighbouring units
====================

9.1 Network interface
---------------------

The halo buffer holds one exchange, so the network interface must keep the
exchange credit rule. It holds one credit after each core reset of the
block and delivers the ingress flits of an exchange only while it holds the
credit. It spends the credit on the first flit of the exchange and regains
it in the cycle in which ``ni_halo_credit`` is high, from which it may
offer the next exchange. It must never offer a flit of an exchange after
that exchange's credit has come back, repeats included. The credit
handshake, and what the block does with a flit that breaks the rule, are
specified in *Orsay-HXE port and register interface*, sections 4.4, 8.4
and 8.5.

``ni_core_reset`` is high while the block's core is in reset or not yet
configured. On its rise the network interface abandons the send and the
exchange in progress and holds one credit again (the same document,
section 9.1). The block then counts exchanges from 0 for its egress and
ingress parities, so every engine that exchanges halos with it must
restart its count too. When ``ni_core_reset`` rises, the node therefore
abandons the application on every engine that takes part in it and
restarts them together, since the flits of the abandoned exchange are lost
on every link.

A flit is routed by its slot index. The sender's flit already carries the
slot of the receiving block, so the network interface forwards bits 208:200
(slot index and parity) unchanged. The receiving block expects the
half-spinor multiplied by its link matrix (*Orsay-HXE halo-exchange
engine*, section 2.1), which takes place outside this block. The table
below gives the neighbour that receives each slot range (the same
document, sections 2.1 and 2.2).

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

9.2 Hop engine
--------------

The block counts hop-sum beats from core reset and has no framing signal,
so the hop engine restarts at beat 0 of site 0 whenever ``hop_core_reset``
rises, and discards the result beats still owed. The merge itself waits
until the clover engine has read a site of the previous application before
it writes that site again (*Orsay-HXE port and register interface*,
section 8.6). ``BOUNDARY_SIGN`` is taken at the first beat of each
application (the same document, section 8.7).

9.3 DMA
-------

The DMA port has no completion signal and needs none. A send, and each
site's clover reads, wait until every DMA write to their bank accepted
before them has reached it (*Orsay-HXE port and register interface*,
section 8.6). The DMA engine writes a site's clover words for the next
application only after that site's first result beat of the current one.

10 Hand-off views
=================

``make views`` writes, from the final layout, the views that the level
above reads. The views of release 1.2 (GDS, LEF, netlist, SPEF, Liberty
and SDC) were written in run 25 from the ECO's database, where ``make
eco-signoff`` runs the same target on the ECO's build folder and writes
them into ``build/orsay_hxe_eco1/views/``. They passed their own check
(section 10.4) and are listed below.

============================== =================================================
file                           content
============================== =================================================
``orsay_hxe.gds``              the merged layout; the SRAMs are empty cells, as
                               the kit ships no layout of them
``orsay_hxe.lef``              abstract of the block: outline, pins, supply
                               pins on M9, and every layer in use obstructed
                               over the die, with the M7 band left open
``orsay_hxe.v``                the final netlist, without taps and fill
``orsay_hxe_SS.spef``,         the block's parasitics for each corner
``_TT.spef``, ``_FF.spef``
``orsay_hxe_func.sdc``,        the constraints of each mode as timed on the
``orsay_hxe_shift.sdc``        final layout (section 10.1)
``orsay_hxe_SS.lib``,          timing models of the functional mode at each
``_TT.lib``, ``_FF.lib``       corner (section 10.2)
``orsay_hxe_shift_SS.lib``,    timing models of the shift mode at each corner
``_TT.lib``, ``_FF.lib``       (section 10.3)
============================== =================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction under each corner's name. In the abstract, M7 is
obstructed west and east of the band of section 7 and open within it, from
x = 77.328 um to 152.496 um in run 25 and from 76.512 um to 153.312 um in
release 1.7. Arcs that touch the SRAMs rest on
their typical-only views and are estimates. The block itself was closed to
the port budgets of section 5.

10.1 Constraints
----------------

Each SDC view is written by the layout timer from the final netlist and its
extracted wires, with the three corners loaded and the project's
constraints read as they are after the tree. The view is plain SDC. It
sources no script, reads no variable and names no path of the machine, and
every clock in it is propagated. Each port budget counts from the
register nearest the block's mean clock arrival at all three corners,
which the view names as the reference pin of the delay
(``-reference_pin``). Each view names one such pin for each of its
clocks.

The reference pins belong to the final netlist, so the views hold for that
netlist only and are written again with every layout. The views of
release 1.1 do not hold for the netlist of release 1.2. Sign-off reads one
corner at a time and may take a neighbouring register as the reference.
The driving cell of the inputs (``BUFx2_ASAP7_75t_L``) is named without
its library, so that the views read at every corner.

10.2 Timing models
------------------

The models are written from the SDC views less the driving cell on the
inputs. A model would count that cell into every arc from an input, the
clock's too, and the level above puts its own drivers on the block's
pins. Each corner is written in a session of its own, because with
several corners loaded a model takes the slow corner's delays for the
fast view too, which would hide hold misses at the level above.

The setup and hold arcs of the inputs include the block's 5% derate on its
own paths. The clock-to-output arcs are nominal delays, which take the
cell delay derate of the level above. With the block's derate (0.95 early,
1.05 late) they equal the block's own timing (section 10.4). The level
above must therefore set no ``-cell_check`` derate on the block's
instance. The arcs hold no clock uncertainty, which the level above adds
for its own clocks. Only the minimum period includes the block's.

The level above times the models with its clocks propagated to the
block's clock pins, from which every arc counts.

10.3 Scan shift at the level above
----------------------------------

The level above times scan shift from the shift-mode models, not from the
netlist. The functional models hold no arc from ``scan_clk``, which is
held low in functional mode. In shift mode every register is clocked from
``scan_clk`` through the two clock muxes, so its arrivals differ from
those of either functional clock. In run 25 sign-off measured a mean
arrival of 330.2 ps for ``scan_clk`` at SS, against 287.3 ps for
``core_clk``. The shift-mode models give the setup and hold of every input
and the clock-to-output of every output against ``scan_clk``, the scan
ports included. The level above can then time its own shift mode at the
block's pins, without the 57,583 cells of the netlist and their
parasitics. Hold at FF is the check that binds there, because the block
closes hold only on inputs that change no earlier than its mean arrival of
``scan_clk``. The netlist and the SPEF stay in the views for a flat check.

10.4 Check of the views
-----------------------

``make check-views`` checks the views of the build folder and prints one
line for each item and a final verdict. It fails on a missing file, a line
that it cannot read and a missing section. Its items are listed below.

==================== ===========================================================
item                 requirement
==================== ===========================================================
``files``            every view of the table above is present
``*_parsed``         every line of the LEF, of the netlist's port declarations
                     and of the six models is read, and each file has its
                     sections
``sdc_plain_*``      every command of the view is plain SDC, and every clock,
                     data port, load and driver is constrained, each clock's
                     port delays from a reference pin
``pins_agree``       the LEF pins, the model pins and the netlist ports agree
                     in name, direction and width, and the supply pins in name
                     and use
``pin_edges``        every LEF pin lies on its interface's edge (section 6)
``band_open``        no LEF shape on M7, V6 or V7 lies in the band (section 7)
``spef_*``,          each SPEF and each view reads into a fresh timing session
``sdc_read_*``       on the final netlist without a warning, so no object of
                     the view matches nothing
``sdc_MODE_CORNER``  the view gives the worst setup and hold of the project's
                     constraints, read with the sign-off procedures as after
                     the tree in the same session, within 1 ps at SS, TT and
                     FF
``model_*``          at the ports of each interface, the setup, hold and
                     clock-to-output arcs of each model at SS and FF agree with
                     the block's own timing within 5 ps
==================== ===========================================================

The block's own arcs are its port slacks on the final netlist and SPEF
with every port delay at 0 and without uncertainty or driver. The model's
are the same slacks with the model alone in a shell of the block's ports,
under the block's derate.

On the views of run 25 all 40 items passed. The check found the 14 views
present, 1,178 pins (1,176 signal bits in 40 ports, and the two supplies)
and 14 obstructions in the LEF, 1,176 port bits in the netlist and 1,176
pins in each of the six models, and delays on 725 inputs and 446 outputs
in each SDC view. The pins lie on their edges, 261 west, 520 north, 311
south and 84 east. The worst slacks of each view and of the project's
constraints were equal, as listed below. They are the layout timer's
figures. Sign-off, which extracts and times the layout on its own, read
+73.3 ps of setup at SS and +4.6 ps of hold at FF in run 25. That hold
path runs between two registers of the halo receiver, from
``u_halo_rx.entry_flit[112]`` to ``u_halo_rx.write_flit[112]``, and
touches no SRAM. The worst hold at an SRAM pin was read for run 22 only.
It was +8.8 ps at FF at the write data of ``u_halo0``, which rests on the
SRAM's typical view and is an estimate.

====== ======= ================== =================
mode   corner  setup, view and    hold, view and
               own (ps)           own (ps)
====== ======= ================== =================
func   SS      +64.7, +64.7       +16.2, +16.2
func   TT      +253.0, +253.0     +11.0, +11.0
func   FF      +307.8, +307.8     +6.1, +6.1
shift  SS      +1049.8, +1049.8   +16.2, +16.2
shift  TT      +1074.6, +1074.6   +11.0, +11.0
shift  FF      +1089.1, +1089.1   +6.1, +6.1
====== ======= ================== =================

The largest difference between a model and the block at each interface,
over both modes and both corners, is listed below for run 25.

=================== ======= ================== ==================
interface           ports   setup and hold     clock-to-output
                            (ps)               (ps)
=================== ======= ================== ==================
hop engine          261     0.01               0.44
network interface   426     0.01               0.60
DMA                 268     0.01               0.71
AHB-Lite            58      0.10               0.43
scan                38      0.01               0.68
=================== ======= ================== ==================

``make check-views-selftest`` copies the views, spoils the copy with
``tests/checks/bad_views.tcl`` and requires the check to fail each item
below, with a line that names the spoiled object.

=========================================================== ====================
spoiled                                                     item that fails
=========================================================== ====================
the GDS left out                                            ``files``
a line that is not Liberty in the shift model at TT         ``liberty_parsed``
the sign-off procedures sourced in the func view            ``sdc_plain_func``
the loads left out of the shift view                        ``sdc_plain_shift``
a load on a port that does not exist, in the func view      ``sdc_read_func``
the hold budget of ``scan_in[18]`` 300 ps early, shift view ``sdc_shift_FF``
``dma_ready`` an input in the LEF                           ``pins_agree``
``hop_sum_valid`` on the north edge in the LEF              ``pin_edges``
an M7 obstruction in the band                               ``band_open``
the FF model in place of the SS model                       ``model_func_SS_dma``
=========================================================== ====================

On the views of run 25 the spoiled copy failed 16 items, these ten among
them, and the self-test passed. The other six come from the same spoils.
The hold budget of ``scan_in[18]`` also fails the shift view at SS and
TT, and the FF model in place of the SS model fails the functional items
at SS of every interface, not only the DMA's.

11 Release 1.3: the 1 GHz grade
===============================

Release 1.3 is release 1.2's function with core_clk at 1.000 ns
(1 GHz), rebuilt as a block of its own from the same sources. It takes
release 1.2's place: its outline, pin shapes, pin order and edges equal
release 1.2's, so its LEF replaces release 1.2's without a change at the
level above, and the views check compares the two LEFs (item
``released_place``). Its registers, their behaviour at every port and
the scan ports are release 1.2's, and sections 2 to 10 hold for it but
for the figures below. Its hand-off views are made and checked as in
section 10 by ``make grade-views`` and ``make grade-check-views``. The
figures of this section come from the integration report of run 31 and
those of release 1.2 from run 25, each on its own extracted wires.

11.1 Clocks and ports
---------------------

core_clk runs at 1.000 ns, with the same uncertainties as before. hclk
and scan_clk keep 5.0 ns and 10 ns, and the port budgets keep their
values in ps. The insertion delays at the unscheduled core_clk flops are
compared below.

=========== ============================ ============================
corner      release 1.2 (run 25)         release 1.3 (run 31)
            min, mean, max (ps)          min, mean, max (ps)
=========== ============================ ============================
SS          276.5, 290.2, 303.5          276.8, 290.4, 305.6
FF          185.1, 195.4, 206.4          184.3, 197.7, 206.4
=========== ============================ ============================

The worst port slacks against the budgets are compared below, setup at
SS and hold at FF, for the inputs and the outputs. The network
interface's input is the tightest, because the grade has 142 ps less of
the period for the same budget.

================== ======== ========================== ==========================
interface          budget   release 1.2 (run 25)       release 1.3 (run 31)
                            setup in, out / hold in,   setup in, out / hold in,
                            out (ps)                   out (ps)
================== ======== ========================== ==========================
hop engine         515 ps   +226.3, +271.2 /           +112.5, +126.3 /
                            +10.3, +30.9               +10.4, +43.8
network interface  625 ps   +151.8, +147.0 /           +26.4, +84.9 /
                            +10.1, +33.3               +10.1, +23.6
DMA                460 ps   +326.7, +332.1 /           +160.1, +218.5 /
                            +15.2, +96.1               +10.2, +66.7
AHB-Lite           2.5 ns   +1718.7, +2141.9 /         +1752.8, +2134.4 /
                            +19.2, +48.9               +21.8, +47.5
scan, in shift     2.0 ns   +7740.0, +7633.2 /         +7730.0, +7608.8 /
                            +8.4, +42.1                +6.3, +46.4
================== ======== ========================== ==========================

11.2 Power and drop
-------------------

The workload power at TT is compared below, with the logic apart from
the SRAMs. The stated SRAM power of the grade's limits is 4.6 mW for
each 64x256 and 256x128 macro and 2.3 mW for each 256x64, 41.4 mW in
all, against 36 mW at 875 MHz.

=========================== ===================== =====================
item at TT                  release 1.2 (run 25)  release 1.3 (run 31)
=========================== ===================== =====================
sequential cells (mW)       5.74                  6.53
combinational cells (mW)    2.97                  3.29
clock tree (mW)             2.56                  3.08
logic in all (mW)           11.27                 12.90
SRAMs, Liberty (mW)         29.05                 32.98
SRAMs, stated (mW)          36.00                 41.40
total (mW)                  76.32                 87.28
current in each rail (mA)   109.0                 124.7
=========================== ===================== =====================

The sign-off command gives 76.12 mW for run 25 and 87.05 mW for run 31
from the same activity. The static drop at
TT with the same feed points is listed below (sign-off). The level above
is left 0.5% to 0.6% of the 3% with the grade, against 0.8% to 0.9%.

====== ===================== =====================
rail   release 1.2 (run 25)  release 1.3 (run 31)
====== ===================== =====================
VDD    2.11%, 14.8 mV        2.35%, 16.4 mV
VSS    2.19%, 15.3 mV        2.50%, 17.5 mV
====== ===================== =====================

The SS timing models of the grade (func and shift) ask 229.05 ps of
hold on a falling ``hop_sum_valid``, 5.10 ps more than the block needs
(223.95 ps), because the layout tool's model writer overstates one
endpoint's hold (``u_merge.port_beat[2]``). The views check fails those
two items against its 5 ps bound, and the item stays open. The error is
on the safe side, and the level above may take the block's figure.

11.3 Spare cells
----------------

The grade carries 82 groups of 20 spare cells for metal-only ECOs, all
LVT (*Orsay-HXE halo-exchange engine*, section 17.6): one SDFHx1 scan
flop, four AND2x2, one each of AND3x1, AND4x1, OR2x2, AO21x1, AO31x2,
AO32x1, AO33x2, OA21x2, NAND2x1, NOR2x1 and BUFx4f, two INVx1, one
HB2xp67 delay cell and the TIELOx1 cell that ties every input of the
group low. Every output is open, and no spare flop is on a scan chain.
The cells are fixed and named ``spare_COLUMN_ROW_SLOT``, with the tie
cell ``spare_COLUMN_ROW_tie``. An ECO that uses a spare cuts its inputs
from the tie net and connects them on metal, leaving the tie cell for
the group's other cells.

The groups stand on a grid of 19.98 um in x and y. The table below gives
the centre of each group in die coordinates by grid row (run 31,
``integration_spares.txt`` of the integration report, which gives each
group's outline). A group whose point fell on a macro or in a channel
moved to the nearest free rows, so a few centres stand off their row.

==== ============ ==================================================================
row  y (um)       x of the group centres (um)
==== ============ ==================================================================
0    6.3          45.0, 64.9, 84.9, 104.9, 124.9, 144.9, 204.6
1    26.3         45.0, 64.9, 84.9, 104.9, 124.9, 144.9, 204.6
2    46.3         45.0, 64.9, 84.9, 104.9, 124.9, 144.9, 204.6
3    66.3         45.0, 64.9, 84.9, 104.9, 124.9, 144.9, 204.6
4    86.3         45.0, 64.9, 84.9, 104.9, 124.9, 144.9, 164.8 (87.9),
                  184.8 (88.2), 204.6
5    106.2        21.0 (102.3), 45.0 (102.5), 64.9, 84.9, 104.9, 124.9,
                  144.9, 164.8, 184.8
6    126.2        23.4, 50.0, 64.9, 84.9, 104.9, 124.9, 144.9, 164.8, 184.8
7    146.2        23.4, 50.0, 64.9, 84.9, 104.9, 124.9, 144.9, 164.8, 184.8
8    166.2        23.4, 50.0, 64.9, 84.9, 104.9, 124.9, 144.9, 164.8, 184.8
9    186.2        23.4, 50.0, 64.9, 84.9, 104.9, 124.9, 144.9, 164.8, 184.8
==== ============ ==================================================================

A centre in parentheses gives its own y. Rows 0 to 4 have no group
between x = 150 and 200 um, where the clover macros stand, and rows 5 to
9 none east of 190 um, where the even macros stand.

12 Release 1.4: ECO 2 on the grade
==================================

Release 1.4 is release 1.3 with two register changes made in metal on
its routed layout (*Orsay-HXE port and register interface*, sections
6.2, 6.5 and 9.1). Every cell, place, pin and port of release 1.3
stays, so its LEF, pin shapes, scan chains and clock tree are release
1.3's, and sections 2 to 11 hold for it. Its hand-off views are made and
checked as in section 10 by ``make eco2-signoff``; their SS timing models
keep the grade's overstated hold arc at ``hop_sum_valid`` (section 11.2),
since no path into that port changes.

12.1 Registers
--------------

The two registers that change are compared below at two lanes.

============== ====== ================================ ==================================
register       offset release 1.3                      release 1.4
============== ====== ================================ ==================================
``CAPABILITY`` 0x04   0x0140A002, revision 1           0x0240A002, revision 2
``STATUS``     0x10   [1] shows a write or an AHB      [1] also reads 1 from the read in
                      reset not yet acknowledged; a    which [0] shows a core reset until
                      core reset alone keeps its value the core has acknowledged its fresh
                                                       snapshot
============== ====== ================================ ==================================

After a core reset, software at revision 2 or later waits for
``STATUS[1]`` = 0, which comes within the crossing time after the core
ports open. At revision 0 or 1, ``STATUS[1]`` does not show the reset,
and software waits for ``STATUS[0]`` = 0 and then for the crossing time
(16 hclk cycles). A core reset shorter than about three hclk cycles can
end before hclk samples it, and then shows in neither bit in any
release.

12.2 Spare cells left
---------------------

The change uses two spare cells, a NOR2x1 in group 8,6 and an AND2x2 in
group 8,7 (centres at x = 164.8 um, y = 126.2 and 146.2 um), and no spare
flop, so the scan chains and their lengths are release 1.3's (section
4). Both cells now carry logic and are no longer spares. Their groups'
tie cells still tie the groups' other 18 cells. The spares left are
listed below by kind.

============== ====== ============== ======
kind           left   kind           left
============== ====== ============== ======
SDFHx1         82     AO32x1         82
AND2x2         327    AO33x2         82
AND3x1         82     OA21x2         82
AND4x1         82     NAND2x1        82
OR2x2          82     NOR2x1         81
AO21x1         82     INVx1          164
AO31x2         82     BUFx4f         82
HB2xp67        82
============== ====== ============== ======

The change drew on V1, M2, V2 and M3 only, and its V1 vias reach M1 only
inside the pins that they land on. M4 to M9 stand as in release 1.3.

13 Release 1.5: the one-macro halo derivative
=============================================

Release 1.5 is release 1.4's function with the halo buffer in one
256x256 macro (*Orsay-HXE halo-exchange engine*, section 19). It takes
the grade's place: its die, pin shapes, pin order and edges equal the
grade's, so its LEF replaces the grade's without a change at the level
above, and the views check compares the two LEFs (item
``released_place``). Its registers, ``CAPABILITY`` (0x0240A002) and
scan ports are release 1.4's, and the scan chains keep 19 chains of 155
to 844 flops, though their order follows the derivative's own placement.
Its hand-off views are made and checked as in section 10 by ``make
halo256-signoff``. The figures of this section come from the
integration report of run 37 and those of the grade from run 31.

13.1 Macros
-----------

The derivative holds eight SRAM macros in place of eleven: four 64x256,
three 256x128 and one 256x256 (``u_halo.u_macro``) in the north-west
corner, pins east. Inside the LEF, the halo macro's area and a channel
15.39 um wide along its pin edge carry no cells. The M7 band over the
middle third of the core is kept free as before: 1,175 of 3,591 M7
tracks (32.7%) between x = 77.328 and 152.496 um, short of a third
(section 7).

13.2 Clocks and ports
---------------------

The insertion delays at the unscheduled core_clk flops are compared
below.

=========== ============================ ============================
corner      release 1.3 (run 31)         release 1.5 (run 37)
            min, mean, max (ps)          min, mean, max (ps)
=========== ============================ ============================
SS          276.8, 290.4, 305.6          258.5, 278.5, 290.0
FF          184.3, 197.7, 206.4          176.6, 188.5, 200.4
=========== ============================ ============================

The halo macro's clock pin runs -61.5 ps from the mean at SS (plan
-60 ps), where the grade's four ran -56.9 ps in the worst sink. The level
above sees no clock pin of a macro, so this changes nothing there. The
worst port slacks against the budgets are compared below, setup at SS
and hold at FF, for the inputs and the outputs.

================== ======== ========================== ==========================
interface          budget   release 1.3 (run 31)       release 1.5 (run 37)
                            setup in, out / hold in,   setup in, out / hold in,
                            out (ps)                   out (ps)
================== ======== ========================== ==========================
hop engine         515 ps   +112.5, +126.3 /           +117.2, +136.6 /
                            +10.4, +43.8               +9.5, +52.8
network interface  625 ps   +26.4, +84.9 /             +51.4, +77.6 /
                            +10.1, +23.6               +9.7, +16.3
DMA                460 ps   +160.1, +218.5 /           +156.9, +174.0 /
                            +10.2, +66.7               +10.5, +90.5
AHB-Lite           2.5 ns   +1752.8, +2134.4 /         +1655.2, +2125.5 /
                            +21.8, +47.5               +22.2, +48.6
scan, in shift     2.0 ns   +7730.0, +7608.8 /         +7692.7, +7599.1 /
                            +6.3, +46.4                +6.0, +45.7
================== ======== ========================== ==========================

13.3 Power and drop
-------------------

The workload power at TT is compared below, with the logic apart from
the SRAMs. The stated SRAM power of the derivative's limits is 4.6 mW for
each 64x256 and 256x128 macro and 9.2 mW for the 256x256 macro, 41.4 mW
in all, as in the grade.

=========================== ===================== =====================
item at TT                  release 1.3 (run 31)  release 1.5 (run 37)
=========================== ===================== =====================
sequential cells (mW)       6.53                  6.53
combinational cells (mW)    3.29                  3.30
clock tree (mW)             3.08                  2.85
logic in all (mW)           12.90                 12.68
SRAMs, Liberty (mW)         32.98                 24.58
SRAMs, stated (mW)          41.40                 41.40
total (mW)                  87.28                 78.64
current in each rail (mA)   124.7                 112.4
=========================== ===================== =====================

The sign-off command gives 87.05 mW for run 31 and 78.41 mW for run 37
from the same workload, 8.64 mW less, of which 8.40 mW comes from the
macros, whose kit views charge every clock edge of each macro: one halo
clock pin in place of four. The macro part rests on the kit's abstract
views (*Orsay-HXE halo-exchange engine*, section 19.5), so the chip's
power budget should keep the stated 41.4 mW for the SRAMs. The static
drop at TT with the same feed points is listed below (sign-off). Its
worst point moved from the grade's halo bank to clock buffers in the
band.

====== ===================== =====================
rail   release 1.3 (run 31)  release 1.5 (run 37)
====== ===================== =====================
VDD    2.35%, 16.4 mV        2.21%, 15.5 mV
VSS    2.50%, 17.5 mV        2.34%, 16.4 mV
====== ===================== =====================

The timing models of the derivative agree with the block within the
views check's 5 ps at every port, ``hop_sum_valid`` included, so the
grade's overstated hold arc (section 11.2) does not carry over.

13.4 What changes for the chip
------------------------------

The derivative drops into the grade's place with the same LEF outline,
pins and band, so the chip's floorplan, pin assignment and routing over
the band stay. By the kit's views it takes 8.6 mW less at TT and 12 mA less in
each rail; the stated SRAM power stays 41.4 mW.
Its spare cells are 77 groups of 20, in places of their own, so an ECO
planned on the grade's spares must be planned again on the derivative's
(places in ``integration_spares.txt`` of its build). Its timing models
and SPEF are its own and must replace the grade's in the chip's timing.

14 Release 1.6: the low-power derivative
========================================

Release 1.6 is release 1.5's function with 25 more clock gates, 70 in
all, which hold 98.1% of the core_clk flops behind a gate (*Orsay-HXE
halo-exchange engine*, section 20). It takes the derivative's place: its
die, pin shapes, pin order and edges equal release 1.5's, which the
sign-off's frozen check compares, so its LEF replaces the derivative's
without a change at the level above. Its registers, ``CAPABILITY``
(0x0240A002), ports, port timing and scan ports are release 1.5's, and
the 19 scan chains hold 15,337 flops (two more, ``product_valid`` of
each clover lane). Its hand-off views are made and checked by ``make
lp-signoff``. The figures of this section come from run 40.

14.1 Power by unit and class
----------------------------

The workload power at TT is split below by unit and class in mW, from
the power report (``make lp-power-report``), which computes each
instance's power with the sign-off's activity of the final netlist,
once whole and once with only the clock network toggling. The row of
the macros' drivers holds the cells and clock buffers that feed only the
macros. The macros' own figures are those of the kit's abstract views
and are estimates.

===================== ========= ======= ============= ======== ======= ======
unit                  flop      flop    combinational clock    leakage total
                      clock pin data                  buffers,
                                                      gates
===================== ========= ======= ============= ======== ======= ======
gather                0.124     0.279   0.102         0.084    0.024   0.614
halo receiver         0.071     0.026   0.016         0.040    0.006   0.159
merge                 0.333     0.329   0.319         0.179    0.048   1.208
clover engine         0.819     1.760   2.285         0.650    0.055   5.568
DMA                   0.200     0.193   0.362         0.108    0.013   0.877
configuration, AHB    0.078     0.002   0.006         0.043    0.004   0.132
clock tree (shared)   0         0       0             0.658    0.002   0.660
macros' drivers       0         0       0.114         0.392    0.001   0.507
logic                 1.626     2.588   3.204         2.154    0.157   9.729
===================== ========= ======= ============= ======== ======= ======

The eight macros take 24.82 mW in their Liberty views, 21.52 mW of it
on their clock pins. The table below compares the integration report's
split at TT with release 1.5's. The stated SRAM power stays 41.4 mW,
which the chip keeps: no macro saving is claimed.

=========================== ===================== =====================
item at TT                  release 1.5 (run 37)  release 1.6 (run 40)
=========================== ===================== =====================
sequential cells (mW)       6.53                  4.26
combinational cells (mW)    3.30                  3.27
clock tree (mW)             2.85                  2.20
logic in all (mW)           12.68                 9.73
SRAMs, Liberty (mW)         24.58                 24.61
SRAMs, stated (mW)          41.40                 41.40
total (mW)                  78.64                 75.74
=========================== ===================== =====================

14.2 Clock gates
----------------

The gates before and after are compared below.

================================== ================ ================
item                               release 1.5      release 1.6
================================== ================ ================
clock gates                        45               70
core_clk flops behind a gate       12,404 of 15,180 14,900 of 15,182
clock edges removed at the flops   78.9%            91.2%
ungated core_clk flops             2,776            282
================================== ================ ================

The power report lists every register group with its gate, its flops,
the share of the workload's cycles in which it loads, the share in which
its gate is open and the share of its edges that the gates remove. The
ungated flops are the walker, the control flags and state machines, and
groups of fewer than about eight flops.

14.3 Clocks, offsets and drop
-----------------------------

The gates add their delay to the insertion at their flops: 317.2 ps mean
and 325.6 ps latest at SS, against 278.5 and 290.0 ps, with 26.0 ps of
skew. No gate stands in a macro's branch, and the offsets stay within
their plans: clover -85.8, walker -59.0, even -106.2, odd -74.1 and halo
-61.1 ps at SS. The worst port slack is +12.5 ps at the network
interface's inputs in setup (``ni_send_valid``), and +9.7 ps in hold at
FF. The static drop is 2.28% on the worst rail.

14.4 What changes for the chip
------------------------------

The level above sees the same ports, port timing budgets and place. The
workload power falls from 78.64 to 75.74 mW in the integration report,
2.94 mW of it in the logic, and the supply current at TT falls with it.
The 19 scan chains hold two more flops in all, so the test program's
chain lengths follow the chain list of the level's build. ``core_clk``
and ``hclk`` must be held low while ``scan_mode`` is high, as for every
level. The level's scan mode bench run shows that the core clock mux
keeps a running ``core_clk`` from the core in scan mode, so a fault at
the mux's select that would pass ``core_clk`` beside ``scan_clk`` fails
it (specification section 20.7); the ``hclk`` mux has no such run.

15 Release 1.7: mends of the low-power level
============================================

Release 1.7 is release 1.6 with two mends of its RTL and a wider M7 band
(*Orsay-HXE halo-exchange engine*, section 21). Its registers,
``CAPABILITY`` (0x0240A002), ports, port budgets, scan ports, die, pin
shapes and pin order are release 1.6's, which the sign-off's frozen
check compares with the derivative's final layout. The figures of this
section come from run 44.

15.1 What changes for the chip
------------------------------

The abstract obstructs M7 west of x = 76.512 um and east of 153.312 um,
so the band holds 1,200 of the 3,591 M7 tracks, and the torus bus may
take 25 more tracks than over release 1.6. The pins, the other layers of
the abstract and the timing models' arcs keep their names. At the
ports, two behaviours change, and both now meet the interface:

- DMA writes of a site's clover words no longer hold back the clover
  engine's reads of other sites, so the clover results keep one site per
  36 cycles at two lanes while the DMA engine writes the next
  application's clover words as fast as ``dma_ready`` allows. While the
  engine reads a site, ``dma_ready`` can fall for a few cycles, since a
  clover write waits for the bank (*Orsay-HXE port and register
  interface*, section 8.2).
- ``ni_halo_credit`` is low from just after edge 2 of a core reset, with
  the other core outputs (*Orsay-HXE port and register interface*,
  section 9.1).

15.2 Clocks, ports and power
----------------------------

The figures of release 1.7 are compared below with release 1.6's, from
the sign-off, the clock report and the integration and power reports.

=================================== ===================== =====================
item                                release 1.6 (run 40)  release 1.7 (run 44)
=================================== ===================== =====================
setup at SS, hold at FF             +15.8 ps, +4.8 ps     +43.2 ps, +2.3 ps
insertion mean, skew (SS)           317.2 ps, 26.0 ps     276.4 ps, 29.5 ps
worst port setup (interface)        +12.5 ps (network)    +65.1 ps (network)
logic at TT, sign-off's power run   9.622 mW              9.804 mW
workload power at TT                75.53 mW              75.76 mW
static drop, worst rail             2.28%                 2.32%
=================================== ===================== =====================

