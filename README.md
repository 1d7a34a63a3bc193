# Asternal-AER

Asternal-AER is the address-event readout and TCSPC histogram engine of a 32x32 SPAD fluorescence-lifetime sensor.
It takes one hit snapshot per column per laser period from the column front-end, reads the time code of every hit through a grant loop, merges the events in period order at up to two per cycle, and either streams them on a 64-bit link or histograms them into sixteen 16-bit bins per pixel in eight 512x64 SRAMs.
At the end of a frame it reads and clears the histograms and sends one lifetime record (early sum, late sum, first moment) per pixel.
The block is one flat level, `aer_top`, in IHP SG13G2 at 115 MHz (8.695 ns), long-life grade.

![Routed aer_top, run R1](doc/images/routing_r1.png)

The routed design of run R1: two stacks of four SRAMs at the west and east edges with their channels, the spine between them, the column arbiters along the north edge, and the clock pin at the centre of the south edge.

**The design is not signed off.** It has been routed once (run R1, the RTL of run 6) and taken through the full sign-off command, which fails on setup and hold slack, slew, fanout and size; the open items are listed below and in `signoff/pending`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sustained events at the root, histogram mode | 2.0 per cycle | 2.0 | bench `test=workload`, commit ebd6df0 |
| events on the link, event mode | 2.0 per cycle | 2.0 | bench `test=events`, commit ebd6df0 |
| readout of one frame | 1,024 cycles | 1,024 | bench `test=workload`, commit ebd6df0 |
| latency, snapshot to link, uncontended | 12 cycles | 11 | bench `test=latency`, commit ebd6df0 |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | `signoff --only mutants`, commit ebd6df0 |
| line and branch coverage | 90% | 99.5% / 99.2% | `signoff --only coverage`, commit 932d465 |
| synthesized size | 96,000 logic cells (1.5 x planned) | 128,995 | run 18 (open) |
| size in the requirements | about 32,000 cells | 128,995 | run 18 (open) |
| placed setup slack, slow corner, aged derates | -0.43 ns (5% of the period) | -0.34 ns | run 18, bounded repair at placement |
| clock insertion delay / skew, after the tree | 2.7 ns / 0.6 ns | 2.65 ns / 0.42 ns | R1, `scripts/clock` |
| macro clock ahead of its channel flops | about 0.7 ns | 0.94 to 1.08 ns | R1, `scripts/clock` |
| clock trunk on Metal4/Metal5 at twice the width | every trunk net | 27 nets off the trunk layers | R1, `scripts/clock` (fixed in the flow, not yet routed) |
| setup, routed, sign-off | 0 ns | -2.30 ns (run 6's RTL); -1.25 ns at global route with run 10's RTL | R1, R2 (open) |
| hold, routed, sign-off | 0 ns | -0.060 ns, 22 endpoints at the slow corner | R1 (open) |
| maximum transition / fanout | 0.8 ns / 8 | 785 pins / 2 clock buffers over | R1 (fanout fixed in the flow, not yet routed; slew open) |
| clock slew at the registers, typical corner | 150 ps | 219.55 ps on 16 gated readout flops | R1 (open) |
| router markers, LVS, antennas | clean | clean | R1 |
| DRC, main and extra rules | clean | no marker in the parts that finished; two extra parts unfinished | R1 (open) |

## Status

Closed: the specification with its floorplan and clocking, the interface note, the review table, the Murphi models, the reference and cycle models, the full-size RTL, the self-checking bench, mutants and coverage, the constraints of both modes, the flow through routing and GDS with the planned clock tree, and the project's own checks (floorplan and scan targets, four-state reset, scan flush, clock insertion and skew, trunk layers and width).

Open:
- Setup slack: with the merge changes, run 18 reaches -0.34 ns after the bounded repair at placement against -0.43 ns, a margin of about 0.1 ns that is within the noise between runs; the frame-end count and the 32-bit counters are changed separately (runs/merge_timing.rst). Routed, run 6's RTL reads -2.30 ns at sign-off.
- Hold: 22 endpoints miss by up to 0.06 ns at the slow corner after routing; the ECO stage that should repair them on the routed database is not written yet.
- Size: 122,857 logic cells and 15,435 flops, against 96,000 cells allowed by the locked limits and about 32,000 in the requirements.
- Slew: the `scan_mode` net is held constant in the flow and was left unbuffered (785 pins over 0.8 ns in R1); freeing it in the flow made the reset bypass fail recovery at about 15,000 endpoints, so it needs buffers of its own. Clock slew at the typical corner is 219.55 ps on 16 flops behind one readout clock gate, against 150 ps.
- The other fixes from R1's sign-off (clock fanout, clock pins off trunk nets, cell and net names, the unread write-data bits) are in the flow and configuration, checked on R2 at global routing or on R1's database, but no routed run has them yet.
- RTL freeze is not declared, since the placed slack still asks for RTL changes; coverage joins CI at freeze.
- The four-state check runs on the synthesized netlist, because Icarus cannot elaborate some unpacked struct arrays of the RTL.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `aer_top.sv` is the top |
| `tb/` | the top-level bench (`aer_tb.sv`) and its description |
| `model/` | reference model, cycle model, Murphi models (`model/murphi/`) |
| `constraints/` | SDC of the `func` and `shift` modes and the timing grade |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, buffering, repair, clock tree and routing hooks |
| `scripts/` | own checks: floorplan and scan targets, four-state reset, scan flush, clock insertion and skew, trunk layers and width, timing report, placement picture |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |

## Tools

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and `signoff`, the sign-off command of this machine, which judges every check.
`make model` installs rumur from the Debian archive.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench and mutants through `signoff`, beside the flow through placement, `signoff --early` on the placed database, the floorplan and scan check, the four-state check and the scan flush |
| `make bench` | `signoff run signoff/aer_top.toml --only lock,design,bench` |
| `make flow-place`, `make flow-legal` | the flow through global placement, and through legalization with setup repair |
| `make flow-check` | holds the placed design and the settings to the floorplan and scan targets |
| `make four-state`, `make scan-flush` | the four-state reset check and the scan flush through all nine chains |
| `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-finish` | the flow through the clock tree, global routing, detailed routing, and fill and GDS |
| `make flow-handoff` | GDS, netlist, SDC, SPEF, LEF and the Liberty of each corner in `build/handoff` |
| `make clock-check`, `make trunk-check` | insertion, skew and macro lead after the tree; trunk layers and width after routing |
| `make signoff` | the flow from a clean checkout to GDS, the project's checks, and the full `signoff` run (hours) |
| `make model` | the Murphi models and their seeded faults (outside CI) |

Build outputs go to `build/`, which may be a link to a cache folder.
