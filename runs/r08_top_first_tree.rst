..
   ===========================================================================
   r08_top_first_tree.rst: scan, clock tree and global route of the top
   ===========================================================================

==========================================
r08: Top Scan, Clock Tree and Global Route
==========================================

1. Runs
=======

``make top-place`` with scan, then ``make top-cts`` and ``make top-route``
with the scripts of this commit, at 6 threads. The slice's timing view was
the one written from its placement.

2. Results
==========

The figures of each stage are given below (ps at SS unless marked).

================================  ===============  ==========  ============  =================  ==============
Stage                             Setup WNS / TNS  Hold WNS    Setup at FF   Hold at FF         Cells, area
================================  ===============  ==========  ============  =================  ==============
Placement with scan               -9.0 / -9.0      -7.2        +171.8        -10.4              26,893, 5,037
Clock tree, corrected slice load  -55.7 / -314     -10.7       +135.7        -26.5 / -3,343     35,343, 5,883
================================  ===============  ==========  ============  =================  ==============

The four top chains hold 2,284, 2,272, 2,268 and 2,278 flops. They are
stitched out and back from the west pins, because chain ends 300 to 500 um
from the pins missed ``scan_out``'s half-cycle budget by 148 ps.

With the slice's placement view as written, the tree step stops::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8266 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

That view gives the slice's ``core_clk`` 1,020 fF of pin load and a clock
path of 3,024 ps, so each slice pin's clock arrives 150 to 200 ps late and
about 1,080 slice inputs miss hold. With the load set to 2 fF in a scratch
copy of the view, the tree completes: register arrivals span 675 to 860 ps
at SS (185 ps of skew against 100), with 6,134 hold buffers.

Global routing did not converge in ten minutes and was stopped. A probe that
allows congestion gave a total overflow of 39,566 (M4 20,856, M2 10,838, M6
6,548), 96% of it at x 240 to 400 um, y 220 to 272 um, around the FIFO lanes
and the egress logic. The placed top alone gives 34,201 in the same place, so
the cause is the north band's floorplan, not the tree.

3. Next
=======

The north band needs more room or less wiring at its centre: a taller band,
the lanes spread along it, or the egress buffers placed beside their slices.
The slice's timing view must come from its routed database before the top's
tree is balanced against it. ``eg_ready`` to the output clock gate's enable
misses by 55 ps, since the gate is clocked 240 ps ahead of the registers.
