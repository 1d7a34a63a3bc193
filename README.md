# Asternal-AER

Asternal-AER is the address-event readout and TCSPC histogram engine of a 32x32 SPAD fluorescence-lifetime sensor.
It takes one hit snapshot per column per laser period from the column front-end, reads the time code of every hit through a grant loop, merges the events in period order at up to two per cycle, and either streams them on a 64-bit link or histograms them into sixteen 16-bit bins per pixel in eight 512x64 SRAMs.
At the end of a frame it reads and clears the histograms and sends one lifetime record (early sum, late sum, first moment) per pixel.
The block is one flat level, `aer_top`, in IHP SG13G2 at 115 MHz (8.695 ns), long-life grade.

![Routed aer_top, run R6](doc/images/routing_r6.png)

The routed design of run R6, the frozen RTL after its ECO stage: two stacks of four SRAMs at the west and east edges with their channels, the spine between them, the column arbiters along the north edge, and the clock pin at the centre of the south edge.

**The design is not signed off.** Run R6 built the frozen RTL with `make signoff` from a clean checkout (f77fff9) through routing, and its ECO stage was rebuilt on that routed base (a44207d) before the sign-off command ran (`runs/closure.rst`). Setup and hold now pass at sign-off (+0.064 ns and +0.093 ns), and so do the clock insertion and skew; 11 slew pins, 10 DRC markers and shorts in the routing check remain, all where the ECO's route meets trunk nets that were given their base wiring back afterwards, or its repair. The open items are listed below and in `signoff/pending`.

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
| setup, routed, sign-off, slow corner, aged derates | 0 ns | +0.064 ns (func); +17.11 ns (shift) | R6 sign-off |
| hold, routed, sign-off, both modes | 0 ns | +0.093 ns (fast), +0.232 ns (slow, aged) | R6 sign-off |
| maximum transition / fanout / capacitance | 0.8 ns / 8 / Liberty | 11 pins over at the slow corner (worst 1.047 ns); 574 in R4 | R6 sign-off (slew open) |
| clock slew at the registers, typical corner | 150 ps | 107.5 ps (sign-off clock latency 1.777 ns, skew 0.351 ns, port skew 0.128 ns) | R6 sign-off |
| clock insertion delay / skew | 2.7 ns / 0.6 ns | 2.026 ns / 0.379 ns | R6, `make clock-check` |
| macro clock ahead of its channel flops | about 0.7 ns | 0.675 to 0.778 ns | R6, `make clock-check` |
| clock trunk on Metal4/Metal5 at twice the width | every trunk net | 3 of 905 nets over the allowance; 0 with the trunk hook on R5's global route (R5T) | R6, `make trunk-check` (open) |
| DRC, the kit's main rules | no marker | 10 markers (9 Metal5, 1 Metal2) where the ECO's route meets restored trunk wiring | R6 sign-off (open) |
| routing check | clean | shorts of two ECO-routed nets with restored trunk nets; the base alone passes | R6 (open) |
| LVS, antennas | clean | LVS: the same two shorts; antennas clean | R6 sign-off (LVS open) |
| power, sustained workload | - | 190.3 mW (clock 82.2 mW, macros 17.0 mW) | R6 sign-off |
| static IR drop, each rail | 3% | 0.11% (1.31 mV) worst rail | R6 sign-off |

## Status

Closed: the specification with its floorplan, size derivation and clocking, the interface note, the review table, the Murphi models, the reference and cycle models, the full-size RTL (frozen), the self-checking bench, mutants and coverage in CI, the constraints of both modes, the flow from a clean checkout through routing, a routed ECO stage and GDS with the planned clock tree, the hand-off views (`make handoff`, built and checked on R3 so far), and the project's own checks (floorplan and scan targets, four-state reset, scan flush, clock insertion and skew, trunk layers and width), each listed as a `[[fault]]` on a damaged copy of the block's own build; four of the five passed as faults on R3's build, and the trunk fault's clean half fails while the trunk check is open (`runs/handoff.rst`).

Open:
- Slew: 11 pins at the slow corner in R6 (worst 1.047 ns), left after the ECO's repair.
- DRC and routing: in R6 the ECO's incremental route redrew trunk nets that its repair did not touch; the step that gives them their base wiring back (`flow/eco_finish.tcl`) then left two shorts and nine Metal5 spacing markers against nets that the ECO had routed meanwhile. The trunk hook (82239d6), merged after R6 started, keeps trunk wires FIXED through routing and the ECO; it has not run in `make signoff`.
- LVS: the same two shorts in R6.
- Faults: R6's sign-off command was started from a dry run (`make -n signoff`), so its fault commands ran as dry runs and printed nothing; they need a run of their own.
- Trunk layers: 3 of 905 trunk nets in R6; the hook passes the check on R5's global route (R5T, `runs/trunk.rst`).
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
