..
   ===========================================================================
   r13_top_first_route.rst: first routing attempts of the top
   ===========================================================================

======================================
r13: First Routing Attempts of the Top
======================================

1. Runs
=======

``make top-finish`` at 10 to 14 threads, from the tree of run r12 and the
slice's routed views (run r10). The attempts are listed below (ps; hold at
SS and FF).

======  ===========================================  ============  ================  =========================================
Run     Setting                                      Setup, SS     Hold, SS / FF     Outcome
======  ===========================================  ============  ================  =========================================
r13a    tree of r12e, balanced on placement          -280.5        -252.1 / -274.8   stopped before repair
r13b    balance again in the route stage             .             .                 script fault (name clash, EST-0104)
r13e    tree stage balanced on a global route        -661.9        -137.4 / -140.3   setup repaired to -242.6, hold repair
                                                                                     without progress for 30 min, stopped
r13f    no hold repair on the global route           -358.1        -133.9 / -193.2   stopped at the setup floor
r13g    detailed route of r13f, floor -1,000 ps      .             .                 16,328 then 2,554 violations, not
                                                                                     finished at this record
======  ===========================================  ============  ================  =========================================

The figures of r13a, r13e and r13f are on global-route parasitics, r13e's
before repair and r13f's after it.

2. Findings
===========

On global-route parasitics the top's tree came out about 230 ps slower than
on the placement estimate, and the slices' spine only 37 ps slower, so the
slices' registers were clocked 200 to 320 ps ahead of the top's::

    u_egress                  6766 min 1034.6 mean 1063.7 max 1131.8
    u_rx0                      532 min 1048.7 mean 1107.4 max 1189.4
    u_slice0/core_clk            1 min  569.3 mean  569.3 max  569.3

The tree stage now ends with a global route on which it balances the
leaves and the spine again (3,196 leaf buffers and 10 spine buffers in
r13e), after which the slices stood within 46 ps of the top's registers,
and within 5 ps after repair.

The worst setup paths then run from slice 3's ``out_data`` to its egress
buffer. Placement put all four egress buffers at the centre of the north
band, around the lanes (x 240 to 388 um for each), so slices 0 and 3 reach
theirs over about 240 um. On the placement estimate these wires cost little;
on the global route one of them took 947 ps::

    u_slice3/out_data[35] (rsm_slice)                 712.4  1527.1
    place8179/Y (BUFx6f_ASAP7_75t_L)                   43.8  1570.9
    _19487_/Y (AND2x4_ASAP7_75t_L)                    946.6  2517.5
    slack (VIOLATED)                                           -661.9

Setup repair brought the worst path to -242.6 ps (``eg_ready`` to the output
clock gate, run r12) and the slices' buses to -358.1 ps once routed again.
Hold repair on global-route parasitics made no progress in 30 minutes on
2,825 endpoints, so run r13f leaves hold to the tree stage's repair.

3. Next
=======

Each egress buffer must stand above its own slice (a region or placement
guide), which makes the long north-band wires register to register. The
placement estimate of long wires needs the global route's layers, or
placement must be judged on a global route, as the tree stage now is. The
output clock gate's enable from ``eg_ready`` needs an RTL change.

4. Not checked
==============

Run r13g was started only to reach a GDS and a whole sign-off run with every
miss listed; its setup at the global route was far below the usual floor of
-20 ps. Its detailed route took 16 minutes for iteration 0 (16,328
violations) and 17 for iteration 1 (2,554), at 14 threads and 26 GB, and had
not finished when this record was written, so the top has no GDS, no
extracted timing and no sign-off run yet. A first attempt of this stage
stopped at once, because this OpenROAD no longer takes the layer options of
``detailed_route`` (DRT-0509).
