# Asternal-AER

Asternal-AER is the address-event readout and TCSPC histogram engine of a 32x32 SPAD fluorescence-lifetime sensor.
It takes one hit snapshot per column per laser period from the column front-end, reads the time code of every hit through a grant loop, merges the events in period order at up to two per cycle, and either streams them on a 64-bit link or histograms them into sixteen 16-bit bins per pixel in eight 512x64 SRAMs.
At the end of a frame it reads and clears the histograms and sends one lifetime record (early sum, late sum, first moment) per pixel.
The block is one flat level, `aer_top`, in IHP SG13G2 at 115 MHz (8.695 ns), long-life grade.

![Routed aer_top, run R9](doc/images/routing_r9.png)

The routed design of run R9, `make signoff` from a clean checkout of dcf7157 (`runs/closure.rst`). Two stacks of four SRAMs lie at the west and east edges with their channels, the spine between them, the column arbiters along the north edge, and the clock pin at the centre of the south edge.

**Release 1.0 is R9's database.** `make signoff` from a clean checkout built it through the ECO stage to GDS, the project's own checks passed on it, and `signoff run signoff/aer_top.toml --release` on it gave SIGNOFF PASS (31 checks, nothing pending; `runs/release.rst`). The recipe's own sign-off run was first stopped by the kernel for lack of memory while the release run, the hand-off views and the own checks ran beside it; `make signoff` started again alone in the same checkout kept every stage by its digest and gave SIGNOFF PASS (31 checks) with every own check passing (`runs/closure.rst`, R9).

The kit's extra DRC rules are not run (`[decks] extra_rules = false`), as `signoff --release` leaves them out for a design over 10,000 cells; on this die two of their parts ran more than 3.5 hours without a verdict in runs R1 and R3.

**Release 1.1 numbers the frames on the link.** It is a functional ECO on release 1.0's routed database: the frozen RTL, bench and flow scripts are unchanged, so that `make` still rebuilds 1.0 byte for byte, and `eco/frame_number/` holds the RTL, bench and model patches and the ECO script (`runs/frame_number.rst`). Release 1.1 is declared on run R14: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of 2ff0435, on the databases that run R12's `make signoff` built from an empty build folder, gave SIGNOFF PASS for 1.0 (31 checks) and for 1.1 (32 checks) with every own check passing on both (see Release 1.1 below and `runs/release.rst`).

## RTL freeze

The RTL is frozen at commit e240521.
From there on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.
Coverage runs in CI from the freeze on.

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
| power, sustained workload | - | 190.3 mW (clock 82.1 mW, macros 17.0 mW) | R9 sign-off |
| static IR drop, each rail | 3% | 0.11% (1.31 mV) worst rail | R9 sign-off |

"R9 sign-off" is the `--release` run on R9's database (`build/signoff/release`).

## Status

Closed: the specification with its floorplan, size derivation and clocking, the interface note, the review table, the Murphi models, the reference and cycle models, the full-size RTL (frozen), the self-checking bench, mutants and coverage in CI, the constraints of both modes, the flow from a clean checkout through routing with the trunk route on Metal4/Metal5, the routed ECO stage (two passes: design repair with the resizer estimating the nets it changes, setup sizing, hold repair, the incremental route, and the re-route of signal wires that pass trunk wires closer than the rule's spacing, with every trunk wire blocked at that spacing), GDS, the hand-off views (`make handoff` on R9's database: `runs/handoff.rst`), and the project's own checks (floorplan and scan targets, four-state reset, scan flush, clock insertion and skew, trunk layers and width, trunk spacing), the first five each shown failing as a `[[fault]]` on a damaged copy of the block's own build, and the trunk spacing check on R7's base.

Open:
- The route stage reads the FIXED trunk wires at the layer's default width and leaves about 30 signal wires closer than the rule's 0.42 um to them (8 under the minimum); the ECO finds them and routes them again with the trunk wires blocked. Blocking the trunk wires in the route stage itself gave 0 places in a trial of the detailed route (RT9, branch `route-trunk-block`), which has not been through the ECO and the sign-off.
- 33 nets of the placement stage's fanout trees reach 9 to 14 loads after the clock tree stage, from the clock gate copies; the ECO buffers them and the sign-off fanout check passes, but the fix in the tree stage is not applied (`runs/closure.rst`, Fanout of the tree leaves).
- The worst setup paths run through chains of `sg13g2_buf_2` fanout buffers from placement (4.2 ns of the 7.9 ns data path on the worst one); the margin is +0.018 ns.
- The mutant draw of the frozen RTL leaves three survivors among 30 and two among the 20 control mutants; none of them changes what the ports carry in any bench run, and `tb/README.rst` gives each one's change and the figure it moves.
- The four-state check runs on the synthesized netlist, because Icarus cannot elaborate some unpacked struct arrays of the RTL.

## Release

Release 1.0 is declared on run R9: commit dcf7157, `make signoff` from a clean checkout (GDS at 19:47 on 2026-12-25), then `signoff run signoff/aer_top.toml --release -j 6 --out build/signoff/release`, which gave SIGNOFF PASS with 31 checks and compared its figures with `runs/signoff.csv` (recorded on R7C) within the record's 2%. Commits after dcf7157 change records, documents and `flow/stage_stamps.py`, which is no stage input, so `make signoff` at a later commit rebuilds the same database. The hand-off views were built by `make handoff` from R9's database. The release record, with what was not run, is `runs/release.rst`.

`runs/signoff.csv` now holds R9's own figures, written by `signoff run signoff/aer_top.toml --record` on R9's database (SIGNOFF PASS, 30 checks, commit 50797d6; `runs/release.rst`).

## Release 1.1

Release 1.1 adds a 16-bit frame number to the link (the interface note, Frame numbers and Changes from release 1.0). `make flow-frame-number` synthesizes the patched copy with 1.0's settings, copies the 29 changed registers' cones and 22 new flops into 1.0's final database, removes the dead gates, joins the new flops to `clk` leaves and to scan chain 2, and runs 1.0's two repair passes and the final report (`runs/frame_number.rst`). Run R10 took 87 minutes from 1.0's database to GDS at commit c3ab4ad.

| target | limit | measured (R14) | source |
|---|---|---|---|
| sustained events, link events, readout, latency | 2.0, 2.0, 1,024 cycles, 12 cycles | 2.0, 2.0, 1,024, 11 | sign-off bench |
| frame number on the link, wrap | every frame; 65,535 to 0 | bench checks pass; 65,537 frames each mode | sign-off bench; `make frame-number-wrap` |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 (survivors in `tb/README.rst`) | sign-off |
| line and branch coverage | 90% | 99.74% / 99.15% | sign-off |
| equivalence of the ECO netlist with the patched synthesis | proved | pass | sign-off |
| setup, slow corner, aged, func / shift | 0 ns | +0.019 / +17.10 ns | sign-off |
| hold, fast / slow (aged) | 0 ns | +0.105 / +0.236 ns | sign-off |
| transition / fanout / capacitance | 0.8 ns / 8 / Liberty | 0 pins over (worst slew 0.721 ns) | sign-off |
| clock slew, typical corner | 150 ps | 114.7 ps (latency 1.699 ns, skew 0.352 ns, port skew 0.128 ns) | sign-off |
| clock insertion / skew | 2.7 / 0.6 ns | 1.945 / 0.37 ns; macros 0.675 to 0.779 ns ahead | `make checks-frame-number` |
| clock trunk layers and width, spacing | Metal4/Metal5 at twice minimum | 905 nets, 5 um off (`reg_clk`); 0 places under 0.42 um | `make checks-frame-number` |
| scan flush, four-state reset, floorplan | pass | pass (chain 2: 1,944 flops) | `make checks-frame-number` |
| DRC, routing, LVS, antennas | clean | 0 markers; 0 opens, shorts, router violations; LVS clean; antennas clean | sign-off |
| static IR drop, each rail | 3% | 0.109% | sign-off |
| power, sustained workload | - | 190.5 mW (1.0: 190.3 mW) | sign-off |
| kept from 1.0: ports, pins, pin order, outline, placement | unchanged but for the listed cells | pass; 192 removed, 4 moved, 5 resized, 406 added, 1,479 nets re-routed | sign-off `frozen` |
| ECO run time, 1.0's database to GDS | 2 hours | 109 minutes | R12 |

"sign-off" is the recipe's `signoff run signoff/aer_top_frame_number.toml --release` in R14, on R12's database (`build/signoff/frame_number`); R10's and R13's runs gave the same figures. The ECO run time is R12's, 1.0's GDS to 1.1's, the base's final report made again by date (11 minutes) included. `make handoff-frame-number` built 1.1's views on R12's database (LEF and model checks passed, `doc/integration.rst`).

Status of 1.1:
- R10's first full sign-off passed 30 checks and failed two: the six faults, which damaged new files that the clean run of each command could not find, and the record, which had no row of the configuration. The faults now damage in place the files that the clean run reads, and `--only faults` passed 6 of 6; a `--record` run of the checks that give the recorded figures passed 8 of 8 and wrote the row (`runs/frame_number.rst`).
- `signoff run signoff/aer_top_frame_number.toml --release -j 8` on R10's database, at commit 81a0229 with 1.1's record, gave SIGNOFF PASS with 32 checks (08:48 to 09:51 on 2026-12-26; faults 6 of 6, record 19 of 19, frozen, equiv and every timing and layout check passed).
- Run R12 (`runs/frame_number.rst`): `make signoff SIGNOFF_FLAGS="--release --record"` from a clean checkout of f994d61 in an empty build folder built 1.0 (GDS at 16:46 on 2026-12-26, R9's slack after each ECO pass) and then 1.1 (GDS at 18:35, R10's slack after each pass), 5 hours 15 minutes from the empty folder, and ran the own checks on both databases: every one passed (clock insertion 1.944 / 0.369 ns on 1.0 and 1.945 / 0.37 ns on 1.1, 905 trunk nets, 0 places under the trunk spacing, 72 of 72 bits through every chain, four-state reset, floorplan and scan targets). The command refused both sign-off runs at once (`SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own`), so the recipe gave no verdict and exits 1. The Makefile now says that `SIGNOFF_FLAGS` serves `--release` only.
- On R12's 1.0 database, `signoff run signoff/aer_top.toml --release -j 8` in the same checkout gave SIGNOFF PASS with 31 checks and R9's figures (16:51 to 18:04). On R12's 1.1 database, `signoff run signoff/aer_top_frame_number.toml --only frozen,slack,equiv` passed its three checks with setup +0.018841 ns and hold +0.10461 ns, 1.1's recorded figures; the full release run of 1.1 (about 65 minutes) was not run, because it would not have ended inside the session's landing window.
- Run R13 (`make signoff SIGNOFF_FLAGS=--release` at 7fd4e7c on R12's build folder, every stage kept): 1.1's sign-off gave SIGNOFF PASS with 32 checks and the recorded figures, and the own checks passed on both databases, but the kernel stopped 1.0's sign-off for lack of memory 19 minutes in, while both sign-off runs, the checks and the base's final report ran side by side. The recipe now starts 1.1's sign-off after 1.0's has ended (2ff0435).
- Run R14 (the same at 2ff0435, in a new clone on R12's build folder): 1.0's sign-off (21:17 to 22:27) gave SIGNOFF PASS with 31 checks and R9's figures, 1.1's (22:27 to 23:35) SIGNOFF PASS with 32 checks and the recorded figures (setup +0.018841 ns, hold +0.10461 ns, 190.48 mW), the own checks passed on both databases, and `make` exited with 0. Release 1.1 is declared on this run (`runs/release.rst`).
- 1.1's record: `signoff run signoff/aer_top_frame_number.toml --record -j 8` on the same database, alone after R14 in R13's clone (7fd4e7c), 23:36 to 00:44: SIGNOFF PASS with 31 checks (record not compared in a recording run). It wrote its 17 figures to `runs/signoff.csv`, and the file did not change, since R10's row held the same values. Two earlier starts beside R14's sign-off runs were stopped by the kernel for lack of memory (`runs/frame_number.rst`, R14).

Open in 1.1:
- No single `make signoff` ran from an empty folder to both verdicts: R12 built both databases from an empty folder, and R14 signed them off with every stage kept by its digest. From an empty folder the recipe's critical path, about 6.5 hours, is longer than a session's landing window.
- A repair pass of `flow/eco.tcl` that keeps none of its changes routes nothing, and the changes that `repair_timing` undid can leave nets without wires; F1's second pass left five, which `eco_finish.tcl` does not look for. R10's passes both kept changes and its database has no net without wires (checked, and the routing check passed). A step that routes such nets after each pass is on branch `fn-eco-wires`, with a change to the edit step's choice of buffered nets; it has not run in `make flow-frame-number`.
- The 22 new flops hang on existing `clk` leaves with room, 28 to 192 um from the leaf buffer, because no nearer leaf had room and a new leaf buffer would change a trunk net; one of them is the latest `clk` sink at the slow corner (1.945 ns, 1.0: 1.944 ns).
- Mutant survivor 15 (the buffer entries' reset) gave port traces identical to the unmutated design's in all 24 bench runs of the list, traced against the check's mutant netlist of R10's release run (`tb/README.rst`, from the bench patch); the draw caught 26 of 30, the bar. Counter bits 9 to 15 rise only in the wrap simulation, not in the top bench.
- Up to R14, every make call that passed through `flow-eco` after the ECO stage made the base's final report again (11 minutes, twice in each `make signoff`), because ORFS judges that step by its log (`6_report.log`), which the stage stamps did not touch. `flow/stage_stamps.py` now touches the log after the fill database and the DEF after the log; `make flow-finish` on R12's build folder with the change kept the report and took 1 minute, of which 20 seconds were the merged GDS, which ORFS writes again on every call (its rule has a phony prerequisite). It has not yet run in `make signoff`.
- `eco/frame_number/eco_edit.tcl` repeats runs of lines of `flow/eco.tcl` (eight runs) and `flow/eco_finish.tcl` (25 lines), by the `duplicates` tool; those scripts build 1.0's database and stay frozen.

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
| `bash .ci/run` | the test command (3 passed, 0 failed in 14 minutes on commit 0e1418d, fresh clone, empty HOME, beside a sign-off run): lock, design, bench, mutants and coverage through `signoff`, beside release 1.1's lock, design, bench and wrap simulation (`make ci-frame-number`), and beside the flow through global placement, with the four-state check beside floorplan and placement, after which `signoff --early`, the scan flush and the floorplan and scan check read the global placement database side by side |
| `make bench` | `signoff run signoff/aer_top.toml --only lock,design,bench` |
| `make frame-number-sources` | the copy of `rtl/`, `tb/` and `model/` with release 1.1's patches applied, in `build/frame_number/src`, and its design description `build/frame_number/design.json`, redone when a patch or a frozen source changes |
| `make ci-frame-number` | release 1.1's wrap simulation and `signoff run signoff/aer_top_frame_number.toml --only lock,design,bench` |
| `make flow-place`, `make flow-legal` | the flow through global placement, and through legalization with setup repair |
| `make flow-check` | holds the placed design and the settings to the floorplan and scan targets; CI names the global placement database with `CHECK_DB` and sets `CHECK_LEGALIZE=1`, so that the check legalizes it in memory first |
| `make four-state`, `make scan-flush` | the four-state reset check and the scan flush through all nine chains |
| `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-finish` | the flow through the clock tree, global routing, detailed routing, and fill and GDS |
| `make flow-eco` | the routed ECO stage in two passes, each on its own extraction of the last database: design, setup-sizing and hold repair, an incremental route of the changed nets and of the wires with extended points, and a new route of signal wires that pass trunk wires closer than the rule's spacing, with every trunk wire blocked at that spacing for the route, in the `eco` variant |
| `make handoff` | the hand-off views in `build/handoff` from the `eco` variant: GDS, netlist, SPEF, abstract LEF, the SDC of each mode, graded timing models at the slow and fast corners, pin order and technology set-up script, with the LEF and model checks (`doc/integration.rst`) |
| `make clock-check`, `make trunk-check`, `make trunk-spacing` | insertion, skew and macro lead after the tree; trunk layers and width after routing; the drawn spacing of other wires to the trunk wires against the rule's 0.42 um |
| `make frame-number-synth`, `make flow-frame-number` | release 1.1's synthesis of the patched copy with 1.0's settings, and its ECO from 1.0's final database: the functional edit, 1.0's two repair passes, the final report and GDS, in the `frame_number` variant, each step redone when its inputs' digest changes |
| `make frame-number-wrap` | the formatter alone through 65,537 frame ends in each mode, with the frame number checked through the wrap |
| `make checks-frame-number` | the project's own checks on release 1.1's final database and patched netlist |
| `make frame-number-except` | the 1.0 cells that the ECO removed, resized or moved (`build/flow/reports/.../frame_number/changes.txt`), and the generated except list `signoff/aer_top_frame_number_except.toml` written from them |
| `make handoff-frame-number` | the hand-off views of release 1.1 in `build/handoff_frame_number` from the `frame_number` variant, with the same LEF and model checks |
| `make signoff` | the flow from a clean checkout through the ECO stage to GDS; then 1.0's full `signoff` run and own checks beside release 1.1's ECO, 1.1's own checks after its ECO, and 1.1's full `signoff` run after 1.0's (hours; about 2 hours 30 minutes with every stage kept, about 6.5 hours from an empty folder); `SIGNOFF_FLAGS=--release` applies the release bars to both sign-off runs |
| `make model` | the Murphi models and their seeded faults (outside CI) |

Build outputs go to `build/`, which may be a link to a cache folder.
