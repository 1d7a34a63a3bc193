# Asternal-AER

Asternal-AER is the address-event readout and TCSPC histogram engine of a 32x32 SPAD fluorescence-lifetime sensor.
It takes one hit snapshot per column per laser period from the column front-end, reads the time code of every hit through a grant loop, merges the events in period order at up to two per cycle, and either streams them on a 64-bit link or histograms them into sixteen 16-bit bins per pixel in eight 512x64 SRAMs.
At the end of a frame it reads and clears the histograms and sends one lifetime record (early sum, late sum, first moment) per pixel.
The block is one flat level, `aer_top`, in IHP SG13G2 at 115 MHz (8.695 ns), long-life grade.

![Routed aer_top, run R3](doc/images/routing_r3.png)

The routed design of run R3: two stacks of four SRAMs at the west and east edges with their channels, the spine between them, the column arbiters along the north edge, and the clock pin at the centre of the south edge.

**The design is not signed off.** Run R3 built it with `make signoff` from a clean checkout (run 10's RTL) to GDS and ran the project's checks and the full sign-off command, which fails on setup and hold slack, slew, clock slew and size, and has no DRC verdict; the open items are listed below and in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit e240521.
From there on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.
Coverage runs in CI from the freeze on.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sustained events at the root, histogram mode | 2.0 per cycle | 2.0 | bench `test=workload`, commit e240521 |
| events on the link, event mode | 2.0 per cycle | 2.0 | bench `test=events`, commit e240521 |
| readout of one frame | 1,024 cycles | 1,024 | bench `test=workload`, commit e240521 |
| latency, snapshot to link, uncontended | 12 cycles | 11 | bench `test=latency`, commit e240521 |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | `signoff --only mutants`, commit 4d1cf0a |
| line and branch coverage | 90% | 99.74% / 99.14% | `signoff --only coverage`, commit e240521 |
| synthesized size | 96,000 logic cells (1.5 x planned) | about 128,850 | run 19 (open) |
| size in the requirements | about 32,000 cells | about 128,850 | run 19 (open) |
| placed setup slack, slow corner, aged derates | -0.43 ns (5% of the period) | -0.30 ns after repair, -0.17 ns placed | run 19, commit e240521 |
| clock insertion delay / skew, after the tree | 2.7 ns / 0.6 ns | 2.737 ns / 0.673 ns | R3, `make clock-check` (open) |
| macro clock ahead of its channel flops | about 0.7 ns | 0.74 to 0.83 ns | R3, `make clock-check` |
| clock trunk on Metal4/Metal5 at twice the width | every trunk net | 4 of 969 nets 0.1 to 1.7 um over the allowance | R3, `make trunk-check` (open) |
| setup, routed, sign-off | 0 ns | -0.719 ns, 1,486 endpoints (run 10's RTL) | R3 (open) |
| hold, routed, sign-off | 0 ns | -0.109 ns, 29 endpoints at the slow corner; passes after the ECO stage on R1 | R3, R1E (open) |
| maximum transition / fanout / capacitance | 0.8 ns / 8 / Liberty | 695 pins over (the `scan_mode` loads) / pass / pass | R3 (slew open, fixed in the flow, not yet routed) |
| clock slew at the registers, typical corner | 150 ps | 322.15 ps on 40 gated readout flops | R3 (open) |
| router markers, LVS, antennas, static IR drop | clean, sign-off's limit | clean; IR drop 0.05% in R1, passed in R3 | R1, R3 |
| DRC, main and extra rules | clean | no marker in the parts that finished; extra parts 0 and 4 ran over 3.5 hours without ending | R1, R3 (open) |

## Status

Closed: the specification with its floorplan and clocking, the interface note, the review table, the Murphi models, the reference and cycle models, the full-size RTL (frozen), the self-checking bench, mutants and coverage in CI, the constraints of both modes, the flow from a clean checkout through routing, a routed ECO stage and GDS with the planned clock tree, the placed slack target, and the project's own checks (floorplan and scan targets, four-state reset, scan flush, clock insertion and skew, trunk layers and width).

Open:
- Routed setup: R3 carries run 10's RTL and reads -0.719 ns at sign-off; the frozen RTL (run 19, -0.17 ns placed) has not been routed yet.
- Hold: 29 scan-data endpoints in the bank queues miss by up to 0.109 ns in R3. `make signoff` now runs the ECO stage (`flow/eco.tcl`), which cleared every hold miss of R1 at sign-off (R1E); it has not run on R3 or on the frozen RTL.
- Slew: the `scan_mode` loads were still hung on one buffer over 3.2 mm in R3 (1.672 ns). The flow now splits them, and other nets spread across the die, by location before repair, not yet routed; run 20 still places 45 pins over the limit (3.17 ns) on column-edge broadcasts.
- Clocks: insertion and skew miss by 37 ps and 73 ps at gated readout flops, whose gate delay the tap balance does not see, and clock slew at those flops is 322.15 ps against 150 ps.
- Trunk: four small leaf-tree nets exceed the trunk check's allowance of off-trunk wire by under 2 um.
- Size: about 128,850 logic cells with the frozen RTL, against 96,000 cells allowed by the locked limits and about 32,000 in the requirements.
- DRC: extra parts 0 and 4 of the kit's rules have run for more than 3.5 hours on each routed design without ending; every other part has no marker.
- The mutant draw of the frozen RTL leaves three survivors among 30 and two among the 20 control mutants; none of them changes what the ports carry in any bench run, and `tb/README.rst` gives each one's change and the figure it moves.
- The four-state check runs on the synthesized netlist, because Icarus cannot elaborate some unpacked struct arrays of the RTL.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `aer_top.sv` is the top |
| `tb/` | the top-level bench (`aer_tb.sv`) and its description |
| `model/` | reference model, cycle model, Murphi models (`model/murphi/`) |
| `constraints/` | SDC of the `func` and `shift` modes and the timing grade |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, buffering, repair, clock tree and routing hooks |
| `scripts/` | own checks: floorplan and scan targets, four-state reset, scan flush, clock insertion and skew, trunk layers and width, timing report, placement picture; the hand-off views (`scripts/handoff/`) |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `tests/faults/` | the damages with which the sign-off configuration's faults show each own check failing |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |

## Tools

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and `signoff`, the sign-off command of this machine, which judges every check.
`make model` installs rumur from the Debian archive.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (2 passed, 0 failed on commit f3b1cc3, fresh clone, empty HOME): lock, design, bench, mutants and coverage through `signoff`, beside the flow through placement, `signoff --early` on the placed database, the floorplan and scan check, the four-state check and the scan flush |
| `make bench` | `signoff run signoff/aer_top.toml --only lock,design,bench` |
| `make flow-place`, `make flow-legal` | the flow through global placement, and through legalization with setup repair |
| `make flow-check` | holds the placed design and the settings to the floorplan and scan targets |
| `make four-state`, `make scan-flush` | the four-state reset check and the scan flush through all nine chains |
| `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-finish` | the flow through the clock tree, global routing, detailed routing, and fill and GDS |
| `make flow-eco` | the routed ECO stage: slew and hold repair on the routed database, then a new detailed route, in the `eco` variant |
| `make handoff` | the hand-off views in `build/handoff` from the `eco` variant: GDS, netlist, SPEF, abstract LEF, the SDC of each mode, graded timing models at the slow and fast corners, pin order and technology set-up script, with the LEF and model checks (`doc/integration.rst`) |
| `make clock-check`, `make trunk-check` | insertion, skew and macro lead after the tree; trunk layers and width after routing |
| `make signoff` | the flow from a clean checkout through the ECO stage to GDS, the project's checks, and the full `signoff` run (hours) |
| `make model` | the Murphi models and their seeded faults (outside CI) |

Build outputs go to `build/`, which may be a link to a cache folder.
