..
   ===========================================================================
   r17_top_clock_distribution.rst: top clock distribution from point C
   ===========================================================================

========================================
r17: Top Clock Distribution from Point C
========================================

1. Runs
=======

The tree stage of the top was rewritten to the distribution of the Physical
Top document, section 10: a trunk from the west pin to point C on the centre
line, a slice spine of equal paths from C to the four slice pins, a delay
line at C, a riser up the centre channel, south and north spines, and one
tap buffer a region at the centre of its registers, with the tree builder
run below each tap on that tap's registers only. Run r17 places and builds
the tree with the slice's views from its own tree stage (run r16, placement
parasitics, an estimate), in a scratch folder::

    make top-grt TOP=build/top_r17 SLICE_ABSTRACT=build/slice_place_views \
        -o build/slice_place_views/rsm_slice.lef THREADS=6

Run r17b repeats it with ``eg_ready`` in the middle of the egress pin row
and the output registers 20 ps behind the other regions (commit 6545927).

.. image:: pictures/rsm_top_clock_r17.png

The picture shows the distribution of run r17 (white) from the west pin
along the south band, the slice spine to the four slice pins, the riser in
the channel between slices 1 and 2, the north spine, and the taps (red).

2. Tree
=======

The balance runs three passes on placement parasitics. Each region's mean
arrival is held to the slices' registers (slice pin plus the view's
insertion delay). The common part goes to the delay line at C or to the
slice spine, the part shared by one band to that band's root, and the rest
to trims ahead of each tap. Run r17 ended with one delay-line buffer, two
buffers on each half of the slice spine, seven on the south band's root,
and 0 to 6 trims a tap::

    first pass:  region deficits stage2_3 +194.6, stage1_east +262.5, ... buffer_3 -47.6, ...
    second pass: region deficits stage2_3 +15.0,  stage1_east +4.5,   ... buffer_3 +7.9, ...
    third pass:  region deficits stage2_3 -10.2,  stage1_east +4.5,   ... buffer_3 +7.9, ...

The regions' registers at SS, on placement parasitics and on the global
route at the end of the tree stage, are compared below with the tree of run
r14, whose registers spread from 883 to 1,338 ps on placement parasitics.

================================  ==============  ==============  ==============
Figure                            r14d            r17, placement  r17, global
                                                                  route
================================  ==============  ==============  ==============
Top registers, first to last      883 to 1,338    812 to 884      845 to 945
Region means                      .               820 to 860      850 to 910
Widest region spread              .               66.8            86.9
Slice registers (pin + view)      .               835.0           861.0
Receive macro ``clk``             .               863.5           896.4
FIFO lane clocks                  .               798 to 853      864 to 897
Hold buffers of the tree stage    7,791           2,854           .
================================  ==============  ==============  ==============

Every register clock on the global route lies within 50 ps of its
placement estimate, against up to 450 ps in run r14. The widest regions on
the global route are egress buffer 2 (86.9 ps), stage 2 of slice 0
(77.6 ps) and the output registers (74.0 ps), whose local trees span the
north band.

3. Timing
=========

Timing at SS on the global route of the route stage, before and after its
repair, is given below.

================================  ==============  ==============
Figure                            r17             r17b
================================  ==============  ==============
Placement, ideal clocks           -291.9          -105.1
Tree stage, after repair          -67.2           -0.5
Global route, before repair       -321.7          -146.7
Global route, after repair        -193.4          .
Hold at SS / FF, global route     -45.4 / -53.1   -74.3 / -87.5
================================  ==============  ==============

In run r17, 512 of the 629 failing endpoints on the global route were the
output registers' data inputs, reached from ``eg_ready``. Its pin stood at
the east end of the 260 um egress row, so its select tree crossed the whole
row (428 ps from the pin), and the output registers' clocks came 121 ps
ahead of the mean arrival that the port's budget counts from::

    445.0 1329.4 v input external delay
     92.4 1594.8 v place14946/Y (BUFx12f_ASAP7_75t_L)
                            1757.7   data arrival time
    763.3 1652.3   clock network delay (propagated)
                            -159.8   slack (VIOLATED)

Run r17b puts ``eg_ready`` between ``eg_data[255]`` and ``eg_data[256]``
and lets the output registers lag by 20 ps, inside the 44 ps that the
sign-off's clocks check allows a port register. Its worst paths are then
the arbiter's data registers, reached from each egress buffer's
``taken_q`` through chains of weak buffers, each driving the next and 20
to 32 mux inputs (up to 161 ps a stage)::

    25   35.5  124.8  101.6 1184.0 ^ place19289/Y (BUFx5_ASAP7_75t_R)
    19   24.3  195.9  161.5 1345.4 ^ place19286/Y (BUFx2_ASAP7_75t_R)
    32   44.3  158.3  117.4 1462.8 ^ place19285/Y (BUFx5_ASAP7_75t_R)

4. Not checked here
===================

Both runs used the slice's views from its tree stage, without extracted
parasitics, and were not routed in detail. The figures of the top built on
the final slice are those of run r18.
