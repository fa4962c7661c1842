# rsm: egress cell reassembly engine

The egress cell reassembly engine of a line-card fabric chip, in ASAP7 at
1.125 GHz (889 ps at the slow corner). An integrated SerDes receive macro
(`serdes_rx`) delivers four 256-bit cell streams. Each stream feeds its own
hardened reassembly slice (`rsm_slice`, four copies, eight 256x128 SRAM banks
each), which checks cell sequence, rotates and merges payload into 2 KB packet
slots and reads finished packets out at 256 bits a cycle. The top (`rsm_top`)
registers the streams, decodes in-band configuration cells, returns per-slot
flags to the macro for fabric flow control, and merges the slices onto a
512-bit valid/ready egress port through a 64-entry FIFO of eight two-port
register-file macros.

![routed top, run r29](runs/pictures/rsm_top_route.png)

The design is **not signed off**. The slice is: its whole sign-off run s07
gives SIGNOFF PASS on the slice of run r16 (commit 79bb8bb), routed clean and
streamed to GDS, with +6.5 ps of setup at SS, +9.9 ps of hold at FF and a
static drop of 0.22% against its 0.5% share; rebuilt from a clean checkout of
commit a381073 on a new machine (run r21), it gives the same figures and
SIGNOFF PASS again (run s08). The top is not yet.

The top's latest build is run r29 (commit 9470ab4, on the slice of run
r24). Its tree stage splits each clock region at gaps of over 40 um, so
that no far group of registers hangs on a tree fed from the other side,
which was the cause of run r28's hold miss; its route stage makes the
clock and block-net edits on the global route, where it closed at +4.3 ps
of setup at SS and +6.1 ps of hold at FF with no overflow. The detailed
route left one marker after 13 passes and 2 h 9 min at 14 threads, a
spacing of the tree builder's own double-spacing rule beside a supply rail,
which the second routing step could not mend without routing the whole top
again; the database was passed on by hand with that marker (record of run
r29, section 6), so run r29 is an attempt and not a sign-off database. On
its extraction the top missed setup at SS by 20.5 ps, hold by 3.3 ps at SS
and 0.6 ps at FF, and had 151 pins over the slew limit, 150 of them the
receive stage's inverters that drive the slices' inputs. The repair
stage's edits would have cost a whole route again, so the top was finished
with threshold-voltage swaps only: setup +11.6 ps at SS, hold -3.3 ps at
SS and -0.6 ps at FF, 151 slew pins. Flat skew passes for the first time
(95.4 ps at SS, 71.7 ps at FF, `make check-skew`); flat timing misses
setup at SS by 11.5 ps on `eg_ready` into the output registers and hold at
FF by 0.6 ps. Its whole sign-off run s14 (2 h at `-j 12`) ends SIGNOFF
FAIL with 26 classes passed, DRC, LVS, routing, crossings and the static
drop among them: `clocks` and `levels` pass in every item and failed only
on their pending rows, since removed (the port register skew of runs r27
and r28 is gone, and the slice run s13 of the same build folder passes);
it is open on slack (every setup check passes, +11.6 ps at SS; hold misses
by 3.5 ps at SS on `scan_in[15]` and by 0.6 ps at FF) and on electrical
(the 151 slew pins). Its routing check holds nets with a non-default rule
to the LEF's spacing, so the router's one marker is no sign-off miss.

The causes read from run r29 set the next run, whose flow is on `main` and
was probed to the global route only (probe r29p: setup +20.1 ps at SS,
hold +8.0 ps at FF, no overflow, 2,517 buffers on wires over 100 um): the
route stage repairs to margins that cover the gap to the extraction
(24.8 ps of setup at SS and 6.7 ps of hold at FF in run r29) and cuts
signal wires at 100 um, and the local trees take no non-default rule. The
top's registers on extraction arrive about 45 ps earlier against the
slices' than the tree stage estimated, which is the flat setup miss; that
is not yet addressed. Run r30, this flow from the tree stage (commit
917e78c), reached the global route at +20.2 ps of setup at SS and +8.3 ps
of hold at FF with no overflow; its detailed route was stopped 9 minutes in
to leave memory to sign-off run s14 (41 of 47 GB in use), and started again
after it. Runs r27 (the first top routed without a marker;
sign-off run s10, open only on slack, clocks, electrical and levels) and
r28 (edits and a whole route in the repair stage) are recorded in `runs/`.

No release run has ended, so there is no release 1.0. At this machine's
stage times (slice flow 3 h 02 min, record of run r24; top synthesis to
placement about 15 min and tree and route stages 29 min, run r29; top
detailed route 2 h 9 min at 14 threads, run r29; repair, finish and GDS
8 min when the repair stage only swaps, run r29) the release run takes
about 6 h before the top's sign-off run (about 2 h), over its 5 hours. A
repair stage that edits cells adds a whole route again (2 h 18 min in run
r28), which is why the route stage now repairs to margins. The hand-off
(`make handoff`) ran to its end on run r28's databases (runs table,
section 4).

## Targets

Each figure names the run that measured it, from the run table in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells (synthesis, CONTEXTS 6) | 52,000 (estimate 26,000) | 34,968 | r01 |
| `CONTEXTS` | 6 to 8, nearest 26,000 cells | 6 | r01 |
| Top cells, own logic (synthesis) | 28,000 (estimate 14,000) | 22,785 | r06 |
| Slice setup WNS at SS, sign-off | 0 | +6.5 ps | s06, s08 |
| Slice hold WNS at FF, sign-off | 0 | +9.9 ps | s06, s08 |
| Slice DRC and LVS | clean | clean | s06 |
| Top setup / hold, extracted, after the repair stage | 0 | +6.8 ps SS / +4.7 ps SS, -1.8 ps FF on one scan input path (missed; project reports, not sign-off); run r28: +6.6 ps SS / +7.0 ps SS, -1.6 ps FF on one scan input path (missed); run r29, swaps only: +11.6 ps SS / -3.3 ps SS, -0.6 ps FF (missed) | r27, r28, r29 |
| Top pins over the slew limit at SS | 0 | 192, worst 420.9 ps (sign-off run s10); 11, worst 372.5 ps (run r28, repair stage report, missed); 151, worst 541.1 ps (run r29, repair stage report, missed) | s10, r28, r29 |
| Top setup / hold, global route before repair, on the signed-off slice | 0 | -258.5 ps SS / -116.8 ps FF | r18 |
| Top setup / hold, global route after repair, on the signed-off slice | 0 | +5.1 ps SS / +6.1 ps FF; run r29: +4.3 ps SS / +6.1 ps FF | r27, r29 |
| Top clock regions against the slices' registers | planned distribution | -15 to +17 ps at SS on placement parasitics; +31 to +60 ps more on the global route, the arbiter's tree +125 ps | r18 |
| Top clock arrivals on the global route against the tree-stage estimate | about 20 ps | mean +32.2 ps, largest +71.6 ps, on r18's tree stage at 10% capacity reduction (missed) | r20 |
| Flat timing, both levels | 0 | SS -12.4 ps setup, +4.7 ps hold; FF +137.7 ps setup, -0.0 ps hold (missed); run r28: SS -39.1 ps setup, +7.0 ps hold; FF +136.8 ps setup, +1.5 ps hold (missed); run r29: SS -11.5 ps setup, +6.4 ps hold; FF +131.7 ps setup, -0.6 ps hold (missed) | r27, r28, r29 |
| Top DRC | clean | router 0 violations after 8 passes, 1 h 57 min; sign-off DRC clean (s03 had 42 V7.AUX.1 markers); run r29: 1 marker after 13 passes (the tree builder's double-spacing rule beside a rail), passed on by hand; sign-off DRC and routing pass on it | r27, s10, r29, s14 |
| Top LVS | clean | clean | s10, s14 |
| Egress load, four streams at full rate | at least 95% | 99% | b04, s02 |
| Latency, last beat to first egress word | at most 16 cycles | 14 | b04, s02 |
| Macro to slice input register | 3 cycles | 3 (`make check-stages`) | r06 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | b06 |
| Line and branch coverage, both levels | 90% | 100% / 100% | b06 |
| Slice utilization, project definition | 54% | 56.7% routed, after 2,800 hold buffers (missed) | r16 |
| Channels between slices | at most 12 um | 10.368 um | r11 |
| Top outline aspect | about 2:1 | 2.00:1 (630.72 x 315.36 um) | r11 |
| Static IR, top share | 1.5% | 1.26% VDD, 1.28% VSS | s10 |
| Static IR, slice share | 0.5% | 0.22% VDD, 0.21% VSS | s06 |
| Slice power on the workload run | estimate about 125 mW | 125.7 mW | s06 |
| Top power on the workload run, slices included | . | 772.0 mW with each slice at its own run's 125.7 mW (run s10: 269.4 mW, which is that figure less the four slices' 502.8 mW) | s14, s10 |
| Skew across the hierarchy | 100 ps | 103.1 ps SS (missed), 76.1 ps FF, flat (`make check-skew`); run r28: 106.2 ps SS (missed), 72.0 ps FF; run r29: 95.4 ps SS, 71.7 ps FF (met) | r27, r28, r29 |
| SLVT share | at most 28% | 0%, both levels | r10, r14 |
| Scan chains flushed | every chain | 16 of 16 through the final netlists of both levels, 39,530 flops (`make check-scan-top`) | r14 |

Figures are at the SS corner with 5% derates and 27 ps of uncertainty.
Sign-off runs (s01 to s04) are listed in `runs/README.rst`, section 3.

## RTL freeze

The RTL is frozen at commit 0bb60bb. The bench passes all fifteen items,
every drawn mutant is caught (30 of 30 and 20 of 20, run b08), and line and
branch coverage are 100% at both levels (447 lines and 149 branches at the
top). Two changes followed the first freeze at 0e9eae2. Commit 1aec39a makes
`eg_ready` select load or hold at the egress output registers instead of
enabling their clock gate, because the gate's clock ran about 190 ps ahead of
its 526 registers and that enable missed setup by up to 243 ps (runs r12 and
r13). Commit 7e99eac moves the slice chain stage registers from a placement
step into the RTL (`rsm_scan_stage`), so that the equivalence and RTL proofs
see the same registers as the netlist (run s03 failed both on them). Commit
0bb60bb has the arbiter merge the slices' words by halves (`rsm_word_merge`)
before the last OR: the four 512-bit words had each run to all eight FIFO
lanes along the strip below them, where most of the top's detailed-route
markers lay, and the halves cut the nets crossing that strip by about half
(record of run r27). A later RTL change needs a reason from a report, a
review or a failing test, and goes into the run table.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `models/` | top-level testbench, its package, models of the receive macro and both SRAMs |
| `views/` | receive macro LEF and Liberty (SS, TT, FF) and their generator |
| `model/` | Murphi models of the slot protocol and the write pipeline, reference model |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks on the layout |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, open items |
| `doc/` | datasheet: plan, interface, slice, top, physical design, views, models, review |
| `runs/` | run table, run records and pictures |
| `tests/` | views check, reference-model cases, test plan of the bench |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
`make model` needs the Debian package `rumur`.

## Test command

```
make -j2 ci
```

It runs the views check, the reference-model cases, the four-state
simulation, the chain stage check on RTL, `signoff run --only lock,design,bench,mutants,coverage` on the top
and on the slice (tested where it stands, all four copies), the slice flow
through placement with scan, `signoff run --early` on the placed slice and on
the top's netlist, the floorplan and scan check of the placed slice, and the
stage count from the receive macro to the slices. `.ci/run` installs what it
needs and calls it. On a clean clone of commit fd2a03e it passed in 14 min 48 s,
beside the top's detailed route at 14 threads (commit b777c63: 11 min 1 s).

## Build

| Target | Result |
|---|---|
| `make slice-place`, `make top-place` | databases in `build/rsm_slice/`, `build/rsm_top/` after each stage |
| `make slice-abstract` | slice LEF and Liberty views for the top, one corner a session |
| `make slice-finish`, `make top-finish` | final database, DEF, netlist, SPEF and GDS of each level |
| `make handoff` | hand-off views of both levels from the final databases in `build/handoff/`: merged GDS, flattened and own netlists, LEF, Liberty at SS, TT and FF, SPEF, SDC by mode with resolved port delays, slice port budgets, receive macro views, and a generated README that marks the estimates |
| `make signoff` | the release run: both levels from synthesis to GDS, `signoff run` on each level and every project check, each run to its end, verdicts and times in `build/release/` |
| `make checks` | the project's own checks (section 1 of the Checks document), the scan flush included |
| `make top-route-probe` | global route of the placed top with congestion allowed |
| `make model` | both Murphi models, each under five minutes |

`build/` is meant to be a link to a folder outside the checkout. Stages are
redone when the content of their inputs changes.
