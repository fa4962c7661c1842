..
   ===========================================================================
   checks.rst: the project's own checks beside sign-off
   ===========================================================================

==========================================
Egress Cell Reassembly Engine: Own Checks
==========================================

1. Own checks
=============

The sign-off command does not measure the targets below, so the project
checks them with scripts of its own. Each script prints one line for each
item and ends with ``NAME: PASS`` or ``NAME: FAIL``. It exits non-zero on a
fail, and a missing input, tool or report line, a crash or a time-out is a
fail. The make targets in ``flow/checks.mk`` read what the flow has built and
never start the flow, and ``make checks`` runs them all. The scan flush is in
``flow/scan.mk``.

The checks are listed in the table below.

=======================  ===================================  ========================  ===========================  ==================================
Target                   Script                               Reads                     Limit                        Source of the limit
=======================  ===================================  ========================  ===========================  ==================================
``check-fourstate``      ``scripts/fourstate.tcl``            RTL, models               no unknown control output    specification, Interface section 8
``check-scan-stages``    ``tests/scan_stage_tb.sv``           RTL, models               one cycle at each chain end  Interface section 10
``check-stages``         ``scripts/check_stages.tcl``         both ``1_synth.v``        2 top registers, then slice  Interface section 6, edges 1 to 3
``check-top-floorplan``  ``scripts/check_top_floorplan.tcl``  top ``4_place.odb``       see section 4                specification, Datasheet section 6
``check-slvt``           ``scripts/check_slvt.tcl``           both ``4_place.odb``      28% of cells                 specification
``check-flat-timing``    ``scripts/flat_timing.tcl``          both ``6_final.v``, SPEF  slack 0 at SS and FF         specification (flat closure)
``check-skew``           ``scripts/check_skew.tcl``           both ``6_final.v``, SPEF  100 ps at SS and FF          Datasheet section 4.1
``check-scan``           ``scripts/scan_trace.py``, bench     both ``6_final.v``        every chain flushed          specification (full scan)
``check-ir-sum``         ``scripts/check_ir_sum.py``          both levels' ``ir``       2% per rail                  specification, Datasheet section 7
=======================  ===================================  ========================  ===========================  ==================================

2. Four-state reset run
=======================

``tests/fourstate_tb.sv`` drives ``rsm_top`` in Icarus through its ports
only. The receive macro is its behavioural model, fed by
``tests/fourstate_pkg.sv``, which stands in for the testbench package because
Icarus cannot parse that one. Every register, bank word and FIFO lane word
starts unknown. ``rst_n``, ``eg_ready``, ``scan_in`` and the macro outputs
are unknown before the first reset, and ``eg_ready`` and the macro outputs
are unknown again at every edge at which Interface section 8 lets the design
ignore them. ``scan_en`` is low.

The run holds ``rst_n`` low for 8 edges, then sends on each stream an ENABLE
write of 0xFF, a one-cell packet of 40 bytes and a three-cell packet of 193
bytes, with ``eg_ready`` low at every fifth edge. The same cells follow with
``rst_n`` low for one edge while the first words leave, and once more after
that reset. The items below are checked at every edge from ``t + 3`` on,
where ``t`` is the first edge that samples ``rst_n`` low.

=======================================  =================================================
Item                                     Rule
=======================================  =================================================
``eg_valid``, ``scan_out``               known at every edge
``eg_sop``, ``eg_eop``, ``eg_bytes``,    known at every edge with ``eg_valid`` high
``eg_slice``, ``eg_context``
``fc_slot_free``                         known at every edge, as the macro samples it
``eg_valid``, ``fc_slot_free``           low from ``t + 3`` to ``t' + 2``
Cells after each reset                   8 packets, 20 words, 233 bytes from each slice
Cells cut by the one-edge reset          between 1 and 19 words moved before it
=======================================  =================================================

Icarus 13 cannot elaborate parts of the RTL (a two-dimensional packed select
in a loop of ``rsm_merge``). The script therefore elaborates the RTL with
slang in Yosys, as synthesis does, lowers the processes, and writes the
result as Verilog with no optimisation and no cell mapping. Note that an
``if`` on an unknown value then becomes a multiplexer, which merges both
values instead of taking the ``else`` branch, so the run is closer to gates
than an RTL simulation. The kit's model of ``ICGx1_ASAP7_75t_R`` compiles in
Icarus when its file is read as a library, so the project needs no clock gate
model of its own. The run takes about 1 s against a limit of 60 s.

3. Receive stages
=================

``check_stages.tcl`` links the top and slice netlists flat in sta and walks
back from each of the 266 stream ports of each slice (``in_valid``,
``in_sop``, ``in_data``, ``in_par``) through the start points of the timing
graph. For every macro pin that reaches a port it records the number of top
registers on each path. A port passes when its own pin (``rxK_data[i]`` for
``in_data[i]`` of ``u_sliceK``) reaches it, every pin that reaches it is of
stream ``K``, and the shortest path from every such pin passes exactly 2 top
registers. Every endpoint of a stream port inside the slice must be the D pin
of a slice register, so the third register is the slice input register.

The shortest path is counted because ``in_valid`` also has paths of three
registers from every data pin. Beat 0 of a configuration cell stops its own
beats 1 and 2 through the framing registers of ``rsm_config``, so these paths
carry a decision on an earlier beat, and no beat. The script lists them.

4. Top floorplan
================

``check_top_floorplan.tcl`` opens the placed top database apart from the
session's own, so nothing is written back. Its items are listed below.

==================================  ===========================================  ==========================================
Item                                Limit                                        Source
==================================  ===========================================  ==========================================
Channels between adjacent slices    at most 12 um                                specification
Outline aspect                      1.6 to 2.4                                   specification (about 2:1), see below
Receive macro                       fixed, R0, on the south edge, centre within  specification, Macro Views section 1
                                    0.096 um of the die's, origin x on a
                                    0.192 um grid
Receive macro halo                  no standard cell within 10 um on the west,   specification
                                    east and north sides
FIFO lanes                          above the slices' top edge                   Datasheet section 6
Pins                                ``eg_*`` on the north edge, clock, reset     specification
                                    and scan on the west edge
==================================  ===========================================  ==========================================

The slices set the die's width, so the aspect is allowed 20% either side of
2:1. The Physical Top document, section 1, derives the present 2:1 from
the slice outline. The macro's pins and M7 stripes fall on their tracks only
with its origin on the 0.192 um grid, and its centre can then be up to half
that step from the die's.

5. SLVT share
=============

``check_slvt.tcl`` counts the standard cells of each database, which are the
instances that are not blocks, fill excluded and taps included. A cell is
SLVT when its master ends in ``_SL``. The limit is 28% of the cells of each
level.

6. Flat timing
==============

``flat_timing.tcl`` reads both levels' final netlists into one sta session at
a time, one corner each (SS with the SS and macro SS views, FF with the FF
views). Each of ``u_slice0`` to ``u_slice3`` is linked to the one slice
netlist and takes the slice SPEF of its corner with ``-path``, and the top
takes its own. The top's SDC is read in ``func`` mode (``SIGNOFF_MODE``
selects another), with the banks derated by 10% as in the slice's own
constraints, and the clocks propagated. The run fails on a loaded driver
with no parasitics or with a partial network, and reports setup and hold
WNS and TNS. The worst paths and the annotation report go to
``build/checks/flat_timing_CORNER.rpt``.

The file names are make variables (``FLAT_TOP_NETLIST``,
``FLAT_SLICE_NETLIST``, ``FLAT_TOP_SPEF_slow`` and the like). With
``FLAT_PARASITICS=none`` the netlists are timed without wires and with ideal
clocks. That mode prints the figures with a fail line that says so, and
never passes.

7. Skew across the hierarchy
============================

``check_skew.tcl`` uses the same flat setup. The skew is the spread of the
rising clock arrival, in the late analysis, over every register clock pin of
the top and of the four slices, the receive macro's ``clk``, the banks' and
the FIFO lanes' clock pins. Each level's clock port must feed only buffers
and inverters. Otherwise the check stops with ``no clock tree``, because
ideal arrivals measure nothing. The limit is 100 ps at SS and at FF.

8. Scan chain flush
===================

``flow/scan.mk`` flushes every chain of the final netlists with ``scan_en``
high, in Icarus for the slice (``check-scan-slice``) and in Verilator for the
top with its four slices (``check-scan-top``). ``scripts/scan_trace.py``
first follows each chain from ``scan_in[k]`` through SI, QN, buffers and
inverters to ``scan_out[k]``, through ``u_slice(k/3)`` for k below 12, and
through the stage registers of ``u_scan_stage`` at both ends of a slice
chain (D to QN). It
fails on a break, a fork, a loop or a scan flop on no chain, and gives each
chain's length and polarity to ``tests/scan_flush_tb.sv``. The testbench
drives a seeded pseudo-random sequence, 256 bits longer than the longest
chain, into all chains at once. A chain passes when each of its last bits (at
least 256) equals the input delayed by its length and inverted for an odd
number of inverting stages. An unknown bit fails. Verilator starts every flop
and memory at random instead, so an undriven link shows as wrong bits.

The runs with seed 1, on the slice's ``6_final.v`` and a top netlist written
from ``5_cts.odb``, are listed below. Every chain passed.

==========  ======  ======  =======  =====  ======  ===========
Level       Chains  Flops   Longest  Build  Run     Peak memory
==========  ======  ======  =======  =====  ======  ===========
rsm_slice   3       7,601   2,534    4 s    100 s   0.3 GB
rsm_top     16      39,506  2,534    255 s  0.9 s   2.3 GB
==========  ======  ======  =======  =====  ======  ===========

Both targets failed on a missing netlist and on copies with one SI pin moved
or left open (slice chain 1, top chain 13). With one SE pin tied low, the
trace passes and the flush fails (slice chain 2 with all 257 bits unknown, top
chain 14 with 281 of 538 bits wrong).

In the RTL a slice leaves ``scan_in`` unread and ties ``scan_out`` low, so no
port of the top shows a fault in the stage registers of ``u_scan_stage``.
``make check-scan-stages`` therefore runs ``tests/scan_stage_tb.sv`` on the
RTL in Icarus, elaborated in Yosys as in section 2, with no flow stage read.
At every falling edge the testbench drives random values on ``scan_in`` and
forces random values on the ``scan_out`` port of each slice. A quarter cycle
later it compares each slice's ``scan_in`` with its three top pins, and
``scan_out[11:0]`` with the slice outputs, as they were before the last
rising edge. A stage that is bypassed, stuck or crossed to another chain
therefore fails. The run holds ``scan_en`` low for 208 edges, 8 of them in
reset, and high for 200, and it fails when either level has no comparison.
Note that the testbench reads and forces ports inside the DUT, which the
sign-off bench must not do. The check sees the RTL only, and the stitched
chains through these registers are covered by the flush above.

9. Static drop across the hierarchy
===================================

The drops of the two levels add, so ``make check-ir-sum`` adds them for each
rail. ``check_ir_sum.py`` reads the output folders of a whole sign-off run of
each level, ``build/signoff/rsm_top`` and ``build/signoff/rsm_slice`` as
``signoff run ... --out`` leaves them (make variables ``IR_SUM_TOP`` and
``IR_SUM_SLICE``). Its inputs are listed below.

==================  ===========================================  ==========================================
Figure              File                                         Read as
==================  ===========================================  ==========================================
Top's drop at a     top ``ir/VDD.voltage.csv`` and               the solver's voltage of the slice instance
slice's feed        ``ir/VSS.voltage.csv``                       against 0.7 V or 0 V
Slice's worst drop  slice ``report.json``, ``ir`` items          the share in % of each item
                    ``drop/VDD`` and ``drop/VSS``
==================  ===========================================  ==========================================

The check passes when each sum, for every slice instance and both rails, is
within 2% of the supply. The shares of the Datasheet, section 7, are held by
each level's own sign-off ``ir`` check, not by this one.

The supply is the typical corner's 0.7 V, at which sign-off solves the drop
(``IR_SUM_SUPPLY``). The script checks it and the pairing of the top's files
by computing the drop at the worst point that the top's ``report.json`` names
from the voltage file, and it fails unless both agree to the report's three
digits. A missing folder, file, item or slice row, a voltage or an item text
that it cannot read, fails the check.

Note that the solver writes one row for each instance and net, so the top's
figure for a slice is a single value for its whole feed. The file does not
say whether that value is the worst node of the feed.

The check has not yet run on a whole sign-off run of both levels. It was run
on folders laid out as sign-off leaves them, made from the grid experiment of
the Physical Top document, section 6.4, with the slice's run s04 figures
(0.59% and 0.48%). The top's drop at the slices was 1.15 to 1.20% on VDD and
0.96 to 1.10% on VSS, and every sum passed, the largest 1.79% (VDD,
``u_slice1``).

10. Results
===========

The results on the current design are listed below. The databases are those
of the build folder, made from commit 636fa5e with the egress and slice work
then in progress, so the figures move with each rebuild.

=======================  ==========================================  ======  ================================================
Check                    Read                                        Result  Figures
=======================  ==========================================  ======  ================================================
``check-fourstate``      RTL of the working tree                     pass    180 edges, no unknown control output
``check-scan-stages``    RTL of commit 7e99eac, seed 1               pass    814 comparisons, no mismatch
``check-stages``         both ``1_synth.v``                          pass    2 top registers on all 4 x 266 ports
``check-top-floorplan``  top ``4_place.odb``                         fail    macro origin 0.114 um off the 0.192 um grid
``check-slvt``           both ``4_place.odb``                        pass    0 of 37,564 (top), 0 of 39,186 (slice)
``check-flat-timing``    ``6_final`` netlists and SPEF               fail    not built yet
``check-skew``           ``6_final`` netlists and SPEF               fail    not built yet
``check-ir-sum``         sign-off ``ir`` of both levels              fail    no whole run of both levels in the build folder
=======================  ==========================================  ======  ================================================

The top floorplan meets its other items: channels of 10.044 um, an outline of
629.424 by 272.70 um (2.31), the macro fixed R0 0.026 um from the centre with
no cell in its halo, the lanes from y = 237.60 um above the slices' edge at
233.55 um, and 528 egress and 35 clock, reset and scan pins on their edges.

The flat scripts were also run on netlists written from the placed
databases. Without parasitics, SS setup WNS is +116.0 ps and hold WNS
-20.8 ps (FF +236.2 ps and -16.1 ps), with ideal clocks and no hold repair.
With SPEF from the placement estimate, 2,184 drivers of the slice have partial
networks, because the scan enable buffers share their names with their nets
and sta takes the nets' internal nodes for instance pins. The skew check
stops with ``no clock tree`` for the top and each slice.

Each check was run once on a bad input and failed, as listed below.

=======================  ==========================================================================
Check                    Bad input
=======================  ==========================================================================
``check-fourstate``      RTL copy with the reset of ``rsm_status`` removed (``fc_slot_free`` unknown)
``check-scan-stages``    RTL copies with ``in_q`` loaded with zero, either stage bypassed, or
                         slices 0 and 1 swapping their ``scan_in`` or their ``scan_out`` bits
``check-stages``         top netlist with ``repeat_data_q[5]`` of ``u_rx0`` fed from the macro pin
``check-top-floorplan``  database with ``u_slice3`` moved 3 um east and the macro 20 um east
``check-slvt``           slice database with 12,000 cells swapped to SLVT (30.8%)
``check-flat-timing``    missing final netlist; run without parasitics; SPEF with partial networks
``check-skew``           missing final netlist; netlists with no clock tree
``check-ir-sum``         slice's VDD drop raised to 1.2% (four sums of 2.35 to 2.40%); missing
                         folder; supply of 0.75 V; unreadable voltage; item text without its %;
                         slice run with no ``ir`` check; top voltage file with no slice rows
=======================  ==========================================================================

11. Release run
===============

``make signoff`` rebuilds both levels from the RTL to GDS and their views,
runs the whole sign-off of each level with ``--record``, and runs every check
of section 1. Each step runs in a make of its own and writes its log, exit
status and times to ``build/release/``. Its recipe never fails, so every
sign-off run and check is made after a failure. A flow step whose inputs
failed is not started, because its make would rebuild them, and it is listed
as not run. At the end the target prints the ``SIGNOFF`` line of each level
and ``PASS`` or ``FAIL`` for each other step, and exits non-zero if a step
failed. An ``OPEN`` verdict does not fail the run. With
``RELEASE_SIGNOFF_FLAGS="--record --release"`` an open item fails it.

The steps are listed in the table below. Threads and jobs are make variables
(``RELEASE_FLOW_THREADS``, ``RELEASE_ROUTE_THREADS``,
``RELEASE_CHECK_THREADS``, ``RELEASE_SLICE_JOBS``, ``RELEASE_TOP_JOBS``), set
for 15 cores and 48 GB, and at most two steps run at once.

=====================  ======================================  =======  =====================================
Step                   Runs                                    Threads  Starts after
=====================  ======================================  =======  =====================================
``slice-flow``         ``slice-finish``                        8        .
``slice-abstract``     ``slice-abstract``                      8        ``slice-flow``
``rsm_slice-signoff``  ``signoff run signoff/rsm_slice.toml``  6 jobs   ``slice-flow``
``top-flow``           ``top-grt``, ``top-bumps``              8        ``slice-abstract``
``top-route``          ``top-route``                           9        ``top-flow``, ``rsm_slice-signoff``
``top-finish``         ``top-finish``                          8        ``top-route``
``rsm_top-signoff``    ``signoff run signoff/rsm_top.toml``    10 jobs  ``top-finish``, ``rsm_slice-signoff``
``top-abstract``       ``top-abstract``                        4        ``top-finish``
``check-*``            section 1, one at a time                4        ``top-abstract``
``check-ir-sum``       section 9                               4        ``check-scan``, ``rsm_top-signoff``
=====================  ======================================  =======  =====================================

The top's synthesis reads the slice's abstract and its GDS the slice's, and
make lists the slice's GDS when it reads the makefiles, so the top is built
by a make started after the slice is streamed. The top's detailed route took
96 min at 9 threads with a peak of 25.2 GB (run r14), and no peak of the
slice's sign-off run is recorded, so the route waits for that run to keep the
machine under 44 GB (``RELEASE_ROUTE_WAITS=1``). The wait costs time only
when that run outlasts the top's stages up to global routing. The memory in
use on the machine is sampled every 30 s, and its peak goes into the record
with the steps that were running, so that the wait can be dropped once a
release shows room.

The record files are listed in the table below.

==================  ==================================================================
File                Content
==================  ==================================================================
``STEP.log``        Output of the step, with the commands of its make
``STEP.status``     Exit status, start and end in seconds since the epoch
``times.txt``       Wall time of every step, every flow stage (from the ``.time``
                    files of both levels), every sign-off check and the whole run,
                    with the peak memory in use
``verdicts.txt``    Verdict of each step and of the run
``memory.txt``      Memory in use on the machine, MiB, every 30 s
==================  ==================================================================

No release run has been made yet. The stages seen so far on its critical
path add up to 4 h 56 min: the slice's route (44 min, run r10) and repair
(71 min, run r15), the top's detailed route (96 min, run r14) and the top's
sign-off run (85 min, run s03). With synthesis, placement, tree, finish and
views of both levels on top, the run does not fit in 5 h at these stage
times, because each of these stages waits for the one before it.

With another ``BUILD`` folder the flow steps and checks run there, and both
sign-off steps fail as not run, because the sign-off configurations name
``build/`` in their files. ``make -n signoff`` runs the makes of the steps
with ``-n``, so their logs show every command, and it writes the records of
that dry run. The summary was run on a made-up release folder with a failed
finish, a step not run, a failed sign-off run, a step without a record and a
missing check target, and it listed each as failed and exited with 1.
