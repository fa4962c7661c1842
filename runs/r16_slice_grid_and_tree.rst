..
   ===========================================================================
   r16_slice_grid_and_tree.rst: slice M5 straps and leaf balance
   ===========================================================================

=======================================
r16: Slice Grid Straps and Leaf Balance
=======================================

1. Runs
=======

``make slice-abstract THREADS=8`` and ``make build/rsm_slice/6_final.gds
THREADS=8`` from synthesis, on a clean build folder, with the slice grid's
core M5 straps every 2.7 um instead of 5.4 um and the tree stage's leaf
balance (commit a6d5799). The first attempt stopped at the route stage's
gate::

    Error: route.tcl, 84 route.tcl: setup WNS -37.3 ps at global route, fix at placement first

The second attempt (commit bb740db) ran to the end. It is the slice that
the top of run r18 and sign-off run s05 read.

2. Grid
=======

The static drop of run s04 (0.59% on VDD, 0.48% on VSS against the slice's
0.5%) lay in the M1 and M2 rails and the via stacks between M5 strap pairs
next to the banks. On the routed database of run r10, with the powers of run
s04, OpenROAD's static analysis gave the following drops for the grid
variants tried. Only the strap pitch was changed in each.

========================================  ==========  ==========
Grid                                      VDD (%)     VSS (%)
========================================  ==========  ==========
M5 every 5.4 um (run s04's grid)          0.59        0.48
M5 every 4.05 um                          0.49        0.48
M5 every 3.6 um                           0.41        0.39
M5 every 2.7 um                           0.22        0.21
M6 every 2.7 um, M5 every 5.4 um          0.55        0.47
========================================  ==========  ==========

The 2.7 um pitch was taken. The slice's M5 pins were placed on the old
5.4 um phase and now sat under straps, which the router cannot leave, so the
floorplan keeps the pin tracks clear of the straps at the pitch and offset
set once in ``flow/common.tcl``.

3. Tree
=======

The tree builder left the slice's leaf nets up to 75 ps apart on placement
parasitics, with a few registers hung on inner tree buffers 30 to 40 ps
ahead of the leaves below them. The tree stage now moves those registers to
the nearest leaf below their buffer and delays every leaf that lies more
than 8 ps ahead of the 90th percentile of all registers, with BUFx4 steps of
about 20 ps (555 buffers on 547 leaves). On the final database with its
extracted parasitics the registers' clock arrivals are as follows
(``slice_spread.tcl``, a scratch script, not committed).

=============  ==========  ==========  ===============  ==========
Corner         First       Last        1% to 99%        Mean
=============  ==========  ==========  ===============  ==========
SS             404.8       464.2       406.7 to 448.1   425.5
FF             192.9       233.5       194.7 to 219.8   207.2
=============  ==========  ==========  ===============  ==========

The spread is 59 ps at SS, against 83 ps in the view of run r10 and the
plan's 40 ps, so the plan's figure is missed by 19 ps. Within 1% and 99% of
the registers it is 41 ps.

4. Route stage
==============

With the later leaves, the first attempt's global route met setup after
repair (+0.2 ps on the first route's parasitics), but the route from scratch
that follows hold repair left -37.3 ps on the rotate window's registers,
which are reached from ``cell_offset`` through a chain of three BUFx6f
buffers of fanout 32. The route stage now sizes and swaps Vt again on each
new route, up to three times, before the gate::

    global route, repaired    slow setup   -37.3 ps ... fast hold  -14.3 ps
    global route, resized 1   slow setup    -8.3 ps ... fast hold  -11.4 ps
    global route, resized 2   slow setup    -5.2 ps ... fast hold   -8.8 ps
    global route, resized 3   slow setup    -7.4 ps ... fast hold   -9.5 ps

Detailed routing then reached 0 violations in 52 minutes (19.1 GB peak).

5. Figures
==========

The repair stage on extracted parasitics and the finish give the slice's
final figures below, compared with run r15 (the same stage on run r10's
database). Timing is the flow's own, at SS for setup and FF for hold.

================================  ==============  ==============
Figure                            r15             r16
================================  ==============  ==============
Setup WNS at SS, extracted        +5.0            +5.9
Hold WNS at FF, extracted         +9.6            +9.9
Slew violations                   0               0
Detailed route violations         0               0
Cells, utilization                .               51,953, 56.7%
Route stage, repair stage         .               58 min, 55 min
================================  ==============  ==============

The view's clock tree path at SS is 307.9 to 373.3 ps on the rising edge.

6. Not checked here
===================

The whole sign-off run of this slice is run s05, which the run table lists.
The utilization of 56.7% is above the 54% of the slice's floorplan target,
since the hold buffers of the route and repair stages (about 2,800 cells)
come after placement.
