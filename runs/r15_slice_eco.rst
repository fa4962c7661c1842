..
   ===========================================================================
   r15_slice_eco.rst: slice repair on extracted parasitics
   ===========================================================================

=========================================
r15: Slice Repair on Extracted Parasitics
=========================================

1. Run
======

``flow/rsm_slice/eco.tcl`` and ``flow/rsm_slice/finish.tcl`` (with
``FINISH_SOURCE=6_eco.odb``) at 6 threads, on a copy of the routed slice of
run r10 in a scratch folder, with the environment of the Makefile's slice
stages. Figures are from OpenSTA on the final netlist and SPEF, one corner a
session.

2. Cause
========

The stage's first version (after run r10) kept the wires of untouched nets
and destroyed only those of nets whose cells had changed. This router
assigns tracks to every guide, with or without wires, so it laid a second
route over the kept wires: 1.8 million violations in iteration 0 and 5,700
broken nets, then the crash::

    Error: checkConnectivity break, net cfg_enable[5]

Keeping the untouched wires and removing their guides instead stopped on a
pin without an access point (DRT-1231) on a net that had not been touched.

3. Fix
======

The stage now destroys every signal wire and keeps the guides. Incremental
global routing gives the changed nets new guides, and the whole slice is
routed again in detail. The port buffers are added by ``insert_buffer`` with
an output net named apart from the buffer, since a shared name left the net
without parasitics in the SPEF reader. Extraction drops the router's patch
shapes, so the database is written before the second extraction, and the
setup repair on that extraction may only swap Vt flavours.

=====================================  ======================  ======================
Figure                                 r10                     r15
=====================================  ======================  ======================
Setup WNS, SS                          -9.2 ps (4 endpoints)   +5.0 ps
Hold WNS, FF                           -2.3 ps                 +9.6 ps
Hold WNS, SS                           +7.1 ps                 +15.0 ps
Pins over 320 ps slew, SS / TT / FF    94 / 83 / 83            0 / 0 / 0
Inputs without a port buffer           out_ready, scan_in[1]   none
Routing violations                     0                       0
Cells, utilization                     49,469, 55.0%           50,025, 55.4%
=====================================  ======================  ======================

The repair added 436 hold buffers, 39 slew buffers and the two port
buffers. The stage took 71 minutes (65 in detailed routing) and 18.2 GB,
the finish 66 s.

4. Not checked
==============

The slice of this run has not been through sign-off (DRC, LVS, IR, slack),
and no GDS or views have been written from it. Its hold at FF is 9.6 ps,
below the 10 ps that flat timing was found to cost inside a block. The top
of run r14 was built and signed off on the views of run r10. Since run r10,
``flow/clock_balance.tcl`` has gained the top's balance procedures, so the
slice's routing stage is out of date by content and is to be run again with
this stage in the chain.
