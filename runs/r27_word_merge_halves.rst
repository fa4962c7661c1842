..
   ===========================================================================
   r27_word_merge_halves.rst: the slices' words merged by halves, to relieve
   the strip below the FIFO lanes
   ===========================================================================

==============================================
r27: Slices' Words Merged by Halves
==============================================

1. Cause
========

Most of the top's detailed-route markers lie in the strip between the
slices and the FIFO lanes (y 234 to 261 um): 4,388 of 7,238 after the second
pass of run r25, and the passes that follow spend most of their time
there. A probe script read the global route of run r24 and counted, at
vertical cuts across the strip, the nets whose guides cross each cut, and
traced each net back to the registers that drive it and on to the
registers that it reaches (through up to six cells). At every cut in the
lanes' span almost all of them run from the four egress buffers to the
arbiter's selected word register:

=====  ======================  ============================================
Cut    Nets crossing           Of which from the buffers to the arbiter
(um)   (global route, r24)
=====  ======================  ============================================
240    1,171                   1,039
280    1,089                   1,059
320    1,115                   1,019
400    1,063                   929
=====  ======================  ============================================

The arbiter merges the four buffers' words with an OR, and placement puts
each bit's OR and register by the FIFO lane that the bit is written to. So
every buffer's 512-bit word runs to all eight lanes, and about 1,024 nets
cross the strip at any cut between the lanes. The count does not change
with the strip's height: moving the lanes up gave the strip 13 um more and
left its guide use at 0.6 to 0.8 (record of run r24, section 3).

2. Change
=========

The arbiter now merges the words by halves first: ``u_west`` ORs slices 0
and 1, ``u_east`` slices 2 and 3 (module ``rsm_word_merge``), and a last OR
merges the halves. The west OR of a bit has pins at buffer 0, buffer 1 and
the bit's lane, and placement draws it towards buffer 1, so one word per
half runs along the strip to the lanes. Function is unchanged; the bench
(load 99%, latency 14 cycles), the mutants and coverage pass on it (sign-off
runs on the branch, ``--only lock,design,bench`` and ``--only
mutants,coverage``).

A keep attribute on the two half nets was tried first and does not hold
the structure: the mapper kept the west OR but fed the last merge from its
inputs (an OR3 of the east half and the two west terms), which left the
kept OR driving nothing. Synthesis therefore maps each ``rsm_word_merge``
instance as a module of its own and flattens it after mapping
(``flow/synth.tcl``), and the netlist has one OR2 per bit and half
(512 each), one for the last merge, and each buffer's AND-OR on its own
net. Synthesis gives 24,253 cells of 4,080.2 um2, against 23,434 of
4,007.3 um2.

3. Placement and global route
=============================

The top of commit 0bb60bb was built to global route at one thread in its
own folder, on the slice of run r24 (the same slice views, copied). A
global route of each placed top with the flow's layers and 10% reduction
gives the crossings and the share of each horizontal layer's tracks taken
by the guides in the 20 um tiles of the strip (x 160 to 480 um, y 236 to
256 um):

============================================  ==============  ==============
Figure, placed top                            r24             r27
============================================  ==============  ==============
Nets crossing at x 240 / 280 / 320 / 400 um   1,171 / 1,089   595 / 524 /
                                              / 1,115 /       491 / 647
                                              1,063
Buffers to arbiter at the same cuts           1,039 / 1,059   450 / 463 /
                                              / 1,019 / 929   464 / 481
M2 guide use, strip tiles                     0.29 to 0.71    0.24 to 0.53
M4 guide use, strip tiles                     0.50 to 0.80    0.37 to 0.54
M6 guide use, strip tiles                     0.19 to 0.68    0.04 to 0.10
Setup WNS / TNS at SS after placement (ps)    -102.1 /        -77.1 /
                                              -7,495.0        -1,657.4
Top cells after placement                     30,398          27,396
============================================  ==============  ==============

Run r24 placed its top at eight threads and run r27 at one; the global
placer's result can depend on the thread count, so the placement figures
compare two placements, not only two netlists. The route stages then gave:

============================================  ==============  ==============
Figure                                        r24             r27
============================================  ==============  ==============
Tree stage, setup at SS / hold at FF (ps)     -15.1 / +2.4    +1.2 / -5.9
Global route before repair, setup at SS       -211.4          -77.4
After setup repair, read again                -16.7           +3.5
Hold repair (cells)                           370             297
Last global route, setup at SS / hold at FF   +5.3 / +6.0     +5.1 / +6.1
Hold cells of the last pass                   151             38
Slices against the top's registers            -6.9            -5.5
Overflow                                      0               0
============================================  ==============  ==============

At one thread the top's stages took about as long as at eight in run r24
(placement 358 s against 379 s, tree stage 1,138 s against 1,531 s, the
route stages 1,055 and 812 s against 1,046 and 1,060 s): they run on one
thread for most of their time.

4. Detailed route
=================

The detailed route of the new top (commit 5b02f13, ``make THREADS=14
top-route-first``) started at 22:58, and run r26 was stopped for it. It
routed the top without a marker in eight passes and 1 h 57 min (7,032 s,
pin access included, peak 22.6 GB), so the second routing step had nothing
to route. Run r25 on the top of run r24 is given beside it.

======  ===========  ==========  ===========  ==========
Pass    r27 markers  r27 time    r25 markers  r25 time
======  ===========  ==========  ===========  ==========
1       13,305       26.4 min    23,764       40.5 min
2       1,996        37.6 min    7,238        65.5 min
3       1,173        18.0 min    6,293        39.5 min
4       47           8.7 min     2,055        27.8 min
5       14           10.0 min    1,121        14.0 min
6       9            6.0 min     747          8.7 min
7       9            2.3 min     560          8.2 min
8       0            5.5 min     465          7.1 min
======  ===========  ==========  ===========  ==========

After the second pass, 681 of the 1,996 markers lay in the strip
(y 234 to 262 um), against 5,181 of 7,238 in run r25. The largest group
then lay at y 50 to 70 um (874), by the receive macro's first-stage
registers, which had been the second group in run r25 as well (591).

5. Repair stage and finish
==========================

The repair stage (``make top-eco``, part of ``make THREADS=14 top-finish``)
ran on a routed top for the first time, and took 107 s:

=============================================  ===============  ==============
Step                                           Setup at SS      Hold at FF
=============================================  ===============  ==============
Extracted, routed                              -38.3 (TNS       -1.8 (TNS
                                               -284.0)          -1.9)
After 24 threshold-voltage swaps for setup     +6.8             -1.8
Hold swaps                                     none possible    -1.8
=============================================  ===============  ==============

The one failing hold path at FF runs from ``scan_in[13]`` through eight RVT
hold buffers to the scan input of ``u_config0.value_q[0]``, the first
register of its chain, whose clock comes from a leaf buffer with a 73.2 ps
stage delay. Every cell of the path is already RVT, so the stage's swap
from LVT to RVT cannot mend it. The finish (163 s) and the GDS followed;
the finished top has 34,426 cells of 5,885.7 um2, 14,561 LVT and 19,865
RVT, no SLVT.

6. Flat checks and the first sign-off run
=========================================

The project's flat checks on the finished top with the slice of run r24:

=======================================  ===================  ==================
Check                                    SS                   FF
=======================================  ===================  ==================
Flat skew (``make check-skew``),         103.1 ps, fails      76.1 ps, passes
limit 100 ps
Flat setup (``make check-flat-timing``)  -12.4 ps, TNS        +137.7 ps
                                         -181.3 ps
Flat hold                                +4.7 ps              -0.0 ps, fails
=======================================  ===================  ==================

Run r14 had 403.3 ps of flat skew at SS and -462.6 ps of flat setup. The
earliest register at SS is in egress buffer 0 and the latest in slice 1.
The worst flat setup path runs from ``eg_ready`` into the output registers
through a BUFx4 RVT clone that drives eight loads in 96 ps.

A whole sign-off run of this top was started at 01:20 with ``--record``
and a partial one (timing, clocks, layout and IR classes) beside it. By
01:37 they gave: lock, size, structure, design, bench, coverage, gatesim
(24 of 24), mutants and placement pass; equiv and rtl pass in every item
and fail only because ``signoff/pending`` still held their rows, which were
then removed; ``rebuilt`` could not run, since the top's bump file had not
been built in this folder (``make top-bumps`` then gave a file equal to the
committed one); and ``ir`` could not count the current of 14 port buffers
whose supply pins were on no net. The finish's ``global_connect`` had
passed over them, since placement marks them dont-touch. Both runs were
stopped, commit d31c78e lifts the mark for the connection and stops the
finish on any supply pin left on no net (it fails on the database of this
run, with 28 such pins), and the finish and the whole sign-off run were
started again at 01:40. Their results are not in this record unless a
later section gives them.

7. Whole sign-off run s10
=========================

The whole sign-off run of the finished top of commit d31c78e
(``signoff run signoff/rsm_top.toml --record -j 12``) started at 01:44. By
02:10 these classes had ended: lock, rebuilt, size, design, structure,
equiv, bench, coverage, rtl, gatesim (24 of 24), mutants and placement pass;
crossings passes in every item and fails only because
``signoff/pending`` still held its row, which was then removed; antenna
does not apply (the kit has no antenna rules). The timing, clock,
electrical, layout, power and drop classes had not ended at the time of
writing.

By 03:15 these classes had ended as well:

==============  ========  ====================================================
Class           Verdict   Figure
==============  ========  ====================================================
grid            pass      7 of 7
lvs             pass      7 of 7, metal and vias traced to the cells' pins
parasitics      pass      3 of 3
corners         pass      11 of 11
macros          pass      15 of 15
power           pass      3 of 3
exceptions      pass      3 of 3
constrained     pass      19 of 19
sdc             pass      20 of 20
drc             pass      every item; failed only on its pending row, which
                          was then removed (s03: 42 V7.AUX.1 markers)
slack           open      hold at FF -1.7 ps in func and shift, 2 of 20,195
                          endpoints, the ``scan_in[13]`` path above; every
                          setup check passes
electrical      open      192 pins over the 320 ps slew limit at SS (worst
                          420.9 ps; s03: 363, worst 766.4 ps), and one macro
                          input pin at 12.39 fF against 11.52 fF
clocks          open      port register skew 54.6 ps at SS against 44.45 ps,
                          ``u_reset.pin_q``; clock slew passes
==============  ========  ====================================================

The drop class ended at 03:40: it passes in every item, with a static drop
of 1.26% on VDD and 1.28% on VSS against the top's 1.5% share (s03: 2.32%
and 1.88%), and failed only on its pending row, which was then removed.

The run ended at 03:47 with SIGNOFF FAIL: 23 classes pass; crossings, ir
and drc fail only on the pending rows removed since; slack, clocks and
electrical are open with the figures above; routing passes (6 of 6); and
levels is open, since the slice's GDS in this folder is a copy of run
r24's, which no slice run of this folder judged. Setup passes at every
corner (+6.8 ps at SS), and power on the workload run is 269.4 mW.
