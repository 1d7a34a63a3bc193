=====================================
Release 2.0 trials at the tree stage
=====================================

The power plan judges the clock gates at the tree stage, before any detailed route: clock and sequential power with the workload's activity, and placed timing at the slow corner with the aged derates, within about 5% of the period (0.43 ns).
Each trial below runs ``make flow-cts`` from synthesis of the RTL on ``main`` at the commit named, with four threads.

T1
==

T1 is the first flow run of the gated RTL (the three RTL branches merged at 174faa8), whose tree stage ran the scripts of 77ed092: ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` levels above them (``clock_power.rst``, CP2), and trunk nets selected through the gates.
Synthesis, 1.x's scripts through placement, took 30 minutes, and the tree stage 12.

Synthesis gave 123,910 cells without its buffers and ties (release 1.1: 128,883), 15,468 flops as before, and 2,448 ``sg13g2_slgcp_1``, of which 535 were already in 1.x.
The tree stage copied 1,154 gates for spread flops and buffered 337 enable nets over eight loads, so 3,602 gates hang on the tree, and ``clk`` has 6,740 sinks below its taps against about 15,500 in 1.x.

.. list-table:: T1 after the tree stage, with the 1.x tree of CP2 on R12's placement for comparison
   :header-rows: 1

   * - figure
     - CP2 (1.x RTL)
     - T1
   * - tree cells, power at typical with the clocks toggling
     - 3,194, 38.92 mW
     - 2,403, 29.88 mW
   * - insertion max / min / mean, slow aged (``make clock-check``)
     - 2.118 ns / - / -
     - 2.336 / 1.708 / 2.029 ns
   * - skew (limit 0.6 ns)
     - 0.448 ns
     - 0.588 ns
   * - macro lead over its channel flops (about 0.7 ns)
     - 0.733 to 0.808 ns
     - 1.007 to 1.081 ns
   * - hold buffers from the tree's repair
     - 1,433
     - 2,543
   * - setup after the tree's repair (flow log)
     - +0.041 ns
     - -0.431 ns, TNS -6.14 ns
   * - gated flops over 150 ps of clock slew at typical
     - -
     - 222 of 12,267 (worst 167 ps)

Every gated flop is clocked one gate delay later than the free-running ones, because the tree builder balances the gates' clock pins against the flops' (0.25 to 0.35 ns at the slow corner).
That raises the mean arrival by about 0.3 ns and the skew to 0.588 ns, puts the macros 0.3 ns further ahead, and needs about 1,100 more hold buffers.
With the constraints read again on the built tree, ``make flow-timing FLOW_TIMING_STAGE=4_cts`` gives -0.636 ns and a TNS of -16.6 ns.
94 of the failing endpoints are ``col_hits`` inputs into the column arbiters' ``col_ready`` and watermark, which are not gated: the port budgets count from the mean register arrival, which the gates moved.
The worst of them also runs through 15 ``sg13g2_buf_2`` of the setup repair (1.6 ns), and the merge choices are not among the failing paths.

The 222 slow clock pins hang on 37 gates with six flops spread over 55 to 70 um.
Among the gates with six flops, none that spans 50 um or less passed 137 ps, and no gate with five or fewer passed 144 ps.

Changes after T1:

- The gate copy step halves a group of six or more flops that spans more than 45 um (318de0e).
- Placement builds every fanout tree by location with ``sg13g2_buf_4`` upper levels, which ends ``repair_design``'s chains, and puts an antenna diode beside each input pin (``flow_fixes.rst``).
- The tree stage takes the top buffer out of each gate subtree of a tap whose gated flops are late, and delays the macro buffers towards a 0.7 ns lead (``clock_power.rst``, G1 on T1's placement: skew 0.565 ns, lead 0.63 to 0.64 ns, 2,060 hold buffers).

The clock power above counts every clock net as toggling in every cycle, gates' outputs included, so it overstates the gated part.

T3
==

T3 runs all of these changes from synthesis at 3a4c038 (the bank engine's merge rewritten for the Yosys reading, ``tb/README.rst``), in a new clone with T1's build folder, so that every stage from synthesis on was made again.
Synthesis took 3 minutes, floorplan 2, placement 18 and the tree stage 17.
Synthesis gave 124,271 cells without buffers and ties and 2,448 gates, and the starting utilization in the fixed outline is 52.05% (1.x: 51.96%, target 52%).
The tree stage copied 1,481 gates and buffered 393 enable nets, and took 66 buffers out above late gate subtrees in three rounds (41 taps late by 0.10 to 0.39 ns at first, 4 by 0.10 to 0.22 ns at the end).

.. list-table:: T3 after the tree stage against T1
   :header-rows: 1

   * - figure
     - T1
     - T3
   * - insertion max / min / mean, slow aged
     - 2.336 / 1.708 / 2.029 ns
     - 2.241 / 1.595 / 1.942 ns
   * - skew (limit 0.6 ns)
     - 0.588 ns
     - 0.474 ns
   * - macro lead
     - 1.007 to 1.081 ns
     - 0.604 to 0.747 ns
   * - hold buffers from the tree's repair
     - 2,543
     - 351
   * - setup after the tree's repair, flow log
     - -0.431 ns, TNS -6.14 ns
     - -0.105 ns, TNS -0.95 ns
   * - setup, ``make flow-timing`` with clock wire as the trunk
     - -
     - -0.240 ns, TNS -3.75 ns
   * - gated flops over 150 ps of clock slew at typical
     - 222 (worst 167 ps)
     - 0 (5 over 140 ps)
   * - tree cells, power with the clocks toggling at typical
     - 2,403, 29.88 mW
     - 2,418, 30.00 mW

The worst paths are still ``col_hits`` into the ``col_ready`` and watermark registers of columns 5 and 8 (-0.24 and -0.23 ns).
They launch at the mean register arrival (2.047 ns with the port's driver) and are captured at 1.685 ns, 0.26 ns ahead of the mean, where release 1.x held its port registers within 0.13 ns.
The worst of them runs through 15 ``sg13g2_buf_1`` repeaters of the tree stage's setup repair along a wire of the north band (1.7 ns), and removing those repeaters and repairing again without buffering gave -0.202 ns, so the repeaters are not the cause.
The miss is 2.8% of the period, inside the trial's 5%, so T3 goes on to global routing.
