# Asternal-AER

Asternal-AER is the address-event readout and TCSPC histogram engine of a 32x32 SPAD fluorescence-lifetime sensor.
It takes one hit snapshot per column per laser period from the column front-end, reads the time code of every hit through a grant loop, merges the events in period order at up to two per cycle, and either streams them on a 64-bit link or histograms them into sixteen 16-bit bins per pixel in eight 512x64 SRAMs.
At the end of a frame it reads and clears the histograms and sends one lifetime record (early sum, late sum, first moment) per pixel.
The block is one flat level, `aer_top`, in IHP SG13G2 at 115 MHz (8.695 ns), long-life grade.

![Routed aer_top, run R4](doc/images/routing_r4.png)

The routed design of run R4, the frozen RTL: two stacks of four SRAMs at the west and east edges with their channels, the spine between them, the column arbiters along the north edge, and the clock pin at the centre of the south edge.

**The design is not signed off.** Run R4 built the frozen RTL with `make signoff` from a clean checkout (2d45d26) to GDS, through the routed ECO stage, and ran the project's checks and the full sign-off command. It fails on setup at the slow corner, slew, clock slew at gated readout flops, seven Metal2 DRC markers and the routing check, all left by or after the ECO stage's reroute (`runs/closure.rst`); hold, LVS, antennas, power and IR drop pass. The open items are listed below and in `signoff/pending`.

The kit's extra DRC rules are not run (`[decks] extra_rules = false`), as `signoff --release` leaves them out for a design over 10,000 cells; on this die two of their parts ran more than 3.5 hours without a verdict in runs R1 and R3.

## RTL freeze

The RTL is frozen at commit e240521.
From there on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.
Coverage runs in CI from the freeze on.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sustained events at the root, histogram mode | 2.0 per cycle | 2.0 | R4 sign-off bench, commit 2d45d26 |
| events on the link, event mode | 2.0 per cycle | 2.0 | R4 sign-off bench, commit 2d45d26 |
| readout of one frame | 1,024 cycles | 1,024 | R4 sign-off bench, commit 2d45d26 |
| latency, snapshot to link, uncontended | 12 cycles | 11 | R4 sign-off bench, commit 2d45d26 |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | `signoff --only mutants`, commit 4d1cf0a |
| line and branch coverage | 90% | 99.74% / 99.14% | `signoff --only coverage`, commit e240521 |
| synthesized size (locked) | 130,000 logic cells | 128,846 logic cells, 15,446 flops | R4 sign-off |
| size in the requirements | about 32,000 cells | 128,846 (derivation by unit in the specification, Size) | R4 sign-off |
| die area, 5:2 at 52% starting utilization | 5,772,700 um2 | 5,772,656 um2 (3798.90 x 1519.56 um) | R4 sign-off |
| setup, routed, sign-off, slow corner, aged derates | 0 ns | -0.580 ns, 794 endpoints (func); +16.90 ns (shift) | R4 (open) |
| hold, routed, sign-off, both modes | 0 ns | +0.075 ns (fast), +0.198 ns (slow, aged) | R4 |
| maximum transition / fanout / capacitance | 0.8 ns / 8 / Liberty | 574 pins over at the slow corner (worst 1.821 ns) / pass / pass | R4 (slew open) |
| clock slew at the registers, typical corner | 150 ps | 380.26 ps on 36 gated readout flops | R4 (open) |
| clock insertion delay / skew | 2.7 ns / 0.6 ns | 2.715 ns / 0.552 ns; 1.907 ns / 0.341 ns on R5's tree at global route | R4, `make clock-check` (open) |
| macro clock ahead of its channel flops | about 0.7 ns | 0.71 to 0.83 ns | R4, `make clock-check` |
| clock trunk on Metal4/Metal5 at twice the width | every trunk net | 6 of 960 nets 0.6 to 8.3 um over the allowance | R4, `make trunk-check` (open) |
| DRC, the kit's main rules | no marker | 7 Metal2 markers from the ECO stage's reroute | R4 (open) |
| routing check, LVS, antennas | clean | routing fails (minimum-area items after the ECO reroute); LVS and antennas clean | R4 (routing open) |
| power, sustained workload | - | 189.4 mW (clock 83.0 mW, macros 17.0 mW) | R4 sign-off |
| static IR drop, each rail | 3% | 0.04% on VDD and on VSS | R4 sign-off |

## Status

Closed: the specification with its floorplan, size derivation and clocking, the interface note, the review table, the Murphi models, the reference and cycle models, the full-size RTL (frozen), the self-checking bench, mutants and coverage in CI, the constraints of both modes, the flow from a clean checkout through routing, a routed ECO stage and GDS with the planned clock tree, the hand-off views (`make handoff`, built and checked on R3 so far), and the project's own checks (floorplan and scan targets, four-state reset, scan flush, clock insertion and skew, trunk layers and width), each listed as a `[[fault]]` on a damaged copy of the block's own build; four of the five passed as faults on R3's build, and the trunk fault's clean half fails while the trunk check is open (`runs/handoff.rst`).

Open:
- Setup at the slow corner: -0.580 ns in R4. The flow timed the slow corner on nominal capacitance while sign-off reads the maximum RC (1.12 times); 80adc23 makes the flow's estimates and ECO match sign-off (the flow's session on R4's database then reads -0.580 ns too), and has not yet run through placement and routing. R5 (setup sizing and repair, reworked tree) was still running at landing.
- Slew: 574 pins in R4, which had neither the location trees of runs 21 to 23 nor sign-off's RC in its ECO repair.
- Clocks: clock slew 380.26 ps at gated readout flops, insertion 2.715 ns and six trunk nets over the allowance in R4; the reworked tree (runs 28, 29, in R5) gives 123.3 ps, 1.907 ns and 0.341 ns before routing.
- DRC and routing: seven Metal2 markers and the routing check's minimum-area items come from the ECO stage's second detailed route (`runs/drc.rst`); R3, without that stage, was clean.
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
