..
   ===========================================================================
   plan.rst: specification, floorplan and clocking of the engine
   ===========================================================================

=========================================
Egress Cell Reassembly Engine: Datasheet
=========================================

1. Design
=========

The engine sits between the integrated SerDes receive macro and the traffic
manager of a line-card fabric chip. The receive macro ``serdes_rx`` delivers
four 256-bit cell streams, one per fabric link group. Each stream feeds its own
reassembly slice, which checks the sequence of each cell, strips the header,
byte-rotates the payload to the packet's write pointer and writes it into
eight SRAM banks. Finished packets are read out at 256 bits a cycle. The top
registers the macro's streams, decodes in-band configuration cells, returns
per-slot status to the macro for fabric flow control, and merges the slices
onto one 512-bit valid/ready egress port through a 64-entry FIFO.

The design is built in ASAP7 with one clock, ``core_clk``, at 1.125 GHz
(889 ps) at the slow corner. It has two levels, listed in the table below.

===========  =============  =================================  ==============================================
Level        Module         Instances                          Content
===========  =============  =================================  ==============================================
top          ``rsm_top``    1                                  receive and egress bands, ``serdes_rx``, FIFO
partition    ``rsm_slice``  4 (``u_slice0`` to ``u_slice3``)   8 packet buffer banks each
===========  =============  =================================  ==============================================

Each slice serves six contexts. The parameter ``CONTEXTS`` of ``rsm_slice``
accepts 6 to 8; the first synthesis gave about 35,000 cells per slice at any
of the three values, against an estimate of 26,000, so the value nearest the
estimate, 6, was set (run r01). The top instantiates the slices with no
parameter override.

What is seen at the ports and registers is given in the Interface document.
The slice pipeline is described in the Slice document and the top's units in
the Top document. The physical design of each level is in the Physical Slice
and Physical Top documents.

2. Data flow
============

A cell is three beats of 256 bits. Beat 0 carries an 8-byte header and the
first 24 payload bytes; beats 1 and 2 carry 64 more. The flow of one cell is:

1. The macro launches a beat 578 ps after ``clk`` at the latest.
2. A capture register beside the macro (stage 1) takes it, then a repeater
   register beside the slice (stage 2), then the slice input register, so a
   beat reaches the slice three cycles after it left the macro.
3. The slice checks parity on each beat and, at beat 2, commits the context
   state (sequence, write pointer, open slot).
4. The payload is rotated to the write pointer's byte offset, merged with the
   context's held partial word and written as up to seven 16-byte words to
   consecutive banks in one cycle.
5. A complete packet is read out one 128-byte line at a time into line
   buffers and sent on the slice's 256-bit output.
6. The top pairs two beats of a slice into a 512-bit word, arbitrates among
   the four slices and sends the word through the FIFO, or around it when the
   FIFO is empty, to the egress output register.

3. Memories
===========

Every memory is reached through a wrapper, as listed in the table below.

====================  ======================  ======  =================  ==========================
Memory                Macro                   Count   Wrapper            Use
====================  ======================  ======  =================  ==========================
packet buffer bank    ``fakeram_256x128``     32      ``rsm_sram_bank``  single port, 16-byte words
egress FIFO lane      ``fakeregfile_64x64``   8       ``rsm_fifo_lane``  64 bits of each FIFO entry
receive macro         ``serdes_rx``           1       none (black box)   four cell streams
====================  ======================  ======  =================  ==========================

The kit's behavioural model of ``fakeram_256x128`` ORs each write into the old
word and that of ``fakeregfile_64x64`` has other ports than its LEF, so the
project carries its own model of each (see the Macro Views document). The
receive macro has its own LEF, Liberty for three corners and a behavioural
model fed by the testbench.

4. Clocking, reset and scan
===========================

4.1 Clock
---------

There is one clock domain. The top's clock is a distribution of fixed
buffers placed by script, and no clock wire of the top crosses a slice. A
trunk runs from the west pin along the south band to the die's vertical
centre line, and a riser climbs the channel between slices 1 and 2 to the
north band. From the centre line a slice spine feeds one tap beside each
slice's clock pin. Behind a delay line, top spines in both bands end in taps,
one for each region of top sinks, and the tree builder makes a local tree
below each tap. The delay line makes the top taps late by the slice's
insertion delay less the depth of a local tree, so that the registers of
both levels are clocked together. A clock gate stands among the registers
that it gates. The receive macro's ``clk`` and the FIFO lanes' clocks are
driven from leaf-level buffers of the trees that clock their registers. The
Physical Top document, section 10, gives the construction.

Skew across the hierarchy must stay within 100 ps at SS and at FF, with the
clock pins of the receive macro, the banks and the FIFO lanes included. Each
slice holds the spread of its own register clock arrivals to 40 ps, so that
the slice spread, the top spread and the offset between them fit in the
100 ps. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``rsm_clock_gate``, with
the test enable on ``scan_en``.

4.2 Reset
---------

``rst_n`` is synchronous and active low. It reaches every block through three
register stages, the third of which stands inside each slice, so every
register enters and leaves reset on the same edge and one sampled low cycle
resets the whole design. The cycle counts are in the Interface document,
section 8.

4.3 Modes and scan
------------------

The modes are ``func`` (889 ps) and ``shift`` (scan shift at 100 MHz). Full
scan uses 16 chains: three in each slice (slice ``k`` takes chains ``3k`` to
``3k+2``) and four in the top's own logic. The scan ports stand in the RTL at
both levels, and the chains' own outputs are tied low until the chains are
stitched. ASAP7's scan flop ``SDFHx1`` has only an inverted output, so every
chain inverts, and it has no asynchronous reset, which suits the synchronous
reset.

The scan ports keep half the period outside in func mode, and a slice takes
the other half inside, so a slice chain's ends cannot also cross the top to
the west pins. Each slice chain therefore has a plain register at each end
beside the west pins, written in the RTL as ``rsm_scan_stage`` (instance
``u_scan_stage``) so that the equivalence check sees it. These 24 registers
have no reset, are not scan flops and join no chain of the top. The
Interface, section 10, gives their timing at the pins.

``scan_en`` changes only in shift mode, so it is held low by case analysis in
func mode. In shift mode it is timed as data at the 10 ns period from its pin
to every SE pin and every clock gate's test enable, so that it settles
between the last shift edge and the capture edge.

5. Timing budgets
=================

5.1 Receive macro interface
---------------------------

The macro's outputs change at most 578 ps after its clock pin, which leaves
889 - 578 = 311 ps to the stage-1 registers, less 27 ps of uncertainty and a
5% derate. Stage 1 therefore stands within about 20 um of the pins, just north
of the macro's halo. Inputs to the macro (``fc_slot_free``) have the same
311 ps from a register. For hold, each output is taken to change as early as
0 ps after the clock, because the 578 ps is only the latest time; the
Liberty gives both arcs.

5.2 Egress port
---------------

The egress outputs have an output delay of 355 ps, which leaves 534 ps from
register to pin, and ``eg_ready`` has an input delay of 445 ps, which leaves
444 ps. The egress registers stand at the north pins, and ``eg_ready`` drives
only register enables.

5.3 Latency
-----------

The latency from a packet's last beat at the macro to its first egress word,
with egress idle, must be at most 16 cycles, and at most 3 cycles from the
macro to a slice input register. The stages by edge are given in the Slice
and Top documents; the measured figure is the testbench's ``latency`` run.

6. Floorplan
============

Data flows from south to north. The receive macro is fixed at the centre of
the south edge with a 10 um halo. A strip of stage-1 registers lies just north
of the halo, with the configuration and status logic beside the macro. The
four slices stand in one row above it, west to east, with channels of at most
12 um. The north band holds the gearboxes, the arbiter, the eight FIFO lanes
as four facing pairs at the centre, and the egress registers under the egress
pins. Clock, reset and scan pins are on the west edge. The die is twice as
wide as tall, and its width follows from the slice outline. The figures are
derived in the Physical Top document.

The area goals of both levels were set from their outlines at RTL freeze,
as listed in the table below.

=============  ===================  ==========  ================
Level          Outline (um)         Area (um2)  Goal (um2)
=============  ===================  ==========  ================
``rsm_slice``  147.312 x 168.480    24,819      at most 25,200
``rsm_top``    630.720 x 315.360    198,904     at most 204,000
=============  ===================  ==========  ================

Inside a slice the eight banks stand in four stacks of two, oriented MY, MY,
R0 and R0 from west to east, so that the pins of the outer stacks face their
channels and those of the inner stacks face the centre column, which holds the
write path in its south half and the read-out in its north half. The figures
are derived in the Physical Slice document. Utilization, by the
project's definition, is standard-cell area (taps, tree and repair buffers
included, fill and decap excluded) over the core area less macros and their
halos. Each slice's outline is sized at RTL freeze for 54%.

7. Power
========

The power budget is about 650 mW: 320 mW in the banks (10 mW each), 32 mW in
the FIFO lanes (4 mW each), 150 mW in the receive macro and about 150 mW of
logic.

The static drop limit of 2% per rail is shared as 1.5% for the top and 0.5%
for each slice, because the drops of the two levels add. The top takes the
larger share, since it can add bumps and straps and has M8 and M9 close to
solid, while a slice can neither add layers nor change its feed. Per rail,
the top's drop at each slice's feed plus that slice's own worst drop must
also stay within 2%.

The supply enters through bumps on a 40 um grid for each rail, VDD and VSS
offset by half a pitch. The top's grid is M9 vertical and M8 horizontal over
the whole die, much denser over the south band and close to solid over the
macro, with vias at every crossing of the macro's M7 stripes. M7 vertical
straps over each slice reach the slice's M6 straps. Each slice has M2 rails
and M5 and M6 straps, the M5 straps crossing the banks' M4 supply pins.
