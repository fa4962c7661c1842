..
   ===========================================================================
   r26_top_route_replay.rst: the top of run r24 routed again, and the
   router's pass count and reload behaviour
   ===========================================================================

=====================================================
r26: Top Route of Run r24 Again, Router Pass Count
=====================================================

1. Run
======

Every run of the previous session ended with it, and the top's detailed
route of run r25 was lost in its fifteenth pass. Its build folder
(the clean clone of commit 6ded77d of run r24) kept the global route, so
the detailed route was started again there at 14 threads, with its markers
kept after thirteen passes (``make THREADS=14 TOP_ROUTE_ITERATIONS=12
TOP_ROUTE_KEEP=1 top-route``), to reach a routed top and its sign-off run
within the session. It was stopped after two passes, at 22:58, to give the
machine to run r27.

2. The same passes
==================

The router repeated run r25 exactly: 23,764 markers after the first pass
and 7,238 after the second, at the same thread count. The first pass took
40.6 minutes and the second 66.4 (run r25: 40.5 and 65.5). The detailed
route of one database at one thread count is therefore repeatable, and a
route started again takes the same time to the same result.

3. Pass count
=============

The flow's detailed route stage passed ``ROUTE_ITERATIONS`` to the router's
``-droute_end_iter`` option as a cap on its passes. The router counts its
passes from 0 and stops after the pass with that number, so the cap of 13
first chosen here would have run fourteen passes, the fourteenth of which
took 75.8 minutes in run r25; the route was started again with 12 eleven
minutes in. This was read on the gcd example design installed with the
flow (its own flow to global route, then the project's router call on one
thread): ``-droute_end_iter 1`` ran the passes numbered 0 and 1.

4. Reloading a routed database
==============================

The same small design answered whether the router can go on from a routed
database that still holds markers. Its route stopped after two passes with
9 markers and was written; a second session read that database and called
the router again with its defaults.

==============================  ===========  ================  ==========
Pass of the second session      Markers      Wire (um)         Vias
==============================  ===========  ================  ==========
Read back, passes 0 to 2        13           763               2,997
Pass 3                          0            763               3,008
==============================  ===========  ================  ==========

The first three passes of the second session changed no wire and took
about as long as passes with work to do; the fourth mended the markers with
11 more vias and no more wire. The router thus keeps every wire that it
reads, and the four markers more than the first session's last count came
with the reload. Commit 5ba9f0f splits the top's detailed route into two
steps on this basis (the physical top document, section 11): the first
writes its database after 13 passes, and the second reads it and mends what
is left. How long the three idle passes take on the top is not known; no
second step has run on the top yet.
