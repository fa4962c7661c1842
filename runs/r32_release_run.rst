..
   ===========================================================================
   r32_release_run.rst: release run on a new machine's OpenROAD
   ===========================================================================

==================================================
r32: Release Run on a New Machine's OpenROAD
==================================================

1. Run
======

The release run (``make signoff``) was started from a clean clone of
``main`` with ``build/`` a new link, on a new machine whose build folders
were all empty. The machine's OpenROAD (26Q2, Yosys 0.69) stopped the
committed flow in four places that no earlier run had met. Each was read
from the log or a probe, fixed on ``main``, and the run was started again
in the same build folder from the new commit. The make stamps hash the
content of each stage's inputs, so a stage whose inputs had not changed was
kept and the others were made again.

==========  ==========================================================  ===========================
Start       Commit, result                                              Time
==========  ==========================================================  ===========================
a           4d0103d: slice route stage stopped (section 2, item 1)      16 min
b           e964223: slice route stage stopped (item 2)                 14 min
c           93b0d1b, then 5427ee2 for the top's files: slice flow       slice flow 2 h 49 min
            passed, slice sign-off run failed in electrical             (8 threads)
            (section 3); stopped to make the slice again
d           b712377: slice repair stage again; slice sign-off run       see section 4
            failed lvs on a GDS of start c (section 5)
e           0598b61, then d878647 and 96499bb for the top's second      3 h 8 min to the stop of
            detailed-route step: slice sign-off run s18 passed; top     the top's sign-off run
            missed setup by 3.1 ps, flat timing and skew checks
            failed (section 5)
f           b6a3c99: useful-skew stage; both sign-off runs passed,      1 h 34 min
            flat timing and skew checks failed (section 6)
==========  ==========================================================  ===========================

2. Differences of this machine's tools
======================================

A top probe ran beside the run in a build folder of its own, the top built
on the slice's placement views as CI builds it (4 threads), so that the top's
stages met the same tools before the release run reached them. Its timing
is not the top's, since those views carry no clock tree.

1. ``invalid command name "NULL"`` in the slice's route stage. The database
   now keeps the brackets of generate scopes escaped
   (``u_bank.g_bank\[0\].u_data_gate.u_icg``), while the timing name has
   them bare, so ``findInst`` on the timing name of a clock gate found
   nothing. The gated-branch balance now takes the instance from the timing
   object (``sta::sta_to_db_inst``). Commit e964223.
2. ``[ERROR EST-0104] inconsistent parasitics state`` at the route stage's
   ``repair_design``, after the gated-branch delays had been added by odb
   in the same session. A probe on the run's tree-stage database found the
   same error with a second global route, with an incremental global route
   around the edits and with a second ``estimate_parasitics``; with
   placement parasitics, or in a new session, the repair ran. The delays
   are now added in a stage of their own (``flow/rsm_slice/balance.tcl``,
   ``5_balance.odb``) and the route stage reads its database. Commit
   93b0d1b.
3. The top probe's tree stage stopped: the tree builder left the original
   lower clock gate of egress buffer 2, entry 0, with no net on its clock
   pin (in run r19 it had left a copy so). Such a gate is now hung on the
   clock net of its first clocked copy, as a copy is on its original's.
   The probe hung two gates. Commit 93b0d1b.
4. ``insert_buffer`` with ``-load_pins`` stopped the tool with signal 8 in
   the detailed placer (``pointOffMacro``, from the resizer's legalization
   of the new buffer), in a probe session on the probe's globally routed
   top. After one ``detailed_placement`` in the session, which moved no cell
   (0.0 um displacement on 49,597 cells), it ran. The top's clock repeaters
   and skew delays now run the placer once before their first buffer.
   ``insert_buffer -net`` without load pins (port and block-net buffers)
   ran without it. Commit 5427ee2.

5. The top probe's second detailed-route step, which loads the first
   step's database and routes on over its wires, stopped with
   ``[ERROR DRT-1231] Pin ... does not have access point`` (two register
   pins) in its first pass. The probe's first step had run one pass
   (``TOP_ROUTE_PASSES=1``, 60 min at 4 threads) and left 37,443 markers. The
   step runs only when the first leaves markers; in run r30 it left none
   after 8 passes. The step now runs the router through
   ``flow/rsm_top/route_resume.tcl`` (commits d878647 and 96499bb,
   section 5).
6. The repair stage's hold swaps stopped on a port buffer with
   ``[ERROR ODB-0368] Attempt to change master of dont_touch instance``. The
   loop now passes over dont_touch cells. Commit 923ff63.

With these fixes the top probe ran its tree stage, route stage, first
detailed-route step, and (on the first step's database, copied by hand as
``6_route.odb``) the repair stage's extraction and swap sessions, and its
edit session through the edits, legalization and removal of the wires,
where it was stopped before its whole route. The slice's repair stage had
already routed a whole slice that way.

3. Slice, start c
=================

The slice's stages ran at 8 threads. The route stage's report
(``6_route.rpt``) and the repair stage's (``6_eco.rpt``) give the figures
below, in ps.

===================================  ==========  ==========  =========  ==========
Step                                 Setup SS    Hold SS     Hold FF    Slew pins
===================================  ==========  ==========  =========  ==========
global route                         -51.4       -18.2       -11.9      .
global route, repaired               -38.0       +8.7        +0.3       .
global route, resized 3              -4.1        +12.7       -1.2       .
detailed route, extracted            -14.6       +23.6       -2.0       25 (SS)
repaired before the whole route      +10.7       +30.5       +15.0      0
whole route, extracted               -13.3       +32.6       +9.0       2 (SS)
after 11 threshold-voltage swaps     +6.4        +32.6       +9.0       2 (SS)
===================================  ==========  ==========  =========  ==========

The route stage's detailed route took 67 min and ended with no violation
after 8 passes (18,641 violations after the first); the repair stage, with
one port buffer (``out_ready``), 1,010 cells added and 56 changed, routed
again in 84 min with no violation after 11 passes, 19.8 GB at its peak. The
views took 2 min 17 s.

The slice's sign-off run in the release run passed 22 classes in its first
16 minutes (slack, equivalence, LVS, routing, ir and bench among them) and
failed electrical on the two
slew pins at SS: ``_58557_/A`` at 333.6 ps, a BUFx2 beside the south
edge at the end of a 110 um net from a scan flop's ``QN``
(``u_readout.g_buffer[1].buffer_q[215]``), and ``_31328_/Y`` at 325.7 ps,
an INVx2 driving a 146 um net to the ``out_data[65]`` port, against a limit
of 320 ps. Setup at the slow corner allows only threshold-voltage swaps
after the whole route, and they do not mend slew. The repair stage now cuts
wires at 100 um ahead of its whole route (commit b712377), as the top's
route stage does. The run was stopped with DRC still running, and the
slice's repair stage was made again.

4. Start d
==========

Start d kept every slice stage up to the route stage and made the repair
stage again with wires cut at 100 um: one port buffer (``out_ready``),
1,181 cells added and 48 changed, and before the whole route setup +10.3 ps
at SS, hold +30.5 ps at SS and +15.0 ps at FF, no slew pin. The whole route
ended with no marker after 13 passes (19,637 after the first; 11 passes in
start c), about 1 h 35 min. On its extraction setup was -15.5 ps at SS, and
22 threshold-voltage swaps took it to +8.0 ps; hold +30.8 ps at SS and
+7.7 ps at FF; no slew pin at either corner. The top's
files of commit 923ff63 were pulled into the run's checkout before its top
steps, with no slice file changed.

5. Start e
==========

The build folder outlived the session, with the checkout laid anew; the
top's tree stage of start d had been cut off by the session's end. The
slice's sign-off run of start d had failed lvs: 3,126 cells and 569,426
wires, vias or pins of the database were not in the GDS. The slice's GDS
was that of start c (08:01), older than the DEF of start d's finish
(10:01). The final DEF, netlist and SPEF had a rule with no recipe, and make
does not read the date of such a target again after its prerequisite is
made, so the GDS was judged up to date. A make of three files in a scratch
folder showed the same, and showed that an empty recipe (``;``) mends it.
Commit 0598b61 gives both levels' rules an empty recipe.

Start e ran ``make signoff`` at 0598b61 in a new clone on the same build
folder at 10:26. The stamps kept every slice stage; the GDS was streamed
again (10:27), the views were kept, and the top's synthesis, floorplan and
placement were kept. The slice's sign-off run (run s18, 6 jobs) gave
SIGNOFF PASS in 16 min 50 s: setup +8.1 ps and hold +7.7 ps in sign-off's
timing, cell area 6,364.3 um2, wire length 410,356 um, power 125.6 mW
(``runs/signoff.csv`` of the run's checkout).

The second detailed-route step was mended on ``main`` while the top's
stages ran, and pulled into the run's checkout before the first step
began (d878647, at 10:59) and during it (96499bb, which changes only
``route_resume.tcl``, a file of the second step's stamp alone). A probe
ran the second step on the top probe's first-step database (33,347
markers, 4 threads) with the router's messages copied by ``tee``:

* The router stopped with ``DRT-1231`` 12 minutes in, naming two pins
  (``u_egress.u_output.skid_data_q[56]/SI`` and
  ``u_rx1.repeat_data_q[244]/D``); the copy named both.
* With those two nets' wires destroyed, the router passed both pins and
  printed ``DRT-1231`` for a third at 30% of pass 0
  (``u_egress.u_fifo.g_row[24].row_q[7]/D``); the probe was stopped at
  40%, before the router's stop.

Each restart costs the router's setup and part of pass 0, and a new pin
may fail each time, so after two such restarts ``route_resume.tcl``
destroys every signal wire and starts the router from the guides alone, as
the first step and the repair stage's whole route do; neither met
``DRT-1231`` on this machine. The probe was stopped to leave the cores
and memory to the release run's detailed route. A stand-in router on
the release run's routed slice, which stops with ``DRT-1231`` on chosen
register pins, took each path of the procedure: a restart after one and
after two failing pins, the whole route after two restarts and after a
pin that failed again, the error after a failure of the whole route, and
the error when the copy names no pin (probe script
``route_resume_mock.tcl``, not kept in the repository). The real router
has not run the whole-route path of the second step.

The top's tree stage took 7 min 26 s at 8 threads, its route stage 29 min
13 s and the hold session 6 min 41 s (``*.time``). The route stage's report
(``6_route.rpt``) gives, in ps:

========================================  ==========  ==========  =========  =========
Step                                      Setup SS    Setup FF    Hold SS    Hold FF
========================================  ==========  ==========  =========  =========
global route                              -79.6       +138.6      -50.5      -49.5
setup repaired                            -51.0       +134.9      -50.5      -49.5
global-route parasitics read again        -44.9       +138.5      -50.6      -49.7
hold repair (792 cells)                   -12.6       +146.4      +8.4       +3.8
setup repaired again (30 cells)           -9.4        +146.4      +8.4       +3.8
hold repaired again (97 cells)            -9.4        +146.1      +12.8      +8.0
========================================  ==========  ==========  =========  =========

Setup at SS ends 29.6 ps short of run r30's on the same flow, with the
worst endpoints in the egress output registers (``eg_data_q[65]`` and its
neighbours); the global route has no overflow. The floor for detailed
routing is -20 ps, so the first detailed-route step started, at 14 threads.

The first detailed-route step ended with no marker after 7 passes (12,228,
1,997, 1,045, 12, 3, 3 and 0 markers) in 47 min 34 s at 14 threads, 21.8 GB
at its peak, so the second step had nothing to route. The repair stage's
report (``6_eco.rpt``) gives, in ps:

========================================  ==========  ==========  =========  =========
Step                                      Setup SS    Setup FF    Hold SS    Hold FF
========================================  ==========  ==========  =========  =========
detailed route, extracted                 -8.8        +146.1      +7.0       -0.9
after 9 threshold-voltage swaps           +1.4        +146.1      +7.0       -0.9
edits: setup repair                       +2.6        +146.1      +7.0       -0.9
edits: hold repair (72 cells added,       +2.6        +146.1      +17.2      +8.0
15 changed or moved)
whole route, extracted                    -3.1        +146.2      +17.4      +7.3
after the swaps on the new route          -3.1        +146.2      +17.4      +7.3
========================================  ==========  ==========  =========  =========

No pin was over the slew or capacitance limit at either corner. The hold
miss at FF was on one endpoint; no clock repeater and no skew delay
qualified. The whole route ended with no marker after 7 passes (12,177 to
0), and the edit session took 40 min 53 s at 14 threads, 24.0 GB at its
peak. The six endpoints short at SS after the whole route all run from
``eg_ready`` into the egress output registers (``eg_data_q[71]``, -3.1 ps,
and its neighbours): 445 ps of input delay after the budgets' reference
register (``u_egress.u_output.skid_data_q[503]``, 827.5 ps at SS), then
288 ps of which 178 ps lie in a buffer tree of up to seven levels that the
route stage's repairs had built (101 buffers over 526 loads, some driving a
single buffer), on cells that are all LVT already, so the swaps found
nothing. The finish took 2 min 39 s and the GDS 35 s.

The release run went on to the top's views, the project's checks and the
top's sign-off run (run s19, 10 jobs):

==========================  ======  =====================================================
Check                       Result  Figures
==========================  ======  =====================================================
check-fourstate             pass    .
check-scan-stages           pass    .
check-stages                pass    .
check-top-floorplan         pass    .
check-slvt                  pass    no SLVT cell at either level
check-flat-timing           FAIL    setup at SS -30.7 ps (TNS -2,824.8 ps), ``eg_ready``
                                    to ``eg_data_q[71]``; hold at SS +17.4 ps; the FF
                                    corner did not run (make stops at the first failure)
check-skew                  FAIL    101.2 ps at SS against 100 ps, FIFO lane 6's read
                                    clock (794.7 ps) to a bank register of slice 1
                                    (895.9 ps); the FF corner did not run
check-scan                  pass    19 chains traced and flushed, top and slice
s19 (sign-off, rsm_top)     FAIL    slack: setup at SS -3.228 ps, 6 of 20,195 endpoints
                                    (10.46 ps in all), ``eg_ready`` to ``eg_data_q[71]``;
                                    lock, rebuilt, size, structure, design, equiv,
                                    bench, coverage, rtl, placement, gatesim, mutants,
                                    crossings, grid, electrical, parasitics, corners,
                                    power and lvs passed; the run was stopped after
                                    41 min, before drc, routing, ir and the classes
                                    after them
==========================  ======  =====================================================

In flat timing the port budgets count from a register of a slice, whose
clocks arrive later (835 to 896 ps at SS) than the top's registers (798 to
860 ps): the reference arrives at 855.1 ps instead of 827.5 ps, and the
``eg_ready`` paths come 27.6 ps shorter than in the top's own timing. In run
r30 the two differed by 8.8 ps. On the global route the tree stage had
balanced the slices' registers to 5.7 ps before the mean of the top's. The
slice's own tree is longer than in run r16, the last slice whose figure is
recorded: the slice's clock network latency at SS runs from 366.3 to
475.9 ps, banks included (``6_final_latency_slow.rpt``), against register
arrivals of 307.9 to 373.3 ps in run r16.

A new buffer tree for the ``eg_ready`` select was tried in a scratch copy
of the repair stage's edit session (``ECO_STOP=edits``, not committed): the
widest buffer-only tree within four cells of the port lost its buffers, and
the 529 loads got 23 BUFx12f leaves of up to 24 loads, halved along the
longer side, under 4 BUFx16f. ``remove_buffers`` inside the incremental
global route stopped the session with GRT-0703 (no segment connects to the
pin position), and buffers removed by odb made the next ``insert_buffer``
stop with EST-0104; ahead of the incremental global route the edit ran,
but setup at SS fell from +1.4 to -193.5 ps, and to -67.3 ps after the
setup repair, where the old tree gave +2.6 ps, and five of the new nets
had no guides for the whole route. It was dropped.

6. Start f
==========

The useful-skew stage (``flow/rsm_top/skew.tcl``, commit b6a3c99) runs after
the repair stage: on its extraction, the LVT clock buffers above a register
that misses setup at SS, nearest the register first, are swapped to RVT
where the endpoint gains and hold into every register below them stays at
3 ps at both corners. On the repair stage's database it swapped four leaf
buffers of the output gate's first copy (6 to 8 registers each):
``eg_data_q[71]`` from -3.1 to +4.2 ps, ``[65]`` from -2.0 to +5.2 ps,
``[73]`` from -1.8 to +5.5 ps and ``[103]`` from -0.7 to +6.5 ps; setup at SS
+3.4 ps, hold at FF +6.5 ps, no pin over the slew or capacitance limit
(scratch run on a copy, 1 min 26 s). The flat miss of -30.7 ps is beyond
what such swaps give.

The run's top sign-off was stopped, its records kept apart, and
``make signoff`` started again at b6a3c99 in the same checkout and build
folder at 13:35. The stamps kept every stage up to the repair stage.

Start f ran the slice's sign-off run again (run s20, on the database of
s18; SIGNOFF PASS in 14 min 38 s, figures equal), the useful-skew stage
(the four swaps above), the finish, the GDS, the top's views, the top's
sign-off run and the project's checks. The release summary of
``make signoff`` (``build/release``) reads::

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
    check-flat-timing        FAIL
    check-skew               FAIL
    check-scan               PASS
    check-ir-sum             PASS
    release: FAIL, check-flat-timing, check-skew

Start f took 1 h 34 min, 26.2 GiB at its peak with the top's sign-off
running. The top's sign-off run s21 took 1 h 14 min at ``-j 10``. Its
figures (``runs/signoff.csv``, ``report.json``):

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Setup WNS, ``func``                    +3.5 ps SS, +110.5 ps TT, +146.2 ps FF
Hold WNS, ``func``                     +17.4 ps SS, +12.3 ps TT, +6.5 ps FF
Clock skew, port register skew         61.1 ps, 33.1 ps
Clock arrival (sign-off's figure)      777.4 ps SS, 464.0 ps FF
Static drop                            1.30% (9.1 mV)
Power on the workload run              773.7 mW, 734.4 mW of it in the macros'
                                       assumed powers
Wire length, vias                      699,864 um, 453,344
Cells, cell area                       37,062, 6,362.7 um2
=====================================  =========================================

The project's checks on the final netlists and SPEFs:

* ``check-flat-timing`` at SS: setup -25.4 ps (TNS -3,017.7 ps) on the
  ``eg_ready`` paths into the egress output registers, hold +17.4 ps. The
  release run stops the check at the first failing corner; run by hand
  afterwards (``make -k check-flat-timing-fast check-skew-fast``), FF gave
  setup +143.4 ps and hold +6.5 ps.
* ``check-skew``: 101.2 ps at SS against 100 ps (FIFO lane 6's read clock
  at 794.7 ps to a bank register of slice 1 at 895.9 ps); 80.8 ps at FF by
  hand.
* ``check-ir-sum``: at most 1.430% (VDD, slice 1: top 1.211% and slice
  0.219%) against 2%.
* ``check-scan``: 16 top chains and 3 slice chains traced and flushed.

Clock figures for the integration notes were read by a probe in OpenROAD
(``clock_figures.tcl``, not kept) on the final database and SPEF with one
corner's views loaded: the SDC's reference register is
``u_egress.u_arbiter.data_q[51]`` at SS, 827.3 ps late, and
``u_egress.u_output.eg_data_q[481]`` at FF, 492.9 ps; the top's 9,126
registers arrive from 798.5 to 860.1 ps at SS and 478.7 to 513.1 ps at FF.
The top's views give ``core_clk`` 1.68, 1.77 and 1.91 fF at SS, TT and FF.

7. What the misses need
=======================

Both levels pass sign-off from one ``make signoff`` run, and two of the
project's own checks fail, so the design is not signed off. Both misses
come from the top's registers arriving before the slices' once the route is
extracted: 798.5 to 860.1 ps at SS against 834.8 to 895.9 ps, where the tree
stage had set the slices 5.7 ps before the top's mean on placement
estimates of the clock wires. Read in the top alone, the port budgets
count from a top register; read flat, from a slice register 27.6 ps later,
which the ``eg_ready`` paths lose. A probe on the top of start e read the
slack of the top's paths across the slice pins at SS: +43.4 ps into the
slices (a scan path) and +39.7 ps out of them.

The tree stage's report (``5_cts.rpt``) gives the estimate on the global
route at SS: the slices' registers at 908.9 ps (their pins at 565.9 ps and
the view's insertion) and the top's regions at means of 896 to 926 ps. Once
extracted, the top's registers lie 798.5 to 860.1 ps and the slices' 834.8
to 895.9 ps: the top's own tree came about 88 ps earlier than estimated,
the path to the slice pins about 44 ps (the slices' arrivals less the
view's 310.0 to 376.8 ps of insertion). A probe on the final top (``rc_cal.tcl``, not kept; SS alone)
set the clock wires' estimate against the extraction:

================================  ==================  ==================
Clock wires                       Top registers,      Slice pins
                                  mean arrival
================================  ==================  ==================
extracted (final SPEF)            826.9 ps            495.1 to 498.2 ps
placement estimate, M5 (flow)     886.6 ps            536.7 to 538.9 ps
placement estimate, M6            862.3 ps            514.1 to 515.9 ps
placement estimate, M7            831.1 ps            491.5 to 493.0 ps
================================  ==================  ==================

The flow estimates clock wires with M5's resistance and capacitance; the
top's tree, routed on M4 to M7 with its non-default rule, reads within 5 ps
of its extraction with M7's. With M5 the top's registers come 60 ps late
and the slice pins 41 ps, so a tree balanced on that estimate leaves the
top's registers about 19 ps early. The rest of the 44 ps lies in the
slice's view: the slices' registers arrive 834.8 to 895.9 ps flat, while
the pins plus the view's insertion (310.0 to 376.8 ps) give 805 to 875 ps.
Two ways are open and neither has run:

* Balance the tree on clock wires estimated as routed (M7's figures above)
  and against the slices' registers as they arrive flat (the view's largest
  insertion comes nearer than its mean), so that the top's registers meet
  the slices' once routed. That shortens the paths into the slices by as
  much. The tree stage that balanced on the distribution's own extracted
  wire figures (commit 672c7c7, reverted) was a first step this way.
* Build the ``eg_ready`` select's buffer tree in the route stage for delay:
  178 of its 288 ps lay in seven levels of buffers. The try at the repair
  stage (section 5) left setup worse.

8. Not run
==========

Run r32 is recorded from a build folder whose later starts kept the stages
whose inputs had not changed; no single start made every stage. The
hand-off (``make handoff``) was not run, since the release did not pass.
