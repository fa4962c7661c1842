..
   ===========================================================================
   r07_slice_first_route.rst: first clock tree and routing of the slice
   ===========================================================================

=====================================
r07: Slice Clock Tree and First Route
=====================================

1. Run
======

``make slice-route THREADS=8`` on the slice placed with scan (three chains of
2,533 to 2,534 flops, stitched by location), with ``flow/rsm_slice/cts.tcl``
and ``flow/rsm_slice/route.tcl`` as they stood after commit d3f7fdf. The
banks' clock pins were taken off the tree before clock tree synthesis and
joined to it afterwards, and timing was repaired at SS and FF after the tree
and after global routing.

2. Result
=========

The figures at each stage are given below (ps, SS unless marked).

==============================  ==========  ==========  ==========  ==========
Stage                           Setup WNS   Setup TNS   Hold WNS    Hold at FF
==============================  ==========  ==========  ==========  ==========
Clock tree, repaired            -2.4        -6.9        +14.4       -1.7
Global route                    -31.8       -2,224.2    +14.1       -2.3
Global route, repaired          -15.6       -48.0       +14.8       +3.1
==============================  ==========  ==========  ==========  ==========

Global routing had no overflow. The cell area after the tree was
6,316 um2, 55.0% by the project's definition, against 54% planned. Detailed
routing went from 15,216 violations after the first iteration to 86 after
the fifth and then stayed between 76 and 44 for seven more iterations::

    [INFO DRT-0199]   Number of violations = 15216.
    ...
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 44.

It was stopped after 70 minutes (21.8 GB peak), because the scan stitch
script changed under it and the stage had to be redone in any case.

3. Findings
===========

The clock latency at SS ranges from 186 ps (context-table flops) to 453 ps
(the banks' clock pins), a skew of 267 ps against the target of 100 ps
across the hierarchy. The banks' pins, joined to the register tree after
synthesis, sit at the end of the longest branch. The line-buffer clock gates
are also clocked 180 ps ahead of the capture registers that feed the read-out,
which shows as 269 ps of setup skew on that path. Both call for a designed
tree: the banks and gates balanced as leaves of their own branches. The
remaining detailed-routing violations were not read before the run was
stopped.

4. Not checked
==============

No extracted timing, fill, GDS or sign-off ran on this database.
