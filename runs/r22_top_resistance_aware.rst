..
   ===========================================================================
   r22_top_resistance_aware.rst: layer assignment of the top's last global
   route, and the detailed route that follows it
   ===========================================================================

============================================
r22: Resistance-Aware Route and Routed Top
============================================

1. Runs
=======

Run r22p is a probe on run r21c's database (commit 6206ea2): the hold stage
(``route_hold.tcl``) was run again from r21c's setup-repaired global route
in three scratch copies, with one option added to its global route from
scratch after the first hold repair. Run r22 is the top of commit 0b930ff,
which takes the chosen option, built from r21c's tree stage (``make
THREADS=14 top-route``: the route stage, the hold stage and the detailed
route). Timing is at SS for setup and at FF for hold, in ps. The probe
scripts are not committed.

2. The failing net of run r21c
==============================

Run r21c ended its last global route with one failing endpoint,
``u_egress.u_arbiter.data_q[230]`` at -20.3 ps. On its path the select of
egress buffer 3 (x 423 to 574 um) reaches the buffer's read mux
(``OAI22x1`` at x 573.8 um), whose bit goes west through two buffers to the
arbiter's ``OR5x1`` at x 234.5 um: the last buffer (x 428.8 um) drives a
single load 194 um away, 46.4 fF, with 321.4 ps on the ``OR5x1`` arc. The
probe read that net's route guides in the two databases of the stage:

======================================  =========================================
Database                                Guides of the net to the ``OR5x1``
======================================  =========================================
Setup-repaired route (route stage)      M5 risers, M6 runs, x 237 to 429 um
Last route (from scratch, hold stage)   M2 and M3 runs, M4 short, up to y 295 um
======================================  =========================================

The route from scratch after the first hold repair had moved the net to the
thin layers, and the setup repair on that route did not buffer it again.
Setup at SS went from +1.1 ps (SPEF of the first route) to -80.6 ps after
that route, and -20.3 ps after the second repair.

3. Probe r22p: the option of the last global route
==================================================

Each copy ran the whole hold stage with one change to its global route
from scratch. The two options are the global router's own: timing-driven
preference for the most critical nets in congestion iterations, and
layer assignment that counts each layer's resistance.

===================================  ============  ============  ===========  ==============
Option of the route from scratch     After route   After repair  Hold at FF   Wire (um)
===================================  ============  ============  ===========  ==============
none (run r21c)                      -80.6         -20.3         +6.0         1,169,161
``-critical_nets_percentage 10``     -80.6         -20.3         +6.0         1,169,161
``-resistance_aware``                -10.2         +5.0          +6.0         1,139,562
both                                 -10.2         +5.0          +6.0         1,139,562
===================================  ============  ============  ===========  ==============

The critical-net option changed nothing (the net had +1 ps before the route
and was not among the congested ones). The resistance-aware assignment
keeps long nets on the upper layers; it has no overflow, 2.5% less wire,
and M2 to M7 at 19.3, 7.6, 19.6, 3.4, 17.6 and 1.5% of their capacity
against 18.9, 8.4, 20.6, 4.7, 17.0 and 1.0% without it. Commit 0b930ff
takes it alone.

4. Run r22: route stage and hold stage
======================================

The route stage gives r21c's figures exactly (same commit for that stage,
same database). The hold stage:

==============================================  ============  ============  =============
Step                                            Setup at SS   Hold at FF    Cells added
==============================================  ============  ============  =============
Route stage, setup repaired (first route)       +0.8          -4.9          .
SPEF read again, hold stage                     +1.1          -5.6          .
Hold repair                                     .             .             314
Route from scratch, resistance-aware            -10.2         +1.4          .
Setup repaired again                            +5.0          +1.4          1
Hold repaired again                             +5.0          +6.0          63
==============================================  ============  ============  =============

Setup TNS is 0 at the end, global-route overflow 0, and the slices' clock
stands 4.3 ps before the mean of the top's registers (r21c: 14.8 ps). The
worst endpoints are now the output registers behind ``eg_ready`` (+5.0 ps,
``eg_data_q[20]``). The stage took 8.6 and 10.6 minutes at 14 threads.

5. Run r22: detailed route
==========================

The detailed route (64 passes at most, floor -20 ps, 14 threads) started
from the +5.0 ps database. The router's marker count after each pass is
given below, beside run r21 (commit 3edcaca, blocks under the lanes), with
the markers of the kit's rectangle-only rule (LEF58 RECTONLY, M2 to M7)
counted apart.

======  ==============  ==============  ==============  ==============
Pass    r22 markers     r22 RECTONLY    r21 markers     r21 RECTONLY
======  ==============  ==============  ==============  ==============
1       24,248          .               27,921          .
2       7,769           812             7,651           287
3       6,821           754             6,174           244
4       2,657           568             1,801           195
5       1,504           471             953             156
6       1,181           444             529             141
7       1,047           432             399             138
8       934             426             .               .
9       849             405             .               .
10      774             390             .               .
======  ==============  ==============  ==============  ==============

Every rectangle-only marker lies on a net of the clock distribution
(trunk, riser, spines, delay line and taps), 306 of the 432 after pass 7
on M5 and 114 on M4, each a notch of some 24 by 27 nm where a wire of the
distribution's non-default rule, at double width, meets a via. The router
removed a few a pass and would not have cleared them within its 64 passes;
run r21's 138 were of the same kind. The other markers lie mostly in the
strip below the lanes (x 360 to 400 um and 240 to 280 um, M2 and M4 shorts
and end-of-line spacing) and fell by about 70 a pass, 615 after pass 7 and
384 after pass 10.

Commit 1d10eb0 keeps the distribution's double spacing and drops its
double width. The run was stopped after pass 10 for the run that takes it.

6. Run r23: distribution at single width
========================================

Run r23 is the top of commit 1d10eb0, built from r22's placement through
the tree stage and both route stages (``make THREADS=4 top-grt``) while
r22's detailed route went on. The tree's estimate on placement parasitics
(tree stage report) and the route stages' figures are given below.

=================================================  ============  ============
Figure                                             r22           r23
=================================================  ============  ============
Slice pins' clock arrival, SS                      499.9         534.9
Slices' registers, SS                              840.4         875.3
Receive macro's clock pin, SS                      864.5         895.8
Largest spread of a tap's registers, SS            33.4          33.4
Tree stage setup at SS / hold at FF                -6.5 / +1.2   -15.1 / +2.4
First global route, setup at SS before repair      -149.6        -246.9
First global route, setup at SS after repair       +0.8          -13.5
Route from scratch after hold repair, setup        -10.2         -12.9
Last global route, setup at SS                     +5.0          +5.4
Last global route, hold at FF                      +6.0          +6.0
Slices against the top's registers, last route     -4.3          -7.2
Hold cells added on the route stages               314 + 63      339 + 147
=================================================  ============  ============

At single width the distribution's wires have twice the resistance, and
the whole tree arrives some 35 ps later at SS, the slices and the top's
regions alike, so their balance stands. The global route has no overflow.
The detailed route of run r23 started at 05:30 with 14 threads.

7. Run r23: detailed route
==========================

The detailed route of run r23 (64 passes at most, floor -20 ps, 14
threads) started at 05:30 from the +5.4 ps database. Its marker count after
each pass is given below, beside run r22's, with the end time of each pass.

======  ==============  ==============  ==========
Pass    r23 markers     r22 markers     r23 ended
======  ==============  ==============  ==========
1       23,296          24,248          06:01
2       7,033           7,769           06:19
3       5,990           6,821           06:36
4       1,894           2,657           06:49
5       1,206           1,504           06:56
6       785             1,181           07:00
7       640             1,047           07:05
8       525             934             07:09
9       417             849             07:15
10      304             774             07:21
11      187             .               07:26
12      76              .               07:31
======  ==============  ==============  ==========

No rectangle-only marker appeared. After pass 8, 469 of the 525 markers
lay in the strip between the slices and the FIFO lanes (y 233.6 to
261.4 um), mostly M2 shorts and end-of-line keep-outs beside the arbiter's
data registers and the selected data nets, and the count then fell by
about a quarter a pass or faster. The repair stage and the finish are
chained after the route in the same build folder.
