..
   ===========================================================================
   integration.rst: what chip integration needs from rsm_top
   ===========================================================================

==============================================
Egress Cell Reassembly Engine: Integration
==============================================

1. Design
=========

``rsm_top`` is handed to chip integration as one hard block of 630.720 by
315.360 um in ASAP7. It holds the receive macro ``u_serdes_rx``, the four
reassembly slices, the eight FIFO lanes and all the wiring between them. The
chip connects one clock (``core_clk``), one synchronous reset (``rst_n``), the
33 scan ports, the 527 egress outputs and ``eg_ready`` towards the traffic
manager, and the supply bumps. The macro's streams and slot flags stay inside
the block.

The block never holds a stream, so the fabric that feeds the receive macro
must keep the start rule of the Interface, section 6, with its loop of 9
cycles. The macro's views hold only its clock, stream, flag and supply pins
(Macro Views, section 1.1), so the block offers no pin for the macro's line
side. Its connection lies outside these views.

The release run r33 (``make signoff`` from a clean checkout, record of run
r33) gave SIGNOFF PASS at both levels and passed every project check, flat
timing and the skew across the hierarchy included. It made the top again
from its tree stage and kept the slice's stages from an earlier run in the
same build folder, so it did not rebuild every level, and the design is not
yet called signed off. The hand-off (``make handoff``) was not made. The
figures below come from run r30, the routed top with the slice of run r24
that sign-off run s16 passed, unless a table names another run; those
measured on the release run's top name run r33. Section 10 lists the
figures that rest on an estimate or were not measured.

2. Views
========

``make handoff`` collects the views of both levels from the final databases
that the sign-off runs and the flat timing read, into ``build/handoff/``.
It never starts the flow, and it fails on a missing view or on a view older
than the database it came from. Its files are listed in the table below,
and its generated ``README.rst`` marks each one that is an estimate. The
one hand-off so far was made from run r28's databases (run table, section 4).

==============================  =============================================================
File                            Content
==============================  =============================================================
``rsm_top/rsm_top.gds``         Top layout with the slices' layouts merged
``rsm_top/rsm_top.v``           Final netlist of the top, slices as instances
``rsm_top/rsm_top_flat.v``      The same with each slice expanded (cells named
                                ``u_sliceK/NAME``)
``rsm_top/rsm_top.lef``         Abstract with pins, obstructions and supply pins
``rsm_top/rsm_top_*.lib``       Timing views at SS, TT and FF from the extracted top
``rsm_top/rsm_top.spef``        Parasitics of the top, the slices excluded
``rsm_top/rsm_top_func.sdc``    Constraints of mode ``func`` (and ``_shift``), every port
                                delay resolved against its reference register
``rsm_slice/``                  The same views of the slice, and
                                ``rsm_slice_budgets.csv``, each slice port's budget with
                                the top register at its other end and the flat slack met
``serdes_rx/``                  The receive macro's LEF, its Liberty at SS, TT and FF, and
                                the behavioural model, written from the requirements and
                                not from silicon
==============================  =============================================================

The kit has one set of extraction rules, so each level has one SPEF, which
serves all three corners. The receive macro, the packet buffer banks
(``fakeram_256x128``) and the FIFO lanes (``fakeregfile_64x64``) have no
layout in this project. Their cells in the GDS are empty, and their layouts
must be merged at the chip.

The committed SDC files take their port reference from the sign-off
installation's ``sdc.tcl`` (the mean clock arrival of section 4). The
hand-off's SDC files by mode have those delays resolved to numbers, so a
chip session needs no such file.

3. Outline and pins
===================

The outline and the fixed macros that touch its edges are given in the table
below, with coordinates in um from the lower left corner.

=====================  ==============================================================
Item                   Value
=====================  ==============================================================
Outline                630.720 x 315.360 um, 198,904 um2, a rectangle
Rows                   1.08 um inside every edge
Receive macro          235.392, 0 to 395.392, 40, R0, on the south edge at its centre
Slices                 four of 147.312 x 168.480 um, lower edge at y = 65.07
=====================  ==============================================================

Pins stand on two edges only, as listed below. The north pins are placed in
the order given, west to east. The west pins take the positions that the pin
placer chooses within their span, so their positions come from the release
run's LEF.

======  =====  ==========================  =====  ======================================================
Edge    Layer  Span (um)                   Pins   Ports
======  =====  ==========================  =====  ======================================================
north   M5     x 187.64 to 443.08          528    ``eg_data[0]`` to ``eg_data[511]``, ``eg_bytes``,
                                                  ``eg_sop``, ``eg_eop``, ``eg_valid``, ``eg_slice``,
                                                  ``eg_context``, ``eg_ready``, 0.48 um apart
west    M4     y 5 to 60.07                35     ``core_clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``,
                                                  ``scan_out[15:0]``
south   .      .                           0      none
east    .      .                           0      none
======  =====  ==========================  =====  ======================================================

4. Clock
========

``core_clk`` enters on the west edge and drives only buffers and inverters of
the block's own tree, which also clocks the slices, the FIFO lanes and the
receive macro's ``clk``. The block has no clock output. The clock figures are
listed in the table below.

==================================  ==========================================  =====================
Item                                Value                                       Source
==================================  ==========================================  =====================
Period, ``func``                    889 ps (1.125 GHz) at SS                    SDC
Period, ``shift``                   10 ns (100 MHz)                             SDC
Uncertainty                         27 ps setup, 8 ps hold                      SDC
Derate                              5% on cells and nets, 10% on the FIFO       SDC
                                    lanes' arcs
Driver assumed at the pin           ``BUFx2_ASAP7_75t_R``                       SDC
Insertion delay at SS               725.0 ps, the arrival at the port budgets'  run r30
                                    reference register
                                    ``u_egress.u_output.eg_data_q[298]``
Insertion delay at SS, release run  812.5 ps at the reference register          run r33, one corner
                                    ``u_egress.g_buffer[1].u_buffer.``          loaded
                                    ``g_entry[1].lower_data_q[148]``
Insertion delay at FF, release run  482.9 ps at the reference register          run r33, one corner
                                    ``u_rx2.repeat_par_q[6]``                   loaded
Register clock arrivals, top        787.1 to 840.0 ps at SS, 471.6 to           run r33, one corner
                                    505.1 ps at FF (late)                       loaded
Register clock arrivals, slices     779.9 to 839.6 ps at SS, 480.4 to           run r33,
                                    523.3 ps at FF                              ``make check-skew``
Skew across the hierarchy           93.4 ps at SS, 70.8 ps at FF, against       run r30,
                                    100 ps                                      ``make check-skew``
Skew across the hierarchy, release  73.2 ps at SS, 52.8 ps at FF                run r33,
run                                                                             ``make check-skew``
Clock skew, port register skew      50.1 ps, 29.5 ps at SS                      run s23
Slice insertion delay in its view   310.0 to 376.8 ps at SS; the top's tree     run r32d
                                    takes the largest
Pin capacitance of ``core_clk``     1.68 fF at SS, 1.77 fF at TT, 1.91 fF at    run r33, the top's
                                    FF                                          Liberty views
==================================  ==========================================  =====================

Every port budget of section 6 counts from the mean clock arrival at the
block's registers, not from the pin. A chip register on one of those paths
must therefore see its clock edge when the block's registers see theirs on
average, which is the clock at the pin delayed by the insertion delay. The
Physical Top document, section 10, describes the tree. The figures of runs
r30 and r33 come from their extracted routed tops. On run r33 the skew
across the hierarchy runs from a register of slice 3 to the receive macro's
``clk`` at SS, and from a top register to a bank of slice 1 at FF. The
figures of run r33 marked "one corner loaded" were read by a probe session
in OpenROAD on the final database, its SPEF and the SDC, with one corner's
views alone; the reference register is the one that the SDC takes, nearest
the mean arrival of the top's registers (record of run r33).

5. Reset
========

``rst_n`` is synchronous and active low. A register beside the west pin
samples it, and it reaches every register of the block through exactly three
stages, so one sampled low cycle resets the whole block. It is timed as data
with the budget of section 6, so the chip must drive it from a register on
``core_clk``. The block has one clock domain and no asynchronous reset. The
receive macro has no reset pin in its views.

The edges are listed in the table below, with ``t`` the edge that samples
``rst_n`` low and ``t'`` the first edge that samples it high again.

====================  ==================================================================
Edge                  Block
====================  ==================================================================
``t``                 The pin register samples ``rst_n`` low
up to ``t+2``         Normal operation
``t+3``               Every control register takes its reset value. The word then on
                      the egress port moves only if ``eg_ready`` is high
``t+3`` to ``t'+2``   ``eg_valid`` and ``fc_slot_free`` are low, and stream beats and
                      ``eg_ready`` are ignored
``t'``                The pin register samples ``rst_n`` high
``t'+2``              The macro launches the first beat that will be accepted
``t'+3``              First edge of normal operation, at which that beat is captured
                      and ``eg_ready`` is first used
``t'+5``              ``fc_slot_free`` shows the free slots of enabled contexts
====================  ==================================================================

Every packet in the block at edge ``t+3`` is lost, including one that was
partly sent, and no later word completes it. The traffic manager must
therefore discard the partial packets of every slice and context when it
resets the block. The packet buffer and FIFO contents are not reset, but
every pointer is. After ``scan_en`` has been high, the function is undefined
until the next reset. The full rules are in the Interface, sections 8 and 9.

6. Port budgets
===============

6.1 Top ports
-------------

The budgets of the top's ports are given in the table below. An output delay
is the part of the cycle that the chip takes after the pin, and an input delay
the part that it takes before the pin. Both count from the mean clock arrival
at the block's registers (section 4). A minimum of 0 ps means that hold is
checked with no delay on the chip's side of the pin. The block's part is the
rest of the 889 ps cycle. The egress outputs are ``eg_valid``, ``eg_sop``,
``eg_eop``, ``eg_data``, ``eg_bytes``, ``eg_slice`` and ``eg_context``.

=======================  ====  ================  ================  ============
Ports                    Dir   ``func`` (ps)     ``shift`` (ps)    Block's part
=======================  ====  ================  ================  ============
``eg_*`` outputs         out   355 max, 0 min    5,000 max, 0 min  534 ps
``eg_ready``             in    445 max, 0 min    5,000 max, 0 min  444 ps
``rst_n``, ``scan_in``   in    444.5 max, 0 min  5,000 max, 0 min  444.5 ps
``scan_en``              in    held low          5,000 max, 0 min  .
``scan_out``             out   444.5 max, 0 min  5,000 max, 0 min  444.5 ps
=======================  ====  ================  ================  ============

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.
``scan_en`` changes only in ``shift`` mode, so the ``func`` mode holds it low.
In ``shift`` mode it is timed as data from its pin to every scan enable and
every clock gate's test enable. The egress registers stand at the north pins,
and ``eg_ready`` drives only registers of the output stage.

6.2 Slice ports
---------------

Each slice is a hardened partition of 147.312 by 168.480 um, with its pins on
M5 at the south and north edges of its centre column (Physical Slice, section
4). Its budgets, which are part of the hand-off, are given in the table
below. They count from the mean clock arrival at the slice's registers, and
the outside part belongs to the top register beside the slice edge.

========================================================  ========  ========  ==========
Ports                                                     Outside   Inside    ``shift``
========================================================  ========  ========  ==========
``in_*``, ``cfg_enable``, ``rst_n``, ``out_ready`` (in)   356 ps    533 ps    5,000 ps
``out_*``, ``st_slot_free`` (out)                         356 ps    533 ps    5,000 ps
``scan_en``, ``scan_in``, ``scan_out``                    445 ps    444 ps    5,000 ps
========================================================  ========  ========  ==========

Minimum delays are 0 ps, inputs are driven by ``BUFx2_ASAP7_75t_R`` and
outputs drive 5 fF. The slice's timing views are written without the driver.
The banks' arcs take a derate of 10%, since their view is typical only.

6.3 Receive macro pins
----------------------

The receive macro launches its stream outputs at most 578 ps and at least
0 ps after the rising edge at its ``clk``, and it needs ``fc_slot_free``
578 ps before that edge, with 0 ps of hold (its Liberty files). That leaves
311 ps in each direction to the registers beside the macro. These figures
come from the project's own views of the macro and must be checked against
the views of the macro as delivered.

7. Supply
=========

7.1 Layers
----------

The block uses every metal layer of the kit, as listed in the table below. Its
abstract is written with each layer that holds a shape obstructed over the
whole block (``write_abstract_lef -bloat_occupied_layers``), so it leaves no
metal layer free for the chip's wiring. The chip reaches the block only
through its pins and through bumps on its M9 straps, and V9 and the pad layer
above are left to the chip.

=====  =========================================  ==================================================
Layer  Signals                                    Supply
=====  =========================================  ==================================================
M1     none                                       rails of the top's rows, slices' own rails
M2     top signals                                rails of the top's rows
M3     top signals                                none
M4     top signals and clock, west pins           supply pins of the lanes and the banks
M5     top signals and clock, north pins          0.12 um straps every 5.4 um (2.16 um over lanes)
M6     top signals and clock                      0.288 um straps every 5.4 um, slices' supply pins
M7     top signals and clock, the only top        0.544 um straps every 10.8 um, every 5.4 um over
       layer over a slice                         slices, receive macro's stripes
M8     none                                       2.0 um horizontal straps every 6.0 um, whole die
M9     none                                       2.0 um vertical straps every 6.0 um, whole die
=====  =========================================  ==================================================

A slice uses M1 to M6 inside its outline, and the receive macro obstructs
M1 to M7 over its own.

7.2 Bumps
---------

Each rail takes bumps of 16 um square on a lattice of 40 um. The VSS lattice
has a column on the die's vertical centre line (x = 315.36 um), and the VDD
lattice is offset by half a pitch in both directions. Every pad lies whole
inside the die and covers at least one whole M9 strap of its own net. The
lattices are given in the table below.

=====  ================================  =============  =====  ==============
Rail   Pad centres (um)                  Columns, rows  Pads   Source points
=====  ================================  =============  =====  ==============
VDD    x = 15.36 + 40i, y = 10 + 40j     16, 8          128    2,331
VSS    x = 35.36 + 40i, y = 30 + 40j     15, 7          105    1,960
=====  ================================  =============  =====  ==============

The sign-off drop analysis takes a source every 2 um along each whole M9
strap under a pad. ``make top-bumps`` writes these points from the grid
(``flow/rsm_top/bumps.tcl``), and the committed list
``signoff/rsm_top.bumps.toml`` comes from the grid of run r14. The chip's
bumps must land on these lattices, since the drop of section 7.3 was found
with them.

7.3 Static drop and power
-------------------------

The static drop limit of 2% per rail is shared between the levels, because
their drops add. The shares and the figures are given in the table below.

=====================  ======  ========================================  ==========================
Level                  Share   Drop                                      Run
=====================  ======  ========================================  ==========================
Top                    1.5%    1.34% (9.4 mV)                            run s16
Slice                  0.5%    0.22% VDD, 0.21% VSS                      run s07, on run r16's
                                                                         slice
Sum at a slice feed    2%      at most 1.38% (VDD, slice 3)              run r30,
                                                                         ``make check-ir-sum``
=====================  ======  ========================================  ==========================

The top's share includes the receive macro's supply pins. The sum at a slice
feed is the top's drop at that slice's supply feed plus the slice's own worst
drop, for each rail and each slice.

The slice meets its share with core M5 straps every 2.7 um (Physical
Slice, section 5). The FIFO lanes, where the top's drop is highest, have M5
straps every 1.08 um and M7 straps of their own. The slice's run on the slice
of run r24 (s09) passes its share without a recorded figure.

The power on the testbench's workload run is 774.2 mW for the whole block,
with each slice at its own run's 125.7 mW (runs s16 and s09). It is an
estimate, since it rests on the specification's assumed powers of the
macros, which are 150 mW for the receive macro, 10 mW for each of the 32
banks and 4 mW for each of the eight lanes.

8. Receive macro keep-outs
==========================

The receive macro stands inside the block at its south edge, and its
keep-outs are listed in the table below.

==========================  ======================================  ===============================================
Keep-out                    Extent (um)                             Rule
==========================  ======================================  ===============================================
Halo                        225.392, 0 to 405.392, 50               10 um on the west, east and north sides, hard
                                                                    placement blockage, rows removed
Row cut                     1 um around every macro                 rows end 1 um from every macro
Signal routing              the whole macro on M1 to M7             the macro's own obstructions, open only over
                                                                    its pin groups on M4 and M5 and between its
                                                                    M7 stripes
Supply                      the whole macro on M8 and M9            top straps, V7 arrays at every crossing of M8
                                                                    with a stripe (350 VDD, 300 VSS)
==========================  ======================================  ===============================================

The block holds the specification's halo on three sides only, since the macro
touches its south edge. The chip must keep the fourth side, a strip 10 um deep
south of the block from x 225.392 to 405.392 um, free of cells. The floorplan
stops if the macro's abstract lacks an obstruction on any of M1 to M7.

The macro's grid halo ends in the middle of an M8 strap (Physical Top,
section 6.1), so the grid generator puts no V7 cut in an overlap of the strap
and the halo edge. Sign-off run s16 finds the top's DRC clean.

9. Scan
=======

Scan shifts in ``shift`` mode at 100 MHz with ``scan_en`` high, which also
opens every clock gate through its test enable. ``scan_en`` is low in
``func`` mode. Shift and capture are both timed at 10 ns, and the budgets of
section 6.1 apply. Every scan flop is an ``SDFH`` flop, whose only output is
inverted, so every link of a chain inverts.

The 16 chains are listed in the table below, with ``k`` the slice number 0 to
3. Chains 0 to 11 pass through a plain register of ``u_scan_stage`` beside
the west pins at each end, so each is two cycles longer at the pins than
inside its slice. These 24 registers have no reset, are no scan flops and
load at every edge, the capture edge included. An ATPG model must treat them
as one pipeline stage at each end of those chains.

=========  ======================  ===================  ======  =============  =========  ======
Chain      Ports                   Content              Flops   Shift cycles   Polarity   Run
=========  ======================  ===================  ======  =============  =========  ======
``3k``     ``scan_in[3k]``,        chain 0 of slice k   2,533   2,535          inverted   r33
           ``scan_out[3k]``
``3k+1``   ``scan_in[3k+1]``,      chain 1 of slice k   2,534   2,536          direct     r33
           ``scan_out[3k+1]``
``3k+2``   ``scan_in[3k+2]``,      chain 2 of slice k   2,534   2,536          direct     r33
           ``scan_out[3k+2]``
12         ``scan_in[12]``,        top                  2,239   2,239          inverted   r33
           ``scan_out[12]``
13         ``scan_in[13]``,        top                  2,277   2,277          inverted   r33
           ``scan_out[13]``
14         ``scan_in[14]``,        top                  2,277   2,277          inverted   r33
           ``scan_out[14]``
15         ``scan_in[15]``,        top                  2,309   2,309          inverted   r33
           ``scan_out[15]``
=========  ======================  ===================  ======  =============  =========  ======

The top's chains are stitched again after every tree, so their lengths
change from run to run. The figures above come from the scan trace and
flush of the release run's final netlists (run r33, ``make check-scan``),
which passed all 16 chains of the top and the three of the slice. The
polarity is that of ``scan_out`` against ``scan_in``.

10. Estimates and figures not measured
======================================

The figures below are estimates, or were not measured on run r30 and the
slice of run r24. Those that the release run r33 measured are given in
their sections, with run r33 named.

=========================================  ==========================================  =====  ==============================
Figure                                     Value                                       Run    Status
=========================================  ==========================================  =====  ==============================
Insertion delay of ``core_clk`` at FF      482.9 ps (section 4)                        r33    not measured on run r30
Register clock arrivals, earliest and      787.1 to 840.0 ps at SS, 471.6 to 505.1 ps  r33    not measured on run r30
latest, at SS and FF                       at FF (section 4)
Pin capacitance of ``core_clk``            1.68 fF at SS (section 4)                   r33    not measured on run r30
Slice insertion delay                      310.0 to 376.8 ps at SS                     r32d   not measured on run r24's
                                                                                              slice
Static drop of a slice                     0.22% VDD, 0.21% VSS                        s07    not measured on run r24's
                                                                                              slice
Arcs of every port in the Liberty views    none                                        .      not listed
Positions of the west pins                 free within y 5 to 60.07 um                 .      not listed for run r30
Lengths and polarity of the chains         section 9                                   r33    not recorded for run r30
Power of the block, workload run           774.2 mW                                    s16    estimate, from the assumed
                                                                                              macro powers
Receive macro timing                       578 ps, 311 ps left to the registers        .      estimate, from the project's
                                                                                              own views
Bank and FIFO lane arcs                    typical view at every corner, 10% derate    .      estimate
=========================================  ==========================================  =====  ==============================
