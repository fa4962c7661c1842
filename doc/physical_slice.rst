..
   ===========================================================================
   physical_slice.rst: floorplan, grid and budgets of rsm_slice
   ===========================================================================

===============================================
Egress Cell Reassembly Engine: Physical Slice
===============================================

1. Outline
==========

The hardened partition ``rsm_slice`` is a rectangle of 147.312 by 168.48 um,
placed four times at the top. Its eight packet buffer banks
(``fakeram_256x128``, 16.72 by 84 um, every signal pin on the left edge in
M4) stand in four stacks of two, and the standard cells fill two outer
channels and a centre column between them. Data enters at the south edge of
the centre column and leaves at its north edge. The slice routes signals on
M2 to M6, its supply straps end on M6, and the top crosses it on M7 only.

The stacks are listed below from west to east. The even bank of each stack is
at the bottom (y = 0) and the odd bank on top (y = 84.096), two M4 tracks
above it, since an abutted upper bank's lowest M4 pin touches the lower
bank's obstruction.

=======  ======  ===========  ===============================================
Stack    Banks   Orientation  Pins face
=======  ======  ===========  ===============================================
A        0, 1    MY           the west channel
B        2, 3    MY           the centre column
C        4, 5    R0           the centre column
D        6, 7    R0           the east channel
=======  ======  ===========  ===============================================

The figure below shows the outline, not to scale, with the x coordinates of
the stack edges in um.

::

    y=168.48 +------+-------+------+----- out_* pins -----+------+-------+------+
             |  1   |       |  3   |                      |  5   |       |  7   |
             |  MY >| west  |  MY >|    centre column     |< R0  | east  |< R0  |
    y=84.1   |------| chan. |------|                      |------| chan. |------|
             |  0   |       |  2   |                      |  4   |       |  6   |
             |  MY >|       |  MY >|                      |< R0  |       |< R0  |
    y=0      +------+-------+------+-- in_*, cfg_*, st_* -+------+-------+------+
             0    16.72   26.51  43.23                  104.06 120.78  130.57 147.31

The marks ``>`` and ``<`` show the side that carries the bank's pins. The
bank-side logic of stacks A and D (request registers and read capture) stands
in the outer channels, so that the centre column is not overfilled. Signals
between the centre column and the outer channels cross stacks B and C on M6.

2. Rows, halos and taps
=======================

Rows (site ``asap7sc7p5t``, 0.27 um) span the core from y = 0.27 to
y = 168.21, one row inside the die at each edge. Every bank has a halo of
2 um on each side, in which the rows are cut, so no standard cell can be
placed there. ``TAPCELL_ASAP7_75t_L`` serves as tap and end cap, with taps at
a distance of 25 um. The end caps at both ends of every row segment outnumber
the taps, and together they take 127 um2, 1.1% of the rows.

3. Outline derivation
=====================

Utilization, by the project's definition, is the standard-cell area (taps,
tree and repair buffers included, fill and decap excluded) over the core area
less the banks and their halos. The 54% target applies to the slice's outline at RTL freeze: the
outline is sized so that the utilization predicted for the routed slice is
54%, and the placement check holds the placed slice's projection to 54%
within 2 points (section 9). The routed utilization is a result of the run
(section 13), not held to the target. The outline is sized from the
synthesized netlist by the floorplan script, which adds the area that later
stages will bring:

* scan insertion swaps every ``DFFHQNx1`` (0.2916 um2) for an ``SDFHx1``
  (0.3645 um2),
* hold repair at the banks, up to five ``BUFx2`` (0.0729 um2) on each of
  the 138 bank inputs, since the banks need 50 ps of hold at every corner,
* the clock tree (2%), other hold repair (2%) and timing repair after the
  tree (6%), as shares of the synthesized area.

The floorplan script computes the figures in the table below from the
netlist at every run.

================================  ===========  ============================================
Figure                            Value        Derivation
================================  ===========  ============================================
Synthesized cell area             4,649 um2    netlist, banks excluded
Flip-flops                        7,601        all ``DFFHQNx1``
Scan growth                       554 um2      7,601 x 0.0729
Bank hold buffers                 402 um2      8 x 138 x 5 x 0.0729
Tree, hold and timing repair      465 um2      10% of 4,649
Final cell area                   6,071 um2    sum of the above
Rows needed                       11,476 um2   6,071 / (0.54 - 0.011)
Outer stack, final cell area      512 um2      banks 0 and 1 (or 6 and 7), same rule
Outer channel                     9.77 um      512 / 0.529 / 167.94 + 2 x 2 halo
Centre column                     60.80 um     remaining rows / 167.94 + 2 x 2 halo
Stack positions                   see 1        widths above, each edge on the site grid
Die                               147.312 um   4 x 16.72 + 2 x 9.77 + 60.80, on the site grid
Free area                         11,489 um2   core less banks and halos
Predicted utilization             53.9%        (6,071 + 127) / 11,489
================================  ===========  ============================================

The logic beside a bank is found by name: its request registers
(``u_bank.g_bank[k]``) and its 128 bits of each line buffer (bits 128k to
128k+127 of ``u_readout.g_buffer[b].buffer_q``). The row span of 167.94 um is
the core height. The floorplan stops with an error if the predicted
utilization is more than 2 points from 54%.

The table holds the figures of the six-context netlist. The plan's outline of 126 by 176 um held 5,700 um2 of cells. The
first synthesis gave more (mostly the third line buffer of the read-out), so
the slice is 21.3 um wider and 7.5 um lower than planned. Its outline of
24,819 um2 is within the slice's area goal (Datasheet, section 6), and the
top's die is derived from it (Physical Top, section 1).

4. Pins
=======

Every pin is a 0.024 by 0.192 um rectangle on M5, on the die edge, centred
on an M5 track (x = 0.012 + 0.048 n). The pins of each edge are spread evenly
over the free tracks of the centre column less its halos, in bus order, as
listed below.

======  ============================================================  =====  ==============
Edge    Ports, west to east                                           Pins   Pitch
======  ============================================================  =====  ==============
south   ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,            302    3 or 4 tracks
        ``cfg_enable``, ``st_slot_free``, ``in_valid``, ``in_sop``,
        ``in_par``, ``in_data``, with ``core_clk`` in the middle
north   ``out_valid``, ``out_ready``, ``out_sop``, ``out_eop``,       269    4 or 5 tracks
        ``out_bytes``, ``out_context``, ``out_data``
======  ============================================================  =====  ==============

The pitch is given in M5 tracks of 0.048 um, and is 13 to 15 tracks across a
strap pair. A track is free when the pin keeps 0.072 um from the M5 strap
pairs of the grid, which cover 0.24 to 0.552 um of every M5 pitch of
section 5. The straps end 0.055 um inside the die edge, so a pin under one
has no way out on M5.
The first routed slice, with its pins at a fixed pitch of 0.192 um, kept
50 such violations in detailed routing.

The pins stay where the floorplan puts them, so the abstract's pins are known
from the first floorplan on.

5. Power grid
=============

The grid is built from the layers in the table below. VDD and VSS straps
alternate in pairs at the given pitch.

=====  ==========  ==========  ========  ========  ========================================
Layer  Direction   Width (um)  Spacing   Pitch     Extent
=====  ==========  ==========  ========  ========  ========================================
M1     rails       0.018       .         0.54      every row, on the cells' rails
M2     rails       0.018       .         0.54      every row, over M1
M5     vertical    0.12        0.072     2.7       whole slice
M5     vertical    0.12        0.072     1.08      over each bank
M6     horizontal  0.288       0.096     5.4       whole slice, the slice's supply pins
=====  ==========  ==========  ========  ========  ========================================

The M5 straps cross the banks' M4 supply bars, which run across the full bank
width every 0.768 um, and a via is placed at every crossing. The top joins
the M6 straps with M7 straps of its own. The vias of the slice's grid (M4 to
M5, M5 to M6) are the generated ones: the cut pitch that the deck needs is
set at the top, on the M6 to M7 connection.

The drop was first estimated on the bare grid, with each bank drawing 10 mW
at 0.63 V and the supply fed over the whole M6 layer, as sign-off feeds a
block. No standard cell is placed at that stage, so the cells' own current
is left out. The results, all with core M5 straps every 5.4 um, are listed
below.

============================================  ========  ========
Bank straps                                   VDD drop  VSS drop
============================================  ========  ========
None, core M5 straps only                     5.41%     5.21%
Bank M5 straps every 1.08 um (as built)       1.89%     1.91%
Bank M5 straps every 0.54 um (trial)          1.26%     1.27%
============================================  ========  ========

The drop tool reports one voltage for each bank, so it is not known how it
spreads a bank's current over the M4 bars, and the bare-grid estimate lies
far above the routed slice's drop.

On the routed slice with core M5 straps every 5.4 um, sign-off measured a
drop over the slice's share of the Datasheet, section 7. Nearly all of it
lies in the rails and via stacks between the core M5 straps beside the
banks, so the core M5 pitch is halved to 2.7 um. The table below compares
the two pitches on the same routed database, and the sign-off figure of the
slice routed with 2.7 um straps.

=============  ========  ========  ==============================================
Core M5 pitch  VDD drop  VSS drop  Source
=============  ========  ========  ==============================================
5.4 um         0.59%     0.48%     sign-off ``ir``, run s04
2.7 um         0.22%     0.21%     estimate on the same database, run r16
2.7 um         0.22%     0.21%     sign-off ``ir`` of the slice of run r16, run s06
=============  ========  ========  ==============================================

6. Port budgets
===============

The slice's own limits fix only the clock. Its port budgets follow from the
top registers beside it. Every input but ``out_ready`` is captured by a slice
register at the port, and is driven by a top register near the slice edge
(the stream repeater, the configuration, status and reset registers). Every
output is launched by a slice register and captured by a top register near
the edge. The outside part covers the top register's clock-to-output, the
wire to the pin, and the skew between top and slice registers that the
100 ps limit across the hierarchy allows. ``out_ready`` comes from a top
register and only enables the slice's output register, whose 269 flip-flops
need a buffer tree inside the slice.

The budgets, counted from the mean clock arrival at the registers, are given
in the table below. In shift mode every port is held to 5,000 ps.

==============================================  ===========  ===========  ===========
Ports                                           Outside      Inside       Share
==============================================  ===========  ===========  ===========
``in_*``, ``cfg_enable``, ``rst_n`` (input)      356 ps       533 ps       40%
``out_ready`` (input delay)                     356 ps       533 ps       40%
``out_*``, ``st_slot_free`` (output delay)      356 ps       533 ps       40%
``scan_en``, ``scan_in``, ``scan_out``          445 ps       444 ps       50%
==============================================  ===========  ===========  ===========

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF. Minimum
delays are 0 ps. The scan ports take 50%, as at the top's own pins. The timing views are written without the driving cell.

``scan_en`` changes only in shift mode, so it is held low by case analysis in
func mode. In shift mode it is timed as data at the 10 ns period from its
pin to every SE pin and every clock gate's test enable. The implementation
flow leaves it free in func mode too, so that placement and later repair see
the shift paths (hold repair between scan flops) as well as the functional
ones, at the functional period.

7. Synthesis
============

Synthesis runs Yosys with the settings listed below, the same script at both
levels.

=================================  ========================================================
Setting                            Value
=================================  ========================================================
Front end                          ``read_slang``, hierarchy flattened after elaboration
Liberty                            SS (0.63 V, 100 C), LVT then RVT; no SLVT
Flip-flops                         ``DFFHQNx1_ASAP7_75t_L``; ``DFFHQx4_*`` not used
Not used                           ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*`` and ``DFFHQx4_*``
Arithmetic                         no adder map; Kogge-Stone carry, gates mapped by ABC
ABC                                ``map`` for delay at a target of 667 ps (0.75 x 889)
Macros                             Liberty black boxes (``-lib``)
Clock gates                        ``ICGx1_ASAP7_75t_R`` inside ``rsm_clock_gate``, kept
=================================  ========================================================

ABC sees no wires, uncertainty, derate or flop overhead, hence the target of
three quarters of the period. It picks LVT only where the delay needs it: of
the 35,657 cells, 11,520 are LVT (flops included) and 24,137 RVT.

8. Cell count and contexts
==========================

The count per slice at each value of ``CONTEXTS`` is listed below (flat
netlist, banks excluded). The estimate is 26,000 cells.

========  ========  ===========
Contexts  Cells     Area (um2)
========  ========  ===========
8         35,657    4,768
7         35,235    4,701
6         34,968    4,649
========  ========  ===========

The number of contexts moves the count by 2% only, so the slice is over the
estimate at any value. The count of each unit, from a run that keeps the
units apart, is listed below for 8 contexts (33,755 cells in all, since the
flat run cannot share logic across units).

=====================  ========  ===========
Unit                   Cells     Area (um2)
=====================  ========  ===========
``rsm_readout``        10,055    1,698
``rsm_merge``          9,167     1,166
``rsm_rotate``         8,700     871
``rsm_bank``           2,386     387
``rsm_slice_in``       1,722     286
``rsm_context``        1,586     224
``rsm_slot_status``    132       17
=====================  ========  ===========

Of the flat count, 3,077 cells are buffers that ABC inserted for fanout and
7,897 are flip-flops, 3,072 of them in the three 1,024-bit line buffers.

9. Placement
============

Placement starts by swapping every ``DFFHQNx1`` for the ``SDFHx1`` of the same
flavour, so that the placer sees the scan flops at their full width. It then
runs timing-driven global placement at a density of 0.62, stitches the scan
chains and builds the scan enable tree (section 10), and ends with electrical
repair and detailed placement. Clocks are ideal, with the SDC's uncertainty
and derates. Wires are estimated with the platform's layer resistance and
capacitance for signals, and with M5 for clock nets. The results of the run at
8 threads are given below.

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup WNS, SS                          -44.7 ps (TNS -297 ps)
Setup WNS, FF                          +153.3 ps
Hold WNS, SS / FF (before repair)      -7.9 ps / -12.1 ps
Scan growth                            554 um2 (7,601 flops)
Utilization, placed                    46.7%
Utilization, projected when routed     54.8%
=====================================  ============================

The worst setup paths run inside the read-out, from its drain counter to the
output data registers. Against the same netlist without scan (WNS -5.9 ps),
the scan flop costs about 40 ps, most of it in its clock-to-output and in the
input multiplexer's setup. Setup is repaired once the tree is built.

10. Scan
========

Each slice holds three chains, from ``scan_in[k]`` to ``scan_out[k]``, which
contain every flop. ``SDFHx1`` has only an inverted output, so each link
inverts. The flops, their scan enable and the chains are listed below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Scan flops                         7,601 ``SDFHx1_ASAP7_75t_L``
Chains                             3, of 2,533, 2,534 and 2,534 flops
Scan enable                        ``scan_en``, on SE and on the clock gates
Enable tree                        fanout 16, 547 buffers in four levels
Chain ends                         the buffers that the netlist put ahead
                                   of ``scan_out``
=================================  ==========================================

The chains are stitched by location. The flops are taken in groups that
share a clock net, the nearest group first, and each group is walked nearest
flop first. The path starts at ``scan_in[0]`` and is cut into three parts of
equal length, each of which starts at the end nearer its ports. At placement
the groups are the gated clock nets, and after the clock tree the chains are
stitched again on the tree's leaf nets. A chain then leaves a leaf cluster
only once, so few shift paths see the skew between two leaves. On the nearest
leaf alone the first tree run found 2,316 shift paths short of hold.

The synthesized netlist drives each ``scan_out[k]`` through a buffer from the
constant-zero net. The stitch moves that buffer's input to the last flop of
the chain.

The resizer buffered ``scan_en``, with its 7,620 loads, as a daisy chain of
50 buffers (2.2 ns at SS). The enable therefore gets a tree of its own after
global placement. Its loads are halved across their longer side until a
group has at most 16 pins, each group gets a buffer at its centre
(``BUFx4``, ``BUFx8``, then ``BUFx12``), and a last ``BUFx12`` stands at the
port. The SE pins stay open during global placement, so that the placer's own
buffering does not touch them.

The enable changes only in shift mode, at 100 MHz, and sign-off holds it low
in func. The flow leaves it free so that shift paths get hold repair, but its
setup at 889 ps is no real path, since the clock gates are clocked about
240 ps ahead of the registers. The flow therefore sets a setup false path from
``scan_en`` from the clock tree on. Its hold checks stay.

11. Clock tree
==============

The tree is built by TritonCTS with ``BUFx4``, ``BUFx8`` and ``BUFx12`` (LVT),
``BUFx12`` at the root, sink clustering, and clock wires estimated on M5
(``set_wire_rc -clock -layer M5``). The 19 clock gates (``ICGx1``) are sinks
of the main tree and each drives a subtree of its own. The banks' clock pins
are taken off the clock net before the tree is built, since the tree builder
would put them on a macro tree of their own, clocked well ahead of the
registers around them.

The slice must hold the spread of its register clock arrivals to 40 ps
(Datasheet, section 4.1), which the tree builder alone does not. Once the
tree stands, every register that the builder hung on the output of an inner
tree buffer is moved to the nearest leaf net below that buffer, so that it
has the leaves' depth. Each leaf net whose registers arrive more than 8 ps
ahead of the 90th percentile of all register arrivals at SS then gets
``BUFx4`` delays ahead of its buffer, one for each 20 ps. Late leaves are
left as they are, so the insertion delay keeps its maximum. The effect on
placement parasitics is given below (run r16).

=============================================  ==========  ==========
Figure                                         Before      After
=============================================  ==========  ==========
Register clock arrival spread, SS              75 ps       36 ps
Leaf delay buffers                             0           549
=============================================  ==========  ==========

Once the leaves are balanced, each bank gets a ``BUFx8`` of its own beside its clock
pin, fed from the net of the register tree whose arrival at SS, plus the
delay from that net to the bank's pin, best matches the mean arrival of the
registers that drive the bank's inputs. Each um between the net's driver and
the bank's pin costs 0.5 ps in the choice. The delay to the pin is first
taken as 60 ps, then measured, and each buffer moves to the net that the
measured delay calls for. Banks hung directly on a shared leaf came up to
50 ps late with 91 ps of clock slew at SS (run r09). With their own buffers
they lie at 444 to 452 ps at SS, 10 to 20 ps after their drivers, with 37 ps
of slew (run r10).

The SDC is then read again with the tree built, so that the port delays count
from the registers' mean clock arrival, and the chains are stitched again
(section 10). Setup and hold are repaired at both corners, hold with a margin
of 6 ps, since hold inside a slice reads a few ps worse in flat timing. The
resizer's cap on new buffers is raised from 20% to 30% of the instances,
since it stopped hold repair at 8,235 buffers. Detailed placement follows.

The results of the stage in run r10 are listed below. The clock latencies
of the routed slice are given in section 13.

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup WNS, SS (before repair)          -95.9 ps
Hold WNS, SS / FF (before repair)      -67.0 ps / -56.1 ps
Hold endpoints repaired                1,941
Hold buffers                           7,712
Setup WNS / TNS, SS                    -3.7 ps / -38.5 ps
Hold WNS / TNS, FF                     -5.4 ps / -30.6 ps
Utilization                            54.6%
=====================================  ============================

Most hold buffers stand at the bank inputs, which need 50 ps of hold, as
budgeted in section 3.

12. Routing
===========

Signals are routed on M2 to M6 and clock nets on M4 to M6, so nothing of the
slice reaches above M6. Global routing runs with an adjustment of 0.25 on
every layer. It stops with an error on any overflow that remains, so
detailed routing never starts on one. On global-route parasitics the slice is
balanced and repaired once more (electrical repair, setup, hold with a margin
of 10 ps),
legalized and routed globally again from scratch, because incremental global
routing stopped on the new hold buffers (GRT-0228). Detailed routing starts
only when setup at SS is then within 20 ps, and the stage fails on any
violation that the router leaves.

The balance measures, on global-route parasitics, the mean arrival at SS of
the registers behind each clock gate and of the free registers, and puts a
chain of ``BUFx12`` (about 27 ps each) ahead of any gate whose registers come
more than 12 ps early. On the placement estimate the read-out's output
registers came 54 ps ahead of the registers that feed them. In run r10 every
gated branch lay within 12 ps of the free registers' 436.5 ps, so no buffer
was added.

The results of global routing in run r10 are given below.

======================================  ==========================
Figure                                  Value
======================================  ==========================
Overflow                                0
Usage, all layers / M3                  34.7% / 51.1%
Setup WNS / TNS, SS (before repair)     -55.1 ps / -5,333 ps
Setup WNS / TNS, SS (repaired)          -18.8 ps / -33.9 ps
Hold WNS, FF (repaired)                 +2.9 ps
======================================  ==========================

Detailed routing runs with the router's default 64 iterations. Its results
on the three routed slices are listed below.

=================================  ==============  ==============  ==============
Figure                             First slice     Second slice    Third slice
=================================  ==============  ==============  ==============
Run                                r07             r09             r10
Pins                               0.192 um pitch  free tracks     free tracks
Violations, iteration 0            15,216          15,672          2,421
Violations, iteration 3            210             108             14
Violations left                    44 (stopped)    4 (stopped)     0
Time                               70 min          58 min          44 min
Peak memory                        about 20 GB     about 18 GB     19.1 GB
=================================  ==============  ==============  ==============

The first slice kept 44 to 50 violations between pins and the M5 supply
straps at the die edge, which led to the free-track rule of section 4. The
second slice kept four M4 spacing violations, one in each bank stack, where
the upper bank's pin ``rd_out[0]`` touches the lower bank's obstruction. The
stacks now stand two tracks apart (section 1), and the third slice routed
clean.

13. Finish and results
======================

Every row is filled with ``FILLER`` and ``FILLERxp5`` cells of both flavours,
since each Vt implant needs its own. Decap cells are left out, because placed
after routing they can break spacing to the wires above them. The stage fails
when a net with two or more pins has no wire. The database and DEF are
written ahead of extraction, which drops the router's patches. Parasitics are
extracted by OpenRCX with the platform's ``rcx_patterns.rules``, the kit's
only set, and the SPEF is read once for each corner. The GDS is streamed by
KLayout from the DEF with the platform's layer map (pins on datatype 251),
and merges the LVT and RVT cell layouts. The platform ships no layout for
``fakeram_256x128``, so its cell stays empty and sign-off treats the bank as
a black box.

The figures of the final slice of run r16, from its extracted parasitics in
the flow's own timing, are given below. Its whole sign-off run s07 gives
SIGNOFF PASS, with +6.5 ps of setup at SS in the sign-off's own timing.

=====================================  =========================
Figure                                 Value
=====================================  =========================
Setup WNS / TNS, SS                    +5.9 ps / 0
Setup WNS, FF                          +244.7 ps
Hold WNS, SS                           +37.5 ps
Hold WNS, FF                           +9.9 ps
Register clock arrivals, SS            404.8 to 464.2 ps
Register clock arrivals, FF            192.9 to 233.5 ps
Cells, LVT / RVT / SLVT                16,939 / 35,014 / 0
Utilization                            56.7%
=====================================  =========================

The spread of the register clock arrivals at SS is 59 ps (41 ps between 1%
and 99% of the registers), against 123 ps in run r10 before the leaf
balance, and is still over the slice's 40 ps. The routed utilization of
56.7% is a result, not a figure held to the 54% target, which sizes the
outline (section 3). It is 2.8 points above the outline's prediction of 53.9%,
since about 2,800 hold buffers of the route and repair stages come after
placement.

The repair stage on the extracted parasitics (``flow/rsm_slice/eco.tcl``)
stands between routing and the finish. It adds a buffer (``insert_buffer``)
at every input port that meets logic directly, then repairs slew with a 20%
margin, setup with a 10 ps margin and hold with a 15 ps margin. The edited
nets are timed on placement estimates and every other net on its extracted
parasitics. Unchanged cells are locked while the new ones are legalized.
This router assigns tracks to every guide whether or not the net still has
its wires, so keeping the untouched wires made it lay a second route over
them and crash. The stage therefore destroys every signal wire, keeps the
guides, gives the changed nets new guides by incremental global routing, and
routes the whole slice again in detail. Placement estimates came out short
on some rerouted nets, so a second setup repair on the new extraction may
only swap Vt flavours, which changes no wire. The stage fails if that repair
adds, moves or resizes a cell.

Its first run on the slice of run r10, in a scratch folder with the same
script and database (run r15), is compared below with the r10 figures
(OpenSTA on the final netlist and SPEF, one corner a session).

=====================================  ======================  ======================
Figure                                 r10                     r15
=====================================  ======================  ======================
Setup WNS, SS                          -9.2 ps (4 endpoints)   +5.0 ps
Hold WNS, FF                           -2.3 ps                 +9.6 ps
Pins over 320 ps slew, SS / TT / FF    94 / 83 / 83            0 / 0 / 0
Inputs without a port buffer           2                       0
Routing violations                     0                       0
Cells, utilization                     49,469, 55.0%           50,025, 55.4%
Repair stage time, peak memory         .                       71 min, 18.2 GB
=====================================  ======================  ======================

The 94 slow pins hung on one ``BUFx6f`` that drove 114 loads through about
30 fF of wire, which is why SS and FF read nearly the same. The slice of
run r15 has not yet been run through sign-off, and the top of run r14 uses
the views of run r10.

14. Run times
=============

Run times and peak memory of each stage at 8 threads are listed below.

===========  ===========  ===========
Stage        Time         Peak memory
===========  ===========  ===========
Floorplan    6 s          0.39 GB
Power grid   41 s         0.84 GB
Placement    180 s        0.97 GB
Clock tree   119 s        1.24 GB
Routing      44 min       19.1 GB
Finish       60 s         2.0 GB
GDS          7 s          0.7 GB
===========  ===========  ===========

15. Checks
==========

The placed slice is held to this floorplan by ``scripts/check_floorplan.tcl``
(``make slice-check-floorplan``): bank stacks and orientations, empty halos,
pins on the south and north edges of the centre column on M5, no layer above
M6 in the flow's settings or the wiring, no ``DFFHQx4``, utilization within
2 points of 54% once the budgeted growth is added, and three scan chains from
``scan_in[k]`` to ``scan_out[k]`` that hold every flop. With ``-final`` it
measures the routed slice, with no growth added. With ``-noscan`` it accepts
a netlist without scan flops, and states that the chains are not inserted.
