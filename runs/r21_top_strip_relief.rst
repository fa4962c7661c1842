..
   ===========================================================================
   r21_top_strip_relief.rst: strip below the FIFO lanes, hold on the last
   global route, repair stage on the routed top
   ===========================================================================

=============================================
r21: Top Strip Relief and Hold on the Route
=============================================

1. Runs
=======

The build folder of run r20 was lost with its machine, so the slice was
built again from a clean checkout of commit a381073 (``make THREADS=8
slice-finish slice-abstract``, 2 h 13 min). It gives the figures of the
signed-off run r16: +6.5 ps of setup at SS and +9.9 ps of hold at FF after
extraction, 56.7% utilization, 0 routing violations.

Beside it, a probe checkout built the top on the slice's placement views
(``SLICE_ABSTRACT_FROM=build/rsm_slice/4_place.odb``, as CI does), to judge
the placement change below without waiting for the slice. Those views
carry no real slice timing (the slice's insertion delay reads as about
1,000 ps, and the slices lag the top's registers by some 1,500 ps), so the
probe's timing figures serve only to compare placements and repair steps on
one set of views. Run r21 proper is the top built on the slice's final
views of the rebuilt slice, with commit 3edcaca.

Timing is at SS for setup and at FF for hold, in ps. The probe scripts are
not committed.

2. The strip below the lanes
============================

The probe read the cell area of the top's own cells in 20 um tiles of the
north band at placement, with the units that hold it. At commit a381073
(the buffers of slices 1 and 2 free) the densest tiles lie in the strip
between the slices' north edge (y 233.6 um) and the lanes (y 261.4 um):

======================  =======  =================================================
Tile (um)               Density  Largest units (um2)
======================  =======  =================================================
x 280-300, y 240-260    51%      egress buffer 2 62, buffer 1 53, other 48,
                                 arbiter 26
x 320-340, y 240-260    48%      other 60, buffer 2 55, buffer 1 45, arbiter 17
x 300-320, y 240-260    44%      buffer 2 55, buffer 1 51, other 48, arbiter 12
======================  =======  =================================================

The inner slices' buffers thus sit where the detailed router of run r20b
left 118 of its 179 violations (x 280 to 320 um, y 240 to 260 um). Their
slices' ``out_data`` pins lie at x 210.9 to 264.8 um (slice 1) and 368.6 to
422.5 um (slice 2), so the placer had drawn them 50 to 100 um towards the
arbiter. With commit 3edcaca every buffer is held in a block above its own
slice; under the lanes the inner blocks have 24 register rows and are
92.5 um wide. The densest tiles then are:

======================  =======  =================================================
Tile (um)               Density  Largest units (um2)
======================  =======  =================================================
x 340-360, y 300-320    40%      FIFO 86, other 46, output 22
x 240-260, y 240-260    40%      buffer 1 60, other 48, arbiter 30
x 360-380, y 240-260    37%      buffer 2 63, other 44, arbiter 20
x 280-300, y 240-260    23%      other 43, arbiter 33
======================  =======  =================================================

Setup at placement went from -111.1 to -47.2 (TNS -5,870 to -3,334), on the
probe's views.

A global route of each placed probe at the flow's 10% reduction, read as
the share of each layer's tracks that the stored guides take in each 20 um
tile, shows what the relief does not change: the strip's horizontal layers
stay at about three quarters full in both (M4 0.78 and M6 0.73 at the
centre before; 0.74 to 0.78 and 0.65 to 0.71 across x 240 to 400 um
after). The load is the horizontal flow of the four buffers' 512-bit words
to the lanes' pins under the lanes, which the relief spreads over a wider
stretch of the strip without reducing. What falls is the cell and pin
density in the tiles where the router had failed.

3. Route stages on the probe
============================

The route stages of commit 3edcaca ran on the relieved placement of the
probe. Its views make the hold repair far larger than on real slice views
(4,646 cells, against 372 in run r20b), so only the steps are compared.

==========================================  ==============================
Figure                                      Probe
==========================================  ==============================
Global route before repair                  -194.6 (TNS -27,427), hold
                                            -58.8
After setup repair                          -20.8, hold -58.8
Same parasitics read as SPEF                -23.2, hold -60.8
Hold repair                                 4,646 cells
After hold repair and a new route           -107.9 (TNS -30,176), hold
                                            -33.4
Setup repaired again on that route          -22.1 (TNS -1,640.6), 98 cells
Hold repaired again on that route           hold -11.9 (TNS -28.3), 160
                                            cells, setup unchanged
==========================================  ==============================

The last hold pass is the one added by commit 3edcaca. It took seconds,
where the first session's hold repair on global-route parasitics had
stalled in run r18, since it has few paths left to mend.

The probe's detailed route (floor lowered to -30 for the probe only, 6
threads beside the slice's repair stage) had 32,354 violations after its
first pass, against 24,505 in run r20b, with the probe's ten times larger
hold repair in the same strip.

4. Run r21 on the slice's final views
=====================================

Run r21 built the top of commit 3edcaca on the rebuilt slice's final views
(``make THREADS=6 top-grt``, beside the slice's sign-off run s08).

==========================================  ==============================
Figure                                      r21 (r20b)
==========================================  ==============================
Placement                                   -100.2, TNS -15,023 (-87.6)
Tree stage after repair                     -33.5 / hold +1.1 (-3.1 /
                                            +3.4)
Global route before repair                  -245.4, TNS -26,554; hold
                                            -8.1 (-244.9, TNS -13,960)
After setup repair (in memory)              -16.4, TNS -1,689 (-17.0)
Same parasitics read as SPEF                -12.7, hold -21.3 (-15.0,
                                            -6.8)
Hold repair                                 513 cells (372)
After hold repair and a new route           -100.5, TNS -14,854; hold
                                            -4.7 (-60.2, -22.3)
Setup repaired again on that route          -44.3, TNS -6,510.5, 34 cells
                                            (-8.6, TNS -91.2)
Hold repaired again on that route           hold +5.9 (TNS 0), 122 cells;
                                            setup unchanged (no such pass)
Slices against the top's registers          -16.7 (-15.9)
==========================================  ==============================

The last hold pass closes hold at FF on the global route for the first
time (+5.9 ps, +11.3 ps at SS). Setup does not close: the resizer's pass
on the final route reached -32.9 in memory and stopped with 450 endpoints
failing ("Unable to repair all setup violations"), and legalization and the
incremental route of the moved cells left -44.3. The placement worst path
was another one (``u_rx0`` capture to ``u_config0.enable_q``, -100.2), which
the tree stage's repair closed.

A global route from scratch of the final database, in a probe session,
reads the failing endpoints at SS as 342 output registers
(``eg_data_q``), 24 arbiter data registers, 13 configuration registers and
20 other output registers. The worst arbiter path (-78.3 in the probe)
runs from egress buffer 3's ``taken_q`` through its select buffers and a
mux cell to a 49 fF net that crosses the band to the arbiter, where the
gate at its end shows 312 ps.

5. Port budgets against the wrong register
==========================================

The output registers' paths all start at ``eg_ready``, whose input delay
counts from a reference register's clock pin. The sign-off SDC takes as
reference the register whose clock arrival lies nearest the mean when the
SDC is read, and sign-off reads it on its own extracted parasitics. The
route stages read it on loading their database, with no parasitics: they
took ``u_config0.enable_q[7]``, which on the final global route arrived at
916.1 ps at SS against a mean of 837.9 ps. A probe read the SDC again on
that route: the reference became an egress buffer register, setup TNS at SS
went from -8,706.1 to -2,034.5 ps (WNS -78.3 on an arbiter path in both),
and hold at FF from +3.4 to -9.7 ps on port paths.

Commit 11c8d45 reads the SDC again in the route stages, the repair stage
and the finish once their parasitics are in place, and names the reference
register in the report. Run r21b reran the two route stages of r21 with it,
on r21's tree stage database (``make THREADS=2 top-grt``, beside r21's
detailed route):

==========================================  ==========================  ==========================
Figure                                      r21                         r21b
==========================================  ==========================  ==========================
Global route before repair                  -245.4, TNS -26,554.1       -245.4, TNS -18,565.4
After setup repair (in memory)              -16.4, TNS -1,689.1         -0.4, TNS -0.4
Same parasitics read as SPEF                -12.7; hold -21.3           +1.6; hold -21.3
Hold repair                                 513 cells                   531 cells
After hold repair and a new route           -100.5; hold -4.7           -206.7, TNS -10,442.1;
                                                                        hold -3.1
Setup repaired again on that route          -44.3, TNS -6,510.5         -24.5, TNS -28.5
Hold repaired again on that route           +5.9 (122 cells)            +4.4 (91 cells)
Reference register at the end               ``u_config0.enable_q[7]``   a FIFO row register
==========================================  ==========================  ==========================

The reference now sits among the FIFO's registers, nearest the mean. Setup
on the last global route comes to -24.5 ps with 28.5 ps of TNS, so a few
endpoints remain, just outside the detailed route's floor of -20 ps; hold
is met at both corners. The route from scratch after hold repair still
costs setup (from +1.6 to -206.7), which the last repair takes back.

Run r21b's route stage was run a second time with the worst endpoints
written out (the reports added to ``route_hold.tcl`` by the same commit as
this record); it gave the same figures. Three endpoints fail at SS: an
arbiter data register at -24.5 (from egress buffer 3's ``taken_q`` through
its select buffers and a mux cell to a 49.8 fF net that crosses the band to
the arbiter's ``OR4x1``, which shows 358 ps), a slice chain's output stage
register at -3.8 and ``eg_slice_q[0]`` at -0.2. The long net is the one
that run r21's probe found at -78.3; the resizer's last pass left it
without a repeater.

6. Detailed route of run r21
============================

Run r21's database (setup -44.3 at SS on its global route) was routed in
detail with the floor lowered to -50 ps for this run only (``make
THREADS=14 top-route TOP_ROUTE_FLOOR=-50``), so that the router's behaviour
on the relieved placement could be read while the SDC was being fixed. Its
violation counts after each pass track those of run r20b closely:

=====  ==========  ==========
Pass   r21         r20b
=====  ==========  ==========
1      27,921      24,505
2      7,651       5,512
3      6,174       4,669
4      1,801       1,335
5      953         838
6      529         576
7      399         398
=====  ==========  ==========

The route was stopped after the seventh pass (1 h 28 min at 14 threads,
peak 25.4 GB), once its course was clearly that of run r20b, so that the
placement fix below could be judged on the machine. The markers moved with
the buffers. After the third pass 4,356 of 6,174
lay under the lanes (x 238 to 393 um, y 233.6 to 261.4 um), and after the
sixth 364 of 529, most of them in the tiles at x 240 to 280 um and 360 to
400 um, where the inner blocks stood under the lanes; the tile at x 280 to
320 um, which held 118 of r20b's last 179, held 19. The markers after the
sixth pass were 141 ``Rect Only``, 118 metal spacing, 115 shorts, 106
end-of-line keep-outs and 28 cut spacing.

7. Blocks beside the lanes (probe r21c)
=======================================

The inner blocks were then given the outer blocks' shape (60 um by 37 rows)
and set beside the lanes on their slice's outer side, 2 um clear of them
(x 176.0 to 236.0 um for slice 1 and 395.3 to 455.3 um for slice 2,
each overlapping its slice's ``out_data`` pin span). On r21's synthesis and
floorplan:

=========================================  ======================  ======================
Figure                                     r21                     r21c
=========================================  ======================  ======================
Setup at placement, SS                     -100.2, TNS -15,023     -102.1, TNS -7,495
Densest tiles of the north band            41% (buffer 1, x        42% (FIFO, above the
                                           240-260 under the       lanes); strip not in
                                           lanes), 36%, 34% in     the first eight
                                           the strip
Strip tiles, share of M3 tracks            0.33 to 0.56            0.11 to 0.45
Strip tiles, share of M4 and M6 tracks     0.73 to 0.79, 0.61 to   0.68 to 0.76, 0.60 to
                                           0.72                    0.70
Strip tiles, sum over M2 to M7             2.38 to 3.03            2.02 to 2.71
=========================================  ======================  ======================

The track shares come from a global route of each placed database at the
flow's 10% reduction, counted from the stored guides per 20 um tile over
x 200 to 420 um, y 240 to 260 um. The horizontal layers stay about three
quarters full in both, since all four buffers' words still cross the strip
to the lanes' pins; the vertical layers and the cell density, where the
router failed, fall.

Run r21c then went on through the tree and route stages of commit 6206ea2
(``make THREADS=2 top-grt``, on r21's synthesis and floorplan):

==========================================  ============================  ============================
Figure                                      r21b                          r21c
==========================================  ============================  ============================
Tree stage after repair                     -33.5 / hold +1.1             -6.5 / hold +1.2
Global route before repair                  -245.4, TNS -18,565.4         -149.6, TNS -14,053.5
After setup repair (in memory)              -0.4; hold -20.3              +0.8; hold -4.9
Same parasitics read as SPEF                +1.6; hold -21.3              +1.1; hold -5.6
Hold repair                                 531 cells                     314 cells
After hold repair and a new route           -206.7, TNS -10,442.1         -80.6, TNS -1,468.9
Setup repaired again on that route          -24.5, TNS -28.5 (38 cells)   -20.3, TNS -20.3 (14 cells)
Hold repaired again on that route           +4.4 (91 cells)               +6.0 (46 cells)
==========================================  ============================  ============================

On its last global route r21c has one failing endpoint at SS, at -20.3 ps,
and meets hold at both corners (+10.4 at SS, +6.0 at FF). The endpoint is
again an arbiter data register behind egress buffer 3's select path, whose
last net (46.4 fF) crosses the band unbuffered into an ``OR5x1`` that shows
321.4 ps. That is the same class as r21b's worst path, and 0.3 ps short of
the detailed route's floor of -20 ps. It was not routed in detail in this
session.

8. Findings and next steps
==========================

- Holding the inner buffers under the lanes moved the detailed router's
  markers with them; beside the lanes, the strip leaves the densest tiles
  and the vertical layers there are freed. The horizontal flow under the
  lanes (about three quarters of M4 and M6) stays, and the next detailed
  route will show whether the router now clears the strip.
- Reading the SDC on the route's parasitics (as sign-off does) removed the
  output registers' failures against ``eg_ready``; hold at FF is now met on
  the last global route in r21, r21b and r21c.
- The last setup class on the global route is a single long net per path
  from egress buffer 3 to the arbiter, which the resizer leaves without a
  repeater. A probe with ``repair_design -max_wire_length 120`` at
  placement and in the route stage (run r21d, on r21's synthesis, commit 11c8d45
  otherwise) added 843 buffers at placement and ended its route stages at
  -26.3 ps (TNS -2,373.2) and +1.3 ps of hold at FF, worse than r21b
  (-24.5, TNS -28.5), so it was not taken. The next try is a repeater on
  those nets alone, or the arbiter's mux nearer the lanes' pins.
- The route from scratch after hold repair still costs setup (to -80.6 in
  r21c), which the last incremental repair takes back.
- The top's repair stage on the routed database has not yet run.
- r21c's detailed route was started at the end of the session at 12
  threads with the floor lowered to -25 ps for that probe only; its first
  pass left 24,460 violations (r21 27,921, r20b 24,505), and it ends with
  the session.
