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
   * - hold cells in the database after the tree stage (1.x, R12: 1,465)
     - 2,543
     - 1,931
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
They launch at the mean register arrival with the late derates (2.047 ns with the port's driver) and are captured at 1.685 ns, which is the same register's arrival of 2.028 ns, 0.036 ns after the mean, with the early clock derates; the port reference gets no reconvergence credit, so the whole 0.36 ns is the derate spread over the clock path (section Port registers).
The worst of them runs through 15 ``sg13g2_buf_1`` repeaters of the tree stage's setup repair along a wire of the north band (1.7 ns), and removing those repeaters and repairing again without buffering gave -0.202 ns, so the repeaters are not the cause.
The miss is 2.8% of the period, inside the trial's 5%, so T3 goes on to global routing.

``make power-trial POWER_TRIAL_DB=<T3's 4_cts.odb>`` simulated T3's own netlist under the locked bench's workload run (BENCH PASS, 98.94% of pins annotated) and gave 108.57 mW at typical with placement wires: clock network 42.77, sequential 28.99, combinational 19.77 and macros 17.04 mW.
The same estimate read 191.82 mW on 1.0's tree stage, 1.53 mW above that release's sign-off (``power.rst``), so T3 stands about 80 mW below 1.1's 190.48 mW and about 60 mW under the limit of 170 mW.
``scripts/power/attribute.py`` on the same instance table and T3's netlist splits it by unit (the specification's Power section).

.. figure:: ../doc/images/placement_t3_cts.png

   T3 after the tree stage, written by ``openroad -python -exit scripts/flow_image.py`` from its ``4_cts.odb`` (3 um a pixel): the two SRAM stacks at the west and east edges, the column arbiters along the north edge, and the merge network, router and channels between the stacks.

T3 global and detailed route
----------------------------

T3 went on through the route stage with the scripts of 3a4c038, before the port register step, at eight threads for the detailed route.
The global route took 20 minutes and ended with no overflow on any layer (Metal2 64.4%, Metal3 54.4%, Metal4 26.6% and Metal5 15.8% used, 10.67 m of wire against 10.53 m in R12).
Its report reads -1.14 ns and a TNS of -88.1 ns before any routed repair, where R12's read -0.99 and -89.1 ns on the way to +0.018 ns after the ECO.

The route stage blocked the 7,614 trunk segments at the rule's spacing, and the detailed route went from 24,170 violations to 0 in eight rounds and through three antenna rounds (43, 10, 11, then 0), in 74 minutes.
With the blockages removed, ``flow/trunk_spacing.py`` found 0 places where a signal wire is closer than 0.42 um to a trunk wire (R9's route: 30), and ``make trunk-check`` on ``5_route.odb`` passed with 727 trunk nets and 132,635 um on Metal4 and Metal5, none elsewhere.
T3 was not taken through the final report, the ECO stage or the sign-off.

Port registers
==============

The port budgets count from the mean clock arrival at the registers, and sign-off holds the registers on port paths to within 2% of the period or 300 ps of the mean.
We took as port registers the ``clk`` registers that a ``col_`` input or ``link_ready`` reaches through logic and those that drive a ``col_`` or ``link_`` output, 3,230 registers of which 2,464 are gated.
Their late arrival at the slow corner with the aged derates was compared with the mean over all 15,397 ``clk`` register clock pins, on placement parasitics with clock wire as the trunk.
This is a flow estimate of our own and not the sign-off check.

Cause
-----

On T3's tree stage the port registers lie from -0.195 to +0.144 ns about a mean of 1.992 ns, and 363 of them are more than 0.1 ns off (227 early, 136 late).
About half of the early ones hang straight on an early leaf net of the tree builder and half on a gate below one, and every late one is a gated flop.

The ``col_ready`` register of column 8, the endpoint of T3's worst path, is not among them.
Its late arrival is 2.028 ns, 0.036 ns after the mean.
The 1.685 ns in the path report is the capture arrival of the same pin with the early clock derate (0.92 against 1.113 for the launch), and the input delay counts from a reference of 2.047 ns with the late derate, with no reconvergence credit between the two::

                            2.047    2.047   clock network delay (propagated)
                            3.500    5.547 v input external delay
                            1.685   10.380   clock network delay (propagated)
                            0.000   10.120   clock reconvergence pessimism
                                    -0.240   slack (VIOLATED)

The 0.36 ns between launch and capture is therefore the derate spread over the whole clock path, and it stays when the port registers sit at the mean.

Fix
---

``flow/clock_ports.tcl`` (new) runs after the tap and macro balance and ahead of timing repair.

- A gate whose port registers are late by more than 0.1 ns on average moves its clock pin from its leaf net to the net above the leaf buffer, one buffer level earlier, where that net keeps to eight loads and the move leaves them no more than 0.1 ns early. A leaf buffer left without loads is removed.
- A leaf net whose port registers are more than 0.1 ns early passes all its loads to a new ``sg13g2_buf_4`` or ``sg13g2_buf_2`` beside its driver (``insert_buffer -load_pins``), whichever centres the range of its port registers on the mean best. The leaf net then drives the new buffer alone, so the trunk rule and the global router both take it for a trunk net, and the new buffer is the leaf level. The cell delays are measured after each round.

``sg13g2_buf_1`` was left out after a scripted session in which it gave 0.25 ns on eight flops, more than ``buf_2``, and overshot.
From the tree stage's log of PS1::

    clock ports: after the balance, 3230 port registers -0.190 to +0.146 ns about the mean of 1.986 ns, 365 outside 0.10 ns
    clock ports: 17 gates with late port registers raised one level, left: 0 on a tap net, 1 below a full net, 3 that would then be early
    clock ports: round 0, 49 delay buffers placed, 0 swapped, cell delays sg13g2_buf_4 0.14082711212229318 sg13g2_buf_2 0.15
    clock ports: after the port step, 3230 port registers -0.127 to +0.139 ns about the mean of 1.989 ns, 138 outside 0.10 ns
    clock ports: worst clock slew below the delay buffers 0.109 ns at the slow corner

Results
-------

PS1 ran ORFS's ``do-4_1_cts do-4_cts`` at four threads on T3's ``3_place.odb`` and ``3_place.sdc``.
The same step with the scripts of 3a4c038 repeated T3's tree stage log (the gate and balance lines, 144 setup buffers, 132 cells resized, -0.105 / -0.948 ns) and its instance count, so T3's ``4_cts.odb`` stands for the base, and its cells by master were counted on the repeated run's database.
Both databases were measured with ``make clock-check``, ``make clock-power``, ``make flow-timing FLOW_TIMING_STAGE=4_cts`` (the same script on PS1's database) and our port register measurement.

.. list-table:: Tree stage on T3's placement, T3 against PS1
   :header-rows: 1

   * - figure
     - T3
     - PS1
   * - insertion max / min / mean, slow aged (ns)
     - 2.241 / 1.595 / 1.942
     - 2.241 / 1.595 / 1.945
   * - skew (ns, limit 0.6)
     - 0.474
     - 0.474
   * - north band max / min / mean (ns)
     - 2.136 / 1.611 / 1.952
     - 2.154 / 1.575 / 1.958
   * - macro lead (ns)
     - 0.604 to 0.747
     - 0.604 to 0.747
   * - port registers about the register mean (ns)
     - -0.195 to +0.144
     - -0.126 to +0.135
   * - port registers more than 0.1 ns off, early / late
     - 363, 227 / 136
     - 133, 24 / 109
   * - port registers more than 0.174 ns (2% of the period) off
     - 2
     - 0
   * - setup WNS / TNS after the tree's repair, flow log (ns)
     - -0.105 / -0.948
     - -0.105 / -0.954
   * - setup WNS / TNS, ``make flow-timing`` (ns)
     - -0.240 / -3.748
     - -0.198 / -2.480
   * - failing setup endpoints, of them from ``col_hits``
     - 36, 36
     - 26, 26
   * - hold cells of the tree stage (``sg13g2_dlygate4sd3_1`` named ``hold``)
     - 1,931
     - 1,955
   * - setup buffers, cells resized by the repair
     - 144, 132
     - 144, 129
   * - instances in ``4_cts.odb``
     - 161,902
     - 161,975
   * - trunk nets, of them carrying gate clock pins
     - 727, 0
     - 776, 12
   * - clock nets over eight loads
     - 0
     - 0
   * - tree cells, power with the clocks toggling at typical
     - 2,418, 30.004 mW
     - 2,467, 30.245 mW
   * - clock network without the macros, typical (mW)
     - 114.468
     - 114.707
   * - worst clock slew below the new buffers, slow / typical (ps)
     - -
     - 110 / 67

PS1 adds 49 ``sg13g2_buf_4`` and removes one ``sg13g2_buf_8`` leaf buffer.
The other cells are the repair's, 24 hold cells and one ``sg13g2_buf_2`` more than T3.
The 49 leaf nets that now drive a delay buffer alone take the trunk rule.
The 12 trunk nets with gate clock pins are nets above a leaf buffer that took a raised gate beside their buffers, as the gate step on ``main`` already allows for a tap net.
The north band's register spread grew from 0.356 to 0.374 ns (latest 2.154 ns), which we did not trace, and the skew over all registers stays 0.474 ns, set in the spine.

The setup figures of ``make flow-timing`` improve by 0.042 ns on every ``col_hits`` path, but the capture of column 8's ``col_ready`` is still at 1.685 ns.
The gain is in the reference of the input delay, which moved from 2.047 to 2.005 ns, so it is not a gain of the port registers.
The flow's own repair, which times the scan enables free, sees the same -0.105 ns before and after.

The hold repair's log line reads 351 for T3 and 1,113 for PS1, but its buffer count restarts within the pass, so the tables count the cells in the database instead (T1 2,543 and G1 2,060 agree with their log lines).

Not run or left open
--------------------

- The ``col_hits`` paths into ``col_ready`` and ``out_watermark`` still fail by up to 0.198 ns. Their cause is the derate spread between the input delay's reference and the capture clock, which moving the port registers to the mean cannot remove.
- 109 gated port registers stay 0.10 to 0.14 ns late. Their gates' mean is within 0.1 ns, or one level up would leave them early, or the net above is full.
- Every figure is from placement parasitics, and the port registers were measured at the slow corner only. The fast corner's spread, the global route with ``TRUNK_FROM_GUIDES=1`` (which must show the 12 nets with gate pins on Metal4 and Metal5), the trunk check and the sign-off clocks check were not run on PS1.
- A variant that delays only the registers of failing input paths towards the late edge of the window was not tried, because the smallest cell gives 0.14 ns and ``col_ready`` of column 8 has 0.067 ns of room.
- The runs table in ``runs/README.rst`` does not list PS1 yet.
