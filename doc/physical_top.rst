..
   ===========================================================================
   physical_top.rst: floorplan, grid and budgets of rsm_top
   ===========================================================================

=============================================
Egress Cell Reassembly Engine: Physical Top
=============================================

1. Outline
==========

The top is a rectangle of 630.720 by 315.360 um (2.00 to 1). Data flows from
south to north. The receive macro ``u_serdes_rx`` sits at the centre of the
south edge, the four slices stand in one row above the south band, and the
egress band with the FIFO lanes runs along the north edge. The top routes
signals on M2 to M7 and reaches over a slice on M7 alone. M8 and M9 carry
only the supply mesh.

The die is derived from the slice abstract (147.312 by 168.48 um) and the
receive macro (160 by 40 um) as given in the table below. Every length is
rounded up to the site (0.054 um) or the row (0.27 um).

=======================  ============================================  ==========
Dimension                Derivation                                    um
=======================  ============================================  ==========
Slice step               147.312 + 10 um channel, on 0.432 um          157.680
Die width                2 x 5.184 edge + 3 x 157.680 + 147.312        630.720
South band               40 macro + 10 halo + 15 stage 1 strip         65.07
North band               630.720 / 2 - 65.07 - 168.48, on the row      81.81
Die height               65.07 + 168.48 + 81.81                        315.360
=======================  ============================================  ==========

The north band must hold the lanes with the egress registers and wires
(39.15 um) and the top's own cells at 40% across both bands, which asks for
less. It is made tall enough for a 2:1 outline instead. A band of 39.15 um,
with the slices wider than first planned, gave 2.31 to 1, and global routing
overflowed around the lanes by 39,566 (run r08). The 2:1 band leaves none in
a global route of the placed top (run r11).

2. Regions
==========

The regions and fixed instances are listed below, with coordinates in um
from the die's lower left corner.

==================  ==================================  ===========================================
Region or instance  x, y (lower left to upper right)    Content
==================  ==================================  ===========================================
``u_serdes_rx``     235.392, 0 to 395.392, 40           receive macro, R0, FIXED
Halo                225.392, 0 to 405.392, 50           placement blockage, no rows or taps
Stage 1 strip       225.392, 50 to 405.392, 65.07       capture registers of ``u_rx0`` to ``u_rx3``
South band, west    0, 0 to 225.392, 65.07              repeaters, configuration, status, reset
South band, east    405.392, 0 to 630.720, 65.07        repeaters, configuration, status, reset
``u_slice0``        5.184, 65.07 to 152.496, 233.55     R0, FIXED
``u_slice1``        162.864, 65.07 to 310.176, 233.55   R0, FIXED
``u_slice2``        320.544, 65.07 to 467.856, 233.55   R0, FIXED
``u_slice3``        478.224, 65.07 to 625.536, 233.55   R0, FIXED
Channels            10.368 wide between slices          top rows, vertical wiring
North band          0, 233.55 to 630.720, 315.36        egress buffers, arbiter, FIFO, output
FIFO lanes          238.032, 261.36 to 393.272, 289.36  eight ``fakeregfile_64x64``, FIXED
==================  ==================================  ===========================================

Rows stop 1.08 um inside the die on every side, so that the outer rails and
their vias lie inside it. Rows are cut 1 um around every macro, and the
macro's halo on its west, east and north sides is a hard placement blockage
whose rows are removed. ``TAPCELL_ASAP7_75t_L`` serves as tap and end cap,
25 um apart.

Routing is kept out of the slices on M1 to M6 by obstructions of the top
over each slice, set back 0.39 um from its pin edges for pin access, because
an abstract obstructs only the shapes that it holds. The receive macro's own
abstract must obstruct M1 to M7, and the floorplan stops if a layer is
missing. A top obstruction on M7 there would also stop the supply vias onto
its stripes.

3. FIFO lanes
=============

The eight lanes form four facing pairs at the centre of the north band. A
lane's pins lie on one edge, so the left lane of each pair is mirrored (MY)
and the right one is not (R0), and both face a 10 um channel that holds the
lane's address, data and control wiring. The pairs stand 16 um apart, back
to back, and lane ``k`` holds bits ``64k`` to ``64k+63`` of the word, so that
lanes 0 to 7 run west to east in the order of the ``eg_data`` pins above
them. The lanes stand half way up the north band, 27.8 um above the slices
and 26 um below the north edge, with the gearboxes below them and the output
registers above.

The lanes are listed below.

======  ===========  ========  ===================
Lane    Orientation  x (um)    Pins face
======  ===========  ========  ===================
0       MY           238.032   channel of pair 0
1       R0           256.608   channel of pair 0
2       MY           280.800   channel of pair 1
3       R0           299.376   channel of pair 1
4       MY           323.568   channel of pair 2
5       R0           342.144   channel of pair 2
6       MY           366.336   channel of pair 3
7       R0           384.912   channel of pair 3
======  ===========  ========  ===================

4. Pins
=======

The pins are placed on M4 on the west edge and on M5 on the north edge, as
given in the table below.

=============================================  =====  ===========================  ============================
Ports                                          Edge   Span (um)                    Order
=============================================  =====  ===========================  ============================
``eg_data``, ``eg_bytes``, the other ``eg_*``  north  187.6 to 443.1, 0.48 apart   bit order, then control ports
Clock, reset, ``scan_en``, ``scan_*``          west   y 5 to 60.07                 free
=============================================  =====  ===========================  ============================

5. Channels and tracks
======================

The three channels between slices are 10.368 um wide, under the limit of
12 um, and hold rows and vertical wiring between the bands. East-west wiring
of the top stays in the bands. The south band offers about 4,100 horizontal
tracks on M2, M4 and M6 west and east of the macro, against 266 stream bits
and 24 configuration and status bits for each slice. The north band offers
about 5,200, and about 3,800 where it passes the lanes, which obstruct M1 to
M4.

Over a slice the top has M7 only. Its supply straps there take 2 of every
5.4 um (22% of the M7 tracks), which leaves about 1,800 M7 tracks over each
slice for the few top signals that must cross it.

6. Power grid
=============

6.1 Straps
----------

The grid is built by pdngen in one core grid and three macro grids, as given
in the table below.

==========  ======  =========  =========  ==========================================
Layer       Dir     Width um   Pitch um   Where
==========  ======  =========  =========  ==========================================
M1, M2      H       0.018      0.54       rails of the top's rows
M5          V       0.12       5.4        top's rows
M5          V       0.12       2.16       over the FIFO lanes, onto their M4 pins
M6          H       0.288      5.4        top's rows
M7          V       0.544      10.8       top's rows and bands
M7          V       0.544      5.4        over each slice, a pair centred on its centre column
M8          H       2.0        6.0        whole die (67% of the layer)
M9          V       2.0        6.0        whole die (67% of the layer)
==========  ======  =========  =========  ==========================================

Vias join every crossing of adjacent layers of one net, the slices' M6 pins
to M7, the lanes' M4 pins to M5, and every crossing of the receive macro's
M7 stripes with M8 (350 VDD and 300 VSS arrays). Above M6 the cut pitch is
set to the deck's via spacing: 0.078 um on V6 and V7, 0.114 um on V8.

M8 and M9 allow 2 um at most and need 1 um between wide straps, so 2 um at
6 um is as close to solid as they go. The plan had this density over the
south band and the macro only, with 1.6 um straps at 13.32 um elsewhere. An
early run on a placeholder slice outline showed that the slices' load needs
the same density, and that the solver draws each slice's current from the
middle of every M6 pin strap, under its centre column. Both changes were
needed, as the table below shows (bare grid, loads of section 6.3).

==============================================  ==========  ==========
Grid, placeholder slice outline                 VDD mV      VSS mV
==============================================  ==========  ==========
Dense M8 and M9 over the south band only        24.8        21.0
Dense M8 and M9 over the whole die              15.4        15.7
M7 at 5.4 um over the slices only               19.4        14.8
Both                                            11.6        9.6
==============================================  ==========  ==========

6.2 Bumps
---------

Each rail has bumps on a 40 um lattice, VSS on the die's vertical centre line
(x = 318.168 + 40i, y = 30 + 40j) and VDD half a pitch away in both
directions (x = 298.168 + 40i, y = 10 + 40j). Every pad is 16 um square and
lies whole inside the die, which gives 112 VDD and 90 VSS bumps. A pad is a
source on each whole M9 strap of its net beneath it, at points 2 um apart
along the strap. ``flow/rsm_top/bumps.tcl`` reads the grid and writes these
points as the ``[power]`` lines ``sources.VDD`` and ``sources.VSS`` of the
sign-off configuration (``make top-bumps``, file ``bumps.toml`` in the top's
build folder, 2,035 and 1,680 points). It stops if a pad covers no whole
strap of its net.

6.3 Bare-grid drop
------------------

The drop is estimated on the grid before placement, at 0.7 V, by
``analyze_power_grid`` from the 16 um pads, with set_pdnsim_inst_power on
each macro. M8 and M9 take the extraction rules' 8.4e-3 and 8.9e-3 per um,
since the platform gives them no resistance. The load and the result are
given below (``make top-grid-drop``).

================================  ============
Load                              mW
================================  ============
``u_serdes_rx``                   150
Each slice, eight banks of 10 mW  80
Total                             470
================================  ============

=====  ===========  =========  =========  =================================
Rail   Worst drop   Share      Limit      Where
=====  ===========  =========  =========  =================================
VDD    6.08 mV      0.87%      1.7%       ``u_serdes_rx``
VSS    7.13 mV      1.02%      1.7%       ``u_serdes_rx``
=====  ===========  =========  =========  =================================

The FIFO lanes (4 mW each) are left out. This solver reads a
``fakeregfile_64x64`` supply pin as nearly open: one lane on a test die at
1 nW read -8 mV, and in the full grid the error spread over the north band.
The lanes' pins are therefore disconnected in the estimate. The logic of the
top and of the slices is not loaded either, so the figure rests on the
macros alone and on the slice abstract's pins.

7. Port budgets
===============

The port budgets are set by the SDC (``constraints/rsm_top.sdc``) from the
mean clock arrival at the registers, as given below.

========================================  ====  ====================  ===================
Ports                                     Dir   func (ps)             shift (ps)
========================================  ====  ====================  ===================
``eg_*`` outputs                          out   355 max, 0 min        5000 max, 0 min
``eg_ready``                              in    445 max, 0 min        5000 max, 0 min
``rst_n``, ``scan_en``, ``scan_in``       in    444.5 max, 0 min      5000 max, 0 min
``scan_out``                              out   444.5 max, 0 min      5000 max, 0 min
========================================  ====  ====================  ===================

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF. The
receive macro's pins carry no delay: its Liberty times them (578 ps), which
leaves 311 ps to the capture registers. With 27 ps of uncertainty and 5% of
derate, the capture registers must stand within about 20 um of the pins.

8. Placed timing
================

Placement is timing driven at a target density of 0.60, followed by
electrical repair and detailed placement, with ideal clocks and the SDC's
uncertainty. Wires are estimated with the platform's RC, and clock wires on
M5. ``scan_en`` is held low in this step, as in the func sign-off mode.
The results at SS and FF are given below (``make top-place``).

=========================  =============  ==============
Figure                     SS             FF
=========================  =============  ==============
Setup WNS                  -544.2 ps      +91.8 ps
Setup TNS                  -755,045 ps    0
Hold WNS (no tree)         -19.3 ps       -15.7 ps
=========================  =============  ==============

The top has 24,736 cells after synthesis and 28,313 after repair (taps
excluded, 4,309 um2), against a limit of 28,000. The worst path of each
interface at SS is listed below.

===================================  ==========  =====================================================
Interface                            Slack (ps)  Note
===================================  ==========  =====================================================
Receive macro to stage 1             +86.7       922 capture registers, the farthest 62 um from its pin
Stage 2 to slice inputs              +347.6
Slot status to ``fc_slot_free``      +70.1
Egress registers to ``eg_*``         +352.8
``eg_ready`` to its registers        +282.2
Receive buffers to FIFO and output   -544.2      2,495 endpoints, all in ``u_egress``
===================================  ==========  =====================================================

Left free, the placer draws all four receive buffers to the lanes, since
each buffer sends a 512-bit word there and takes a 256-bit beat from its
slice. Slices 0 and 3 then cross 240 um of the band inside the slice's half
of the cycle (run r13). Placement regions make the placer diverge
(GPL-0305), so the placement script sets the 1,024 data registers of each
outer slice's buffer in a block 60 um wide and 40 um tall above the slice's
``out_data`` pins, on every fourth row in the order of their bits, and holds
them through global placement. A flat strip of 12 um stalled global routing,
because every word must leave it sideways. The buffers of slices 1 and 2 are
left free, as they sit beside the lanes. The placed figures of run r14b
are -142.8 ps of setup at SS and -35.9 ps of hold at FF, with a global route
of the placed top free of overflow.

9. Scan
=======

The top's own 9,102 flops form four chains on ``scan_in[15:12]`` and
``scan_out[15:12]``. The slices' chains pass through the top unchanged, so
``scan_in[3k+2:3k]`` enters slice ``k`` and leaves it on
``scan_out[3k+2:3k]``. The clock gates take ``scan_en`` as their test enable
in the RTL.

Every ``DFFHQNx1`` is replaced by ``SDFHx1`` of the same flavour before
global placement, so that the placer sees the scan flop's width (0.27 um
wider, 664 um2 in all). Once the flops are placed they are ordered in one
path from the west pins, clock net by clock net, and stitched from SI to QN.
The scan ports keep their half-cycle budget in func mode, which a chain end
300 um from the pins misses by 120 to 150 ps. Each chain therefore runs the
whole path out and back. The path is cut into pieces of at most 32 flops on
one clock net, and chain ``k`` takes every eighth piece from piece ``k`` on
the way out and every eighth piece from piece ``7-k`` on the way back, so
that both of its ends lie beside the west pins and it changes clock net
about once a piece. The chains are stitched again on the leaf nets once the
clock tree is built.

The scan ports keep half the cycle outside in func mode too, and a slice
takes the other half inside, so a slice chain's ends cannot also cross up to
550 um of the top to the west pins: the ``scan_out`` paths of slices 2 and 3
missed by up to 328 ps (run r12). Each slice chain therefore gets a plain
``DFFHQNx1`` beside its west pin on each side (24 in all), placed after
global placement and clocked from the tree. It is a link of that chain, which
it inverts once more, and joins no top chain, so the long wire becomes a
whole-cycle path. The scan flush traces it from D to QN.

``scan_en`` reaches the 9,102 SE pins, the 83 clock gates and the four slices
through a tree of its own, split in halves until a group has 16 loads. The
chains and the enable tree are given below.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Chains 12 to 15, placed        2,284, 2,272, 2,268 and 2,278 flops
Chains 12 to 15, after tree    2,318, 2,273, 2,253 and 2,258 flops
Enable tree levels             1,024 ``BUFx4``, 64 ``BUFx8``, 4 and 1 ``BUFx12``
Setup WNS at SS, placed        -9.0 ps (one egress path, +69.6 ps without scan)
Top cells, area, placed        26,893, 5,037 um2 (taps excluded)
=============================  ==================================================

10. Clock tree
==============

10.1 Structure
--------------

The tree starts at the west pin ``core_clk``. The tree builder clocks the
top's registers and clock gates from ``BUFx4``, ``BUFx8`` and ``BUFx12``
(LVT), with a ``BUFx12`` root and clock wires estimated on M5. The receive
macro's ``clk``, the FIFO lanes' ``wclk`` and ``rclk`` and the slices'
``core_clk`` are taken off the clock net before the tree is built, because
the builder would clock them on a macro tree of its own, far from the
registers.

The builder clocks the 83 clock gates on a tree of their own as well, which
left the gated registers about 450 ps ahead of the free ones. Each gate is
therefore moved onto the register tree, to the net whose arrival makes the
mean of its own registers meet the free registers' mean at SS, and the
branches that no longer feed anything are removed. The builder still leaves
the registers spread by over 230 ps, the south band's last, so every leaf
net whose registers come more than 10 ps ahead of the 95th percentile gets a
chain of ``BUFx4`` ahead of its driver.

The slices are fed by a spine of their own in the south band, 5 um below
their clock pins, which sit at the centre of each slice's south edge. It runs
from the port to the centre of the four pins, then to the centre of each
pair and on to each pin, with a ``BUFx12`` every 60 um or less, so both
halves and all four ends have the same length. The slices' registers are
clocked their insertion delay (section 10.2) after the pin. Where the top's
registers then come later than the slices', buffers go ahead of the spine;
where they come earlier, a chain goes between the port and the register
tree's root.

The receive macro and the FIFO lanes get a ``BUFx16f`` each beside their
clock pins, because a lane loads 25 fF a pin. The buffer's input is joined
to the tree net whose arrival best meets the block's target, with 0.5 ps for
each um of distance, and is joined again once the delay from that net to the
pins is known. The targets are given below.

=====================  ======  ====================================================
Pin                    Corner  Target arrival
=====================  ======  ====================================================
``u_serdes_rx/clk``    FF      mean of its capture registers + 15 ps
Lane clocks            FF      mean of the registers that drive the lane's inputs
=====================  ======  ====================================================

The receive macro's outputs can change 0 ps after its clock, so it is clocked
15 ps after its capture registers. That covers their hold time and the 8 ps
of hold uncertainty, and its inputs (0 ps hold) gain the same 15 ps of setup.

After timing repair the stage routes the top globally and balances the
leaves (to the 90th percentile) and the slices' spine again on those
parasitics, because there the top's tree came out about 230 ps slower than
on the placement estimate and the spine only 37 ps slower (run r13).

10.2 Slice insertion delay
--------------------------

The slice's insertion delay is read from its SS timing view, as the mean of
the minimum and maximum clock tree paths of ``core_clk``. The view of the
routed slice (run r10) gives 268.7 to 351.5 ps, so 310.1 ps is taken. A view
written before the slice's tree is built has a minimum of 0, and its slices
are then clocked with the top's registers.

10.3 Timing repair
------------------

Once the tree stands, ``::clock_tree_built`` is set and the SDC is read again,
so that the port budgets count from the registers' mean arrival.
``scan_en`` is left free in the flow, so that shift paths get hold repair,
and its setup at the func period is declared false, since it changes only in
shift mode. Setup and hold are then repaired at SS and FF together, with a
hold margin of 6 ps and the resizer's buffer cap raised to 40% of the
instances, and the cells are legalized again.

10.4 Results
------------

The settings tried on the routed slice's view are compared in run r12, and
the tree on the egress blocks in run r14. The figures of the tree stage of
run r14d, on the placement estimate after repair, and those of its global
route before and after repair, are given below.

=================================  =============  ==============
Figure                             SS             FF
=================================  =============  ==============
Setup WNS, tree stage              -496.7 ps      +16.4 ps
Hold WNS, tree stage               -123.7 ps      -81.4 ps
Setup WNS, global route            -508.0 ps      -27.7 ps
Hold WNS, global route             -121.1 ps      -157.9 ps
Setup WNS, after repair            -638.9 ps      -191.8 ps
Hold WNS, after repair             -109.4 ps      -130.2 ps
=================================  =============  ==============

The tree does not hold on the global route. The builder puts the register
tree's root at the registers' centroid, between the bands in the channel
between slices 1 and 2, and its lines from the west pin and between the
bands cross the slices, where the top has only M7, which is vertical. The
global route detours round them, and one stage of the root line took 182 ps
at FF against 98 ps estimated at SS. Balance and repair on the estimate are
then undone on the route. Separate band trees fed by trunks that follow the
channels were tried, as was holding each entry's clock gates and fields in
its block (run r14). The north band's tree comes out 370 to 430 ps deeper
than the south band's, so it sets the top's insertion delay of about
1,000 ps at SS, whose 5% derates cost hold on every path.

11. Routing and finish
======================

Signals are routed on M2 to M7 and clock nets on M4 to M7. Over a slice the
top has M7 alone, and M8 and M9 carry only the supply mesh. Global routing
reduces every layer's capacity by 25% and stops with an error on any
overflow that remains, so detailed routing never starts on one. Setup is
repaired again on the global-route parasitics, and hold too unless
``TOP_ROUTE_HOLD`` is 0, since that repair made no progress in 30 minutes
in run r13. The cells are
legalized, and the top is routed globally again from scratch. Detailed
routing starts only when setup at SS is within 20 ps, and the stage fails on
any violation that the router leaves.

The finish places plain fillers (``FILLER`` and ``FILLERxp5``), joins every
supply pin, writes the final database, DEF and netlist, and extracts the
parasitics, which are read for each corner. The GDS is streamed by KLayout
from the final DEF, the kit's cell layouts and the slice's own GDS. The
receive macro is a black box and the kit's ``fakeregfile_64x64`` has no
layout, so their cells stay empty. Until the slice has been streamed, its
cell stays empty as well, and the stream log names every empty cell.

``TOP_ROUTE_FLOOR``, ``TOP_ROUTE_ITERATIONS`` and ``TOP_ROUTE_KEEP`` lower the
setup floor, cap the router's iterations and let its markers through to the
finish. Run r14e uses all three, only to reach a GDS and a whole sign-off
run of the top, and its record lists what the router left.
