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

![placed top](runs/pictures/rsm_top_place.png)

The design is **not signed off**. Both levels are placed with scan and meet
889 ps at placement. The slice has a clock tree and routes globally with no
overflow, while its detailed routing has not yet reached zero violations (run
r07). The top's clock tree and global route show the next work: skew of
185 ps, and routing congestion around the FIFO lanes in the north band (run
r08). No GDS exists yet and no whole `signoff run` has been made; every open
item stands in `signoff/pending`.

## Targets

Each figure names the run that measured it, from the run table in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells (synthesis, CONTEXTS 6) | 52,000 (estimate 26,000) | 34,968 | r01 |
| `CONTEXTS` | 6 to 8, nearest 26,000 cells | 6 | r01 |
| Top cells, own logic (synthesis) | 28,000 (estimate 14,000) | 22,785 | r06 |
| Slice placed setup WNS at SS | no worse than -45 ps | -5.9 ps | r03 |
| Top placed setup WNS at SS | no worse than -45 ps | +69.6 ps | r06 |
| Egress load, four streams at full rate | at least 95% | 99% | b04 |
| Latency, last beat to first egress word | at most 16 cycles | 14 | b04 |
| Macro to slice input register | 3 cycles | 3 (`make check-stages`) | r06 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | b05 |
| Line and branch coverage, both levels | 90% | 100% / 100% | b05 |
| Slice utilization, project definition | 54% | 41.3% placed, 53.6% projected | r03 |
| Channels between slices | at most 12 um | 10.368 um | r06 |
| Top outline aspect | about 2:1 | 2.31:1 (630.72 x 272.70 um) | r06 |
| Static IR, top share | 1.7% | bare-grid estimate 0.87% VDD, 1.02% VSS (macro only) | r04 |
| Static IR, slice share | 0.3% | bare-grid estimate 1.9% (missed) | r03 |
| Skew across the hierarchy | 100 ps | not measured flat; slice tree alone 267 ps, top tree 185 ps | r07, r08 |
| SLVT share | at most 28% | 0% placed, both levels (`make check-slvt`) | r03, r06 |

The top's placed timing uses the slice's timing view from placement, which
gives the slice's clock port a 3 ns tree path, so paths from the slices show
false slack there. Re-timed with that path at zero, the worst slice-to-band
path had +13.5 ps (run r05). Figures at the SS corner with 5% derates and
27 ps of uncertainty, ideal clocks until the clock tree.

## RTL freeze

The RTL is frozen at commit 0e9eae2 (the last change to `rtl/`): the bench
passes all twelve runs, every drawn mutant is caught (30 of 30 and 20 of 20,
run b05), and line and branch coverage are 100% at both levels (444 lines
and 146 branches at the top). A later RTL change needs a reason from a
report, a review or a failing test, and goes into the run table.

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
simulation, `signoff run --only lock,design,bench,mutants,coverage` on the top
and on the slice (tested where it stands, all four copies), the slice flow
through placement with scan, `signoff run --early` on the placed slice and on
the top's netlist, the floorplan and scan check of the placed slice, and the
stage count from the receive macro to the slices. `.ci/run` installs what it
needs and calls it, in about nine minutes.

## Build

| Target | Result |
|---|---|
| `make slice-place`, `make top-place` | databases in `build/rsm_slice/`, `build/rsm_top/` after each stage |
| `make slice-abstract` | slice LEF and Liberty views for the top |
| `make model` | both Murphi models, each under five minutes |

`build/` is meant to be a link to a folder outside the checkout. Stages are
redone when the content of their inputs changes.
