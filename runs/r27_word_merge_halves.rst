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

The detailed route of the new top (two steps, commit 5ba9f0f, 14 threads)
started at 22:58, and run r26 was stopped for it.
