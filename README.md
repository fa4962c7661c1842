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

![routed top, run r30](runs/pictures/rsm_top_route.png)

Both levels are signed off: the top by sign-off run s16 on run r30 (built
from commit 51b7321, whose flow `main` keeps), the slice
as follows. The slice: its whole sign-off run s07
gives SIGNOFF PASS on the slice of run r16 (commit 79bb8bb), routed clean and
streamed to GDS, with +6.5 ps of setup at SS, +9.9 ps of hold at FF and a
static drop of 0.22% against its 0.5% share; rebuilt from a clean checkout of
commit a381073 on a new machine (run r21), it gives the same figures and
SIGNOFF PASS again (run s08).

The top's latest build is run r30 (commit 51b7321, on the slice of run
r24). Its route stage repairs setup at SS to 20 ps and hold at FF to 8 ps
on the global route and cuts every signal wire at 100 um (+20.2 ps and
+8.3 ps, no overflow), and its local trees take no non-default rule. The
detailed route ended with no marker after 8 passes (1 h 14 min at 14
threads). On its extraction the top missed setup at SS by 9.1 ps, which six
threshold-voltage swaps mended (+14.3 ps), and hold by 7.4 ps at SS and
3.9 ps at FF on one scan input path; no pin stood over the slew limit. The
repair stage now swaps first and edits only where the swapped top still
misses, the edits in a session of their own: 74 cells, a whole route again
with no marker (1 h 36 min at 10 threads), and on that extraction setup
+16.6 ps at SS, hold +18.7 ps at SS and +6.3 ps at FF, no slew pin (record
of run r30). The same top finished with the swaps alone (r30a, an attempt)
passed flat timing at both corners for the first time (setup +7.0 ps and
hold +9.0 ps at SS, hold +0.7 ps at FF) and flat skew (92.9 ps at SS,
70.6 ps at FF). Run r30's whole sign-off run s16 (1 h 52 min at `-j 10`)
gives **SIGNOFF PASS** with 30 classes passed: setup +16.6 ps at SS, hold
+6.3 ps at FF (+18.7 ps at SS), no slew miss, DRC, LVS and routing clean, a
static drop of 1.34%, clock skew 49.9 ps, power 774.2 mW with the slices
counted at their own runs; its `levels` check read a copy of slice run
s13's folder, on the same slice GDS (record of run r30, section 6). Flat timing and flat skew pass on it as well
(setup +7.8 ps at SS, hold +6.3 ps at FF, skew 93.4 ps at SS; `make
check-flat-timing`, `make check-skew`).

The tree stage on branch `distribution-figures` (commit 672c7c7, taken off
`main` again so that `main` builds the signed-off top) sets its delays on placement
parasitics in which the clock distribution's own nets take the resistance
and capacitance per um that run r29's extraction gave them: on the M5
estimate the distribution's long-wire stages came 2 to 7 ps slow each, so
the top's registers behind the riser arrived about 45 ps early against the
slices once extracted. Checked on run r30's extraction, which did not set
the figures, the estimate's error at the slice pins, taps and region means
fell from 34 to 81 ps to 1 to 26 ps. Its tree stage has run (r31t); no
route has been made from it. Runs r27 to r29 are recorded in `runs/`.

No release run has ended, so there is no release 1.0. At this machine's
stage times (slice flow 3 h 02 min, record of run r24; top synthesis to
placement about 15 min, tree stage 13 min and route stage 44 min, runs r29
and r30; top detailed route 1 h 14 min at 14 threads with no marker, run
r30; repair, finish and GDS about 10 min when the repair stage only swaps,
run r30) the release run takes about 5 h before the top's sign-off run
(about 2 h), at its 5 hours. A repair stage that edits cells adds a whole
route again (1 h 43 min at 10 threads in run r30), which is why the route
stage repairs to margins. The hand-off (`make handoff`) ran to its end on
run r28's databases (runs table, section 4).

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
| Top setup / hold, extracted, after the repair stage | 0 | +6.8 ps SS / +4.7 ps SS, -1.8 ps FF on one scan input path (missed; project reports, not sign-off); run r28: +6.6 ps SS / +7.0 ps SS, -1.6 ps FF on one scan input path (missed); run r29, swaps only: +11.6 ps SS / -3.3 ps SS, -0.6 ps FF (missed); run r30, edits and a whole route: +16.6 ps SS / +18.7 ps SS, +6.3 ps FF (met; project reports) | r27, r28, r29, r30 |
| Top pins over the slew limit at SS | 0 | 192, worst 420.9 ps (sign-off run s10); 11, worst 372.5 ps (run r28, repair stage report, missed); 151, worst 541.1 ps (run r29, repair stage report, missed); 0 at SS and FF (run r30, repair stage report; sign-off run s15 on r30a: electrical passes every item) | s10, r28, r29, r30, s15 |
| Top setup / hold, global route before repair, on the signed-off slice | 0 | -258.5 ps SS / -116.8 ps FF | r18 |
| Top setup / hold, global route after repair, on the signed-off slice | 0 | +5.1 ps SS / +6.1 ps FF; run r29: +4.3 ps SS / +6.1 ps FF; run r30 (margins 20 / 8 ps): +20.2 ps SS / +8.3 ps FF | r27, r29, r30 |
| Top clock regions against the slices' registers | planned distribution | -15 to +17 ps at SS on placement parasitics; +31 to +60 ps more on the global route, the arbiter's tree +125 ps | r18 |
| Top clock arrivals on the global route against the tree-stage estimate | about 20 ps | mean +32.2 ps, largest +71.6 ps, on r18's tree stage at 10% capacity reduction (missed) | r20 |
| Flat timing, both levels | 0 | SS -12.4 ps setup, +4.7 ps hold; FF +137.7 ps setup, -0.0 ps hold (missed); run r28: SS -39.1 ps setup, +7.0 ps hold; FF +136.8 ps setup, +1.5 ps hold (missed); run r29: SS -11.5 ps setup, +6.4 ps hold; FF +131.7 ps setup, -0.6 ps hold (missed); run r30a: SS +7.0 ps setup, +9.0 ps hold; FF +148.9 ps setup, +0.7 ps hold (met); run r30: SS +7.8 ps setup, +18.7 ps hold; FF +148.9 ps setup, +6.3 ps hold (met) | r27, r28, r29, r30 |
| Top DRC | clean | router 0 violations after 8 passes, 1 h 57 min; sign-off DRC clean (s03 had 42 V7.AUX.1 markers); run r29: 1 marker after 13 passes (the tree builder's double-spacing rule beside a rail), passed on by hand; sign-off DRC and routing pass on it; run r30: 0 after 8 passes, 1 h 14 min, and 0 after the repair stage's whole route | r27, s10, r29, s14, r30 |
| Top LVS | clean | clean | s10, s14, s16 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 classes; setup +16.6 ps SS, hold +6.3 ps FF, static drop 1.34% | s16 |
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
| Skew across the hierarchy | 100 ps | 103.1 ps SS (missed), 76.1 ps FF, flat (`make check-skew`); run r28: 106.2 ps SS (missed), 72.0 ps FF; run r29: 95.4 ps SS, 71.7 ps FF (met); run r30a: 92.9 ps SS, 70.6 ps FF (met); run r30: 93.4 ps SS, 70.8 ps FF (met) | r27, r28, r29, r30 |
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
needs and calls it. On a clean clone of commit a75f72a it passed in 12 min 13 s,
beside the top's sign-off run at `-j 10` (commit b777c63: 11 min 1 s alone).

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
