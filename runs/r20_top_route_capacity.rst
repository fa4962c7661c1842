..
   ===========================================================================
   r20_top_route_capacity.rst: top global route capacity and hold repair
   ===========================================================================

================================================
r20: Top Global Route, Capacity and Hold Repair
================================================

1. Runs
=======

Five scratch sessions on the tree stage database of run r18 (commit
6545927, the r16 slice's views) found why its global route fell so far
short of the tree stage's estimate, and why hold repair on it stalled. Run
r20 then built the top from placement with the fixes, in a checkout of its
own with the slice of run r16 as signed off by run s07:

- r20a, commit 3a6efc5: ``make top-grt top-bumps top-route THREADS=12``;
  the detailed routing stage stopped on its floor.
- r20b, commit c91a5fc: the route stages again from the same tree stage.

Timing is at SS for setup and at FF for hold, in ps. The scratch scripts
are not committed.

2. Clock arrivals on the global route
=====================================

The first session read each clock buffer's and clock gate's input arrival
at SS on placement parasitics, routed globally as the route stage did
(every layer's capacity reduced by 25%), and read them again. Of 1,683
clock cells, the mean difference was 52.7 ps, the largest 153.7 ps, and 127
cells were more than 80 ps late. The largest steps were single nets of the
arbiter's gated tree and of egress buffer 1's first lower gate, in the
strip between the slices' north edge (y 233.6 um) and the FIFO lanes (y
261.4 to 289.4 um): the arbiter gate's root net, whose five pins all lie at
y 255 to 257 um between x 279 and 348 um, was routed up to y 305 to 311 um,
over the lanes and down again, and took 50 ps more than estimated; the nets
below it took another 25.

The strip holds the arbiter, the FIFO control and the nets to the lanes'
pins, which the kit puts on each lane's west edge on M4, at up to 60% cell
density, while most of the north band is empty. Its horizontal tracks
(M2, M4, M6) are full there, so the router went round.

Three changes were tried on the same database:

=========================================  ========  ========  =============
Global route                               Mean      Largest   Over 80 ps
=========================================  ========  ========  =============
Capacity reduction 0.25 (as r18)           52.7      153.7     127
0.10 on M2 to M7                           32.2      71.6      0
0.25 on M2 and M3, 0.10 on M4 to M7        35.4      88.4      72
Clock nets on M6 and M7 only               .         .         .
=========================================  ========  ========  =============

With the clock nets on M6 and M7 only the route did not converge (over 40
extra iterations) and was stopped.

A route of the clock nets alone (every other net marked special), to be
followed by an incremental route of the rest, routed the 1,684 clock nets
in 5 seconds and then crashed the incremental route (signal 11): the
global router does not know nets that were special when it started.

With the reduction at 0.10 the same tree stage database, before any
repair, gave on its global route:

==========================  =====================  =====================
Figure                      0.25 (run r18)         0.10
==========================  =====================  =====================
Setup WNS, TNS              -258.5, -84,242.6      -139.0, -16,730.7
Hold WNS SS, FF             -107.7, -116.8         -6.5, -26.1
Hold TNS FF                 -41,772.3              -2,188.1
==========================  =====================  =====================

The route stages now reduce every layer by 0.10 (``route_settings.tcl``).

3. Hold repair
==============

The route stage's hold repair on global-route parasitics had shown no
progress in over an hour (runs r13 and r18). Each edit makes the resizer
route the touched nets again. In a session of its own that read the same
parasitics as SPEF (written by ``estimate_parasitics -global_routing
-spef_file``), ``repair_timing -hold -hold_margin 6`` took 36 seconds: 5,022
buffers, hold from -86.7 to +6.0 at FF. The parasitics read back gave other
figures than those in memory (setup -214.9 against -258.5, hold -86.7
against -116.8), partly because over a thousand SPEF nodes named after
instances were not found (STA-1652), as in runs r14 and s05. Hold repair now
runs in ``route_hold.tcl`` from that SPEF, after placement estimates, so
that the nets it adds get wire, and the route stage renames nets apart from
their drivers before it routes.

4. Clock gate copies
====================

The gate copies of run r19 are back. The debug session of run r19's tree
stage, with a check after each step, showed the copy of egress buffer 0's
first lower gate (``..._u_icg_clone_1``, at x 65.718 um, y 252.720 um, with
no other cell at its place) with its clock pin on ``core_clk`` before
``clock_tree_synthesis`` and with none after it, in each of two runs. Why
the tree builder drops it is not known. The tree stage now hangs such a
copy on its original's clock net, the same level of the same tree, and
stops on any other register or gate left without a clock. Run r20 hung
that one copy.

5. Run r20a
===========

=======================================  ====================================
Figure                                   r20a
=======================================  ====================================
Placement, ideal clocks, setup, hold     -87.6, -58.2 FF
Cells after the tree stage (with taps)   49,770 (hold repair 3,220)
Tree stage after repair, setup, hold     -3.1, +3.4 FF
Region means at SS, placement            856.8 to 892.2 (slices 866.4)
Global route before repair, setup, TNS   -244.9, -13,960.0
Global route before repair, hold         +5.7 SS, -5.1 FF
Slices against the top's registers       -12.3 (r18: -40.1)
After setup repair (in memory)           -17.0, TNS -364.1
Same parasitics read as SPEF             -37.1, hold -17.8 SS, -8.6 FF
After hold repair and a new route        -85.7, hold -3.1 SS, -19.7 FF
=======================================  ====================================

Hold repair took 146 cells. The route from scratch after it lost 68.7 ps
of setup: six arbiter data registers at up to -85.7, behind a 45 fF select
net from egress buffer 0 driven by a ``BUFx3`` (342 ps to the arbiter's
``OR5x1`` output), then the output gates' copies (-39.4), eight
configuration ``enable_q`` (-35.5) and 89 ``eg_data_q`` registers. The
detailed routing stage routed globally once more, from scratch, got the same
-85.7 and stopped on its floor of -20.

For run r20b the hold session repairs setup once more on its last global
route, routing only the nets that the repair and legalization touch, and
detailed routing follows the stored guides with that figure as its floor.

6. Run r20b
===========

Run r20b reran the route stages on r20a's tree stage database. With the nets
renamed apart, the SPEF read back agreed with the figures in memory.

=======================================  ====================================
Figure                                   r20b
=======================================  ====================================
Global route before repair, setup, TNS   -244.9, -13,960.0
After setup repair (in memory)           -17.0, TNS -364.1
Same parasitics read as SPEF             -15.0, hold +5.4 SS, -6.8 FF
Hold repair                              372 cells
After hold repair and a new route        -60.2, hold -7.5 SS, -22.3 FF
After setup repair on that route         -8.6, TNS -91.2; hold -7.5 SS,
                                         -22.3 FF (TNS -75.4)
Slices against the top's registers       -15.9
=======================================  ====================================

Setup at -8.6 was within the floor, and detailed routing started on the
stored guides at 14 threads (peak 21.9 GB). Its violation counts after
each pass were 24,505, 5,512, 4,669, 1,335, 838, 576 and 398, the first
pass taking 23 minutes and the later ones about 7 to 20. Section 8 gives
the count at the last read.

7. Findings and next steps
==========================

- The 10% reduction removed the detours that spread the north band's
  clock trees, but the arrivals on the global route still lie 32 ps (mean)
  and up to 72 ps after the estimate, against the plan's 20 ps: the tree
  stage's balance is made on placement parasitics.
- Hold repair no longer stalls. The route from scratch that follows it
  loses setup in the strip below the lanes (-17.0 to -60.2 in r20b, -85.7
  in r20a), which the last repair on that route takes back to -8.6.
- Hold at FF is -22.3 on the last global route (75.4 ps TNS): the top needs
  its ECO stage on the routed, extracted database, as the slice has, before
  a sign-off run.
- The detailed router converges slowly on this route: 179 violations after
  ten passes, two thirds of them in the strip below the lanes (section 8),
  against 0 after five passes for the slice.

8. Detailed route at the end of the session
===========================================

At the last read (tenth pass, about 3 h 40 min into the stage) the router
had 179 violations left, after 278, 265 and 213 in the passes before: 72
``Rect Only`` (M4, M5), 52 metal spacing, 25 shorts, 21 end-of-line
keep-outs and 7 cut spacing (V3). Of the 179 markers, 118 lie in one 40 by
20 um tile at x 280 to 320 um, y 240 to 260 um, the strip below the FIFO
lanes where the clock nets had been routed round at 25%; the rest are
scattered, most along the south band. The stage was still running when
the session's work was committed, so the top has no routed database from
this run, and no finish or sign-off run.

The lower reduction lets the global router fill that strip, which the
detailed router then cannot clear. The strip's load is the cause of both
faults, so the next run relieves it at placement (the arbiter and FIFO
control at up to 60% density there, while most of the north band is empty)
rather than by the reduction alone.
