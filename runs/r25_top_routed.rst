..
   ===========================================================================
   r25_top_routed.rst: detailed route of the top of run r24
   ===========================================================================

==========================================
r25: Detailed Route of the Top of Run r24
==========================================

1. Run
======

The release run r24 ended with its session while the top's detailed route
was in its second pass. Its build folder survived, so this run continues
the top of run r24 (commit 6ded77d, the same clone and folder) by hand with
the Makefile's targets: ``make THREADS=14 top-route`` from the stored global
route (+5.3 ps setup at SS), then ``make THREADS=6 top-finish`` (the repair
stage, the finish and the GDS), then the whole sign-off run of the top. It
started at 14:17. Probes ran beside the detailed route (section 3): one
thread from 14:36 to 16:35, eight threads from 18:14 to 19:06.

2. Detailed route
=================

The router's marker count after each pass is given below with the pass's
time, beside run r23's (the same scripts and global route settings, commit
1d10eb0, on the machine that was replaced before run r24).

======  ==============  ==========  ==============
Pass    r25 markers     r25 time    r23 markers
======  ==============  ==========  ==============
1       23,764          40.5 min    23,296
2       7,238           65.5 min    7,033
3       6,293           39.5 min    5,990
4       2,055           27.8 min    1,894
5       1,121           14.0 min    1,206
6       747             8.7 min     785
7       560             8.2 min     640
8       465             7.1 min     525
9       285             15.9 min    417
10      251             10.2 min    304
11      159             11.6 min    187
12      138             13.0 min    76
13      72              7.4 min     .
14      60              75.8 min    .
======  ==============  ==========  ==============

The first thirteen passes took 4 h 30 min. Run r23's twelve took 2 h 01
min. Pass 14 took 75.8 minutes for 76.7 minutes of processor time, so one
worker ran alone for most of it; which region held it was not read.

Passes 1 to 4 took about twice as long as in run r23 with the same thread
count and nearly the same markers, and the ratio of processor time to
elapsed time was 10 to 13 cores in them, so the router was not waiting.
From pass 8 on that ratio fell to 2 to 3 cores: a few workers in the strip
below the lanes set each pass's length.
Pass 2 took 65 minutes against 18. The machine of runs r24 and r25 is
slower per core than the one of runs r15 to r23. The record of run r24
compared the slice's detailed routes at 14 threads on this machine with
those at 8 threads on the old one, and took the difference for the thread
count; that comparison mixed the two machines and does not show it.

After pass 2, 4,388 of the 7,238 markers lay between y 240 and 260 um, the
strip between the slices and the FIFO lanes, and the nets most named in
them were the egress buffers' data (``u_egress.g_buffer``, 396), their
clock (260), the selected and head data of the arbiter (177 and 154), and
the supply rails (686 VSS and 586 VDD, end-of-line and spacing to the
rails' M2 follow pins). End-of-line keep-out (2,544), metal spacing (1,641)
and shorts (1,589) were the main kinds, on M2 (2,267), M4 (2,149) and M3
(1,796).

3. Probe: slice repair stage with a partial detailed route
==========================================================

The slice's repair stage destroys every signal wire and routes the whole
slice again (80 minutes of run r24's 89). Its record (run r15) gives the
reason: with the untouched wires kept, the router laid a second route over
them. A probe tried two ways to route only the changed nets, on a copy of
the routed slice of run r24 in a scratch folder. Its scripts are on the
branch ``probe-slice-eco-incremental``, not on ``main``.

- Untouched nets kept their wires and lost their guides for the session
  (8,515 nets to route, 39,596 kept). The router read this without an error,
  and its first pass reached 605,854 markers at 30% (eight threads). The
  repair session had extracted the routed slice before routing, and the
  stage's own comments say that extraction drops the router's patches from
  the wires in memory; the kept wires were therefore no longer the routed
  ones. The probe was stopped.
- The routed slice was extracted in a session of its own (27 s, with
  timing equal to the stage's own extraction: -23.5 ps setup at SS, -9.9 ps
  hold at FF), and the repair session then kept the untouched nets' wires
  and guides and destroyed the wires of the 8,509 changed nets of 48,111.
  The first pass stood at 4,632 markers at 30% to 50% and 11,168 at 80%
  after 17 min 50 s at eight threads, against 18,952 after a whole first
  pass of 15 min 27 s at 14 threads in run r24's full route. It was stopped
  there, since the two runs together came within 6 GB of the machine's
  memory and the top's route was at stake. Whether this route converges,
  and how long it takes, is not known.

4. Not run
==========

At the time of writing, the top's detailed route was in its fifteenth
pass, with 60 markers. Its repair stage, finish, GDS and sign-off run follow it in the same
folder; they are not part of this record unless a later section gives them.
