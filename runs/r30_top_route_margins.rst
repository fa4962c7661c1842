..
   ===========================================================================
   r30_top_route_margins.rst: top routed with the route stage's margins
   ===========================================================================

======================================================
r30: Top Routed with Margins, Repair by Swaps First
======================================================

Run r30 builds the top again from the tree stage on the placement of runs
r27 to r29 and the slice of run r24, on a branch of commit 9470ab4 with
the route stage of commit 1e5270c merged and the repair stage of commits
004626f and 113b36c. The repository does not hold that branch's commits. Its route stage repairs setup at SS to 20 ps and hold
at FF to 8 ps on the global route and cuts every signal wire at 100 um; the
local trees take no non-default rule.

1. Tree and route stages
========================

The tree stage ran on the inputs of run r29 and gave the same tree: delay
line of one buffer, two slice spine delays a side, eight south band delays,
the same trims, 33,955 top cells (12 min 48 s at 8 threads). The route
stage's report (``6_route.rpt``) gives the figures below (34 min and
10 min at 8 threads).

========================================  ==========  ==========  =========  =========
Step                                      Setup SS    Setup FF    Hold SS    Hold FF
========================================  ==========  ==========  =========  =========
global route                              -71.2       +143.8      +7.9       -0.1
slew repair to 100 um wires, 23 block-    -101.1      +147.5      +8.4       -0.1
net buffers, setup repair
global-route parasitics read again        -95.8       +148.2      +8.2       -1.1
hold repair (476 cells)                   -14.3       +143.0      +8.2       +4.0
setup repaired again (12 cells)           +20.2       +143.0      +8.2       +4.0
hold repaired again (26 cells)            +20.2       +143.0      +13.7      +8.3
========================================  ==========  ==========  =========  =========

The global route has no overflow; the slices' registers lie 7.2 ps before
the mean of the top's registers.

2. Detailed route
=================

The first step (13 passes set) took 1 h 14 min at 14 threads and 21.5 GB
(``6_route_first.time``); the markers after each pass are given below
(``6_route_first.log``). The router stopped at pass 7 with none left, so the
second step had nothing to route and the sign-off database needs no
``TOP_ROUTE_*`` setting. Run r29's one marker, on a net of the tree
builder's own non-default rule, has no counterpart: the local trees now take
none. The wire length is 694,436 um and the vias 450,627.

=====  ========  =====  ========
Pass   Markers   Pass   Markers
=====  ========  =====  ========
0      12,625    4      9
1      1,805     5      5
2      1,228     6      5
3      24        7      0
=====  ========  =====  ========

3. Repair stage
===============

On its own extraction the routed top (repair stage report, ``6_eco.rpt``):

- Setup at SS -9.1 ps (TNS -56.4 ps, 11 endpoints), into
  ``u_config0.enable_q[4]`` and its neighbours, the path of run r29. Six
  threshold-voltage swaps took it to +14.3 ps.
- Hold at SS -7.4 ps and at FF -3.9 ps on one endpoint:
  ``scan_in[15]`` through two wire buffers that the route stage's 100 um
  cut put on the port's net (``wire9562``, ``wire9561``, both RVT) into
  ``u_rx0.repeat_data_q[127]/SI``. The budgets' reference register is
  ``u_egress.u_output.eg_data_q[298]``, whose clock arrives at 725.0 ps
  at SS, and the repeat register's at 842.0 ps: the north band's registers
  come early against the south band's once extracted (section 6). The path
  has no LVT cell, so the hold swaps found nothing to swap. A probe that
  swapped the register itself to RVT left -3.6 ps at SS and -1.5 ps at FF.
- No pin over the slew or capacitance limit at either corner: the 150
  receive-stage inverters of run r29 drive at most 100 um now.

The stage as first written (commit 004626f) then began its edits in the
same session, and the resizer stopped on a net whose global route reached
one of its two pins (RSZ-0074) in a second incremental global route after
the swaps' own. The edits now run in a session of their own (commit
113b36c), and run r30 was carried on twice from here, in two build folders:

- r30a: ``make top-finish ECO_EDITS=none``, the swaps alone, finished in
  its own folder. It misses hold by the figures above and is an attempt.
- r30: ``make top-finish``, the edits and a whole route.

4. r30: edits and a whole route
===============================

The edit session (1 h 43 min at 10 threads, 22.9 GB, beside sign-off run
s15) read the swapped routed top and its extraction again. No clock
repeater and no skew delay qualified; two block-output nets of egress
buffer 2 got their buffer. Setup repair to 15 ps left the swaps' +14.3 ps
at +17.1 ps, and hold repair to 8 ps took the one failing endpoint and the
paths that the new buffers had made short (hold at FF -14.9 ps after the
slew step) to +24.3 ps at SS and +8.0 ps at FF: 74 cells added and one
moved. Every signal net was routed again on its guides, and the router
ended with no marker after pass 6:

=====  ========  =====  ========
Pass   Markers   Pass   Markers
=====  ========  =====  ========
0      12,643    4      15
1      1,817     5      15
2      1,304     6      0
3      67
=====  ========  =====  ========

On the new route's extraction the top meets every check that the stage
reads, and the swaps found nothing to do (``6_eco.rpt``):

================================  ==========  ==========  =========  =========  ==========
Step                              Setup SS    Setup FF    Hold SS    Hold FF    Slew pins
================================  ==========  ==========  =========  =========  ==========
first route, extracted            -9.1        +148.9      -7.4       -3.9       0
after six swaps (r30a)            +14.3       +148.9      -7.4       -3.9       0
edits, whole route, extracted     +16.6       +148.9      +18.7      +6.3       0
================================  ==========  ==========  =========  =========  ==========

The wire length is 694,585 um and the vias 451,366. This database was made
by ``make top-finish`` from the committed flow with no ``TOP_ROUTE_*`` or
``ECO_EDITS`` setting, and is the top's sign-off candidate.

5. Flat checks
==============

``make check-skew`` and ``make check-flat-timing`` on each finished top
with the slice of run r24 (in each one's build folder):

=====================  =================  =================  =================  =================  =============
Check                  r30a SS            r30a FF            r30 SS             r30 FF             Run r29
=====================  =================  =================  =================  =================  =============
Flat skew              92.9 ps, pass      70.6 ps, pass      93.4 ps, pass      70.8 ps, pass      95.4 / 71.7
Flat setup             +7.0 ps, pass      +148.9 ps, pass    +7.8 ps, pass      +148.9 ps, pass    -11.5 / +131.7
Flat hold              +9.0 ps, pass      +0.7 ps, pass      +18.7 ps, pass     +6.3 ps, pass      +6.4 / -0.6
=====================  =================  =================  =================  =================  =============

The earliest pin of the skew is FIFO lane 6's ``rclk`` and the latest a
register of slice 1 at both corners, in both tops. Flat timing passes at
both corners for the first time, on both tops; on r30 the flat hold equals
the top's own (+18.7 ps at SS, +6.3 ps at FF).

6. Sign-off runs
================

Sign-off run s15 judged r30a in its build folder at ``-j 5``, beside the
edit session's route. Its ``levels`` check reads the slice run of the same
folder, which is a copy of slice run s13's folder from run r29's build
folder: the slice's GDS is the same file (MD5 a7eb18c9...), and no slice
run was made in this folder. It was stopped after 1 h 25 min, when r30 was
ready for its own run, with these classes judged: lock, rebuilt, size,
structure, design, equiv, coverage, bench, crossings, rtl, gatesim,
mutants, placement, grid, lvs, power, parasitics, corners, exceptions,
constrained, sdc and macros passed. ``electrical`` and ``clocks`` passed
every item and failed only on their pending rows, which the run read from
the branch before sign-off run s14's changes. ``slack`` was open on its
pending row with one endpoint: hold from ``scan_in[15]`` into
``u_rx0.repeat_data_q[127]/SI``, -5.0 ps at SS, -2.6 ps at TT, -3.2 ps at
FF, in func and shift. The classes not listed here (DRC, routing, ir and
levels among them) were not reached; no verdict and no record row were
written.

Sign-off run s16 judged r30 in its own build folder at ``-j 10`` (1 h 52
min), with the top's ``slack`` and ``electrical`` pending rows removed and
the same copied slice run for ``levels``: **SIGNOFF PASS**, 30 classes
passed (frozen, antenna, faults and record not applicable). Its figures:
setup +16.6 ps at SS, +114.1 ps at TT and +148.9 ps at FF; hold +18.7 ps
at SS, +12.4 ps at TT and +6.3 ps at FF, in func and shift; no slew or
capacitance miss; DRC, LVS and routing clean; static drop 1.34% (9.4 mV);
clock skew 49.9 ps and port skew 27.2 ps; 37,103 placed cells, 694,586 um
of wire; power 774.2 mW on the workload run with each slice at its own
run's power.

The project's other checks ran on r30's build folder after s16 (``make
check-fourstate check-scan-stages check-stages check-top-floorplan
check-slvt check-scan check-ir-sum``) and all passed: the scan flush of all
16 top chains and 3 slice chains through the final netlists, 0% SLVT at
both levels (placed databases), and the drop summed per rail at each
slice's feed at most 1.38% (VDD, slice 3) against 2%.

7. Clock estimates against extraction
=====================================

A probe compared, on run r29's finished top, each tap's arrival and the
mean arrival of each region's registers at SS on placement parasitics (the
tree stage's estimate, clock wires on M5) with the same on the finished
top's SPEF. Extraction was earlier everywhere: by 38 to 40 ps at the slice
pins and the south regions, by 53 to 78 ps at the regions behind the riser
(arbiter, FIFO, output and egress buffers). Stage by stage, each buffer of
the trunk, the riser and the spines that drives a long wire came 2 to 7 ps
faster than estimated, the cell's delay and the wire's alike, while the
delay buffers that abut one another and the local trees below the taps
came within a few ps (the output region's tree 14 ps). The extracted
capacitance of the 48 distribution nets was 0.82 (horizontal) and 0.76
(the riser) of the M5 estimate's, the resistance 0.84 and 0.88; the local
tree nets' capacitance was 0.96 of it. The distribution's nets take double
spacing, so their coupling is lower than the estimate's.

The tree stage of commit 672c7c7 (reverted on ``main`` by ef1b78e)
therefore sets its delays on placement
parasitics in which the distribution's nets take those figures per um
(Physical Top, section 10.1, at that commit). The figures come from run r29; run r30's
routed top, whose distribution was routed anew, serves as the check:

=====================================  =================  ===================
Extracted minus estimate (r30, SS)     M5 estimate        own figures
=====================================  =================  ===================
slice pins                             -43.0 to -44.9     -4.5 to -6.9
south taps and region means            -33.7 to -43.9     -0.6 to -9.5
north taps and region means            -55.2 to -81.1     -9.1 to -25.6
split-off regions and scan stages      -56.0 to -72.2     -12.0 to -23.4
=====================================  =================  ===================

A first try of the stage with these figures put the slice pins 182 ps early:
the stage names each new net after its driver, the SPEF reader takes such a
net's nodes for that instance's pins and leaves the net without parasitics,
so the nets are now renamed apart before each read. The stage was then run
on run r29's placement in a scratch folder (16 min at 1 thread): on these
parasitics the regions' means lie 822.9 to 852.2 ps at SS against the slices'
registers at 837.3 ps. No route has been made from it yet.

8. What this run decided
========================

- The route stage's margins hold: setup at SS went from +20.2 ps on the
  global route to -9.1 ps extracted (a gap of 29.3 ps, run r29's 24.8 ps)
  and hold at FF from +8.3 to -3.9 ps (a gap of 12.2 ps, on the one path
  that the 100 um cut had made faster); the 100 um cut left no slew pin.
- With no non-default rule on the local trees the detailed route ends
  with no marker, in 1 h 14 min at 14 threads, and again after the repair
  stage's whole route.
- Threshold-voltage swaps mend setup on the extracted route without new
  wires; the one hold miss needed the edits and a whole route (1 h 43 min).
  The repair stage now runs them in that order, in separate sessions.
- The tree's balance on M5 estimates leaves the north band's registers
  early once extracted, which set the reference of the port budgets 117 ps
  before the repeat register of the one hold miss. The tree stage of
  commit 672c7c7 balances on the distribution's own wire figures (section 7);
  its first route is the next run.
