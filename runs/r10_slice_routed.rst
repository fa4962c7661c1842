..
   ===========================================================================
   r10_slice_routed.rst: slice bank clocks and first clean route
   ===========================================================================

============================================
r10: Slice Bank Clocks and First Clean Route
============================================

1. Runs
=======

``make slice-finish THREADS=8`` from the floorplan, with the two M4 tracks
between the banks of a stack (commit 6b4a034) and the bank clock buffers and
gated-branch balance of commit fd9168d. A first attempt, with the banks' new
buffers hooked by an assumed delay of 20 ps, stopped at the route stage's
gate::

    Error: route.tcl, 68 route.tcl: setup WNS -74.3 ps at global route, fix at placement first

2. Cause and fix
================

In the first attempt each bank's own BUFx4 took 61 to 68 ps from the tree
net to the bank's pin, not 20, so the banks were clocked 60 ps after the
registers that launch into them (485 to 498 ps at SS, drivers at 423 to
434 ps). On global-route parasitics the worst paths ran from the read-out's
``drain`` register to ``out_data``, whose gated branch came 54 ps ahead of
the launching register. The hookup now measures the delay from the tree net
to each bank pin after a first pass and moves each buffer to the net that
this delay calls for, with a BUFx8. Global route also measures the mean
arrival behind each clock gate against the free registers and would delay
any branch that came more than 12 ps early; in this run none did.

The table below compares the two attempts and the final database (ps at SS
unless marked).

=================================  ==============  ==============
Figure                             First attempt   Final run
=================================  ==============  ==============
Bank clock arrival at SS           486 to 498      444 to 452
Bank clock pin slew at SS          64              37
Global route, repaired, setup      -74.3           -18.8
Global route, repaired, hold FF    .               +2.9
Detailed route violations          not run         0
Extracted setup WNS / TNS          .               -9.2 / -19.9
Extracted hold WNS at FF           .               -2.3
Cell area, utilization             6,439, 56.0%    6,318, 55.0%
=================================  ==============  ==============

Detailed routing fell from 2,421 violations after the first iteration to
123, 14 and then 0 after twelve iterations, in 44 minutes (19.1 GB peak).
The gated branches' mean arrivals at global route lay between 435 and
464 ps at SS, with the free registers at 437 ps.

3. Views
========

The abstract and the three Liberty views were written from the final
database and its SPEF, one corner a session. The view gives ``core_clk``
a clock tree path of 269 to 352 ps at SS, 204 to 265 ps at TT and 167 to
216 ps at FF, and 16.7 fF of pin load.

4. Not checked here
===================

The whole sign-off run of this database is recorded in runs/signoff.csv.
The slice's own report of setup skew (266 ps) pairs a register with a
line-buffer clock gate's clock pin, which is a gating check, not skew
between registers; skew across the hierarchy is measured by the project's
flat script once the top is routed.
