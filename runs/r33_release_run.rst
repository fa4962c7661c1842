..
   ===========================================================================
   r33_release_run.rst: release run with the top's tree balanced as routed
   ===========================================================================

==========================================================
r33: Release Run with the Top's Tree Balanced as Routed
==========================================================

1. Run
======

The release run (``make signoff``) was started at 15:38 from a clean clone
of ``main`` at commit 6bd9a1b, with ``build/`` linked to the build folder of
run r32. The make stamps hash the content of each stage's inputs, so the
stages whose inputs had not changed were kept: every slice stage (made in
run r32, starts c and d, at commits 93b0d1b and b712377) and the top's
stages up to placement. The run made the top again from its tree stage, and
ran both sign-off runs and every project check. No single start of the
build folder has made every stage of both levels.

The one change against run r32f is in the top's tree stage
(``flow/rsm_top/cts.tcl``, commit 6bd9a1b), as the record of run r32,
section 7, proposed:

* the stage estimates clock wires with M7's resistance and capacitance
  (``set_wire_rc -clock -layer M7``) in place of the flow's M5. On run r32f
  M7's estimate read the top's registers within 5 ps of extraction and
  M5's 60 ps late;
* the slices' insertion is taken as the largest clock tree path of the
  slice's view (376.8 ps at SS) in place of the midpoint of its smallest
  and largest (343.4 ps). Flat, run r32f's slices arrived about 369 ps
  after their pins at SS, midway.

2. Tree stage
=============

The tree stage took 8 min 26 s (``5_cts.rpt``; placement parasitics, SS):

=====================================  ==================  ==================
Figure                                 Run r32f            Run r33
=====================================  ==================  ==================
Slices' registers (target)             880.3 ps            817.7 ps
Slice pins                             536.6 to 537.3 ps   440.8 to 441.0 ps
Delay line, slice spine delay          1, 2 a side         1, none
Setup SS, hold FF after repair         -0.7 ps, -51.6 ps   +0.2 ps, +3.2 ps
Cells after hold repair                48,519              47,906
=====================================  ==================  ==================

The top's regions came to means of 803.3 to 836.2 ps (the output
registers' 836.2 ps with their 20 ps lag). On the tree stage's global
route, whose clock wires read late against extraction in both runs, the
slices' registers read 891.2 ps and the regions' means 876.1 to 927.7 ps.

3. Route stage and first detailed-route step
============================================

The route stage's report (``6_route.rpt``), in ps; "slices against the top"
is the route stage's own reading of the slices' registers against the
top's on the global route:

===================================  ==========  ==========  =========  =============
Step                                 Setup SS    Hold SS     Hold FF    Slices against
                                                                        the top
===================================  ==========  ==========  =========  =============
global route                         -71.7       -0.3        -8.9       -50.0
global route, repaired               +18.4       +21.7       +8.0       -45.9
run r32f, global route, repaired     -9.4        +12.8       +8.0       -5.7
===================================  ==========  ==========  =========  =============

The global route took 26 min 33 s and its hold session 6 min 39 s, with no
overflow. The first detailed-route step (14 threads) took 49 min, ended
with no violation after five passes (11,852 after the first), 20.1 GiB at
its peak, so the second step did not run.

4. Repair, useful-skew and finish stages
========================================

The repair stage's report (``6_eco.rpt``), in ps:

===================================  ==========  ==========  =========
Step                                 Setup SS    Hold SS     Hold FF
===================================  ==========  ==========  =========
detailed route, extracted            -9.2        +2.3        -3.6
six setup swaps                      +11.9       +2.3        -3.6
edits (250 cells added), estimated   +19.2       +22.6       +8.0
whole route, extracted               +11.5       +23.7       +5.0
===================================  ==========  ==========  =========

The whole route ended with no violation after five passes, 22.7 GiB at its
peak; the stage took 40 min 45 s. No pin missed its slew or capacitance
limit. The useful-skew stage swapped no clock buffer (no endpoint missed
setup), so ``6_skew.odb`` holds the repair stage's design. The finish stage
took 2 min 15 s: 36,308 cells, 6,293.9 um2 without taps, no SLVT cell.

A probe on the first detailed-route step's database and the repair stage's
first extraction (netlist written from ``6_route_first.odb``, not kept) ran
the project's flat checks at SS: skew 79.5 ps, and flat timing setup
-9.2 ps (the top's own figure at that point) and hold -0.7 ps on
``scan_in[15]`` into ``u_rx0.repeat_data_q[127]``. On the final top, after
the repair stage's edits and whole route, flat hold at SS is +23.7 ps
(below).

5. Sign-off runs and checks
===========================

The release summary of ``make signoff`` (``build/release``) reads::

    slice-flow               PASS
    slice-abstract           PASS
    top-flow                 PASS
    top-route                PASS
    top-finish               PASS
    top-abstract             PASS
    rsm_slice-signoff        SIGNOFF PASS rsm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    rsm_top-signoff          SIGNOFF PASS rsm_top: 30 passed; not applicable: frozen, antenna, faults, record
    check-fourstate          PASS
    check-scan-stages        PASS
    check-stages             PASS
    check-top-floorplan      PASS
    check-slvt               PASS
    check-flat-timing        PASS
    check-skew               PASS
    check-scan               PASS
    check-ir-sum             PASS
    release: PASS

The run took 3 h 37 min, 27.1 GiB at its peak with the top's sign-off
running. The slice's steps took 1 to 2 s each, since every stage was kept.
The slice's sign-off run s22 (16 min 35 s at ``-j 6``, on the database of
s18 and s20) gave figures equal to theirs: setup +8.1 ps at SS, hold
+7.7 ps at FF. The top's sign-off run s23 took 1 h 20 min at ``-j 10``. Its
figures (``runs/signoff.csv``, ``report.json``):

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Setup WNS, ``func``                    +11.5 ps SS, +116.4 ps TT, +149.2 ps FF
Hold WNS, ``func``                     +23.7 ps SS, +13.8 ps TT, +5.0 ps FF
Worst setup path at SS                 ``u_egress.g_buffer[0].u_buffer.taken_q[0]``
                                       to ``u_egress.u_arbiter.data_q[309]``
Worst hold path at FF                  ``u_egress.u_arbiter.data_q[47]`` to FIFO
                                       lane 0's ``wdata_in[47]``
Clock skew, port register skew         50.1 ps, 29.5 ps
Clock arrival (sign-off's figure)      763.4 ps SS, 455.8 ps FF
Static drop                            1.29% (9.1 mV)
Power on the workload run              773.2 mW, 734.4 mW of it in the macros'
                                       assumed powers
Wire length, vias                      694,812 um, 445,691
Cells, cell area                       36,308, 6,293.9 um2
=====================================  =========================================

The other checks of the release: ``check-ir-sum`` at most 1.430% (VDD,
slice 1: top 1.211% and slice 0.219%) against 2%; ``check-slvt`` no SLVT
cell at either level; ``check-scan`` 16 top chains and 3 slice chains
traced and flushed.

The project's checks on the final netlists and SPEFs
(``make check-flat-timing``, ``make check-skew``):

==========================  ============================  ============================
Check                       SS                            FF
==========================  ============================  ============================
Flat timing, setup          +11.5 ps                      +149.2 ps
Flat timing, hold           +23.7 ps                      +5.0 ps
Skew across the hierarchy   73.2 ps, limit 100 ps         52.8 ps
==========================  ============================  ============================

Flat, the registers' clock arrivals are, in ps:

==================  ==================  ==================
Registers           SS                  FF
==================  ==================  ==================
top (9,126)         787.1 to 840.0      471.6 to 505.1
slices (4 x 7,601)  779.9 to 839.6      480.4 to 523.3
receive macro       853.2               507.0
banks (32)          799.2 to 837.2      489.3 to 524.3
FIFO lanes (8)      789.8 to 841.7      472.9 to 504.8
==================  ==================  ==================

The top's registers now lie over the slices' (run r32f: 798.5 to 860.1 ps
against 834.8 to 895.9 ps at SS). The skew at SS runs from a register of
slice 3 to the receive macro's clock pin; at FF, from a top register to a
bank of slice 1.

Clock figures for the integration notes were read by a probe in OpenROAD
(``clock_figures.tcl``, not kept) on the final database and SPEF with one
corner's views loaded: the SDC's reference register is
``u_egress.g_buffer[1].u_buffer.g_entry[1].lower_data_q[148]`` at SS,
812.5 ps late, and ``u_rx2.repeat_par_q[6]`` at FF, 482.9 ps. The top's
views give ``core_clk`` 1.68, 1.77 and 1.91 fF at SS, TT and FF. The scan
trace of ``make check-scan`` gives the top's chains 12 to 15 2,239, 2,277,
2,277 and 2,309 flops, all inverted.

6. Not run
==========

The slice was not made again, since its inputs had not changed since run
r32, so this run did not rebuild every level: its slice stages were made
in run r32 (starts c and d) and its top stages up to placement earlier
still, in the same build folder. A ``make signoff`` from an empty build
folder, which rebuilds both levels, has not run on this commit; the slice's
flow alone took 2 h 49 min at 8 threads in run r32, start c. The hand-off (``make handoff``) was not run.
