..
   ===========================================================================
   r28_top_eco_route.rst: the top's repair stage with an incremental route
   ===========================================================================

===============================================
r28: Top Repair Stage with an Incremental Route
===============================================

Run r28 starts from the routed top of run r27 (``6_route.odb``, with the
slice of run r24) and replaces its repair stage: the stage of run r27 only
swapped threshold voltage, so that no wire changed, and left the misses of
sign-off run s10. The new stage edits cells and routes the nets that they
touch.

1. Causes, read from sign-off run s10
=====================================

A probe session loaded the final database of run r27 with its SPEF and read
each pin that sign-off run s10 lists, its cell, its net's pins and extent,
and the clock paths to the two registers that fail.

Slew at SS, 192 pins over 320 ps (sign-off's ``max_slew.rpt``):

=====  ======================================  =====================================
Pins   Driver                                  Net
=====  ======================================  =====================================
146    INVx2 RVT after a receive-stage         ``in_data``, 140 to 174 um to the
       register (y 54 to 63 um)                slices, 2 pins
33     slice output pins (``beat_data``)       about 34 um, 4 pins: two entry
                                               registers and an AND2 in egress
                                               buffer 1 or 2
8      OR2x2 LVT of the arbiter's merge        ``east_data`` and ``merged``, 145 to
                                               172 um along the strip
5      other                                   ``in_par``, a repeat-valid and a
                                               block register, one buffer
=====  ======================================  =====================================

The route stage repairs slew on the global route's parasitics with no
margin, and sign-off reads the extracted ones. The resizer leaves nets that
a block drives, so the slice outputs need a buffer of their own.

Capacitance: the receive macro's output pin ``u_serdes_rx/rx0_data[102]``
drives 12.39 fF against its 11.52 fF at SS.

Hold at FF, -1.7 ps on ``scan_in[13]`` into ``u_config0.value_q[0]`` through
eight RVT hold buffers, and the port register skew of ``u_reset.pin_q``
(54.6 ps after the mean of the 564 port registers at SS, against
44.45 ps), have one cause. Both registers hang on leaf buffers of the
receive stage's tree (``clkbuf_leaf_0`` and ``clkbuf_leaf_30`` below
``clock_tap_stage2_0``) that stand at x 56 to 71 um, while their level-2
buffer ``clkbuf_2_0__f_clock_tap_stage2_0`` stands at x 192.5 um: its net of
7 loads and 42.6 fF gave the far leaves 141.5 ps of input slew at SS and
44.3 ps of wire, and the leaf then 61 ps of delay. The tree builder
clustered three leaves 120 to 136 um from their driver.

Flat skew, 103.1 ps at SS against 100 ps (``make check-skew``): the arrivals
of every clock pin, dumped by a copy of the check, show 40 top registers
(egress buffer 0's control registers and the scan stage) at 790.4 to
799 ps and FIFO lanes 6, 0 and 7 at 791.1 to 798.9 ps, then 1,277 top
registers between 800 and 805 ps, against slice 1's latest register at
893.5 ps. The first percentile of the top's registers lies at 800.8 ps.

2. Changes
==========

The repair stage (``flow/rsm_top/eco.tcl``) now runs in two sessions, the
first extracting, the second editing and routing; ``doc/physical_top.rst``,
section 11, describes each edit. In short: a BUFx12 repeater on clock nets
whose cell sinks lie over 40 um away with over 60 ps of slew; a BUFx12
delay ahead of register and FIFO lane clock pins earlier than the first
percentile of the top's registers; ``repair_design`` with margins; a BUFx4
at each block-driven net still over 300 ps; setup to 15 ps at SS and hold
to 8 ps at FF; legalization with unchanged cells locked; an incremental
global route and a detailed route of the touched nets; and threshold-voltage
swaps on the new route's extraction.

Two first tries were stopped in the edit session and are not in the stage:

=============================================  ==========================================
Try                                            Result in the edit session
=============================================  ==========================================
Repeaters on every clock sink over 60 ps,      9 repeaters, 4 on the FIFO lanes' clock
FIFO lane clock pins included                  drivers; hold at FF -22.5 ps (TNS
                                               -4,968 ps), 1,570 cells added
Skew delays of BUFx4                           two FIFO lanes' clock pins at 336 ps of
                                               slew at SS; hold at FF -44.2 ps before
                                               repair, 1,193 cells added
=============================================  ==========================================

3. Edit session
===============

From ``build/rsm_top/reports/6_eco.rpt`` (estimates for new nets, SPEF for
the rest):

=====================================  ===========  ===========  ===========  ==========
Step                                   Setup SS     Hold SS      Hold FF      Slew/cap
                                       (ps)         (ps)         (ps)         misses SS
=====================================  ===========  ===========  ===========  ==========
Extracted route of run r27             -38.3        +4.7         -1.8         192
5 clock repeaters                      -42.5        +4.7         -0.7         .
18 skew delays                         -42.5        +4.7         -5.4         .
``repair_design``, 15 block buffers    -42.5        +1.3         -5.4         0
Setup repair                           +15.8        +1.3         -5.4         .
Hold repair                            +15.8        +13.4        +8.0         .
Legalized: 616 cells added, 265        +15.8        +13.4        +8.0         .
changed or moved; 1,742 nets to route
=====================================  ===========  ===========  ===========  ==========

The repeaters went to the receive stage's trees (three on taps
``clock_tap_stage2_0`` and ``clock_tap_stage2_3``) and to one sink each of
egress buffer 3's register tap and the output tap. The skew delays went to
leaf nets of egress buffers 0 and 3, the scan stage, the receive stage
and two FIFO lane clock drivers.

4. Route
========

The stage first took the wires off only the 1,742 nets on a pin of an
added, resized or moved cell and kept the rest. The router then ran its
first pass over the whole top all the same (60% of it in 22 min 39 s, with
6,049 violations, against 11 min 36 s and 7,015 in the route from scratch of
run r27) and stopped on ``u_rx3.capture_data_q[66]/SE``, a pin of an
untouched register, with no access point (DRT-1231). The stage now takes
the wires off every signal net and keeps the guides, as the slice's repair
stage does, and routes the whole top again.

The whole route took 2 h 11 min at 14 threads (peak 25.1 GB), in seven
passes with 13,595, 2,057, 1,311, 72, 10, 10 and 0 violations (run r27 from
the global route: eight passes, 1 h 57 min). The stage's edit session took
2 h 18 min in all, the extraction session 54 s.

5. New route, extracted
=======================

From ``6_eco.rpt``:

=====================================  ===========  ===========  ===========  ==========
Step                                   Setup SS     Hold SS      Hold FF      Slew/cap
                                       (ps)         (ps)         (ps)         misses SS
=====================================  ===========  ===========  ===========  ==========
Run r27, extracted, after its swaps    +6.8         +4.7         -1.8         192
Run r28, rerouted and extracted        -19.8        +7.0         -1.6         11
40 threshold-voltage swaps             +10.9        +7.0         -1.6         11
=====================================  ===========  ===========  ===========  ==========

The slew misses fall from 192 to 11, all at SS, on inverters after the
receive stage's registers (worst ``_25093_/Y`` at 372.5 ps): the margin of
20% on the placement estimate of the new nets was not enough for some of
the 140 to 174 um ``in_data`` routes. Hold at FF misses on one endpoint by
1.6 ps: ``scan_in[14]`` into ``u_config0.enable_q[5]`` through eight RVT hold
buffers, the same structure as in run r27 on the neighbouring chain. That
register's clock arrives at 538.9 ps at FF, 102 ps after the register that
the port budgets count from; the swap pass finds no LVT cell on the path.
The configuration registers' clocks are no earlier than in run r27, where
``u_config0.value_q[0]`` arrived at 534.3 ps at FF. A walk up the clock net
of ``u_config0.enable_q[5]`` on the final database finds it below the new
repeater: the tap ``clock_tap_stage2_0`` stands at x 134 um, its tree runs
east to level-2 buffers at x 192 to 195 um and back west to leaf buffers
at x 56 to 71 um, and the repeater (x 129 um) adds a stage to that detour
without shortening it. The cure is a shorter tree for those leaves, driven
from a buffer of the tap's own level near x 134 um, not a repeater.

6. Flat checks
==============

``make check-skew check-flat-timing`` on run r28's final databases and the
slice of run r24:

=======================================  ===================  ===================
Figure                                   Run r27              Run r28
=======================================  ===================  ===================
Flat skew at SS (limit 100 ps)           103.1 ps             106.2 ps
Earliest clock pin at SS                 790.4 ps, egress     789.7 ps, FIFO
                                         buffer 0 register    lane 1
Top registers at SS                      790.4 to 876.8 ps    800.3 to 889.1 ps
FIFO lanes at SS                         791.1 to 833.1 ps    789.7 to 839.3 ps
Slices' registers at SS, latest          893.5 ps             895.9 ps
Flat skew at FF                          76.1 ps              72.0 ps
Flat setup at SS                         -12.4 ps             -39.1 ps
Flat hold at SS                          +4.7 ps              +7.0 ps
Flat setup at FF                         +137.7 ps            +136.8 ps
Flat hold at FF                          -0.0 ps              +1.5 ps
=======================================  ===================  ===================

The skew delays lifted the top's early registers (the earliest now at
800.3 ps), but FIFO lane 1 came 14 ps earlier than in run r27: a delay
went ahead of two of the four lane clock pins on its driver's net, and the
pins left on that net saw less load. The latest top register came later
(889.1 ps), and the slices' latest 2.4 ps later on the new route, so the
flat skew grew by 3.1 ps. The worst flat setup path is now a scan path from
the scan stage's ``in_q[11]`` to slice 3's chain through placement buffers
of 115 and 125 ps on the new route (BUFx3 RVT on long nets), which the top
alone times against the slice's view with slack.

7. Verdict and what follows
===========================

Run r28 mends the slew misses (192 to 11) and the macro pin's capacitance
on the top's own reports, and flat hold at FF (+1.5 ps), but not the hold miss at FF (-1.6 ps, one
endpoint), and it makes flat skew and flat setup worse. It is an attempt on
the classes slack (hold), clocks (port register skew) and flat skew, and it
is not the top's best for them: run r27 stays the reference for those
figures. A whole route costs over two hours at this stage, so edits on the
routed top cannot be iterated within a session.

The edits therefore move ahead of detailed routing: the route stage now
makes the clock repeaters, skew delays and block-net buffers on the global
route and repairs slew with the same margins, and the repair stage skips
its route when it edits nothing. A probe of the route stage on run r27's
tree, with repeaters on buffer and inverter sinks only (the rule that
followed this run), placed four repeaters and twelve skew delays and ended
at +5.3 ps of setup at SS and +6.0 ps of hold at FF with no overflow (run
r27: +5.1 and +6.1 ps). No top has been routed in detail from it yet. The
skew delays must leave the FIFO lanes' driver nets whole (a delay for all
of a driver's pins or none), and the configuration registers' leaf needs
its own reading before the next route.

Sign-off run s12 on run r28's final database was started at 08:52 with
``-j 12``. By 10:13 it had passed lock, rebuilt, design, structure, equiv,
bench, coverage, rtl, gatesim, mutants, crossings, power, LVS, grid and
placement, and its func-mode timing reports at SS and FF were written:
setup +6.6 ps at SS, hold -1.2 ps at FF on the ``scan_in[14]`` path, 11
pins over the slew limit at SS (worst ``_25093_/Y`` at 372.5 ps), and no
capacitance miss (worst ``u_serdes_rx/rx1_data[8]`` at 7.83 fF against
11.52 fF). Those figures were read from the run's report files while it
went on; its shift mode, TT, clocks, levels, routing, drop and DRC, and its
verdict, had not ended and were not read.
