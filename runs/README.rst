..
   ===========================================================================
   README.rst: run table of the engine
   ===========================================================================

=====================================
Egress Cell Reassembly Engine: Runs
=====================================

1. Layout runs
==============

Each layout run is listed below with the commit of its RTL and scripts. Timing
is at the SS corner, in ps, with ideal clocks, 27 ps of setup uncertainty and
5% derates until a clock tree exists. Hold before the tree is reported only
for information, since no hold repair has been run. Area is the standard-cell
area in um2 with taps. The last column names the record, kept under that
run's number, for the runs that decided something.

=====  =========  =========================  =========  ========  =========  =========  =========  ====  =========  ================================
Run    Level      RTL and scripts            Stage      WNS       TNS        Hold WNS   Overflow   DRC   Area       Record
=====  =========  =========================  =========  ========  =========  =========  =========  ====  =========  ================================
r01    slice      0b28c34, CONTEXTS 6 to 8   synthesis  .         .          .          .          .     4,649      r01
r02    slice      0b28c34, CONTEXTS 8        placement  +27.6     0          -12.3      .          .     4,854.5    r01
r03    slice      2b3acd8, CONTEXTS 6        placement  -5.9      -21.8      -12.3      .          .     4,743.8    r01
r04    top        0b28c34, CONTEXTS 8 views  placement  -544.2    -755,045   -19.3      .          .     4,308.7    r04
r05    top        0e9eae2, CONTEXTS 6 views  placement  +63.2     0          -18.2      .          .     4,143.2    r04
r06    top        macro grid fix             placement  +69.6     0          -19.0      .          .     4,141.1    .
r07    slice      d3f7fdf, scan, tree        route      -15.6     -48.0      +14.8      0          44    6,316.2    r07
r08    top        scan and tree              tree       -55.7     -314       -10.7      39,566     .     5,883      r08
r09    slice      edea7ba, second attempt    route      -17.0     -80.1      +14.6      0          4     .          .
r10    slice      fd9168d, bank clocks       final      -9.2      -19.9      -2.3 FF    0          0     6,317.8    r10
r11    top        fd9168d, 2:1 outline       placement  -9.0      -9.0       -7.2       0 (probe)  .     5,037.4    .
r12    top        scan stages, leaf balance  tree       -130.3    -1,561.6   -75.8 FF   .          .     6,066.6    r12
r13    top        split route stage          grt        -358.1    -56,318    -193.2 FF  0          .     .          r13
r14b   top        1aec39a, egress blocks     placement  -142.8    -49,578    -35.9 FF   0 (probe)  .     5,319.0    r14
r14d   top        same                       grt        -638.9    -146,942   -130.2 FF  0          .     7,040.0    r14
r14e   top        8ac0611, floor -1,000      final      -484.6    -123,198   -82.0 FF   0          0     7,265.5    r14
r15    slice      repair on extraction       final      +5.0      0          +9.6 FF    0          0     .          r15
r16a   slice      a6d5799, straps, leaves    grt        -37.3     -724.4     -14.3 FF   0          .     .          r16
r16    slice      bb740db, resize on route   final      +5.9      0          +9.9 FF    0          0     6,518.8    r16
r17    top        distribution from C        grt        -193.4    -66,690.9  -37.3 FF   0          .     .          r17
r17b   top        eg_ready mid-row           grt        -146.7    -37,166.8  -87.5 FF   0          .     .          r17
r17c   top        repair_design gain 4       placement  .         .          .          .          .     .          r18
r18    top        6545927, signed-off slice  grt        -258.5    -84,242.6  -116.8 FF  0          .     .          r18
r19    top        54afde4, gate copies       grt        (-228.5)  (-33,240)  (-46.5)    0          .     .          r18
r20a   top        3a6efc5, capacity 0.10     grt        -85.7     -1,435.4   -19.7 FF   0          .     .          r20
r20b   top        c91a5fc, setup on last GR  grt        -8.6      -91.2      -22.3 FF   0          .     .          r20
r21p   top        3edcaca, placement views   grt        (-22.1)   (-1,641)   (-11.9)    0          .     .          r21
r21    top        3edcaca, buffer blocks     grt        -44.3     -6,510.5   +5.9 FF    0          399   .          r21
r21b   top        11c8d45, SDC read again    grt        -24.5     -28.5      +4.4 FF    0          .     .          r21
r21c   top        6206ea2, beside the lanes  grt        -20.3     -20.3      +6.0 FF    0          .     .          r21
r21d   top        11c8d45, max wire 120 um   grt        -26.3     -2,373.2   +1.3 FF    0          .     .          r21
r22p   top        6206ea2, resistance-aware  grt        +5.0      0          +6.0 FF    0          .     .          r22
r22    top        0b930ff, resistance-aware  grt        +5.0      0          +6.0 FF    0          774   .          r22
r23    top        1d10eb0, single-width NDR  grt        +5.4      0          +6.0 FF    0          .     .          r22
r24s   slice      6ded77d, release run       final      +5.9      0          +9.9 FF    0          0     .          r24
r24    top        6ded77d, release run       grt        +5.3      0          .          0          .     .          r24
r25    top        6ded77d, r24 continued     route      .         .          .          .          60    .          r25
r26    top        6ded77d, route again       route      .         .          .          .          .     .          r26
r27    top        0bb60bb, merge by halves   grt        +5.1      0          +6.1 FF    0          .     .          r27
r27r   top        5b02f13, two-step route    route      .         .          .          .          0     .          r27
r28    top        b8b08f8, routed repair     route      +6.6      0          -1.6 FF    .          0     .          r28
r28g   top        68c67a1, edits at grt      grt        +5.3      0          +6.0 FF    0          .     .          r28
r29g   top        0666bff, tree split        grt        +4.3      0          +6.1 FF    0          .     .          r29
r29    top        9470ab4, swaps only        final      +11.6     0          -3.3 SS    .          1     .          r29
r29p   top        1e5270c, route margins     grt        +20.1     0          +8.0 FF    0          .     .          r29
r30g   top        9470ab4 with 1e5270c       grt        +20.2     0          +8.3 FF    0          .     .          r30
r30a   top        113b36c flow, swaps only   final      +14.3     0          -7.4 SS    .          0     .          r30
r30    top        113b36c flow, edits        final      +16.6     0          +6.3 FF    .          0     .          r30
r31t   top        672c7c7, own wire figures  tree       -0.1      -0.1       +2.3 FF    .          .     .          r30
r32c   slice      93b0d1b, release run       final      +6.4      0          +9.0 FF    0          0     .          r32
r32p   top        5427ee2, CI-style probe    route      .         .          .          0          .     .          r32
r32d   slice      b712377, release run       final      +8.0      0          +7.7 FF    .          0     6,491.3    r32
r32e   top        0598b61, release run       final      -3.1      -9.9       +7.3 FF    0          0     6,362.7    r32
r32f   top        b6a3c99, useful skew       final      +3.2      0          +6.5 FF    0          0     6,362.7    r32
r33    top        6bd9a1b, tree on M7 RC     final      +11.5     0          +5.0 FF    0          0     6,293.9    r33
=====  =========  =========================  =========  ========  =========  =========  =========  ====  =========  ================================

Runs r30g, r30a and r30 were built on a branch whose commits the repository
does not hold. By the record of run r30 it held commit 9470ab4 with the route
stage of commit 1e5270c, and from run r30a on the repair stage of commits
004626f and 113b36c, so ``113b36c flow`` names that content. Run r31t was
built from commit 672c7c7, which ef1b78e reverted on ``main``. Run r32p is a probe of the top's
stages on this machine's OpenROAD, on the slice's placement views, so its
timing is not the top's. Runs r32d, r32e and r32f are the slice and the top
of the release run r32 in one build folder, whose later starts kept the
stages whose inputs had not changed (record of run r32); r32f is r32e's
routed top with four clock buffers swapped by the useful-skew stage. Run
r33 is the top of the release run r33, made again from its tree stage in
the same build folder with the slice of run r32d (record of run r33).
Their area is the cell area without taps from the finish report, the
slice's with its 127.0 um2 of taps.

2. Function runs
================

The testbench and sign-off function runs are listed below.

=====  =========================  ==================================================  ==========  ==========  ==============
Run    Commit                     Command                                             Load (%)    Latency     Mutants
=====  =========================  ==================================================  ==========  ==========  ==============
b01    6405788, CONTEXTS 8        ``signoff run signoff/rsm_top.toml --only           99          12          18/20 control
                                  lock,design,bench,mutants``
b02    2b3acd8, CONTEXTS 6        same                                                99          12          30/30, 20/20
b03    6c37ce2, clean checkout    ``.ci/run`` (5 min 16 s)                            99          12          passed
b04    0e9eae2                    ``signoff run signoff/rsm_top.toml --only           99          14          30/30, 19/20
                                  lock,design,bench,mutants``
b05    eb36ab7                    same                                                99          14          30/30, 20/20
b06    1aec39a, eg_ready select   ``signoff run signoff/rsm_top.toml --only           99          14          30/30, 20/20
                                  lock,design,bench,mutants,coverage``
b07    7e99eac, chain stages      same, as two runs (``lock,design,bench`` and        99          14          30/30, 20/20
                                  ``mutants,coverage``)
b08    0bb60bb, merge by halves   same, as two runs, one thread                       99          14          30/30, 20/20
=====  =========================  ==================================================  ==========  ==========  ==============

Run b01's mutant analysis first left two control survivors (a configuration
cell cut short after beat 0, and a cell cut short at beat 2). Both were
answered with directed cases in the bench, and run b02 catches all 30 and all
20. The reworked egress band of run b04 left one survivor, the arbiter's
round-robin pointer stuck at "granted", which only changes fairness. The
back-pressure run now checks that any four consecutive words come from four
slices while every slice is backlogged, and run b05 catches all 50.

Run b07 is the first on the RTL with the slice chain stages in
``rsm_scan_stage``. Bench, mutants and coverage pass as before (line
coverage 448 of 448). The bench cannot see the stage registers, since the
slices leave their scan ports unused in the RTL, so ``make
check-scan-stages`` checks them (see the Checks document, section 8).

Run r26 repeated the first two passes of run r25's detailed route, with
the same markers (23,764 and 7,238), and was stopped for run r27.

Run b08 is the first on the RTL whose arbiter merges the slices' words by
halves (``rsm_word_merge``, record of run r27). Bench, mutants and coverage
pass as before (line coverage 447 of 447, branches 149 of 149).

Run r06 differs from r05 only in the floorplan: the receive macro's origin is
put on its own 0.192 um pin grid, and the slices and lanes on the M4 and M5
track grids, which widens the channels from 10.044 to 10.368 um and leaves the
die 630.720 by 272.70 um. The top floorplan check passes on it.

The global-route figures of runs r17b, r18 and r19 are those before the
route stage's repair, and those of r17, r20a, r20b and r21 are after it.
Run r21p's figures are in parentheses because it took the slice's views
from the slice's placement, whose timing is not real; it served only to
compare placements and repair steps. Run r21's DRC figure is the detailed
router's count after its seventh pass, when it was stopped, and run r22's
after its tenth. Run r19's figures are in
parentheses because 52 of its registers had lost their clock, and its change
was withdrawn (record r18, section 5). Run r17c tried
``repair_design -buffer_gain 4.0`` at placement on r17b's grid and stopped
at once with ``EST-0104 inconsistent parasitics state``.

Run r09 is the slice's second routing attempt with the floorplan and tree
settings of commit edea7ba. Global routing had no overflow and -17.0 ps at SS
after repair. Detailed routing fell from 15,672 violations to 4 by the sixth
iteration and then stayed at 4 for over thirty iterations, so it is not
converging. The four markers are M4 spacing faults at each upper bank's
``rd_out[0]`` pin, which touches the lower bank of its stack, so the floorplan
now leaves two M4 tracks between the banks of a stack; that change is not yet
routed. With OpenRCX parasitics the routed database had -33.4 ps of setup at
SS and -5.2 ps of hold at FF.

Run r11 grows the top's north band from 39.15 to 81.81 um, for an outline of
630.720 by 315.360 um (2.00 to 1), sets the lane pairs 16 um apart half way
up the band and puts the egress pins at a 0.48 um pitch. A global route of
the placed top (``make top-route-probe``) then leaves no overflow, against
34,201 in the same probe on the outline of run r08. It used the slice's
placement view, since the routed one did not exist yet.

After run r10 a repair stage on extracted parasitics (``make slice-eco``)
was tried on the routed slice. Its incremental detailed route stopped with a
broken net (``checkConnectivity break, net cfg_enable[5]``). Run r15 is the
reworked stage, run in a scratch folder on a copy of r10's database; it is
now in the chain to the final database, but the slice's files of run r10
are still the ones that the top and the sign-off runs read.

3. Sign-off runs
================

Each whole ``signoff run`` is listed below with the database it judged. Its
main figures are recorded in ``runs/signoff.csv`` by ``--record``.

=====  =========  ========================  =========  ==============================================
Run    Level      Database                  Verdict    Failed checks
=====  =========  ========================  =========  ==============================================
s01    rsm_slice  r10 final, 3438759        FAIL       structure, ir, slack, electrical (23 passed)
s02    rsm_slice  r10 final, allow entries  FAIL       ir, slack, electrical (24 passed)
s03    rsm_top    r14 final, 132712d        FAIL       equiv, rtl, crossings, ir, drc, slack, clocks,
                                                       electrical, levels (21 passed)
s04    rsm_slice  r10 final, d6cf5e7        OPEN       ir, slack, electrical, all pending (24 passed)
s05    rsm_slice  r16 final, bb740db        FAIL       gatesim, equiv, rtl, structure, crossings, power,
                                                       parasitics (net names), slack and electrical
                                                       (stale pending rows), ir (18 passed)
s06    rsm_slice  r16 final, caeeb8a        FAIL       ir (stale pending row only, 27 passed)
s07    rsm_slice  r16 final, 79bb8bb        PASS       none (28 passed)
s08    rsm_slice  r21 slice, a381073        PASS       none (28 passed); slice rebuilt from a clean
                                                       checkout, figures equal to s07's
s09    rsm_slice  r24 slice, 6ded77d        PASS       none (28 passed); release run, figures equal
                                                       to s08's
s10    rsm_top    r27 final, d31c78e        FAIL       crossings, ir, drc (stale pending rows only);
                                                       open: slack, clocks, electrical, levels
                                                       (23 passed)
s11    rsm_slice  r24 slice, 1d69bec        PASS       none (28 passed); the copy of run r24's slice
                                                       in run r27's build folder, figures equal to
                                                       s09's
s12    rsm_top    r28 final, b8b08f8        none       started 08:52; 15 classes passed by 10:13,
                                                       slack (hold -1.2 ps FF) and electrical (11
                                                       slew pins) failing in its reports; the
                                                       session ended before its verdict and no
                                                       report was written; see the record of run
                                                       r28
s13    rsm_slice  r24 slice, 0666bff        PASS       none (29 passed); the copy of run r24's slice
                                                       in run r29's build folder, 2 h 17 min at
                                                       ``-j 1`` beside the top's detailed route
s14    rsm_top    r29 final, 9470ab4        FAIL       clocks, levels (stale pending rows only);
                                                       open: slack (hold -3.5 ps SS, -0.6 ps FF),
                                                       electrical (151 slew pins); 26 passed
s15    rsm_top    r30a final, 113b36c flow  none       stopped after 1 h 25 min with 22 classes
                                                       passed, electrical and clocks failing on
                                                       stale pending rows only, slack open on one
                                                       hold endpoint (-5.0 ps SS); no verdict
s16    rsm_top    r30 final, 113b36c flow   PASS       none (30 passed); 1 h 52 min at ``-j 10``
s17    rsm_slice  r32c slice, 93b0d1b       none       stopped after 16 min in the release run, with
                                                       22 classes passed and electrical failed (two
                                                       slew pins at SS, 333.6 and 325.7 ps); DRC and
                                                       the classes still running had no verdict
s18    rsm_slice  r32d slice, 0598b61       PASS       none (28 passed); release run, start e,
                                                       16 min 50 s at ``-j 6``
s19    rsm_top    r32e final, 0598b61       none       slack failed (setup at SS -3.2 ps, 6
                                                       endpoints); 19 classes passed; stopped after
                                                       41 min, before drc, routing and ir
s20    rsm_slice  r32d slice, b6a3c99       PASS       none (28 passed); release run, start f, on
                                                       the database of s18, figures equal
s21    rsm_top    r32f final, b6a3c99       PASS       none (30 passed); release run, start f,
                                                       1 h 14 min at ``-j 10``
s22    rsm_slice  r32d slice, 6bd9a1b       PASS       none (28 passed); release run r33, on the
                                                       database of s18, figures equal
s23    rsm_top    r33 final, 6bd9a1b        PASS       none (30 passed); release run r33, 1 h
                                                       20 min at ``-j 10``
=====  =========  ========================  =========  ==============================================

Run s03 is the first whole run of the top, on the routed top of run r14
with the slices of run r10, in 85 minutes. LVS, gate-level simulation, the
routing, grid, power and SDC checks pass, and so do bench, coverage and
mutants. Its misses stand in ``signoff/pending`` with their figures: setup
at SS by 484.6 ps, hold by 112.6 ps at SS and 82.0 ps at FF, 363 pins over
the slew limit, 13 ports without a buffer, clock slew at TT on 4 pins, 42
V7 markers by the receive macro's halo, a static drop of 2.32% on VDD, the
slice scan inputs behind the chain-stage registers in both proofs, the tied
slot flags as crossings, and the slice's failing run under ``levels``. Power
on the workload run is 778.2 mW.

Run s10 is the first whole run of a top routed without a marker (run r27,
with the slice of run r24), in 2 h 3 min at ``-j 12``. Crossings, drop and
DRC pass in every item and failed only on their stale pending rows, since
removed: the static drop is 1.26% on VDD and 1.28% on VSS. Slack misses
only on hold at FF (-1.7 ps, two endpoints on the ``scan_in[13]`` path),
electrical on 192 slew pins at SS (worst 420.9 ps) and one macro input at
12.39 fF, clocks on one port register's skew (54.6 ps against 44.45 ps),
and levels because the slice's GDS in this build folder was copied from
run r24's and no slice run of this folder judged it. Setup passes at every
corner (+6.8 ps at SS) and power on the workload run is 269.4 mW.

Run s14 judges run r29's top, an attempt (one router marker passed on by
hand, the repair stage's edits skipped), in its own build folder beside
slice run s13, in 2 h at ``-j 12``. Equivalence, RTL, DRC, LVS, routing,
crossings, grid, power and the static drop pass; its routing check holds
nets with a non-default rule to the LEF's spacing, so the router's one
marker is not a miss there. ``clocks`` passes every item, the port register
skew included, and ``levels`` passes with the slice run of the same folder;
both failed only on their pending rows, since removed. Slack is open on
hold alone (-3.5 ps at SS on ``scan_in[15]`` into a repeat register, -0.6 ps
at FF on a FIFO row into the arbiter) and electrical on 151 slew pins at SS.
Power on the workload run is 772.0 mW with each slice counted at its own
run's 125.7 mW; run s10's 269.4 mW is that figure less the four slices'
502.8 mW.

Run s16 judges run r30's top, made by ``make top-finish`` from the
committed flow with no override (the repair stage's edits and a whole
route), in its own build folder, whose ``levels`` check reads a copy of
slice run s13's folder (the same slice GDS). It gives SIGNOFF PASS with 30
classes: setup +16.6 ps at SS, hold +6.3 ps at FF and +18.7 ps at SS in
func and shift, no slew or capacitance miss, DRC, LVS and routing clean, a
static drop of 1.34%, clock skew 49.9 ps and port skew 27.2 ps, power
774.2 mW with each slice at its own run's power. The pending rows of the
top were removed before it.

Runs s22 and s23 are the sign-off runs of the release run r33, in which
every project check passed as well (record of run r33). The top gives
setup +11.5 ps at SS, hold +23.7 ps at SS and +5.0 ps at FF, no slew or
capacitance miss, DRC, LVS and routing clean, a static drop of 1.29%, clock
skew 50.1 ps and port skew 29.5 ps, power 773.2 mW with each slice at its
own run's power.

Run s11 judges the slice in the build folder of runs r27 and r28, a copy of
run r24's slice, so that the top's ``levels`` check finds a slice run of its
own folder ('signoff help levels'). It passes every class in 28 minutes at
``-j 6``, with the figures of run s09.

Run s04 repeats the slice's whole run after the RTL change of commit
1aec39a, which its bench reads, on the same slice of run r10. Its verdict is
open: every check that fails stands in ``signoff/pending``. With it, the
top's ``levels`` check still fails, since the slice is not signed off.

Run s05 is the first whole run of the slice of run r16. The leaf balance
of its tree stage had named 442 buffers and their output nets alike, so
the Verilog netlist declared each name twice and every check that reads it
through Yosys stopped (gate-level simulation, equivalence, RTL, structure,
crossings and power), and the SPEF reader took those nets' nodes for
buffer pins and left them without parasitics. Setup, hold and slew passed,
which made their pending rows fail as stale. The slice's finish stage now
renames such nets as the top's did, and run s06 on the refinished database
passes 27 checks, with a static drop of 0.22% on VDD and 0.21% on VSS
(1.54 and 1.46 mV). Its one miss is the stale ir row, which was then
removed for run s07.

Run s01 found the slot flags of contexts 6 and 7 constant and their enable
bits unread, as the Interface, section 4.4, requires for CONTEXTS of 6.
They are listed under ``[[allow]]`` for run s02. In run s02 DRC, LVS, the
equivalence and RTL proofs, the gate-level runs, the clocks check (registers
on port paths near the mean arrival) and the bench, coverage and mutant bars
pass. The misses stand in ``signoff/pending`` with their figures: setup at SS
by 9.2 ps on 4 endpoints, hold at FF by 2.3 ps on one, 83 to 94 pins over
the 320 ps slew limit, two input ports without a buffer, and a static drop of
0.59% (VDD) and 0.48% (VSS) against the slice's 0.3%. Power on the workload
run is 124.6 mW a slice. The mutant analysis left two survivors inside the
bars: bit 0 of ``open_slot``'s reset value inverted, and ``pointer``'s reset
value. Both registers are written by every start cell before they are read,
so no input sequence can show either change; this was reasoned from the RTL
and is not proved.

4. Hand-off runs
================

``make handoff`` ran to its end for the first time on run r28's final
databases and the slice of run r24 in their build folder (commit b8b08f8),
after ``make top-abstract`` (4 min 40 s): 8 min 30 s at 4 threads, with
every view of the hand-off table, the flattened top, both modes' resolved
SDC of each level and the slice port budgets (2,268 rows beside the flat
slack). Its generated README gives no top verdict, since that folder's top
sign-off run had written no report. The release run has not yet made a
hand-off.
