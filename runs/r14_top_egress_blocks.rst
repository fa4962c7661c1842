..
   ===========================================================================
   r14_top_egress_blocks.rst: egress buffers above their slices, top tree
   ===========================================================================

=====================================================
r14: Egress Buffers Above Their Slices and Top Tree
=====================================================

1. Runs
=======

``make top-place``, ``top-route-probe``, ``top-cts`` and ``top-grt
TOP_ROUTE_HOLD=0`` at 8 threads, from commit 1aec39a (``eg_ready`` on the
output registers' load select instead of their clock gate) with the placement
of commit b5b463c, on the slice's routed views (run r10). Figures are at SS
in ps unless marked.

======  ==================================================  ==========  ================================
Run     Placement of the egress buffers                     Placed WNS  Outcome
======  ==================================================  ==========  ================================
r14a    regions above each slice (INCLUSIVE)                .           placer diverged (GPL-0305)
r14b    all four, 24-row strip over the whole slice width   -186.4      not routed
r14c    all four, 44-row strip 72 um wide                   -80.2       tree stage's global route did
                                                                        not end in 40 min, stopped
r14d    slices 0 and 3, 60 x 40 um block, every 4th row     -142.8      probe 0 overflow in 4 min, tree,
                                                                        global route
======  ==================================================  ==========  ================================

Placement figures are with ideal clocks and before timing repair. The worst
placed paths of r14d are the entry select of a buffer (``taken_q``, 512
loads) and ``eg_ready`` to the output registers' load select, both on
buffer trees that placement's repair left weak.

2. Findings
===========

A region of its own for each buffer made the placer set a negative target
density for every region and then diverge::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The buffers' data registers are therefore set in place by the placement
script and held (FIRM) through global placement. A flat strip of registers
makes each 512-bit word leave it sideways through 12 um of rows, and the
tree stage's global route of r14c was still in maze routing after 40
minutes. The block of r14d is 40 um tall with registers on every fourth row,
and only the outer slices get one, since the buffers of slices 1 and 2 sit
beside the lanes anyway. Its placement routes globally with no overflow
(``make top-route-probe``).

The tree stage then met the same fault as run r13 in a sharper form. On
global-route parasitics (``gr_timing.tcl`` on 5_cts.odb, not committed) the
register tree's root line from the west pin took 182 ps at FF in one stage::

    19.1  154.5 ^ wire21693/Y (BUFx6f_ASAP7_75t_L)
   182.1  336.6 ^ wire21692/Y (BUFx6f_ASAP7_75t_L)
    21.6  358.2 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)

The tree builder puts its root at the registers' centroid, in the channel
between slices 1 and 2 at mid height, and buffers a straight line to it that
crosses slice 1, where the top has no horizontal layer (M7 only, which is
vertical). The global route detours round the slice. The same holds for
other long tree nets between the bands. So the placement estimate, on which
the tree is balanced and repaired, is far from the routed tree, and the
balance on the global route at the end of the stage leaves the registers
spread from 883 to 1,338 ps on the estimate.

A trunk along the south band and up the channel in place of that line was
tried from the same placement (not committed). It made the register tree
slower on the estimate (leaf target 944 ps against 818 ps, 4,135 leaf
buffers) and was stopped before repair.

======================================  =================  =================
Figure                                  r13f               r14d
======================================  =================  =================
Setup at global route, before repair    -661.9             -508.0
Hold at global route, SS / FF           -137.4 / -140.3    -121.1 / -157.9
Hold buffers from the tree stage        6,044              7,791
Top cells after the tree stage          40,651             47,034
======================================  =================  =================

The worst setup paths at global route are now clock skew rather than wire:
a buffer register clocked at 1,253 ps drives the arbiter register clocked at
1,077 ps, and slice 0's ``out_valid`` reaches a cloned clock gate of its
buffer that is clocked 79 ps ahead of the slice.

A second layout of the tree was then tried from the placement of r14d (not
committed): a root buffer for each band, each with a tree of its own, fed by
a trunk along the south band and up the channel between slices 1 and 2. The
north band's registers came 430 ps after the south band's on the estimate,
so the south root was delayed by 17 buffers. Its figures are compared below
with the committed tree (both probed by a global route of 5_cts.odb).

======================================  =================  =================
Figure                                  r14d tree          band trees
======================================  =================  =================
Tree stage, estimate: setup SS          -496.7             -337.9
Tree stage, estimate: hold SS / FF      -123.7 / -81.4     -45.1 / -52.8
Register spread, estimate               883 to 1,338       1,077 to 1,214
Top cells after the tree stage          47,034             39,829
Global route: setup SS                  -508.0             -539.1
Global route: hold SS / FF              -121.1 / -157.9    -272.2 / -175.3
======================================  =================  =================

The band trees agree better on the estimate but not on the global route. Its
worst hold path shows why: the clock gates of slice 0's buffer entries sit
at the block, and the entries' control registers (``eop_q``, ``bytes_q``)
were placed by the arbiter, so each gated tree spans 240 um. Its first
stage took 178 ps and its leaf 130 ps at FF on the global route::

    83.3  483.8 ^ u_egress.g_buffer[0].u_buffer.g_entry[0].u_upper_gate.u_icg/GCLK
   178.1  662.0 ^ clkbuf_0_u_egress.g_buffer[0].u_buffer.g_entry[0].u_upper_gate.gated_clk/Y
    40.6  758.9 ^ wire21699/Y (BUFx12f_ASAP7_75t_L)
   130.1  888.9 ^ clkbuf_leaf_24_u_egress.g_buffer[0].u_buffer.g_entry[0].u_upper_gate.gated_clk/Y

A third try held those fields and the four clock gates in the block as well
(placed -131.4 ps). Its tree stage delayed 6,977 leaves and was stopped
before the end, to free memory for the detailed route of r14e.

4. Detailed route and finish
============================

Run r14e routes r14d's database in detail with the setup floor lowered to
-1,000 ps and a cap of eight iterations (``TOP_ROUTE_FLOOR=-1000
TOP_ROUTE_ITERATIONS=8 TOP_ROUTE_KEEP=1``), only to reach a GDS and a whole
sign-off run of the top. The router reached 0 violations in its last
iteration, in 96 minutes on 9 threads with a peak of 25.2 GB::

    iteration   0       1      2     3   4   5   6   7
    violations  19,623  2,894  2,217 89  5   4   4   0

The finish then met three faults, each mended in the finish stage:

- Filler placement stopped with ``DPL-0050 No fillers found for RVTN``,
  since repair had placed RVT cells. Fillers of both flavours are placed.
- The GDS merge stopped on the slice's banks, which have no layout. They are
  allowed to stay empty, as in the slice's own GDS.
- Flat timing left 6,744 nets without parasitics (131,477 reader warnings).
  The tree and scan scripts name each new net after its driver, and a SPEF
  node such as ``clock_leaf_579_1:8`` then reads as a pin of that instance.
  The chain-stage registers also left the old net of each slice chain's
  ``scan_out`` port with the port's name, which the Verilog netlist read as
  the port itself, with two drivers. The finish renames 6,976 such nets.

Flat timing itself read the port budgets from the clock source, because it
propagated the clocks after reading the SDC, and the worst paths were ports
at -920 and -943 ps. With the clocks propagated first, as at sign-off, the
figures below follow (SS; the top's own figures with the slices' views).

======================================  ==================  ==================
Figure                                  Top, own            Flat, five SPEFs
======================================  ==================  ==================
Setup WNS / TNS                         -484.6 / -123,198   -462.6 / -165,612
Hold WNS / TNS                          -112.6 / -20,933    -120.8 / -25,268
Hold WNS at FF                          -82.0               .
Unannotated nets                        0                   0
======================================  ==================  ==================

Before the nets were renamed, the top's own extracted figures read
-296.5 ps setup at SS and -133.1 ps hold at FF, which were wrong. The top
has 47,914 cells (7,265.5 um2, LVT 22,239, RVT 25,675, no SLVT).

The whole sign-off run of this top is run s03 (section 3 of the run
table). Its equivalence and RTL proofs find the twelve slice scan inputs
that the chain-stage registers feed, which neither the synthesised netlist
nor the RTL has, and its crossings check finds the slot flags of contexts 6
and 7 that each slice ties low.

5. Next
=======

The top's tree needs a structure that follows the floorplan: one subtree
for each band, each fed from a trunk that reaches its band without crossing
a slice, the slices' spine beside them, and every gated tree kept within its
own registers' area, so that its estimate and its global route agree. The
north band's tree is 370 to 430 ps deeper than the south band's and sets the
insertion delay of the whole top, so its clock gates and their subtrees are
the next thing to read. Hold repair then has a tree to work on that holds.
