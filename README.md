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

![routed top, run r33](runs/pictures/rsm_top_route.png)

## Status

The release run r33 (`make signoff` from a clean checkout at commit 6bd9a1b,
record of run r33) gave SIGNOFF PASS at both levels (sign-off runs s22 and
s23), and every project check passed, flat timing and the skew across the
hierarchy included. `signoff/pending` is empty.

The design is not yet called signed off, because that run did not rebuild
every level: it ran in a build folder of earlier release runs, whose stamps
hash each stage's inputs, so it made the top again from its tree stage and
kept the slice's stages (made in run r32 at commits 93b0d1b and b712377)
and the top's stages up to placement. A `make signoff` from an empty build
folder has not run on this commit. The hand-off was not made.

| Level | Layout run | Sign-off run | Verdict |
|---|---|---|---|
| `rsm_slice` | r32d, kept by release run r33 | s22 (s18 and s20 on the same database) | SIGNOFF PASS |
| `rsm_top` | r33, release run r33, with the slice of r32d | s23 | SIGNOFF PASS; every project check passes |

The top's tree stage balances the clock on clock wires estimated with M7's
resistance and capacitance and against the slice view's largest insertion
(Physical Top, section 10.2). The top's second detailed-route step starts
the router again when it stops on a pin without an access point (DRT-1231);
its last resort, every wire taken from the guides, has run only with a
stand-in router, since no release run's first step has left a marker. The
useful-skew stage swaps LVT clock buffers above a register that misses
setup to RVT; in run r33 no register missed, and it swapped none.

## Targets

Each figure names the run that measured it, from the run table in `runs/`.
Figures are at the SS corner with 5% derates and 27 ps of uncertainty unless
a corner is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells (synthesis, `CONTEXTS` 6) | 52,000 (estimate 26,000) | 34,968 | s22 |
| `CONTEXTS` | 6 to 8, nearest 26,000 cells | 6 | r01 |
| Top cells, own logic (synthesis) | 28,000 (estimate 14,000) | 24,248 | s23 |
| Slice outline (54% utilization at RTL freeze) | 25,200 um2 | 24,819.1 um2 | s22 |
| Top outline | 204,000 um2, about 2:1, channels at most 12 um | 198,904 um2, 2.00:1 (630.72 x 315.36 um), channels 10.368 um | s23, r11 |
| Slice setup and hold, sign-off | 0 | +8.1 ps SS, +7.7 ps FF | s22 |
| Top setup and hold, sign-off | 0 | setup +11.5 ps SS, hold +23.7 ps SS and +5.0 ps FF | s23 |
| Top pins over the slew or capacitance limit | 0 | 0 | s23 |
| Flat timing, both levels | 0 | setup +11.5 ps SS, +149.2 ps FF; hold +23.7 ps SS, +5.0 ps FF (`make check-flat-timing`) | r33 |
| Skew across the hierarchy | 100 ps | 73.2 ps SS, 52.8 ps FF (`make check-skew`) | r33 |
| DRC, LVS and routing, both levels | clean | clean | s22, s23 |
| Static IR, top share | 1.5% | 1.29% | s23 |
| Static IR, slice share | 0.5% | 0.22% VDD, 0.21% VSS | s22 |
| Static IR summed at each slice feed | 2% | at most 1.43% (VDD, slice 1; `make check-ir-sum`) | r33 |
| Egress load, four streams at full rate | at least 95% | 99% | s23 |
| Latency, last beat to first egress word | at most 16 cycles | 14 | s23 |
| Macro to slice input register | 3 cycles | 3 (`make check-stages`) | r33 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | b08 |
| Line and branch coverage, both levels | 90% | 100% / 100% | b08 |
| SLVT share | at most 28% | 0%, both levels (`make check-slvt`) | r33 |
| Scan chains flushed | every chain | 16 top chains and 3 slice chains through the final netlists (`make check-scan`) | r33 |
| Slice power on the workload run | estimate about 125 mW | 125.6 mW | s22 |
| Top power on the workload run, slices included | . | 773.2 mW, each slice at its own run's power | s23 |

Sign-off runs are listed in `runs/README.rst`, section 3.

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
needs and calls it. On a clean clone of commit 303f7ee it passed in 7 min 15 s
on this machine.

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
