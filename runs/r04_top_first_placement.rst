..
   ===========================================================================
   r04_top_first_placement.rst: egress band timing at the top's placement
   ===========================================================================

==========================================
r04: Top Placement and the Egress Pipeline
==========================================

1. Runs
=======

``make top-place`` at 4 threads, with the slice's abstract from its
placement, the receive macro's views and ideal clocks. The first run (r04)
used the top RTL of commit 0b28c34; the second (r05) used the egress band
reworked in commit 0e9eae2.

2. Cause
========

The first placement missed by 544 ps at SS, and all 2,495 failing endpoints
lay in ``u_egress``. The worst path ran from a receive buffer's read select
through the round-robin arbiter and the bypass select to the egress output
register, 26 cells and 1,391 ps::

    Startpoint: u_egress.g_buffer[0].u_buffer.read_select_q
    Endpoint:   u_egress.u_output.eg_data_q[245]
    slack (VIOLATED)   -544.2

The four slices' output ports are spread over 636 um, while the FIFO lanes and
the egress pins stand at the centre of the north band, so a word selected
from slice 0 or slice 3 crossed about 300 um of wire in the same cycle as the
arbitration, the bypass select and the skid multiplexer. The FIFO lane inputs
(-510 ps) and the 64 by 14 control array (-381 ps) failed for the same
reason.

3. Fix
======

Each receive buffer now registers which entry the arbiter granted and sends
that entry in the next cycle. The arbiter ORs the four into a selected-word
register, which is the only source of the FIFO's write data. A count of FIFO
entries held plus words in flight stops the arbiter at 64. The skid flag has
four copies, each selecting 128 data bits, so that ``eg_ready`` reaches only
clock-gate enables and flag registers through three gates. The latency rises
from 12 to 14 cycles, within the limit of 16.

4. Result
=========

The figures before and after are given below (SS unless marked).

================================  ============  ============
Figure                            r04           r05
================================  ============  ============
Setup WNS                         -544.2 ps     +63.2 ps
Setup TNS                         -755,045 ps   0
Setup WNS at FF                   +91.8 ps      +214.4 ps
Hold WNS (no repair yet)          -19.3 ps      -18.2 ps
Top cells, synthesized            24,741        22,790
Top cells, placed                 28,313        25,186
Latency (bench)                   12 cycles     14 cycles
Egress load (bench)               99%           99%
================================  ============  ============

5. Not checked
==============

The slice abstract from placement gives ``core_clk`` a clock-tree path of
3,024 ps at SS, so in these runs every path from a slice output starts about
2.7 ns early and shows false slack. Re-timed with that path set to zero, the
worst slice-to-band path (``u_slice3/out_data[16]`` to receive buffer 3) has
+13.5 ps. The abstract has to be written from the slice's final database,
with its real clock tree, before the top's timing can be trusted. The mutant
run left one control survivor: the arbiter's round-robin pointer stuck at
"granted", which only changes fairness; the bench checks no round-robin order
yet.
