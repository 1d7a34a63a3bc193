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
- The tree is to be balanced through the gates, so that gated flops arrive with the others (in work).

The clock power above counts every clock net as toggling in every cycle, gates' outputs included, so it overstates the gated part.
The power with the workload's activity is estimated in ``power.rst``.
