..
   ===========================================================================
   r29_top_tree_split.rst: top tree split at gaps, edits on the global route
   ===========================================================================

=========================================================
r29: Top Tree Split at Gaps and Edits at the Global Route
=========================================================

Run r29 builds the top again from the tree stage, on the placement of runs
r27 and r28 (commit 0666bff, the slice of run r24). It takes the cause of
run r28's hold miss into the tree stage, makes the clock and block-net
edits on the global route instead of on the routed top, and lets the repair
stage edit only where the extracted top misses.

1. Cause, read from run r28's tree
==================================

A probe session walked the tree below ``clock_tap_stage2_0`` in run r28's
tree-stage database, listing each buffer with its place and the registers
of each leaf with theirs. The region of slice 0's stage 2 had 350 sinks:
316 registers at x 181 to 266 um, and 25 at x 50 to 73 um (eight of its
own repeat registers, the configuration registers of slice 0 and a reset
block register), plus the reset pin's register at x 2 um, all of which had
joined the region as their nearest. The tap stood at the centre of all of
them, x 134 um, between the two groups. The tree builder put its root
buffer at x 159.5 um, its level-1 and level-2 buffers at x 192 to 213 um,
and hung the three western leaves (x 56 to 71 um) on the level-2 buffer at
x 192.5 um: the clock of those registers ran 60 um east and 130 um back
west. The first register of the scan chain of ``scan_in[14]``
(``u_config0.enable_q[5]``) sits on one of those leaves; its clock came
about 100 ps after the port budgets' reference register at FF, and its
hold from the port missed by 1.6 ps through eight RVT hold buffers.

2. Changes
==========

- Tree stage (``flow/rsm_top/cts.tcl``): a region is split wherever two
  sinks next to each other along x lie more than 40 um apart. The largest
  group keeps the region's name; each other group becomes a region with its
  own tap at its centre and its own trim, and a group of fewer than four
  sinks gets no tree, its tap driving it directly.
- Route stage (``flow/rsm_top/route_settings.tcl``): clock repeaters leave
  the distribution that the tree stage builds (nets driven by ``clock_*``
  cells); a skew delay goes only ahead of pins more than 10 ps before the
  first percentile of the top's registers; the FIFO lanes' clock pins on
  one driver take one delay together.
- Repair stage (``flow/rsm_top/eco.tcl``): the edits and the whole route
  that follows them run only where the extracted top misses setup or hold
  at either corner or has a slew or capacitance violation; otherwise the
  stage goes straight to the threshold-voltage swaps.

3. Tree stage
=============

The split made six new regions, listed in the table below (tree-stage log).

==================  =====  ===================  =============================
Region              Sinks  x (um)               Content
==================  =====  ===================  =============================
stage2_0_part1      1      2.0                  the reset pin's register
stage2_0_part2      25     49.8 to 72.6         slice 0's configuration,
                                                eight stage 2 registers
stage2_3_part1      24     521.8 to 542.6       stage 2 registers of slice 3
buffer_0_part1      8      228.0 to 251.3       egress buffer 0 registers
buffer_2_part1      1      286.2                one egress buffer 2 register
buffer_3_part1      7      358.3 to 362.4       egress buffer 3 registers
==================  =====  ===================  =============================

The trims' third pass left every region within -10.3 to +12.3 ps of the
slices' registers at SS (run r27: -9.0 to +10.2 ps). On placement
parasitics the top's registers arrive at 854.8 to 912.0 ps at SS (the output
registers lag by design, section 10.1 of the physical top document) and
the reset pin's register at 876.3 ps, on its own tap. Before repair, setup
at SS was -167.1 ps and hold at SS -118.2 ps (run r27: -140.7 and
-183.6 ps); after repair the stage ends at -0.3 ps of setup at SS and
+2.6 ps of hold at FF, with 33,955 top cells (area 5,840.7 um2, taps
excluded) and 4,587 cells added by hold repair (run r27: 4,754).

4. Route stage, first attempt
=============================

The first route stage ran the rules of commit 68c67a1. On the global route
the top's registers arrived from 875.5 ps at SS with the first percentile
at 879.3 ps, and thirteen skew delays went ahead of 91 register pins of
the arbiter's gated leaves that lay up to 3.8 ps under it. A delay adds about
20 ps, so those pins ended later than the percentile by more than they had
been early, and setup at SS went from -69.9 to -128.7 ps (TNS -34,910 ps)
and hold at FF from +0.3 to -29.9 ps (TNS -8,460 ps). A clock repeater went
on the riser's last net, for six buffers over 40 um from its driver, and
would take them later than the trims had set them. The stage was
stopped after its setup repair, and the two rules of section 2 were made.

5. Route stage
==============

The route stage's report (``6_route.rpt``) gives the figures in the table
below; no clock repeater and no skew delay qualified.

========================================  ==========  ==========  =========  =========
Step                                      Setup SS    Setup FF    Hold SS    Hold FF
========================================  ==========  ==========  =========  =========
global route                              -69.9       +145.3      +7.0       +0.3
slew repair, 23 block-net buffers,        +0.2        +143.9      +8.8       +0.3
setup repair
global-route parasitics read again        +4.2        +146.6      +8.6       -0.7
hold repair (240 cells)                   -7.3        +142.4      +10.8      +4.1
setup and hold repaired again (17 cells)  +4.3        +142.4      +11.4      +6.1
========================================  ==========  ==========  =========  =========

The global route has no overflow. The slices' registers (pin plus the
view's insertion) lie 7.2 ps before the mean of the top's registers. Probe
r28g, the same stage on run r27's tree, ended at +5.3 ps and +6.0 ps with
907 cells of hold repair.

6. Detailed route
=================

The first step (13 passes) took 2 h 9 min at 14 threads and 22.9 GB. The
markers after each pass are given below (``6_route_first.log``).

=====  ========  =====  ========  =====  ========
Pass   Markers   Pass   Markers   Pass   Markers
=====  ========  =====  ========  =====  ========
0      13,188    4      4         8      1
1      2,022     5      4         9      1
2      1,188     6      1         10     1
3      61        7      1         11     1
=====  ========  =====  ========  =====  ========

The one marker left is an M2 spacing between VDD and the net
``delaynet_1_tap_arbiter`` at x 319.05, y 269.74 um. That net joins two
abutting delay buffers that the tree builder put below the arbiter's tap
(``delaybuf_1_tap_arbiter`` and ``delaybuf_2_tap_arbiter``), and it
carries the builder's own non-default rule of double spacing
(``CTS_NDR_20``, on 467 nets of the top), which the short wire beside the
supply rail cannot meet. The second step reloads the database and runs
the router again: its pass 0 had reported 501 markers at 30% of the die
after 11 min 23 s, a whole route again, and it was stopped. So that the
top could be finished and judged in this session, ``6_route.odb`` is a
copy of the first step's database with its one marker, made by hand, and
make was run on with ``TOP_ROUTE_ITERATIONS=0 TOP_ROUTE_KEEP=1``. This top
is therefore not a sign-off database in the sense of the closure plan.

7. Repair stage and finish
==========================

On its own extraction the routed top misses, as given below (repair
stage report, ``6_eco.rpt``).

- Setup at SS -20.5 ps (TNS -162.6 ps), from ``u_rx0.capture_data_q[231]``
  to ``u_config0.enable_q[0]`` and its neighbours: the configuration decode
  of slice 0, whose registers now stand on their own tap at x 50 to 73 um.
  The fanout net of eight behind ``place6347`` gives its INVx2 a 133.8 ps
  stage. The global route had +4.3 ps.
- Hold at SS -3.3 ps (``scan_in[15]`` into ``u_rx0.repeat_data_q[127]``)
  and at FF -0.6 ps (``u_egress.u_fifo.g_row[31].row_q[0]`` into
  ``u_egress.u_arbiter.data_q[339]``, and the same ``scan_in[15]`` path).
  The global route had +11.4 ps and +6.1 ps.
- 151 pins over the slew limit at SS and one at FF: 150 are the receive
  stage's inverters driving ``in_data`` to the slices, as in run r27, and
  one is ``u_scan_stage.out_q[10]/D`` (541.1 ps), behind a slice's
  ``scan_out`` (probe on the routed database and the stage's SPEF).

The stage therefore edited: no clock repeater, no skew delay (the top's
registers arrive from 806.6 ps at SS, the first percentile at 807.9 ps),
three block-net buffers, slew to no violation, setup to +16.5 ps at SS and
hold to +8.0 ps at FF on estimates, 214 cells added and 249 changed, and
began the whole route. A whole route takes over two hours and would leave
no time for a sign-off run in this session, so it was stopped, and the
stage was run again with ``ECO_EDITS=none`` (a new option of the stage for
an attempt, recorded as such): eight threshold-voltage swaps took setup at
SS to +11.6 ps; on the failing paths at FF the stage found no LVT
combinational cell to swap, and it reads hold at FF only. The finish gives 34,326 top cells (5,879.9 um2, taps
excluded), 0% SLVT, setup +11.6 ps at SS, hold -3.3 ps at SS and -0.6 ps
at FF.

8. Flat checks
==============

``make check-skew`` and ``make check-flat-timing`` on the finished top and
the slice of run r24 give the figures below.

=====================  ====================  ====================  =============
Check                  SS                    FF                    Run r27
=====================  ====================  ====================  =============
Flat skew              95.4 ps, pass         71.7 ps, pass         103.1 / 76.1
Flat setup             -11.5 ps, fail        +131.7 ps, pass       -12.4 / +137.7
Flat hold              +6.4 ps, pass         -0.6 ps, fail         +4.7 / -0.0
=====================  ====================  ====================  =============

Flat skew passes at both corners for the first time: the earliest pin is
FIFO lane 6's ``rclk`` (799.4 ps at SS) and the latest a register of slice
1 (894.8 ps). At SS the top's registers arrive at 806.6 to 853.3 ps and the
slices' at 832.2 to 894.8 ps; on placement parasitics the tree stage had
them all at 855 to 912 ps against the slices' 875.4 ps, so extraction
puts the top's own tree about 45 ps earlier than its estimate, and the
slices' pins far less. The flat setup miss is that offset: ``eg_ready``
into the output registers counts its budget from the flat reference
register (850.5 ps), while the top alone counts it from its own (the
arbiter's ``data_q[108]``) and passes by 11.6 ps. The flat hold miss at FF
is the top's own (``row_q[0]`` into the arbiter).

9. What this run decided
========================

- The split removes the cause of run r28's hold miss: the configuration
  registers and the reset pin's register no longer hang on a far tree, and
  flat skew passes (95.4 ps at SS).
- The route stage's edits ran as intended with the two new rules (no
  clock repeater, no skew delay), and the repair stage edits only on a
  miss. Its misses on extraction come from the gap between the global route
  and the extracted route (setup 24.8 ps, hold at FF 6.7 ps, 151 slew pins
  after a 20% margin), which the route stage can take with margins and a
  wire length limit on long nets.
- The tree builder's non-default rule left one marker that no pass could
  mend; the local trees need none.
- The top's tree is balanced on estimates that extraction puts about
  45 ps early against the slices, which is the flat setup miss on
  ``eg_ready`` and most of the remaining flat skew.

10. Probe r29p: the route stage with margins
============================================

The route stage of commit 1e5270c repairs setup at SS to 20 ps and hold at
FF to 8 ps, and cuts signal wires at 100 um; the tree stage gives the local
trees no non-default rule. The route stage alone was run on run r29's tree
at 1 thread (33 min and 8 min), with the figures below (``6_route.rpt``).

=========================================  ==========  ==========  =========  =========
Step                                       Setup SS    Setup FF    Hold SS    Hold FF
=========================================  ==========  ==========  =========  =========
global route                               -69.9       +145.3      +7.0       +0.3
slew repair, 2,517 wire buffers,           -73.2       +146.9      +8.8       +0.3
setup repair to 20 ps
global-route parasitics read again         -68.1       +147.7      +8.6       -0.7
hold repair to 8 ps (477 cells)            -17.6       +143.1      +8.1       +3.4
setup and hold repaired again (36 cells)   +20.1       +143.1      +14.1      +8.0
=========================================  ==========  ==========  =========  =========

The resizer warned that a wire length limit under 178 um adds wire delay,
and found 2,016 wires over 100 um. The first setup repair's own table
ended at -1.7 ps against its 20 ps margin, while the stage's report reads
-73.2 ps after it; the cause was not read. The global route has no
overflow. Run r30 builds the top from the tree stage with this flow; it
had not ended when this record was written.

11. Sign-off run s14
====================

The whole sign-off run of this top (run table, section 3) passes 26
classes. ``clocks`` passes every item, the port register skew included,
which run s10 had failed on the reset pin's register (54.6 ps against
44.45 ps); ``levels`` passes with the slice run s13 of the same build
folder. Both failed only on their pending rows, since removed. Slack is
open on hold alone (-3.5 ps at SS, -0.6 ps at FF) and electrical on the
151 slew pins of section 7. The routing check holds nets with a
non-default rule to the LEF's spacing, and DRC passes, so the router's one
marker of section 6 is not a sign-off miss.
