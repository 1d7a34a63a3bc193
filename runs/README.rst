====
Runs
====

Every run is at four threads with ``OR_SEED = 11``.
Slack is slow-corner setup in the functional mode with the aged derates and 0.26 ns uncertainty, on placement parasitics unless the stage is named.
Runs R1 to R9 are routed runs, with eight threads for detailed routing; R1E is the routed ECO stage on R1's database and R5I the incremental ECO route on R5's, both at four threads; R6E, R7B and R7C are ECO passes on copies of R6's and R7's databases, T8 a trial ECO pass on a copy of R7's, and RT9 a trial detailed route on a copy of R9's global route; F1 and R10 are release 1.1's functional ECO on copies of R9's database, R11 a ``make signoff`` run that rebuilt release 1.1 on a copy of R9's flow folder, R12 a ``make signoff`` run from an empty build folder, and R13 and R14 ``make signoff`` runs on R12's build folder; R15 is the base routed from an empty build folder at cdd81aa, R15A to R15D ECO runs and trials on it, and R16 a ``make signoff`` run on R15's build folder. Runs C1 and C2 take run 24's placement through the tree and global route.
Runs 1 and 2 were stopped in the resize step, runs 3 and 4 are scripted sessions on the run 1 database, runs 5 and 6 are the flow with the restructured RTL, and runs 7 onwards take RTL changes through the same flow to legal placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
   * - 1
     - first full-size RTL, ``ABC_AREA = 1``
     - global placement; resize stopped after 10 min
     - not meaningful (unbuffered)
     - -
     - not run
     - 1.00% of tiles
     - not run
     - 100,027
   * - 2
     - default ABC script
     - global placement; resize stopped
     - -
     - -
     - not run
     - -
     - not run
     - 88,575
   * - 3
     - buffer trees for nets over 1,000 loads, ``scan_mode`` held in the flow
     - resize (``repair_design``, 103 s)
     - -10.30
     - -10,772
     - not run
     - -
     - not run
     - 100,027
   * - 4
     - ``repair_timing -setup``, 3 passes
     - resize
     - -2.93
     - -478
     - not run
     - -
     - not run
     - 100,027
   * - 5
     - merge heads from flops, parallel compares, pair stages at the root; readout, arbiter and frame control restructured
     - global placement, resize with setup repair (in progress at the time of writing)
     - -7.76 after ``repair_design``
     - -13,059 (endpoint TNS)
     - not run
     - 1.11% of tiles
     - not run
     - 113,780
   * - 6
     - setup repair bounded to two passes of 1,000 iterations
     - resize with setup repair, then legalization
     - -2.23 after ``repair_timing``
     - -1,025
     - not run
     - 1.11% of tiles
     - not run
     - 113,780
   * - 7
     - lagging watermarks in the two lower tree levels, bank number in the spine register
     - detailed placement
     - -2.25 after ``repair_timing``, -2.26 placed
     - -1,116, -846 placed
     - not run
     - 1.12% of tiles
     - not run
     - 109,756
   * - 8
     - tree stages beside the root (latency 11), flat head selects, held saturation sums
     - detailed placement
     - -1.25 after ``repair_timing``, -1.14 placed
     - -421, -282 placed
     - not run
     - 1.11% of tiles
     - not run
     - 113,575
   * - 9
     - pop count selects last in the merge buffers, seeding AND registered
     - detailed placement
     - -1.28 after ``repair_timing``, -1.15 placed
     - -277, -181 placed
     - not run
     - 1.14% of tiles
     - not run
     - 117,317
   * - 10
     - AND-OR pop selects in the merge and column buffers
     - detailed placement
     - -1.04 after ``repair_timing``, -1.06 placed
     - -222, -123 placed
     - not run
     - 1.07% of tiles
     - not run
     - 122,857
   * - 11
     - frame end count in six-bit steps, counters split in 16-bit halves with a registered carry
     - resize; OpenROAD aborted in ``repair_timing`` (ECO journal assertion)
     - not reached
     - -
     - not run
     - 1.01% of tiles
     - not run
     - 123,286
   * - 12
     - merge pops from a kept copy of the choice, free store slots loaded on the registered room
     - detailed placement
     - -0.81 after ``repair_timing``, -0.65 placed
     - -26, -14 placed
     - not run
     - 1.02% of tiles
     - not run
     - 128,433
   * - 13
     - run 11 with the column valid AND registered in groups of eight
     - detailed placement
     - -1.09 after ``repair_timing``, -1.11 placed
     - -78, -34 placed
     - not run
     - 1.12% of tiles
     - not run
     - 122,392
   * - 14
     - separate kept choices for the pops and the buffer, watermark bounds selected by the pops
     - detailed placement
     - -0.60 after ``repair_timing``, -0.50 placed
     - -17, -9 placed
     - not run
     - 1.15% of tiles
     - not run
     - 134,713
   * - 16
     - one-hot slot sources from the kept choice
     - detailed placement
     - -0.69 after ``repair_timing``, -0.68 placed
     - -10, -7 placed
     - not run
     - 1.13% of tiles
     - not run
     - 133,584
   * - 18
     - single column head folded into the first-level choices
     - detailed placement
     - -0.34 after ``repair_timing``, -0.24 placed
     - -3.8, -4.3 placed
     - not run
     - 1.16% of tiles
     - not run
     - 128,995
   * - 19
     - runs 13 and 18 together (RTL freeze, e240521); ``scan_mode`` split by location
     - detailed placement
     - -0.30 after ``repair_timing``, -0.17 placed
     - -5.0, -0.87 placed
     - not run
     - 1.10% of tiles
     - not run
     - 128,850 (sign-off size count)
   * - 20
     - run 19 with location trees for nets of more than 16 loads spread over 1,000 um
     - detailed placement
     - -0.30 after ``repair_timing``, -0.17 placed
     - -3.6, -0.73 placed
     - not run
     - 1.10% of tiles
     - not run
     - 128,850 (sign-off size count)
   * - 21
     - location trees for every net of more than 8 loads over 1,000 um, leaf groups of at most 500 um
     - detailed placement
     - -0.30 after repair, -0.29 placed
     - -4.1, -1.12 placed
     - not run
     - 1.10% of tiles
     - not run
     - 128,850
   * - 22
     - upper tree groups held to 1,000 um
     - detailed placement; tree and global route with run 20's clock scripts
     - -0.30 after repair, -0.22 placed, -0.16 after the tree, -1.01 at global route
     - -4.1, -1.05 placed, -255 at global route
     - 0.050 after the tree
     - none at global route
     - not run
     - 128,850
   * - 23
     - an inverter between two spread nets copied into its leaf groups
     - detailed placement
     - -0.30 after repair, -0.21 placed
     - -3.6, -0.98 placed
     - not run
     - 1.10% of tiles
     - not run
     - 128,850
   * - 27
     - run 20's placement, the tree as it stood
     - clock tree
     - -0.161 after the tree
     - -0.235
     - 0.050 after the tree
     - -
     - not run
     - 128,850
   * - 28
     - readout gate copies near their flops, taps in scan order, balance on the middle of each tap's range, hold margin 0.1 ns
     - global route
     - -0.140 after the tree, -0.939 at global route
     - -0.204, -250
     - 0.100 after the tree; -0.117 at global route (42 endpoints)
     - none
     - not run
     - 128,850
   * - 29
     - clock wire estimated as the routed trunk, one rib per scan band, gate copies over 60 um
     - global route
     - -0.079 after the tree, -1.048 at global route
     - -0.116, -226
     - 0.100 after the tree; +0.000 at global route
     - none
     - not run
     - 128,850
   * - 24
     - ``buf_1`` kept out of the placement repairs, ``buf_4`` port buffers, ``_1`` drivers of nets over 150 um sized up, setup repair with 10 passes, 10,000 iterations and a 0.1 ns margin
     - detailed placement
     - +0.121 after repair, +0.128 placed
     - 0, 0 placed
     - not run
     - 1.17% of tiles
     - not run
     - 128,850
   * - G24
     - run 24 through the tree and global route; the repair after the tree as at placement
     - global route
     - +0.008 after the tree, -0.63 at global route (flow), -0.619 (sign-off SDC; shift +17.81)
     - 0, -48.2 (flow), -44.6
     - 0.050 after the tree
     - none
     - not run
     - 128,850
   * - 25
     - run 24 with a 0.4 ns setup repair margin
     - detailed placement
     - +0.396 after repair, +0.327 placed
     - 0, 0 placed
     - not run
     - 1.17% of tiles
     - not run
     - 128,850
   * - G25
     - run 25 through the tree and global route; 0.4 ns margin after the tree
     - global route
     - +0.052 after the tree, -0.83 at global route (flow), -0.829 (sign-off SDC; shift +17.77)
     - 0, -33.7 (flow), -28.1
     - 0.050 after the tree
     - none
     - not run
     - 128,850
   * - C1
     - run 24's placement; column taps clocked up to 0.25 ns late by their share of column registers, column pins 0.3 ns tighter in the repair after the tree (not merged)
     - global route
     - +0.004 after the tree, -0.54 at global route (flow), -0.228 (sign-off SDC on the stage's SPEF; shift +17.08)
     - 0, -33.0 (flow), -3.05
     - 0.100 after the tree; -0.061 at global route (2 endpoints)
     - none
     - not run
     - 128,850
   * - C2
     - C1 with full lead for taps of at least half column registers and 0.1 ns more hold margin on column pins (undone)
     - clock tree; global route stopped
     - -0.260 after the tree
     - -31.7
     - 0.100 after the tree, 3,603 hold buffers
     - -
     - not run
     - 128,850
   * - R1
     - run 6's RTL; spine, rib and tap clock tree, balance, trunk rule; routing and GDS
     - sign-off
     - -1.73 after the tree, -2.19 at global route, -1.88 routed (flow), -2.30 sign-off
     - -126, -1,468, -143, -527
     - 0.050 after the tree; -0.060 sign-off (slow corner, 22 endpoints)
     - none
     - 0 router markers, LVS clean
     - 113,780
   * - R2
     - run 10's RTL from a clean checkout; macros on their own clock buffer, clock pins off trunk nets
     - global route
     - -0.72 after the tree, -1.25 at global route
     - -10.9, -1,153
     - 0.050 after the tree
     - none
     - not run
     - 122,857
   * - R3
     - run 10's RTL, ``make signoff`` from a clean checkout (d2ff092); macro buffers, clock pins off trunk nets, root fanout split, ``scan_mode`` port buffer
     - sign-off (DRC unfinished)
     - -0.81 after the tree, -1.35 at global route, -0.32 routed (flow), -0.72 sign-off
     - -12.1, -, -18.0, -272
     - 0.050 after the tree; -0.109 sign-off (slow corner, 29 endpoints)
     - none
     - 0 router markers, LVS clean
     - 122,857
   * - R1E
     - routed ECO stage (``flow/eco.tcl``) on R1's final database
     - GDS; sign-off timing checks only
     - -1.83 (own extraction), -2.25 sign-off
     - -164, -531
     - +0.049 (own extraction); sign-off hold passes
     - -
     - 0 router markers
     - 113,780
   * - R4
     - frozen RTL with the fixed outline, ``make signoff`` from a clean checkout (2d45d26); extra DRC rules left out
     - sign-off
     - -0.30 after repair, -0.161 after the tree, -0.84 at global route, -0.202 after the ECO (own extraction), -0.580 sign-off
     - -3.6, -0.235, -234, -1.65, -118.2
     - 0.050 after the tree; +0.041 after the ECO; sign-off passes (+0.075 fast)
     - none
     - 7 Metal2 markers (main rules); LVS clean
     - 128,846
   * - R5
     - bd13b8b from a clean checkout: location trees, setup sizing and repair, reworked clock tree
     - detailed route; the session ended in the ECO stage
     - +0.036 after repair, +0.085 after the tree, -0.55 at global route (flow), -0.02 routed (flow, nominal RC), -0.335 routed (own extraction, corner RC)
     - 0 after repair, 0 after the tree, -42.5, -0.02, -6.3
     - 0.100 after the tree; +0.083 at global route; +0.062 routed
     - none
     - 0 router markers
     - 128,846
   * - R5T
     - R5's global route, detailed route with the trunk hook (Metal4/Metal5 trunk route, fixed paths, its own antenna diodes) at four threads
     - route stage
     - not run
     - -
     - not run
     - none (R5's global route)
     - 0 router markers; trunk check passes (R5: 2 nets over)
     - 128,846
   * - R6
     - f77fff9 from a clean checkout, corner RC in every stage; ECO stage rebuilt on the routed base (sizing for setup, own-session extraction, incremental route, trunk wiring from the base; a44207d)
     - sign-off
     - +0.053 after repair, +0.072 after the tree, -0.99 at global route, +0.224 routed (flow, nominal RC), -0.094 routed base and -0.023 after the ECO (own extraction, corner RC), +0.064 sign-off
     - 0, 0, -89.1, 0, -0.186, -0.083, 0
     - +0.100 after the tree; +0.031 after the ECO (fast); sign-off passes (+0.093 fast)
     - none
     - base passes sign-off's routing check; after the ECO 2 shorts and 10 DRC markers (main rules) at restored trunk nets
     - 128,846
   * - R5I
     - routed ECO with the incremental route (``ECO_ROUTE = incremental``) on copies of R5's base, four threads
     - GDS; sign-off routing, antenna and timing checks
     - -0.335 before, -0.051 after (own extraction)
     - -6.34, -0.34
     - +0.062 before, +0.041 after
     - -
     - 0 router markers
     - 128,846
   * - R6E
     - the merged ECO (re-route of wires with extended points, resizer on placement estimates; 1279cfd) on R6's base, four threads
     - sign-off
     - -0.094 before, +0.082 after (own extraction), +0.075 sign-off
     - -0.186, 0, 0
     - +0.031 before, +0.028 after; +0.103 sign-off (fast)
     - -
     - routing, DRC (main rules) and LVS clean; 5 slew pins
     - 128,846
   * - R7
     - 3efbf3b from a clean checkout with the trunk hook, ECO scripts at 8095e9f (10% slew margin); ``make signoff``
     - sign-off
     - +0.053 after repair, +0.072 after the tree, -0.99 at global route, -0.056 routed base and -0.030 after the ECO (own extraction), -0.030 sign-off
     - 0, 0, -89.1, -0.074, -0.030, -0.030
     - +0.100 after the tree; +0.054 after the ECO; +0.105 sign-off (fast)
     - none
     - 8 DRC markers (2 M4.b, 6 M5.b) and 13 routing spacing items at trunk wires; LVS clean; trunk check passes
     - 128,846
   * - R7B
     - second ECO pass (5c2df2c) on R7's ECO database, six threads
     - sign-off
     - +0.018 (own extraction)
     - 0
     - +0.054 (own extraction)
     - -
     - R7's 8 DRC markers
     - 128,846
   * - R7C
     - third ECO pass (4544c18's trunk spacing step) on R7B's database, six threads
     - sign-off: SIGNOFF PASS
     - +0.018 (own extraction), +0.018 sign-off
     - 0
     - +0.054 (own extraction); +0.105 sign-off (fast)
     - -
     - 0 DRC markers, routing and LVS clean
     - 128,846
   * - T8
     - trial ECO pass with c9bbf0f's trunk blockages on a copy of R7's base, six route threads
     - ECO pass 1
     - -0.100 (own extraction)
     - -
     - +0.054 (own extraction)
     - -
     - 0 router violations, 0 places under the trunk rule's spacing
     - 128,846
   * - R8
     - 6dfe57a from a clean checkout, ECO stage at c9bbf0f (two passes with the trunk blockages); ``make signoff``
     - GDS and own checks; the sign-off's verdict lost with the machine
     - -0.100 after pass 1, +0.018 after pass 2 (own extraction)
     - 0 after pass 2
     - +0.054 (own extraction)
     - -
     - 0 router violations, 0 places under the trunk rule's spacing
     - 128,846
   * - R9
     - dcf7157 from a clean checkout in a new build folder; ``make signoff``, then ``--release`` on its database (release 1.0)
     - sign-off: SIGNOFF PASS under ``--release``, 31 checks
     - +0.018 (own extraction), +0.018 sign-off
     - 0
     - +0.054 (own extraction); +0.105 sign-off (fast)
     - none at global route
     - 0 DRC markers, routing and LVS clean, 0 places under the trunk rule's spacing
     - 128,846
   * - RT9
     - route stage with every trunk wire blocked at the rule's spacing (branch ``route-trunk-block``, 36c76fe), detailed route only on a copy of R9's global route, six threads
     - detailed route
     - not extracted
     - -
     - -
     - -
     - 0 router violations, 0 places under the trunk rule's spacing (R9's route: 30)
     - 128,846
   * - F1
     - release 1.1's ECO with the first form of the RTL patch (c0e20b6) on a copy of R9's database
     - GDS; sign-off's timing, routing and frozen checks only
     - -2.128 after the edit, -0.406 after pass 1 (own extraction); -0.342 sign-off
     - -11.47 after the edit
     - +0.054 (own extraction)
     - -
     - 5 nets left without wires by pass 2
     - 129,020
   * - R10
     - release 1.1's ECO at c3ab4ad (registered frame number step) on a copy of R9's database; ``make flow-frame-number``
     - sign-off of ``aer_top_frame_number``: SIGNOFF PASS under ``--release``, 32 checks (after the faults were mended and the record written)
     - -0.288 after the edit, +0.019 after pass 1 (own extraction); +0.019 sign-off
     - 0 after pass 1
     - +0.054 (own extraction); +0.105 sign-off (fast)
     - -
     - 0 DRC markers, routing and LVS clean, 0 places under the trunk rule's spacing
     - 128,883
   * - R11
     - ``make signoff`` at 46f2e27 in a new clone, with a copy of R9's flow folder (1.0 kept by digest); release 1.1's ECO rebuilt
     - 1.0 sign-off: SIGNOFF PASS, 31 checks; 1.1 sign-off not ended when the machine was replaced
     - R10's (databases byte-identical); +0.018 sign-off (1.0)
     - 0
     - +0.105 sign-off (1.0, fast)
     - -
     - own checks passed on both databases
     - 128,883
   * - R12
     - ``make signoff`` at f994d61 in a new clone with an empty build folder: 1.0 from synthesis, then release 1.1's ECO
     - both databases to GDS (5 h 15 min); the recipe's sign-off runs refused for their flags; 1.0 ``--release`` by hand: SIGNOFF PASS, 31 checks
     - +0.018 (1.0) and +0.019 (1.1) after pass 2 (own extraction); +0.018 sign-off (1.0)
     - 0
     - +0.054 (own extraction, both); +0.105 sign-off (1.0, fast)
     - -
     - own checks passed on both databases
     - 128,846 (1.0), 128,883 (1.1)
   * - R13
     - ``make signoff SIGNOFF_FLAGS=--release`` at 7fd4e7c in a new clone on R12's build folder (every stage kept by digest)
     - 1.1 sign-off: SIGNOFF PASS under ``--release``, 32 checks; 1.0 sign-off stopped by the kernel for lack of memory, no verdict
     - +0.019 sign-off (1.1)
     - 0
     - +0.105 sign-off (1.1, fast)
     - -
     - own checks passed on both databases
     - 128,846 (1.0), 128,883 (1.1)
   * - R14
     - ``make signoff SIGNOFF_FLAGS=--release`` at 2ff0435 in a new clone on R12's build folder, the two sign-off runs in sequence
     - SIGNOFF PASS for 1.0 (31 checks) and 1.1 (32 checks) under ``--release``; own checks passed on both; exit 0; release 1.1 declared
     - +0.018 (1.0), +0.019 (1.1) sign-off
     - 0
     - +0.105 sign-off (both, fast)
     - -
     - 0 DRC markers, routing and LVS clean on both
     - 128,846 (1.0), 128,883 (1.1)
   * - CP1, CP2
     - tree stage alone on R12's placement: 1.x scripts, then ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` above them
     - tree
     - +0.072, +0.041 after the tree's repair
     - 0
     - +0.100
     - -
     - -
     - 128,846 (1.0's RTL)
   * - FX1, FX2
     - resize and detailed placement alone on R12's global placement: fanout trees by location (FX1 ``buf_4`` leaves, FX2 ``buf_2``), FX2 with input diodes
     - placement
     - +0.115 (FX2) after detailed placement
     - 0
     - -
     - -
     - -
     - 128,846 (1.0's RTL)
   * - T1
     - release 2.0's gated RTL (174faa8) with the tree scripts of 77ed092
     - tree
     - -0.431 after the tree's repair (flow log)
     - -6.14
     - +0.100
     - -
     - -
     - 123,910
   * - G1
     - tree stage alone on T1's placement, gate subtrees raised where late, macro lead set
     - tree
     - -0.305 after the tree's repair (flow log)
     - -2.28
     - +0.100
     - -
     - -
     - 123,910
   * - T3
     - every change through the tree stage from synthesis at 3a4c038
     - detailed route (0 violations, 0 places under the trunk spacing, trunk check passed)
     - -0.105 after the tree's repair (flow log); -0.240 ``make flow-timing``
     - -0.95; -3.75
     - +0.100
     - -
     - -
     - 124,271
   * - R15
     - ``make flow-finish`` at cdd81aa from an empty build folder
     - final report and GDS of the base
     - -0.204 routed base (ECO's own extraction, corner RC)
     - -1.68
     - +0.050 routed base (own extraction, fast)
     - none
     - 0 router violations
     - as T3 (same RTL)
   * - R15A, R15B
     - ``make flow-eco`` on R15's base at cdd81aa (R15A, in a new clone with a copy of the base) and with the ECO's net names (R15B), eight threads
     - ECO pass 1: the incremental route left two trunk nets without wires; stopped in the full-route fallback
     - -0.204 before the repair (own extraction)
     - -1.68
     - +0.050 before the repair
     - -
     - 0 router violations; two nets unrouted
     - as T3
   * - R15C
     - trial of R15B's route from its saved route input, six threads
     - antenna repair of the ECO route
     - -
     - -
     - -
     - -
     - 148 nets without wires after the antenna repair, two of them trunk nets
     - as T3
   * - R15D
     - ``make flow-eco`` at 6d608ca (trunk wires drawn again after the antenna repair), eight threads
     - both ECO passes, routes clean; stopped in the final report
     - -0.204 before, -0.168 after pass 1, -0.166 after pass 2 (own extraction)
     - -1.68, -0.85, -0.94
     - +0.050 before, +0.037 after
     - -
     - 0 router violations
     - as T3
   * - R16
     - ``make signoff`` at 550e590 in a new clone on R15's build folder (base kept by digest, ECO run again), eight threads
     - both ECO passes, final report, GDS and the full sign-off beside the own checks: SIGNOFF FAIL (slack, electrical, faults, record, each a row of ``signoff/pending``); the floorplan check fails on placed utilization (63.1%, 62% allowed); exit status 2
     - -0.166 after pass 2 (own extraction); -0.131 sign-off (8 ``col_hits`` endpoints)
     - -0.94; -0.56 sign-off
     - +0.037 (own extraction); +0.090 sign-off (fast)
     - -
     - 0 DRC markers, routing, LVS and antennas clean, 0 places under the trunk spacing; 2 pins over the slew limit (1.039 ns, one net)
     - 124,240 (sign-off's count, buffers and ties aside)

Records: ``first_placement.rst`` (runs 1 to 6), ``merge_timing.rst`` (runs 7 to 19), ``first_route.rst`` (runs R1, R2, R3 and R1E), ``electrical.rst`` (runs 21 to 23), ``setup.rst`` (runs 24, 25, G24 and G25), ``clocks.rst`` (runs 27 to 29), ``column_paths.rst`` (runs C1 and C2), ``drc.rst`` (R4's DRC markers), ``closure.rst`` (runs R4 to R9 and RT9), ``release.rst`` (release 1.0 on R9, and the release bars on R7C), ``trunk.rst`` (trunk routing trials on R4, run R5T), ``handoff.rst`` (the hand-off views and the own checks' faults), ``eco_incremental.rst`` (run R5I and the ECO's extraction fault), ``frame_number.rst`` (release 1.1's ECO, runs F1 and R10 to R14), ``power.rst`` (release 1.1's power by group and unit), ``clock_power.rst`` (runs CP1 to CP3 and G1), ``flow_fixes.rst`` (runs FX1 and FX2), ``gating_trial.rst`` (release 2.0's trials T1 and T3), ``eco_antenna.rst`` (runs R15 to R16, the ECO's trunk wires and R16's sign-off).
