# Asternal-AER

Asternal-AER is the address-event readout and TCSPC histogram engine of a 32x32 SPAD fluorescence-lifetime sensor.
It takes one hit snapshot per column per laser period from the column front-end, reads the time code of every hit through a grant loop, merges the events in period order at up to two per cycle, and either streams them on a 64-bit link or histograms them into sixteen 16-bit bins per pixel in eight 512x64 SRAMs.
At the end of a frame it reads and clears the histograms and sends one lifetime record (early sum, late sum, first moment) per pixel.
The block is one flat level, `aer_top`, in IHP SG13G2 at 115 MHz (8.695 ns), long-life grade.

![Placement of aer_top](doc/images/placement.png)

Global placement of the full design (run 5): two stacks of four SRAMs at the west and east edges with their channels, the spine between them, the column arbiters along the north edge.

**The design is not signed off.** It is placed, not yet routed; the open items are listed below and in `signoff/pending`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sustained events at the root, histogram mode | 2.0 per cycle | 2.0 | bench `test=workload`, commit 8e568ad |
| events on the link, event mode | 2.0 per cycle | 2.0 | bench `test=events`, commit 8e568ad |
| readout of one frame | 1,024 cycles | 1,024 | bench `test=workload`, commit 8e568ad |
| latency, snapshot to link, uncontended | 12 cycles | 10 | bench `test=latency`, commit 8e568ad |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 22 of 30 / 14 of 20 | `signoff --only mutants`, commit 8e568ad (open) |
| synthesized size | 96,000 logic cells (1.5 x planned) | 113,780 | run 5 (open) |
| size in the requirements | about 32,000 cells | 113,780 | run 5 (open) |
| placed setup slack, slow corner, aged derates | -0.43 ns (5% of the period) | -2.23 ns before legalization | run 6 (open) |
| setup and hold, both corners, routed | 0 ns | not run | - |
| clock insertion delay / skew | 2.7 ns / 0.6 ns | not run (no clock tree yet) | - |
| maximum transition, data / clock | 0.8 ns / 0.4 ns | not run | - |
| static IR drop | 3% per rail | not run | - |
| DRC, LVS, antennas | clean | not run | - |

## Status

Closed: the specification and the interface note (`doc/`), the review table, the Murphi models of the merge protocol and a bank pipeline, the reference and cycle models, the full-size RTL, the self-checking bench (all twelve runs pass under `signoff`), the constraints of both modes and the flow through global placement on the designed floorplan, with the scan chains stitched.

Open:
- Size: 113,780 logic cells and 14,680 flops, against 96,000 cells allowed by the locked limits and about 32,000 in the requirements. The buffer depths that two events per cycle need (cycle model) set most of it.
- Placed setup slack: the merge network's node watermark and pop paths are still several nanoseconds long after placement repair (runs/first_placement.rst).
- Mutants: 22 of 30 caught over all modules, against 26; the survivors (mostly the merge choice's tie and second-pick terms, which change only the rate and the tie order) need sharper bench checks.
- The four-state check runs on the synthesized netlist, because Icarus cannot elaborate some unpacked struct arrays of the RTL.
- Clock tree, routing, GDS and the full sign-off have not been run, nor gate-level simulation, coverage, equivalence and crossings.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `aer_top.sv` is the top |
| `tb/` | the top-level bench (`aer_tb.sv`) and its description |
| `model/` | reference model, cycle model, Murphi models (`model/murphi/`) |
| `constraints/` | SDC of the `func` and `shift` modes and the timing grade |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, buffering and repair hooks |
| `scripts/` | own checks: floorplan and scan targets, four-state reset, scan flush, timing report, placement picture |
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
| `make model` | the Murphi models and their seeded faults (outside CI) |

Build outputs go to `build/`, which may be a link to a cache folder.
