# Asternal-AER

Asternal-AER is the address-event readout and TCSPC histogram engine of a 32x32 SPAD fluorescence-lifetime sensor.
It takes one hit snapshot per column per laser period from the column front-end, reads the time code of every hit through a grant loop, merges the events in period order at up to two per cycle, and either streams them on a 64-bit link or histograms them into sixteen 16-bit bins per pixel in eight 512x64 SRAMs.
At the end of a frame it reads and clears the histograms and sends one lifetime record (early sum, late sum, first moment) per pixel.
The block is one flat level, `aer_top`, in IHP SG13G2 at 115 MHz (8.695 ns), long-life grade.

![Routed aer_top, run R9](doc/images/routing_r9.png)

The routed design of run R9, `make signoff` from a clean checkout of dcf7157 (`runs/closure.rst`). Two stacks of four SRAMs lie at the west and east edges with their channels, the spine between them, the column arbiters along the north edge, and the clock pin at the centre of the south edge.

**Releases 1.0 and 1.1 are signed off.** Release 1.0 is run R9's database, and release 1.1, which numbers the frames on the link, is a functional ECO on it, declared on run R14 (`runs/release.rst`). Both are rebuilt by `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 77b876d, which builds 1.0 from synthesis to GDS, then 1.1's ECO on 1.0's final database, and signs off each under the release bars.

**Main now builds release 2.0**, a respin with 1.1's function, outline, pins and supply straps that must draw at most 170 mW on the sustained workload, against 1.1's 190.5 mW (R14). The frame number is part of the RTL, bench and model here, so the ECO, its configuration and its make targets have left main. Release 2.0 is not signed off yet (see Status).

The kit's extra DRC rules are not run (`[decks] extra_rules = false`), as `signoff --release` leaves them out for a design over 10,000 cells; on this die two of their parts ran more than 3.5 hours without a verdict in runs R1 and R3.

## RTL freeze

The RTL of releases 1.0 and 1.1 was frozen at commit e240521, and 1.1's change came as a patch.
For release 2.0 the RTL is open again, because the sign-off power check of release 1.1 (R14) gave 190.48 mW, of which the clock network took 82.19 mW and the sequential cells 71.29 mW, against the limit of 170 mW.
An RTL change for 2.0 names the power report line or the review finding that calls for it in its commit message.
Coverage runs in CI throughout.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sustained events at the root, histogram mode | 2.0 per cycle | 2.0 | R9 sign-off bench |
| events on the link, event mode | 2.0 per cycle | 2.0 | R9 sign-off bench |
| readout of one frame | 1,024 cycles | 1,024 | R9 sign-off bench |
| latency, snapshot to link, uncontended | 12 cycles | 11 | R9 sign-off bench |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | R9 sign-off |
| line and branch coverage | 90% | 99.74% / 99.14% | R9 sign-off |
| synthesized size (locked) | 130,000 logic cells | 128,846 logic cells, 15,446 flops | R9 sign-off |
| size in the requirements | about 32,000 cells | 128,846 (derivation by unit in the specification, Size) | R9 sign-off |
| die area, 5:2 at 52% starting utilization | 5,772,700 um2 | 5,772,656 um2 (3798.90 x 1519.56 um) | R9 sign-off |
| setup, routed, sign-off, slow corner, aged derates | 0 ns | +0.018 ns (func); +17.10 ns (shift) | R9 sign-off |
| hold, routed, sign-off, both modes | 0 ns | +0.105 ns (fast), +0.236 ns (slow, aged) | R9 sign-off |
| maximum transition / fanout / capacitance | 0.8 ns / 8 / Liberty | 0 pins over at any corner (worst slew 0.721 ns at the slow corner) | R9 sign-off |
| clock slew at the registers, typical corner | 150 ps | 114.7 ps (sign-off clock latency 1.698 ns, skew 0.337 ns, port skew 0.129 ns) | R9 sign-off |
| clock insertion delay / skew | 2.7 ns / 0.6 ns | 1.944 ns / 0.369 ns | R9, `make clock-check` |
| macro clock ahead of its channel flops | about 0.7 ns | 0.675 to 0.779 ns | R9, `make clock-check` |
| clock trunk on Metal4/Metal5 at twice the width | every trunk net | 905 nets, 143,998 um on Metal4/Metal5, 5 um elsewhere (`reg_clk`, within the allowance) | R9, `make trunk-check` |
| clock trunk at twice the spacing | every trunk wire | 0 signal wires closer than 0.42 um | R9, `make trunk-spacing` |
| DRC, the kit's main rules | no marker | 0 markers (590 rules) | R9 sign-off |
| routing check | clean | 0 opens, shorts or rule items | R9 sign-off |
| LVS, antennas | clean | LVS clean (709,262 instances, 162,332 nets, 1,896 ports); antennas clean | R9 sign-off |
| power, sustained workload, typical corner (release 2.0) | 170 mW | 190.3 mW (clock 82.1 mW, macros 17.0 mW); 1.1: 190.5 mW (R14) | R9 sign-off |
| static IR drop, each rail | 3% | 0.11% (1.31 mV) worst rail | R9 sign-off |

"R9 sign-off" is the `--release` run on R9's database (`build/signoff/release`). The table holds release 1.0's figures; release 1.1's are in `runs/release.rst`, and release 2.0 has none yet.

## Status

Release 2.0 follows the power plan's steps. Done:
- Fold: 1.1's RTL, bench and model patches are applied to `rtl/`, `tb/` and `model/`, and `tb/aer_tb.sv` is the locked bench. The formatter's wrap simulation moved to `tests/formatter_wrap/` (`make formatter-wrap`), with its damaged copy as a sign-off fault.
- Attribution (`runs/power.rst`): R14's 190.48 mW by group and unit, with the clock tree shared by the flops it serves. The flops' clock pins take 64.45 mW of the 71.29 mW sequential group, and the tree's 3,144 `sg13g2_buf_16` 76.9 mW of the 82.19 mW clock group. Gating the register groups that load rarely is estimated at 19 to 21 mW net with the plan's per-flop figure.
- RTL: 1,913 new clock gates on 10,164 flops of the column arbiters, the merge tree's head bodies and store slots, the bank queues and engines, the channel output registers, the formatter's beat buffer, the settings and counters, and the readout (the specification's Clock gates), each group with an assertion that it holds while its enable is low. The locked bench passes on the RTL (12 runs, the figures unchanged), and the runs take 81 s together against 26 s before, because every gate is simulated as a latch.
- Flow: the tree builder gets `sg13g2_buf_4` leaves and `sg13g2_buf_8` levels instead of `sg13g2_buf_16` throughout (`runs/clock_power.rst`), trunk nets are selected through the gates, placement builds its fanout trees by location and puts an antenna diode beside each input pin (`runs/flow_fixes.rst`), the route stage blocks the trunk wires at the rule's spacing, and the ECO routes every net left without wires.
- Trials at the tree stage (`runs/gating_trial.rst`): in T1 every gated flop arrived one gate delay late (skew 0.588 ns, macro lead 1.0 ns, 2,543 hold buffers, -0.64 ns at the column ports, 222 gated flops over 150 ps). The tree stage now raises late gate subtrees by one buffer level, delays the macro buffers towards a 0.7 ns lead, and halves wide six-flop gates. T3, every change from synthesis, reached insertion 2.241 ns, skew 0.474 ns, macro lead 0.60 to 0.75 ns, 1,931 hold cells (1.x: 1,465), no gated flop over 150 ps at typical, and -0.24 ns on `col_hits` paths (2.8% of the period), which fail on the derate spread between the port reference and the capture clock; its global route has no overflow, and its detailed route ended with 0 violations, 0 places under the trunk spacing and the trunk check passing (727 nets, all on Metal4 and Metal5). `make power-trial` estimates T3 at 108.57 mW at the tree stage (1.1: 190.48 mW signed off; the estimate read 1.5 mW high on 1.0's tree stage). A step that brings the port registers to within 0.1 ns of the mean arrival followed (PS1 on T3's placement). The starting utilization in the fixed outline is 52.05%.
- ECO stage and sign-off (`runs/eco_antenna.rst`): the ECO records the FIXED trunk wires before it routes and draws again, as recorded, any that the antenna repair takes off, and it renames the 49 nets of the tree stage's port delay buffers, which bear their buffers' names. R16, `make signoff` at 550e590 on R15's build folder, ran both ECO passes with clean routes, the GDS, the full sign-off and the own checks, and ended with exit status 2: `SIGNOFF FAIL aer_top (not signed off): 27 passed; failed: slack, electrical, faults, record`. Setup misses by 0.131 ns at the slow corner on 8 `col_hits` endpoints of columns 8 and 9 (TNS -0.563 ns; the ECO's own extraction read -0.166 ns), two pins of one net are at 1.039 ns against the 0.8 ns slew limit, the fault `macro_turned` is not judged because its command fails without the fault, and four figures moved from the record, which holds release 1.0's. Hold passes at +0.090 ns; DRC, LVS, routing, antennas, IR drop, power (107.7 mW), clocks (slew 148.59 ps against 150 ps), crossings, equivalence, the bench, coverage and mutants pass. Of the own checks, the floorplan check fails on placed utilization (63.1% against the 62% it allows); clock, trunk, trunk spacing, scan flush and four-state checks pass. Each miss is a row of `signoff/pending`.
- The bench, mutants (26 of 30, 18 of 20) and coverage (99.76% of lines, 99.26% of branches) pass on the gated RTL, after the bank engine's merge was rewritten so that the RTL as Yosys reads it simulates as written (`tb/README.rst`). `bash .ci/run` passed in a new clone with an empty HOME (2 passed, 0 failed, 16 minutes, commit 4b95174).

Not done yet: the power with the workload's activity before routing, the column port paths (the setup miss above), the slew of one net, placed utilization within the floorplan check's band, the record of 2.0's figures, a single `make signoff` from an empty build folder, the release runs, the hand-off views with the LEF check against 1.1, the stricter antenna deck on 2.0's GDS, and data-side holds. The pending list is `signoff/pending`, with R16's misses.

Open items of releases 1.0 and 1.1, and where 2.0 stands on them:
- The route stage read the FIXED trunk wires at the layer's default width and left about 30 signal wires closer than the rule's 0.42 um to them (8 under the minimum), which the ECO routed again. The route stage now blocks every trunk wire at the rule's spacing for the detailed route, and T3's route had 0 such places.
- 33 nets of the placement stage's fanout trees reached 9 to 14 loads after the clock tree stage, from the clock gate copies, and the ECO buffered them. The tree stage now splits every enable net over eight loads after the copies (393 buffers in T3, no net over eight).
- The worst setup paths ran through chains of `sg13g2_buf_2` that `repair_design` built at placement (4.2 ns of the 7.9 ns data path on the worst one). Placement now builds every fanout tree by location, and on R12's input the merge tree's worst paths gained 0.5 to 1.7 ns (`runs/flow_fixes.rst`, FX2).
- A repair pass of the ECO that undid its changes could leave nets without wires (seen in 1.1's run F1). The ECO now routes every connected signal net without a wire; in the first pass of R15B and R15D it found none.
- The tree stage's port delay buffers and their output nets share names in the tree stage's databases and in the base's netlist and SPEF; only the ECO's databases, and the views written from them, have them apart. The source of the names, `flow/clock_ports.tcl`, is unchanged, because changing it rebuilds the design from the tree stage.
- The kit's antenna deck in a stricter form gave 16 Ant.b markers on R9's and R10's GDS, on `col_code[302]` and `col_code[34]` (ratios 203.5 and 200.8 against 200): an input pin on Metal4 joined to a hold cell about 100 um below it. Placement now puts an antenna diode beside every input pin but the clocks; the deck has not yet run on 2.0's GDS.
- No single `make signoff` ran from an empty folder to a verdict for release 1.1 (R12 built, R14 signed off with every stage kept), nor for 2.0 (R15 built the base with `make flow-finish`, R16 ran `make signoff` on it). In R16, `flow/stage_stamps.py` kept the base's stages and its final report by digest.
- The mutant draw leaves survivors; `tb/README.rst` gives each one's change and the figure it moves, and survivor 6 of 2.0's draw has not yet been traced.
- The four-state check runs on the synthesized netlist, because Icarus cannot elaborate some unpacked struct arrays of the RTL.

## Releases

| release | database | declared on | record |
|---|---|---|---|
| 1.0 | R9, `make signoff` from a clean checkout of dcf7157 | `signoff run signoff/aer_top.toml --release` on R9: SIGNOFF PASS, 31 checks | `runs/release.rst`, `runs/closure.rst` |
| 1.1 | R12's ECO database, `make signoff` at f994d61 from an empty build folder | R14, `make signoff SIGNOFF_FLAGS=--release` at 2ff0435 on R12's build folder: SIGNOFF PASS for 1.0 (31 checks) and 1.1 (32 checks) | `runs/release.rst`, `runs/frame_number.rst` |

Both are rebuilt by `make signoff` from a clean checkout of 77b876d. Their hand-off views, figures and what was not run are in the release record and `doc/integration.rst`.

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
| `tests/formatter_wrap/` | the formatter's bench through the frame number's wrap, and its damaged copy |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |

## Tools

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and `signoff`, the sign-off command of this machine, which judges every check.
`make model` installs rumur from the Debian archive.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, then the formatter's wrap simulation, beside the flow through global placement, with the four-state check beside floorplan and placement, after which `signoff --early`, the scan flush and the floorplan and scan check read the global placement database side by side |
| `make bench` | `signoff run signoff/aer_top.toml --only lock,design,bench` |
| `make formatter-wrap` | the formatter alone through 65,537 frame ends in each mode, with the frame number checked through the wrap |
| `make flow-place`, `make flow-legal` | the flow through global placement, and through legalization with setup repair |
| `make flow-check` | holds the placed design and the settings to the floorplan and scan targets; CI names the global placement database with `CHECK_DB` and sets `CHECK_LEGALIZE=1`, so that the check legalizes it in memory first |
| `make four-state`, `make scan-flush` | the four-state reset check and the scan flush through all nine chains |
| `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-finish` | the flow through the clock tree, global routing, detailed routing, and fill and GDS |
| `make flow-eco` | the routed ECO stage in two passes, each on its own extraction of the last database: design, setup-sizing and hold repair, an incremental route of the changed nets and of the wires with extended points, and a new route of signal wires that pass trunk wires closer than the rule's spacing, with every trunk wire blocked at that spacing for the route, in the `eco` variant; it renames the nets that bear an instance's name, and draws again, as recorded, any FIXED trunk wire that the antenna repair takes off (`runs/eco_antenna.rst`) |
| `make handoff` | the hand-off views in `build/handoff` from the `eco` variant: GDS, netlist, SPEF, abstract LEF, the SDC of each mode, graded timing models at the slow and fast corners, pin order and technology set-up script, with the LEF and model checks (`doc/integration.rst`) |
| `make clock-check`, `make trunk-check`, `make trunk-spacing` | insertion, skew and macro lead after the tree; trunk layers and width after routing; the drawn spacing of other wires to the trunk wires against the rule's 0.42 um |
| `make signoff` | the flow from a clean checkout through the ECO stage to GDS, then the full `signoff` run beside the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make power-attribute`, `make power-activity` | power of a sign-off run (`POWER_RUN`) by group and unit, and the register groups' loads and candidate enables on the locked bench's workload (`runs/power.rst`) |
| `make power-trial` | power with the workload's activity on a placed or tree-stage database (`POWER_TRIAL_DB`, default the tree stage's): its own netlist simulated under the locked bench's workload run, the nets' activity read by OpenSTA; on R14's database it gave 190.478 mW against the sign-off's 190.481 mW (`runs/power.rst`) |
| `make clock-power` | the clock network's power at typical with only the clocks toggling, and the worst clock slew at the sinks by driver, after the tree stage (`CLOCK_POWER_DB`) |
| `make model` | the Murphi models and their seeded faults (outside CI) |

Build outputs go to `build/`, which may be a link to a cache folder.
