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

The outline is 198,904 um2, within the top's area goal (Datasheet, section
6). Because it is derived from the slice outline, every change of the slice
outline changes the die as well.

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
M5          V       0.12       1.08       over the FIFO lanes, onto their M4 pins
M6          H       0.288      5.4        top's rows
M7          V       0.544      10.8       top's rows and bands
M7          V       0.544      5.4        over each slice, a pair centred on its centre column
M7          V       0.544      2.7        over the FIFO lanes
M8          H       2.0        6.0        whole die (67% of the layer)
M9          V       2.0        6.0        whole die (67% of the layer)
==========  ======  =========  =========  ==========================================

Vias join every crossing of adjacent layers of one net, the slices' M6 pins
to M7, the lanes' M4 pins to M5, and every crossing of the receive macro's
M7 stripes with M8 (350 VDD and 300 VSS arrays). Above M6 the cut pitch is
set to the deck's via spacing: 0.078 um on V6 and V7, 0.114 um on V8.

A lane is 8.36 um wide, less than the core's M7 pitch, so the lanes' grid
has M7 straps of its own, three of each net over every lane, with vias down
to the core's M6 and up to M8. Without them a lane's current ran sideways on
M6 to the nearest core strap, and lanes 4 and 6 had no VDD strap above them
(section 6.4). Over the lanes the straps take about a third of the M5 tracks
and half of the M7 tracks. The top has not been routed with them yet.

The core M7 straps stop at the north edge of the receive macro grid's halo.
That edge is set 9 um above the macro, in the middle of the M8 strap at
y = 48.08 to 50.08 um. With a 10 um halo the cut straps began 20 nm below
that strap's upper edge, and pdngen still placed a row of 32 nm V7 cuts in
the overlap.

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
lies whole inside the die, which gives 128 VDD and 105 VSS bumps. A pad is a
source on each whole M9 strap of its net beneath it, at points 2 um apart
along the strap. ``flow/rsm_top/bumps.tcl`` reads the grid and writes these
points as the ``[power]`` lines ``sources.VDD`` and ``sources.VSS`` of the
sign-off configuration (``make top-bumps``, file ``bumps.toml`` in the top's
build folder, 2,331 and 1,960 points). It stops if a pad covers no whole
strap of its net. A pad at y = 310 would reach beyond the die, so the last
VSS row lies at y = 270 um, 45 um from the north edge.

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
VDD    6.08 mV      0.87%      1.5%       ``u_serdes_rx``
VSS    7.13 mV      1.02%      1.5%       ``u_serdes_rx``
=====  ===========  =========  =========  =================================

The FIFO lanes (4 mW each) are left out. This solver reads a
``fakeregfile_64x64`` supply pin as nearly open: one lane on a test die at
1 nW read -8 mV, and in the full grid the error spread over the north band.
The lanes' pins are therefore disconnected in the estimate. The logic of the
top and of the slices is not loaded either, so the figure rests on the
macros alone and on the slice abstract's pins.

6.4 Grid experiment on a placed database
----------------------------------------

The whole sign-off run s03 found two faults in the grid: 42 markers of
V7.AUX.1 by the receive macro's halo, and a static drop of 2.32% on VDD and
1.88% on VSS at FIFO lanes 5 and 6. Both were reproduced and fixed in a grid
experiment on a placed database, which is not a sign-off run. The top was
synthesized and placed from commit 7e99eac in a build folder of its own,
against slice views taken from the slice's placed database. The grid was
then stripped from the placed database and built again by
``flow/rsm_top/pdn.tcl`` before and after the change, so that both grids
carry the same cells. ``make top-pdn`` with the change was run as well.

The databases were streamed by ``def2stream.py`` as for the final GDS,
clipped, and checked with the kit's KLayout deck. V6.M7.AUX.2 and
V7.M8.AUX.2 mark every via array under a wide strap and are not counted by
sign-off. The results are given in the table below.

=========================================================  ===========  ===========
Region and rule                                            Before       After
=========================================================  ===========  ===========
Receive macro and halo, x 215 to 416, y 0 to 70 um,        42           0
M6 and up, V7.AUX.1
FIFO lanes, x 230 to 400, y 255 to 295 um, M4 and up,      0            0
any rule that sign-off counts
Whole die, grid database, M6 and up, any rule that         42           0
sign-off counts
=========================================================  ===========  ===========

The 42 markers form one row at y = 50.08 um, seven cuts on each of six VSS
M7 straps, with the run's example point (402.5, 50.1) among them. The
halo's edge at y = 50 um cut those straps, which then began at y = 50.06 um,
inside the VSS M8 strap that ends at 50.08 um. The same count was found on
the grid database and on the placed one.

The drop was computed as the sign-off ``ir`` check sets it up: one
``analyze_power_grid`` session for each net, the resistances that sign-off
takes for ASAP7 (M8 and M9 0.401 ohm a square, V7 8.2 ohm a cut), the
receive macro at 150 mW, each slice at 124.6 mW (its run s04), each lane at
4 mW, and the rest of the top's 778.2 mW (run s03), 97.8 mW, spread over the
top's cells by area. A strap-wide square on each point of
``signoff/rsm_top.bumps.toml`` is the source. The workload's distribution of
the top's power was not available, so the figures of the top's cells are
estimates. The vias of one lane before and after the change are listed
below (lane 6, VDD).

==================================  ===================  ===================
Item                                Before               After
==================================  ===================  ===================
M5 straps over the lane             4                    8
V4 arrays (cuts), M4 pins to M5     72 (144)             126 (252)
V5 arrays (cuts), M5 to M6          20 (40)              40 (80)
M7 straps over the lane             0                    3
V6 arrays (cuts), M6 to M7          0                    15 (420)
==================================  ===================  ===================

Each lane had at most one M7 strap of each net above it, and lanes 4 and 6
none of VDD, so their current ran on M6 to the core straps beside them. The
solver draws a lane's current from the middle of each M4 pin bar. With the
lanes at 0 W they read 0.09 to 0.16% on VDD and 0.09 to 0.23% on VSS, so
about 0.8 of the 1% they read at 4 mW lay in their own connection.
Sign-off adds the 4 mW of the limits file to a lane's Liberty power, so the
lanes of run s03 drew more. The experiment was therefore repeated at 8 mW a
lane, at which lane 6 gave the worst VDD drop of the die, as in run s03. The
results are given in the table below.

======================================  ==========  ==========  ==========  ==========
Worst drop, % of 0.7 V                  VDD before  VDD after   VSS before  VSS after
======================================  ==========  ==========  ==========  ==========
FIFO lane, 4 mW each                    1.02        0.62        0.93        0.68
FIFO lane, 8 mW each                    1.90        1.08        1.62        1.14
``u_serdes_rx``                         1.03        1.03        1.21        1.21
Slice                                   1.20        1.20        1.10        1.10
Top cell in the north band, 4 mW lanes  1.52        1.49        1.78        1.80
Top cell in the north band, 8 mW lanes  1.70        1.63        1.97        1.96
======================================  ==========  ==========  ==========  ==========

With the lanes mended, the top's worst drop lies in the cells of the north
band, which the lane grid does not reach. On VSS it lies in the top rows
between lanes 5 and 6, about 43 um north of the last VSS bump row, and on VDD
in the rows between lane pairs 1 and 2. Under the area-spread load both miss
the top's 1.5% share, and they are not changed here. The figures of the
routed top must come from its next sign-off run.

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
because every word must leave it sideways. The placed figures of run r14b
are -142.8 ps of setup at SS and -35.9 ps of hold at FF, with a global route
of the placed top free of overflow.

Until run r20 the buffers of slices 1 and 2 were left free, as they sit
beside the lanes. The placer then drew their 2,048 data registers into the
strip between the slices and the lanes, with the arbiter and the lanes'
write side, at up to 51% cell density at placement in one 20 um tile, and
the detailed router left 118 of its 179 violations in that strip (record of
run r20). Run r21 held them in blocks of 24 rows under the lanes, 92.5 um
wide; that moved the router's violations to the strip's flanks (4,356 of
6,174 markers under the lanes after the third pass). Since then the inner
blocks keep the outer blocks' shape, 60 um by 37 rows, and stand beside the
lanes on their slice's outer side, 2 um clear of them. In the probe of run
r21c the strip under the lanes then drops out of the eight densest 20 um
tiles of the north band (FIFO tiles lead at 42%), the share of M3 tracks
that the global route takes there falls from 0.33 to 0.56 to 0.11 to 0.45,
and setup TNS at placement halves (-15,023 to -7,495 ps at SS). The
horizontal layers stay about three quarters full there, since the four
buffers' words still cross the strip to the lanes' pins.

9. Scan
=======

The top's own 9,102 flops form four chains on ``scan_in[15:12]`` and
``scan_out[15:12]``. Chains 0 to 11 are the slices' own, so
``scan_in[3k+2:3k]`` enters slice ``k`` and ``scan_out[3k+2:3k]`` leaves it,
each through the stage registers of ``u_scan_stage``. The clock gates take
``scan_en`` as their test enable in the RTL.

Every ``DFFHQNx1`` outside ``u_scan_stage`` is replaced by ``SDFHx1`` of the
same flavour before global placement, so that the placer sees the scan flop's
width (0.27 um wider, 664 um2 in all). Once the flops are placed they are ordered in one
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
550 um of the top to the west pins. The 24 stage registers of
``u_scan_stage`` (Top, section 2.5) therefore stand beside the west pins and
are clocked from the tree. They stay plain flip-flops through scan insertion
and join no top chain, so the long wire to each slice becomes a whole-cycle
path. The scan flush traces each of them from D to QN.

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

10. Clock distribution
======================

10.1 Structure
--------------

The top's clock is built from fixed buffers placed by script, and the tree
builder runs only below them. No clock wire of the top crosses a slice,
because the top has only vertical M7 there and global routing would detour
the wire round it. The parts of the distribution are listed in the table
below, from the west pin on.

================  ============================================================  =========================================
Part              Route                                                         Buffers
================  ============================================================  =========================================
Trunk             ``core_clk`` on the west edge of the south band, east above   repeaters at most 60 um apart
                  the receive macro's halo to the die's vertical centre line
                  (point C)
Riser             C north up the channel between slices 1 and 2 to the north    repeaters in the channel's rows
                  band (point N), on vertical layers
Slice spine       C east and west along the south band, symmetric about the     one tap beside each slice's ``core_clk``
                  centre line
Delay line        at C, ahead of both top spines                                sets the lag of the top taps
South top spine   delay line, then east and west along the south band, folded   one tap for each region of sinks
                  to match the riser in cells and wire
North top spine   delay line, riser, then east and west along the north band    one tap for each region of sinks
================  ============================================================  =========================================

Each region of sinks has its own tap, at the centre of its sinks, and its own
local tree. The configuration, status, reset and scan stage registers join
the nearest region of their band. A region whose sinks lie in groups more
than 40 um apart along x is split at each such gap: the largest group keeps
the region, and each other group becomes a region of its own, with its own
tap at its centre, and without a tree below it when it has fewer than four
sinks. Without the split (run r28), eight of slice 0's stage 2 registers, the
configuration registers and the reset pin's register lay 130 to 200 um west
of the rest of their region; the tree builder hung their leaves on a level-2
buffer 120 um east of them, and the first register of a scan chain came
100 ps after the port registers' reference at FF. The regions are listed in
the table below.

======  ==============================================================================
Band    Regions
======  ==============================================================================
South   stage 2 beside each slice, each half of the stage 1 strip
North   the egress buffer of each slice, the arbiter and FIFO control, the output
        registers
======  ==============================================================================

The delay line makes the top taps lag the slice taps by the slice's insertion
delay (section 10.2) less the depth of a local tree. The registers of a slice
and those of the top are then clocked together, and every local tree keeps
its natural depth, so no buffer chain is added at a leaf to hold early
registers back. The south top spine matches the riser, so that every top tap
arrives within about 15 ps of the others at SS and at FF. Where a region's
registers still come early, a short trim of delay buffers ahead of its tap
makes up the difference. The top's insertion delay is then the slice's
insertion delay plus the trunk and the slice spine.

The trunk, riser and spine wires take a non-default rule of double spacing.
At double width as well (runs r17 to r22), each wide wire met
its vias in a notch that the kit's rectangle-only rule forbids on M2 to M7,
and the detailed router never cleared those markers: 432 of the 1,047 left
after seven passes of run r22, all on these nets. The plan routes or guides them before signal routing,
so that global routing cannot detour them; the flow does not, since the
global router has no order of its own for clock nets, and a route of the
clock nets alone followed by an incremental route of the rest crashed
(signal 11, record of run r20). The detours are kept off by the global
route's capacity reduction instead (section 11). The tree's arrivals on the
global route must lie within about 20 ps of the placement estimate on which
the delay line and the taps were set: in run r20's probe the mean difference
was 32 ps and the largest 72 ps, which is not yet within that.

Below each tap the tree builder clocks that tap's sinks only, to one leaf
target, from ``BUFx4``, ``BUFx8`` and ``BUFx12`` (LVT), with clock wires
estimated on M7 (section 10.2) and no non-default rule: in run r29 the builder's own rule
of double spacing left a marker that no routing pass could mend, on the
net between two abutting delay buffers beside a supply rail. A clock gate stands in the cluster of registers that it
gates. A gate of more than 64 registers is copied at placement, one copy for
each further group of 64 in x order, each at its group's centre, so that no
gate heads a deep subtree that takes its clock far ahead of its enable (the
output gates missed their gating check by 258.5 ps in run r18). In run r19
the tree builder left one of 70 copies with no net on its clock pin; the
tree stage hangs such a copy on its original's clock net, the same level of
the same tree, and stops on any other register or gate left without a
clock.

The receive macro's ``clk`` is driven from a leaf-level buffer of the stage 1
tree, and the ``wclk`` and ``rclk`` pins of each lane pair from a leaf-level
buffer of the FIFO control tree, so that each arrives with the registers that
it exchanges data with. These pins are taken off the clock net before the
tree builder runs, since it would clock them on a macro tree of its own. The
targets are given below.

=====================  ======  ====================================================
Pin                    Corner  Target arrival
=====================  ======  ====================================================
``u_serdes_rx/clk``    FF      mean of its capture registers + 15 ps
Lane clocks            FF      mean of the registers that drive the lane's inputs
=====================  ======  ====================================================

The receive macro's outputs can change 0 ps after its clock, so it is clocked
15 ps after its capture registers. That covers their hold time and the 8 ps
of hold uncertainty. The offset is taken from the 311 ps that the macro
leaves to stage 1, and its inputs (0 ps hold) gain the same 15 ps of setup.

The slices' clock pins sit at the centre of each slice's south edge. The
slice spine runs 5 um below them, from C to the centre of each pair and on to
each pin, so that every slice pin is fed from its own tap with a wire of the
same length. Each slice holds its own register spread to the limit of the
Datasheet, section 4.1, by the leaf balance of the Physical Slice document,
section 11.

10.2 Slice insertion delay
--------------------------

The tree stage estimates clock wires with M7's resistance and capacitance.
The top's tree is routed on M4 to M7 under its non-default rule. On the
final top of run r32f, M7's estimate put the top's registers at a mean of
831.1 ps at SS against 826.9 ps extracted, while M5's, the flow's setting
in the other stages and in the slice, put them 60 ps late and the slice
pins 41 ps late (record of run r32, section 7).

The slice's insertion delay is read from its timing views, as the largest
clock tree path of ``core_clk``, from the SS view for the slow corner and
the FF view for the fast one. The SS view of the signed-off slice (run
r32d) gives 310.0 to 376.8 ps, so 376.8 ps is taken. Flat, that slice's
registers arrived about 337 to 400 ps after their pins at SS, midway
369 ps, so the view's largest path stands 8 ps past the midpoint of the
flat arrivals, and the midpoint of the view's paths 25 ps short of it. A
view written before the slice's tree is built has a minimum of 0, and its
slices are then clocked with the top's registers.

On run r33, balanced so, the top's registers arrive at 787.1 to 840.0 ps
at SS and the slices' at 779.9 to 839.6 ps, flat and extracted (record of
run r33, section 5).

10.3 Timing repair
------------------

Once the tree stands, ``::clock_tree_built`` is set and the SDC is read again,
so that the port budgets count from the registers' mean arrival.
``scan_en`` is left free in the flow, so that shift paths get hold repair,
and its setup at the func period is declared false, since it changes only in
shift mode. Sign-off instead holds it low in func mode and times it as data
in shift mode (Datasheet, section 4.3). Setup and hold are then repaired at
SS and FF together, with a hold margin of 6 ps and the resizer's buffer cap
raised to 40% of the instances, and the cells are legalized again.

10.4 Checks
-----------

The figures that the distribution must meet are listed below with what will
measure each.

===========================================  ===========================  ========================================
Figure                                       Limit                        Measured by
===========================================  ===========================  ========================================
Spread of the top taps' arrivals             about 15 ps at SS and at FF  the top's tree stage
Tree arrivals on the global route against    about 20 ps                  the top's route stage
the placement estimate
Register spread of a slice                   Datasheet, section 4.1       the slice's tree stage and final timing
Skew across the hierarchy, with the macro's  Datasheet, section 4.1       ``make check-skew`` at SS and FF
``clk`` and the lane clocks
``fc_slot_free`` paths to the macro          setup slack of 0 at SS       the top's sign-off ``slack``
===========================================  ===========================  ========================================

The figures measured on the release run's top (run r33) are given below
(ps).

===========================================  =============================  ======
Figure                                       Measured                       Run
===========================================  =============================  ======
Region means against the slices' registers   -14.4 to +18.5 at SS on        r33
                                             placement parasitics (the
                                             output registers' 20 ps lag
                                             included)
Tree arrivals on the global route against    region means +69 to +104 at    r33
the placement estimate                       SS, slice pins +72 to +75;
                                             the top's registers extracted
                                             at 787.1 to 840.0 against
                                             793.5 to 850.6 estimated
Register spread of a slice                   59 (41 between 1% and 99%)     r16
Hold buffers of the tree stage               3,440                          r33
Skew across the hierarchy                    73.2 at SS, 52.8 at FF         r33
===========================================  =============================  ======

The global route's clock arrivals miss the 20 ps of the table above: they
read late against extraction on runs r32f and r33, so the tree is set
on placement parasitics with M7's clock wires, which read within 5 ps of
extraction on run r32f's final top.

11. Routing and finish
======================

Signals are routed on M2 to M7 and clock nets on M4 to M7. Over a slice the
top has M7 alone, and M8 and M9 carry only the supply mesh. Global routing
reduces every layer's capacity by 10% and stops with an error on any
overflow that remains, so detailed routing never starts on one. At 25%, the
reduction of runs r13 to r18, the strip between the slices and the FIFO
lanes filled its horizontal tracks and the router took clock nets of the
arbiter and of egress buffer 1 some 50 um round the lanes, which put their
leaves up to 154 ps later than the tree stage had estimated; at 10% the
largest difference was 72 ps, with no clock net routed round (record of
run r20). Setup is repaired on the global-route parasitics in the same
session, which then writes them as SPEF. Hold is repaired in a session of
its own that reads that SPEF: in the first session the resizer routes
again every net it touches, and its hold repair made no progress in an
hour (runs r13 and r18), while from the SPEF it took under a minute. The
cells are legalized, and the top is routed globally again from scratch,
with the router's resistance-aware layer assignment. Without it, that route
took long nets down from M5 and M6 to M2 to M4 and round the strip below the
lanes (setup -17.0 to -85.7 ps in run r20a; +1.1 to -80.6 ps in run r21c,
the worst a 340 um net from egress buffer 3's read mux to the arbiter on M2
to M4); with it, setup went to -10.2 ps on the same database (probe r22).
Setup is repaired once more on this route, with the cells
that kept their place locked and only the touched nets routed again. Hold
is then repaired once more the same way: run r20b had no repair after the
new route and left -22.3 ps at FF, and in run r21's probe on the slice's
placement views this last pass took hold at FF from -33.4 to -11.9 ps with
160 cells, in seconds, since few paths are left to it. The nets are renamed apart from their
drivers before the first global route, so that the SPEF annotates every net
when it is read. Detailed routing follows the guides stored with the route
stage's database and starts only when that stage's setup at SS is within
20 ps. It runs in two steps, each with its own database. The first
(``make top-route-first``) routes from the global route for 13 passes and
writes its database with the markers left in it: 72 after thirteen passes
and 4 h 30 min at 14 threads in runs r25 and r26. The second loads that
database and runs the router again; the router keeps every wire that it
reads and mends the markers, and the step fails on any violation left. A
session that ends during the second step thus loses only that step. On this
machine's OpenROAD (26Q2) the second step stopped in its first pass with
DRT-1231 (a pin without access point) on pins of nets that had no marker
(record of run r32). The step therefore runs the router through
``flow/rsm_top/route_resume.tcl``: when the router stops with DRT-1231, the
nets of the pins that its messages name lose their wires and are routed
from their guides, and the router starts again; after two such restarts,
or when a pin fails a second time, every signal wire is destroyed and the
router starts once more from the guides alone, as the first step does. The
real router has not yet run that last path. The
router counts its passes from 0 and stops after the pass numbered by its
``-droute_end_iter`` option, so N passes end at N - 1 (record of run r26).

The port budgets count from the register whose clock arrival lies nearest
the mean when the SDC is read, and sign-off reads the SDC on its extracted
parasitics. The route stages read it on loading their database, before any
parasitics, until run r21: the register then taken (``u_config0.enable_q[7]``)
arrived 78 ps after the mean at SS on the global route, and the 512 output
registers behind ``eg_ready`` failed setup against it by up to 49 ps. The
route stages, the repair stage and the finish now read the SDC again once
the parasitics of their route or extraction are in place, and their report
names the reference register.

The route stage makes the repair stage's clock and block-net edits (below)
on the global route, ahead of its setup repair, and repairs slew and
capacitance with the same margins, where no detailed route is lost to
them. On the global route of run r27's tree this placed four clock
repeaters and twelve skew delays and ended at +5.3 ps of setup at SS and
+6.0 ps of hold at FF with no overflow (run r27: +5.1 and +6.1 ps; probe
recorded with run r28). The resizer legalizes each buffer it inserts on
global-route parasitics, and the first insertion stopped the session in
the detailed placer (signal 8) until a placement check had set the placer
up; an incremental session of the global router stopped in setup repair
(GRT-0228). Run r29 is the first top routed in detail from this stage: on
its tree no clock repeater and no skew delay qualified under the rules
below, and the stage ended at +4.3 ps of setup at SS and +6.1 ps of hold
at FF with 257 cells of hold repair and no overflow. Once extracted, that
top had -20.5 ps of setup at SS, -0.6 ps of hold at FF and 151 pins over
the slew limit (record of run r29). The stage therefore repairs setup at SS
to a margin of 20 ps and hold at FF to 8 ps, for the gap of 24.8 and 6.7 ps
that run r29 measured between the global route and the extraction, and
cuts every signal wire at 100 um whatever its estimate: 150 of those slew
pins were the receive stage's inverters driving 140 to 174 um to the
slices, over a slew margin of 20% on the global route. On run r29's tree
this stage (probe r29p) put 2,517 buffers on long wires and ended at
+20.1 ps of setup at SS and +8.0 ps of hold at FF, with no overflow; no top
has yet been routed in detail from it.

The repair stage on the routed top (``make top-eco``) runs in up to three
sessions. The first extracts the routed top and writes the SPEF; extraction
drops the router's patches from the database in memory, so the second loads
the routed database as written and reads that SPEF for both corners. The
second session first swaps threshold voltage on the extracted route as it stands (setup to
a margin of 10 ps at SS, hold by the RVT swap of LVT cells on failing paths
at FF, as described below): a swap needs no new wire. It then edits only
where the swapped top still misses: setup or hold below zero at either
corner, or a slew or capacitance violation. An edit costs a whole detailed
route of the top, and the skew delays below would find pins under the first
percentile on every run. A top that no longer misses after the swaps gets
them written into the routed database as read, and its extraction stands
for the finished top. On run r29's routed top the swaps alone took setup at
SS from -20.5 to +11.6 ps (8 cells) in 2 min and found no LVT cell to swap
on the failing hold paths (probe of the stage on that database). A top
that still misses goes, with its swaps, to a third session for the edits:
in the same session, after the swaps' incremental global route, a second
incremental route stopped the resizer on a net whose route reached one of
its two pins (RSZ-0074, run r30). The edits come in this order:

- Clock repeaters. A clock net whose buffer and inverter sinks lie over
  40 um from its driver and see over 60 ps of slew at SS gets a BUFx12
  for those sinks, half way from the driver to their centre. In run r27 one level-2 buffer
  of the receive stage's tree drove three leaf buffers 120 to 136 um away,
  whose inputs saw 141 ps of slew, and the reset pin's register below them
  came 54.6 ps after the mean of the port registers. Macro clock pins are
  left alone: a first try that took the FIFO lanes' clock pins, slow for
  their own capacitance, delayed the lanes and left hold at FF 22.5 ps
  short on about 1,500 paths into them (record of run r28). Run r28 took
  register sinks as well; on the global route a repeater ahead of the
  reset pin's register alone, 55 um from its leaf buffer, made it later
  still, so registers no longer count. The distribution that the tree
  stage builds (trunk, riser, spines, taps and their delays) has its own
  repeaters and is left alone: in run r29 a repeater on the riser's last
  net would have taken six north buffers later than the trims had set
  them.
- Skew delays. Register and FIFO lane clock pins that arrive more than
  10 ps before the first percentile of the top's registers at SS get a
  BUFx12 beside their driver. A buffer adds about 20 ps, so a pin less
  early would end later than the percentile by more than it was early: in
  run r29's first route stage, thirteen delays ahead of 91 pins up to
  3.8 ps early took setup at SS from -69.9 to -128.7 ps and hold at FF
  from +0.3 to -29.9 ps. The clock pins of the lanes on one driver move together: run r28
  delayed lane 0's pins alone, and lane 1, left lighter on the same driver,
  came 14 ps earlier and set the flat spread (106.2 ps at SS). In run r27 the flat spread at SS was 103.1 ps, from 40 early
  registers and one FIFO lane (790.4 to 799 ps) to slice 1's latest
  register (893.5 ps), while the top's registers from the first percentile
  up arrived from 800 ps. The slices' own registers cannot be timed here:
  the slice pin plus the view's largest insertion read 23 ps short of the
  flat figure.
- Slew and capacitance: ``repair_design`` with margins of 20% and 15%,
  then a BUFx4 at the pin of each net that a block drives and on which a
  load still sees over 300 ps at SS, since the resizer leaves those nets.
  In run r27, 146 of the 192 pins over the limit were the receive stage's
  inverters driving 140 to 170 um to the slices, and 11 were slice outputs
  into egress buffers 1 and 2.
- Setup at SS to a margin of 15 ps and hold at FF to 8 ps, by the
  resizer, with no buffer removed. The setup margin covers the flat run's
  ``eg_ready`` paths, 12.4 ps short in run r27 where the top alone had
  6.8 ps; the hold margin covers the 4 to 6 ps by which hold inside a level
  reads worse flat than alone.

Cells that kept their place and master are locked while the new and resized
cells are legalized, and the global route is updated incrementally. Every
signal net then loses its wires and keeps its guides, and the detailed
router routes the whole top again, as the slice's repair stage does: with
the wires kept on all but the touched nets, the router still ran its first
pass over the whole top and stopped on a pin of an untouched register
without an access point (DRT-1231, record of run r28). The whole route took
2 h 11 min at 14 threads in run r28. A stage that edits nothing keeps
every wire and skips the route. ``make top-eco ECO_EDITS=none`` skips the
edits whatever the extraction gives, so that a routed top can be finished
and judged as it stands when a whole route does not fit; a top so made is
an attempt (run r29). The stage stops on any marker left.
The new route is extracted and the swaps run again on it: setup to a
margin of 10 ps and hold by the RVT swap of LVT cells on failing paths,
nearest the endpoint first; the two views of a cell differ only in their
implant layers, so the swaps go into the routed database as written.

The useful-skew stage (``make top-skew``, ``flow/rsm_top/skew.tcl``) reads
that database, extracts it in a session of its own and, in a second,
delays the capture clock of each register that still misses setup at SS:
the LVT buffers between the register's clock pin and its clock gate, or
the distribution, nearest the register first, are swapped to their RVT
twins, which change no wire. A swap stands only if the endpoint gains,
hold into every register below the buffer stays at 3 ps or more at both
corners, and setup from those registers at 1 ps or more; otherwise it is
undone. On the release run's repaired top (record of run r32) the last
swaps left six endpoints from ``eg_ready`` into the egress output
registers up to 3.1 ps short at SS, on paths with no LVT cell left to swap
and 178 ps in a seven-level buffer tree; four leaf buffers of the output
gate's first copy, each above 6 to 8 registers, took setup at SS to
+3.4 ps and hold at FF from +7.3 to +6.5 ps. The finish reads this stage's
database.

The finish places plain fillers (``FILLER`` and ``FILLERxp5``), joins every
supply pin, writes the final database, DEF and netlist, and extracts the
parasitics, which are read for each corner. The GDS is streamed by KLayout
from the final DEF, the kit's cell layouts and the slice's own GDS. The
receive macro is a black box and the kit's ``fakeregfile_64x64`` has no
layout, so their cells stay empty. Until the slice has been streamed, its
cell stays empty as well, and the stream log names every empty cell.

``TOP_ROUTE_FLOOR``, ``TOP_ROUTE_ITERATIONS`` and ``TOP_ROUTE_KEEP`` lower the
setup floor, cap the second routing step's iterations and let its markers
through to the finish; ``TOP_ROUTE_PASSES`` sets the first step's passes. Run r14e uses all three, only to reach a GDS and a whole sign-off
run of the top, and its record lists what the router left.
