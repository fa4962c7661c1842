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
``u_config0.value_q[0]`` arrived at 534.3 ps at FF; whether this register
hangs below the new repeater has not been read.
