..
   ===========================================================================
   r18_top_on_signed_slice.rst: top on the signed-off slice, global route
   ===========================================================================

=========================================
r18: Top on the Signed-Off Slice to Route
=========================================

1. Run
======

``make top-grt top-bumps THREADS=8`` from synthesis at commit 6545927, in a
checkout of its own, with the slice of run r16 (signed off by run s07) and
its views from the final database and SPEF. Those views were written
before the slice's finish renamed its leaf nets (run s05), so the SPEF they
came from lacked parasitics on 442 leaf nets of the slice's tree; run s07
signed off the refinished slice, whose views differ by those nets. The
top's grid is still the one of run r14, since the grid changes of commit
4bcc1c2 came later.

2. Tree stage
=============

The distribution of run r17 held on the real slice views. After the tree
stage's repair, on placement parasitics, the top was 13.9 ps short of setup
at SS and 0.3 ps short of hold at FF, with 2,787 hold buffers (49,743 cells
with taps, 34,662 of the top's own logic without them). The regions'
registers at SS are given below, on placement parasitics and on the global
route at the end of the stage.

==============  ======================  ======================
Region          Placement parasitics    Global route
==============  ======================  ======================
Slices          814.3                   844.2
stage 1, 2      792.9 to 841.3          822.6 to 882.5
fifo            824.0 to 840.4          874.6 to 895.5
output          818.0 to 852.4          861.0 to 914.6
arbiter         810.1 to 823.1          856.2 to 974.6
buffer_1        807.9 to 821.5          838.7 to 1,001.5
buffer_3        809.5 to 842.1          868.1 to 920.2
==============  ======================  ======================

On the global route two local trees spread far more than on the estimate:
the arbiter's (118.4 ps) and egress buffer 1's (162.9 ps), both in the
north band, where their long leaf nets detour. The arbiter's registers then
come 100 ps after the slices' on average.

3. Global route
===============

The route stage's global route, before its repair, gave::

    global route
      slow   setup WNS   -258.5 ps  TNS   -84242.6 ps  hold WNS   -107.7 ps
      fast   setup WNS     78.6 ps  TNS        0.0 ps  hold WNS   -116.8 ps
    slices against the top's registers: -40.1 ps

The same global route, read in a scratch session (``top_paths.tcl``, not
committed), has 1,117 failing endpoints at SS in these classes:

==========================================  =========  ==========
Endpoints                                   Count      Worst
==========================================  =========  ==========
Output clock gates ``u_out_gate``,          2          -258.5
``u_skid_gate`` (gating check)
``u_output.eg_data_q``                      512        -165.9
``u_output.skid_data_q``                    452        -114.0
``u_arbiter.data_q``                        54         -143.4
FIFO ``reserved_q``, buffer ``full_q``,     25         -116.5
``ready_q``, output ``select_q``
Configuration ``enable_q``, ``value_q``     29         -57.9
==========================================  =========  ==========

The worst is a gating check. The output's clock gates sit at the top of the
output region's local tree and take their clock at 627 ps, while the FIFO's
``count_q`` launches their enable at 912 ps, so 285 ps of the cycle go to
the tree below the gate. It is the fault that commit 1aec39a removed for
the output registers' ``eg_ready`` enable, now on the skid and output
gates. Hold at FF fails mostly at the arbiter's data registers (512 at up to
-116.8 ps), behind the arbiter tree's late leaves.

The route stage's repair on these parasitics then took setup at SS from
-168.5 ps (after its electrical repair) to -40.4 ps on 589 endpoints (TNS
-15,855.8 ps), in the resizer's own estimate before the next global route.
Its hold repair, starting from -116.8 ps, then showed no progress line for
over an hour, as in run r13, and the run was stopped there, so no repaired
global route exists.

4. Findings and next steps
==========================

The distribution itself holds: every region lies within 60 ps of its
placement estimate except the two north-band trees above. The top is not
routed in detail, since the route stage's floor of -20 ps stops it. These
are the causes that the next runs must remove:

- the arbiter's and egress buffer 1's local trees on the global route (leaf
  balance on global-route parasitics, as the slice's route stage does for
  its gated branches),
- the output clock gates' enable (the gate's clock is early by its subtree,
  so the gate wants to sit at its registers or the enable must start a
  cycle earlier),
- the egress buffers' read selects into the arbiter's data mux, buffered as
  chains of weak buffers by placement repair (``repair_design -buffer_gain``
  stopped with ``EST-0104 inconsistent parasitics state`` in a trial, run
  r17c).

5. Run r19, clock gate copies
=============================

Run r19 (commit 54afde4, the grid of commit 4bcc1c2 and the refinished
slice views of run s07) copied every clock gate with more than 64
registers at placement, one copy for each group of 64 at the group's
centre, so that no gate heads a deep subtree. Nineteen gates were copied:
the sixteen entry gates of the egress buffers (five copies each), and the
arbiter's and the output's gates (nine each).

================================  =================  =================
Figure                            r18                r19
================================  =================  =================
Placement, ideal clocks, setup    -203.3             -87.6
Tree stage after repair, SS/FF    -13.9 / -0.3       -3.0 / +3.4
Global route, setup SS, TNS       -258.5,            -228.5,
                                  -84,242.6          -33,239.7
Global route, hold SS / FF        -107.7 / -116.8    -37.5 / -46.5
================================  =================  =================

Its figures are not valid, and the change was withdrawn (commit dd1f6d3).
One copy of egress buffer 0's first lower gate left the tree stage with no
clock on its ``CLK`` pin, although placement had joined it to
``core_clk``, so its 52 registers were unclocked and their paths untimed.
The route stage reported ``slices against the top's registers: +inf ps``,
which gave it away. Which step of the tree stage dropped the pin is not yet
known, and the run was stopped before its repair.
