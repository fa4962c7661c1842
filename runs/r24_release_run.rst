..
   ===========================================================================
   r24_release_run.rst: first release run, stage times
   ===========================================================================

=================================
r24: First Release Run
=================================

1. Run
======

The release run (``make signoff``) was started from a clean clone of commit
6ded77d with ``build/`` a new link, on a new machine whose build folders
were all empty. That commit gives 14 threads to the steps that run alone
(the slice flow, the top's detailed route and its finish). It started at
08:17. At the end of the session the top's detailed route was still
running, so the run has no end, no top sign-off run and no release.

2. Stage times
==============

The times of the steps that ended are given below, from the step records
in ``build/release`` and the stages' time files.

==================================  ===========  =====================================
Step or stage                       Time         Result
==================================  ===========  =====================================
Slice flow, 14 threads              3 h 02 min   routed clean, +5.9 ps setup SS, +9.9 ps
                                                 hold FF after the repair stage
  route stage (detailed route)      79 (63) min  0 violations after 6 passes
  repair stage (detailed route)     89 (80) min  0 violations after 9 passes
Slice views                         2.7 min      .
Slice sign-off run (s09), -j 6      26 min       SIGNOFF PASS, 28 checks
Top flow to global route, 8 thr.    76 min       +5.3 ps setup SS on the last global
                                                 route
  tree stage                        25.5 min     .
  route stages                      35 min       .
Top detailed route, 14 threads      running      23,764 violations after pass 1
==================================  ===========  =====================================

At 14 threads the slice's detailed routes took 63 and 80 minutes, against
52 and 65 minutes at 8 threads in runs r16 and r15, with the same passes
and the same result. This section first took the difference for the thread
count. Runs r15 and r16 ran on the machine that was replaced before this
run, and the record of run r25 shows this machine about twice as slow per
pass as the old one at the same thread count (the top's detailed route),
so the comparison mixed two machines and shows nothing about threads. The
slice flow takes 3 hours of a 5 hour budget on this machine, and the
release run cannot meet its limit with these stage times. The slice steps
went back to 8 threads (commit 9d041c2) on that mixed comparison; which
count is faster here has not been measured. The slice's two full detailed
routes are the first time to win.

3. Probes beside the run
========================

Two probes ran on one thread each beside the run, on the top built from the
slice's placement views (as CI builds it). Their scripts are not committed.

- The FIFO lanes were moved up from the middle of the north band to 11 um
  below its top, which makes the strip below them 41 instead of 28 um tall.
  The share of horizontal tracks taken by the global route's guides in the
  20 um tiles of the strip stayed at 0.6 to 0.8 on M2, M4 and M6, and the
  tiles above it, which the lanes had covered, filled to 0.5 to 0.7, since
  the placer spread the strip's cells into the new room. Wire fell by
  3.7%. The change was not taken.
- The hold loop of the top's repair stage, which has not yet run on a
  routed top, was run on the probe's placed top. Its path reading, the
  second database and the master lookup worked. Reading a slack inside the
  loop that walks the paths crashed the tool (signal 11 in PathExpanded),
  which the stage does not do.

4. Not run
==========

The top's detailed route, repair stage, finish, views and sign-off run, and
every project check on the final databases, did not run in this session.
