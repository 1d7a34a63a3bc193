First route
===========

Run R1 takes the RTL of run 6 through the clock tree, global and detailed routing, fill and GDS, and then through the full sign-off command.
It is the first time the design was seen routed, so it was run however far its timing was from closure.
Run R2 takes the RTL of run 10 from a clean checkout through global routing with the clock fixes that R1 called for.
Run R3 is ``make signoff`` from a clean checkout of commit d2ff092 (run 10's RTL with those fixes), through GDS, the project's checks and the full sign-off command.
Run R1E is the routed ECO stage on R1's final database.
All use four threads and ``OR_SEED = 11``, and eight threads for detailed routing (R1E four).

Clock tree
----------

The trunk is built by ``flow/clock_trunk.tcl`` ahead of the tree builder, which then grows a leaf tree from each of 54 taps.
``flow/clock_balance.tcl`` brought the taps' mean arrivals to within 2.353 to 2.463 ns with 97 delay cells.
The project's clock check on R1's ``4_cts.odb`` (slow corner, aged derates, placement parasitics)::

    clk region  sinks  regs  max (ns)  min (ns)  mean (ns)  skew (ns)
    north        6886  6630     2.485     2.036      2.389      0.226
    spine        6858  6707     2.654     1.994      2.412      0.424
    west          702   638     2.453     2.121      2.370      0.118
    east          698   634     2.522     2.008      2.380      0.288
    macros          8     0     1.434     1.312      1.381          -
    all         15152 14609     2.654     1.312      2.397      0.424

Insertion (2.65 ns against 2.7) and skew (0.42 ns against 0.6) are met, and the macros lead their channel flops by 0.94 to 1.08 ns.
The latest sinks are readout pipeline flops behind clock gates.
Timing repair after the tree, with the constraints read again, ended at::

    worst slack max -1.726
    worst slack min 0.050
    tns max -126.434

with 1,494 hold buffers for 2,173 endpoints.

Routing
-------

Global routing had no overflow (Metal2 62%, Metal3 51%, Metal4 25%, Metal5 15%, TopMetal1 2%) and inserted 382 antenna diodes.
Detailed routing took 76 minutes on eight threads (9.2 GB) and went from 22,480 markers in the first iteration to none in the fifth.
Three rounds of antenna repair added 31 diodes and rerouted, each clean.
Slack on the flow's own extraction at the end was -1.88 ns (TNS -142.8).

.. image:: ../doc/images/routing_r1.png

The finish stage first failed: merging the RTL of run 10 into the checkout while R1 was routing made the flow rebuild synthesis at ``make finish``, because the RTL files were newer than its netlist.
It was stopped at the floorplan, and R1 was finished from a work folder of its own with its RTL restored.

Sign-off
--------

``signoff run signoff/aer_top.toml`` on R1, with the command's own lines:

.. list-table::
   :header-rows: 1

   * - class
     - result
     - cause and fix
   * - netlist read (first attempt)
     - ``ERROR: Cannot add cell \clk_rib_band_north_east because a signal with the same name was already created``
     - the trunk, balance and leaf steps gave a buffer and its net one name (168 nets); the scripts now name them apart, and R1's final database had the nets renamed before the run below
   * - structure
     - ``8 unread inputs not listed under [[allow]]: reg_wdata[24] ...``
     - no register is wider than 24 bits; listed under ``[[allow]]`` with that reason
   * - electrical, slew
     - ``785 pins over; worst _314730_/A 3.129 ns (at most 0.8)``, also at the typical (159) and fast (154) corners
     - ``scan_mode`` is held constant in the flow, so its net was never buffered and drew 137 antenna diodes. Leaving it free like ``scan_en`` was tried and taken back, because the flow then timed the reset bypass and about 15,000 recovery endpoints failed at placement (-4.65 ns on R1's placement). Open: the net needs buffers of its own ahead of resizing
   * - electrical, fanout
     - ``clkbuf_0_clk_tap_band_north_east_4_regs/X 16 (at most 8), clkbuf_0_reg_clk/X 16``
     - two root buffers of the tree builder; ``flow/clock_leaves.tcl`` now splits them
   * - slack, setup
     - ``setup/func/slow_1p08V_125C: -2.2998 ns ... 1956 of 30504 endpoints miss, by 527.1 ns in all``
     - the merge watermark and pop paths of run 6's RTL; run 10's RTL is the fix (R2)
   * - slack, hold
     - ``hold/func/slow_1p08V_125C: -0.060419 ns ... 22 of 30499 endpoints miss``, and the same in shift mode
     - at the slow corner with the aged clock derates; the five in the report are scan-data paths inside bank queue 6; to be repaired on the routed database by an ECO stage
   * - size
     - ``1.1378e+05 cells (at most 96000)``
     - open, listed
   * - clocks
     - ``slew/func/typ_1p20V_25C: 219.55 ps (at most 150), u_readout.g_pipeline_slice[41].slice[3]$_DFF_PN0_/CLK; 16 of 14680 pins over``
     - one readout clock gate drives flops spread too far for its drive; open
   * - lock, design, bench, gatesim, equiv, rtl, antenna, grid, crossings, coverage, placement, routing, lvs, macros, parasitics, corners, power, ir, sdc, constrained, exceptions
     - passed
     - static IR drop 0.04% on VDD and 0.05% on VSS, fed over the 73 TopMetal1 pin shapes of each net

DRC with the kit's main and extra rules was still running when this record was written, 2 hours 20 minutes into the sign-off run; the parts that had finished (front end, back end, wells and four of the six extra parts) had no marker, and two extra parts had not ended after 130 minutes each.

The trunk check on R1's ``5_route.odb`` failed on 27 nets::

    FAIL: clk_rib_channel_north_east (clk) runs 1783.4 um off Metal4/Metal5, over 90 um for 9 pins
    FAIL: clknet_3_0_0_clk_tap_spine_east_0 (clk) runs 308.9 um off Metal4/Metal5, over 90 um for 9 pins
    957 trunk nets from clk reg_clk, 116923 um on Metal4/Metal5, 17273 um on other layers

The global router gives a clock net the clock layers only when no register, gate or macro clock pin hangs on it.
The channel ribs also fed the macros, and the tree builder left some clock pins on nets that drive buffers.
The macros now hang on a buffer of their own, and ``flow/clock_leaves.tcl`` moves such pins to a child net (134 pins and 23 buffers on R1's tree, 73 and 22 on R2's).
The trunk check has not yet been run on a routed database with these fixes.

Run R2
------

R2 is run 10's RTL (122,857 cells, start utilization 52.13%) from a clean checkout with ``make flow-grt``.
Timing repair after the tree ended at -0.723 ns (TNS -10.9, hold 0.050, 1,550 hold buffers).
Global routing had no overflow and read -1.25 ns (TNS -1,153) on its own parasitics.
On R1, sign-off read 0.11 ns worse than global routing (-2.30 against -2.19), so R2 would be about -1.36 ns at sign-off.
Detailed routing was not started on R2, since its timing is not yet near closure.

Not run: an ECO on the routed database, the trunk check after the clock fixes, and sign-off of R2.

Run R3
------

R3 ran in a clean clone under ``/var/cache``, and the flow took 2 hours 42 minutes to the final database with other runs on the machine (detailed routing 101 minutes).
Placement matched run 10 exactly (-1.041 ns, TNS -221.8).
Timing repair after the tree ended at -0.814 ns (TNS -12.1, hold 0.050, 1,558 hold buffers for 1,679 endpoints).
Global routing had no overflow and read -1.35 ns on its own parasitics::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          333870        212645           63.69%             0 /  0 /  0
    Metal3          692349        361934           52.28%             0 /  0 /  0
    Metal4          838488        221784           26.45%             0 /  0 /  0
    Metal5         1326629        208042           15.68%             0 /  0 /  0
    TopMetal1         170047          4312            2.54%             0 /  0 /  0

Detailed routing went from 40,965 markers in the first iteration to none, and two antenna rounds (32 and 1 diodes) each routed clean.
The flow's own extraction at the end read -0.32 ns (TNS -18.0).

.. image:: ../doc/images/routing_r3.png

The picture is the flow's final routing image of R3, reduced with ImageMagick (``convert final_routing.webp.png -resize 1200x -colors 64``).

The project's checks on R3::

    clk       sinks   regs      max      min     mean     skew
    north      7241   6985    2.480    2.114    2.386    0.182
    spine      7217   7066    2.737    2.065    2.393    0.673
    west        725    661    2.443    2.105    2.349    0.137
    east        716    652    2.476    2.154    2.354    0.189
    macros        8      0    1.639    1.537    1.587        -
    FAIL: clk insertion 2.737 ns exceeds 2.700 ns
    FAIL: clk register skew 0.673 ns exceeds 0.600 ns

    969 trunk nets from clk reg_clk, 134140 um on Metal4/Metal5, 6540 um on other layers
    FAIL: clknet_4_10__leaf_clk_tap_spine_east_0 (clk) runs 51.7 um off Metal4/Metal5, over 50 um for 5 pins
    trunk_check: 4 failures

The floorplan and scan check, the four-state check and the scan flush passed.
The latest sink is a readout pipeline flop behind a clock gate (``u_readout.g_pipeline_slice[59]``); the balance step evens the taps' means and does not see the gate's delay.
The macros lead their channel flops by 0.74 to 0.83 ns, against about 0.7.
The trunk fixes took the off-trunk wire from 17,273 um on 27 failing nets (R1) to 6,540 um, with four leaf-tree nets over the check's allowance of 10 um a pin by 0.1 to 1.7 um.

The first sign-off run was stopped by the kernel's out-of-memory killer 25 minutes in (the command's own process at 12.7 GB, beside the R1E trial and a DRC run of R1), and ``make signoff`` was run again in the same clone with ``SIGNOFF_JOBS=6``.
Its lines by class:

.. list-table::
   :header-rows: 1

   * - class
     - result
     - cause and next step
   * - slack, setup
     - ``setup/func/slow_1p08V_125C: -0.71867 ns ... 1486 of 32014 endpoints miss, by 272.3 ns in all``
     - the merge paths of run 10's RTL, from a second-level head to the top node's write pointer; runs 11 to 19 rework them (run 19: -0.17 ns placed)
   * - slack, hold
     - ``hold/func/slow_1p08V_125C: -0.10931 ns, u_router.g_queue[7].u_queue.entry[39] to entry[38]/SCD; 29 of 32009 endpoints miss``, fast corner -0.0119 ns (3), the same in shift mode
     - scan-data paths inside the bank queues; ``make signoff`` now runs the routed ECO stage, which cleared hold on R1 (R1E)
   * - electrical, slew
     - ``slew/func/slow_1p08V_125C: 695 pins over; worst _390863_/A2 1.672 ns (at most 0.8)``
     - the ``scan_mode`` loads: repair_design hung them on one ``buf_4`` over a 3.2 mm by 1.1 mm box; they are now split by location first (48ce2e5), with other far-spread nets (f3b1cc3)
   * - clocks
     - ``slew/func/typ_1p20V_25C: 322.15 ps (at most 150), u_readout.g_pipeline_slice[59].slice[3]$_DFF_PN0_/CLK; 40 of 15435 pins over``
     - readout clock gates; open
   * - size
     - ``1.2286e+05 cells (at most 96000)``
     - open, listed
   * - lock
     - N/A: the clone lay outside the project's home, so no lock was compared
     - the clone lay outside the project's home; the lock passed in the landing runs
   * - design, structure, placement, equiv, bench, crossings, coverage, grid, lvs, antenna, rtl, macros, gatesim, power, parasitics, corners, constrained, exceptions, sdc, ir, routing, mutants
     - passed
     - fanout and capacitance, which failed in R1, passed
   * - drc
     - still running when this record was written (two extra parts)
     - see below

The worst setup path, in the report's own lines (slow corner)::

    Startpoint: g_tree[0].u_tree.g_second[1].u_node.u_buffer.head_event[47]$_DFF_PN0_
    Endpoint: g_tree[0].u_tree.u_top.u_buffer.g_store.write_pointer[4]$_DFF_PN0_
       2.1666 ^ ...head_event[47]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       4.9052 ^ rebuffer19443/X (sg13g2_buf_1)
       7.7074 ^ fanout7948/X (sg13g2_buf_1)
       9.7112 ^ fanout6592/X (sg13g2_buf_2)
      10.5623 v ...write_pointer[4]$_DFF_PN0_/D
      -0.7187   slack (VIOLATED)

DRC
---

A second DRC run of R1's GDS (``signoff run --only drc``, three cores) again finished the front end, back end, wells and extra parts 1, 2, 3 and 5 with no marker.
Extra part 0 (the large rule set) and part 4 (latch-up) were still running after 3 hours 38 minutes, when the out-of-memory killer ended part 0 and the command; neither has yet given a verdict on this design.

Run R1E
-------

``make flow-eco`` reads the routed base variant and writes an ``eco`` variant (``flow/eco.tcl``).
On R1's final database it extracted the design, found hold at -0.070 ns (118 endpoints), 44 slew and 6 fanout misses, and added 23 repair and 120 hold buffers; only new and resized cells moved (at most 38.9 um).
Routing only the nets that the repair touched did not work.
The router read its own wires back wrongly, first as ``DRT-1010 Unsupported non-orthogonal wire`` on 78 nets at off-grid macro and port pins, and then, with those nets cleared, as about a million shorts on untouched nets in its first iteration.
The stage therefore clears every signal wire and routes again on the global routes, which the incremental global route updates for the changed nets.
That took about 130 minutes on four threads beside other runs, with no marker left after one antenna round (25 diodes).
``repair_timing -setup`` on the routed database stopped on an ODB journal assertion (``commitEco``), the same one that ended run 11, so the stage repairs slew and hold only.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R1E
   * - hold, own extraction (ns)
     - -0.070
     - +0.049
   * - setup, own extraction (ns)
     - -1.877
     - -1.833
   * - sign-off hold, slow and fast corners, both modes
     - -0.060 ns, 22 endpoints
     - passes
   * - sign-off setup (ns)
     - -2.30
     - -2.25

Sign-off was run on R1E for the timing group only (``--only timing``), from a configuration that pointed at the ``eco`` variant.
Its slew failures stay, since R1 predates the ``scan_mode`` buffering and the ECO's repair_design does not see a net held constant, and the two clock root buffers with 16 loads stay, since the ECO leaves the tree alone.
The clock slew at the readout gates stays too (216.24 ps on 24 pins, against R1's 219.55 ps).
