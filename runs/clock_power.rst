==================================
Clock tree power at the tree stage
==================================

The ``clk`` tree is the spine and rib trunk that ``flow/clock_trunk.tcl`` places, with a leaf tree grown by the tree builder (TritonCTS) below each of its 57 taps.
In release 1.1's sign-off power (R14, ``func``, typical corner) the clock network drew 82.19 mW of 190.48 mW, and 3,840 ``sg13g2_buf_16`` took 77.2 mW of it.
We traced that to the buffer the builder chooses for itself and gave it smaller ones.

Runs
====

CP1 and CP2 take R12's placement (release 1.0's base, ``3_place.odb`` and ``3_place.sdc`` copied into the build folder) through the tree stage alone, with ORFS's ``do-4_1_cts do-4_cts`` at four threads.
CP1 runs the scripts of 31cafed and wrote a ``4_cts.odb`` byte for byte equal to R12's.
CP2 runs the changes below.
CP3 is a scripted session on the same placement with ``sg13g2_buf_4`` at every level below the taps, through the builder, the leaf and balance steps and no timing repair.

Each database was measured three ways.

- ``make clock-check``: insertion, skew and macro lead at the slow corner with the aged derates, on placement parasitics with clock wire as the trunk.
- ``make clock-power`` (``scripts/clock/clock_power.tcl``): power of the clock network at the typical corner with only the clocks toggling, so that a flop's internal power is that of its clock pin, and the worst clock slew at the sinks in the typical and slow corners, on placement parasitics.
- The flow's own report after the tree's timing repair (slow corner, aged derates).

Cause
=====

With ``CTS_ARGS`` naming no buffers, the builder took the largest buffer for every role::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

A leaf buffer drives at most eight flops, 23.5 fF of clock pins and a few tens of microns of wire, against the 4.8 pF that a ``buf_16`` may drive.
Its input of 17 fF is also 4.6 times that of a ``buf_4``, so every level above the leaves carries the same excess.
In CP1 the 3,034 ``buf_16`` of the tree draw 75.5 mW at typical (50.5 mW internal), close to the 77.2 mW that sign-off found in 1.1.

Fix
===

``flow/clock_trunk.tcl`` now hands the builder ``-buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4``, and CP2 logged::

    [INFO CTS-0050] Root buffer is sg13g2_buf_8.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_8.

The trunk keeps its 17 ``buf_16`` and its ``buf_8`` taps.

.. list-table:: Tree stage before and after, on R12's placement
   :header-rows: 1

   * - figure
     - CP1 (31cafed)
     - CP2 (smaller buffers)
   * - clock power at typical, cells that drive clock nets and the flops' clock pins (mW)
     - 145.29
     - 105.48
   * - of it, buffers, inverters and delay cells that drive a net (mW)
     - 76.77
     - 38.92
   * - of it, dummy loads (mW)
     - 3.27
     - 1.79
   * - of it, 592 clock gates (mW)
     - 3.69
     - 3.67
   * - of it, 15,446 flop clock pins (mW)
     - 61.57
     - 61.10
   * - macro clock pins, apart (mW)
     - 28.01
     - 28.01
   * - latest register, slow aged (ns, limit 2.7)
     - 1.952
     - 2.118
   * - register skew, slow aged (ns, limit 0.6)
     - 0.338
     - 0.448
   * - macros ahead of their channel flops (ns)
     - 0.659 to 0.758
     - 0.733 to 0.808
   * - worst clock slew at a flop, typical / slow (ps), a gate's readout slice
     - 108 / 173
     - 109 / 173
   * - worst clock slew at a flop under a leaf buffer, typical / slow (ps)
     - 37 / 55 (``buf_16``)
     - 92 / 148 (``buf_4``)
   * - worst slack after the tree's repair, setup / hold (ns)
     - +0.072 / +0.100
     - +0.041 / +0.100
   * - setup TNS after the repair (ns)
     - 0
     - 0
   * - repair: buffers for setup, cells resized, hold buffers
     - 57, 62, 1,465
     - 61, 60, 1,433
   * - design area before the repair (um2)
     - 3,650,568
     - 3,566,412
   * - tree stage run time (min:s), of it builder / post hook (s)
     - 9:24, 27 / 255
     - 10:07, 34 / 267

.. list-table:: Cells of the clock network by type
   :header-rows: 1

   * - cell
     - CP1 tree
     - CP1 dummy
     - CP2 tree
     - CP2 dummy
   * - ``sg13g2_buf_16``
     - 3,034
     - 110
     - 17
     - 0
   * - ``sg13g2_buf_8``
     - 61
     - 133
     - 1,378
     - 133
   * - ``sg13g2_buf_4``
     - 36
     - 0
     - 1,736
     - 84
   * - ``sg13g2_buf_2``
     - 60
     - 0
     - 51
     - 0
   * - ``sg13g2_buf_1``
     - 0
     - 19
     - 0
     - 0
   * - ``sg13g2_dlygate4sd1_1``
     - 2
     - 0
     - 12
     - 0
   * - ``sg13g2_inv_1``, ``_2``, ``_4``, ``_8``
     - 0
     - 316, 130, 122, 1
     - 0
     - 346, 130, 138, 0

The saving is 39.8 mW at the tree stage, 37.9 mW of it in the tree buffers and 1.5 mW in the dummy loads.
From CP2's report::

    tree     3194 cells    38.915 mW (internal 19.433, switching 19.477)
    dummy     831 cells     1.792 mW (internal 1.791, switching 0.000)
    clock_power: 105.480 mW in the cells that drive clock nets and the flops' clock pins, macros apart
      all       15975  15375    2.118    1.085    1.874    0.448
    clock_check: passed
    worst slack max 0.041
    worst slack min 0.100
    tns max 0.000

The tree is slower and less even with the smaller buffers, and the skew rose from 0.338 to 0.448 ns, with the latest register in the spine (``g_tree[3]`` second level).
That leaves 0.15 ns of the 0.6 ns for 2.0's gates, which clock their flops 0.38 to 0.43 ns late unless the balance step evens them out.
CP3 (``buf_4`` at every level below the taps) saved 2.8 mW more than CP2 but reached 0.539 ns of skew and 2.265 ns of insertion, with the macros 0.81 to 0.93 ns ahead, so we kept ``buf_8`` above the leaves.

Fanout of the gate copies
=========================

The gate copies of the tree stage joined the enable and test enable nets of their gates, and in 1.x 33 nets of the placement's fanout trees left the tree stage with 9 to 14 loads (``runs/closure.rst``, Fanout of the tree leaves).
``flow/clock_trunk.tcl`` now splits every such net right after the copies, keeping the loads nearest its driver and moving the rest to new ``sg13g2_buf_4`` by position::

    clock: 57 clock gate copies for spread flops
    clock: 33 buffers on gate input nets over 8 loads

A count of the input pins of every net in ``4_cts.odb`` found 33 nets over eight loads in CP1 and none in CP2.
The timer's fanout check in the functional mode listed five ``u_readout.active`` nets over the limit in CP1 and none in CP2.

Trunk nets below clock gates
============================

A net now takes ``clock_trunk`` when a buffer, inverter or delay cell with a connected output lies below it, also through clock gates (``flow/clock_ndr.tcl``), and the trunk check selects its nets by the same rule (``scripts/clock/trunk_check.tcl``).
A gate is recognized by its Liberty pins, a clock pin that is no register clock.
1.x has no gate with a buffered subtree, so on R12's ``5_route.odb`` both selections give the same 905 nets and the check passes.
CP2 has 906 trunk nets under either selection, one more than CP1 because its tree differs.

``break_db.tcl`` now also writes a ``subtree`` damage, a buffer under the first clock gate.
On that copy of R12's ``5_route.odb`` the new check failed as it should, where the check of 31cafed passed::

    FAIL: clk_gate_copy_56 (clk) carries rule default, not clock_trunk
    FAIL: clknet_leaf_11_clk_tap_channel_south_west_1 (clk) carries rule default, not clock_trunk
    907 trunk nets from clk reg_clk, 144102 um on Metal4/Metal5, 10 um on other layers
    trunk_check: 3 failures

On the same copy the new rule selection gave 907 nets, the gate's input and output nets among them, and left the buffer's output to the flops free.
The global router counts a net with only gate clock pins as a non-leaf clock net (``isNonLeafClock`` true, 145 such nets in R12), so it also keeps the net into a gated subtree on Metal4 and Metal5.

Not run or left open
====================

- Every figure is from placement parasitics. The routed clock power, the routed slew at the ``buf_4`` leaves (92 ps estimated against 150 ps at typical) and sign-off's power were not run.
- The fast-corner figures are those of the flow's hold repair only; the clock check was read at the slow corner.
- A net into a gated subtree that also carries register clock pins is a leaf for the global router but a trunk net for the rule. ``flow/clock_leaves.tcl`` still walks only through buffers and does not move such pins, which 2.0's first tree run with gated subtrees must check (``TRUNK_FROM_GUIDES=1`` on its global route).
- The dummy loads (831 cells, 1.8 mW in CP2) are kept, because they even out the leaf loads.
- At the slow corner both databases carry the same data net at 1.34 ns (``channel_data[36]``), which the ECO repairs, and CP2 has four more pins at 0.81 ns on one net. These were not followed up.
- The runs are not yet in the table of ``runs/README.rst``.

Clock gates balanced at the tree stage
======================================

Release 2.0 puts 10,000 of its 15,468 flops behind 2,448 ``sg13g2_slgcp_1`` gates, 3,602 with the tree stage's copies, each driving one to six flops.
The tree builder takes a gate's clock pin for a sink, splits every tap into a subtree of gates and one of registers, and builds both to about the same depth, so a gated flop is clocked one gate delay after the free-running flops of its tap.
On T1 (main at 77ed092 with the flow timing change, ``4_cts.odb``) that delay was 0.24 ns on average (0.17 to 0.31 ns for nine gates in ten) at the slow aged corner, and a gate's leaf ``buf_4`` stage 0.19 ns.
The port budgets count from the mean register arrival, so the late gated flops also raised the mean and left the input paths into free-running flops short (``col_hits`` to ``col_ready`` and ``out_watermark``).

Fix
---

``flow/clock_gates.tcl`` runs after the leaf step and ahead of the tap balance.
It compares the mean arrival of each tap's gated flops with that of its free-running ones, and where the gated flops are more than 0.1 ns late it takes out the buffer at the top of each gate subtree, so that its loads join the tap net one buffer level earlier.
A buffer is taken out only where the net above it keeps to eight loads, and the taps are measured again for up to three rounds::

    clock gates: round 0, 38 taps with gated flops late by 0.116 to 0.408 ns
    clock gates: round 1, 17 taps with gated flops late by 0.103 to 0.253 ns
    clock gates: round 2, 8 taps with gated flops late by 0.102 to 0.237 ns
    clock gates: 64 buffers above gate subtrees removed

With the channels earlier the macros led their flops by about 0.9 ns, so ``flow/clock_balance.tcl`` now also puts delay cells between a rib and its macro buffer until the lead is within a step of 0.7 ns (one ``sg13g2_dlygate4sd1_1`` on each of the four)::

    clock balance: clk_macro_channel_north_west_buffer leads 350 channel registers by 0.907 ns
    clock balance: clk_macro_channel_north_west_buffer leads 350 channel registers by 0.637 ns

Trunk nets are selected as before, and a gate subtree that lost its top buffer hangs from the tap net, which stays a trunk net.

Results
-------

G1 ran the tree step alone (``do-4_1_cts do-4_cts``, four threads, 14 min) on T1's ``3_place.odb`` and ``3_place.sdc``.
Both databases were measured with ``make clock-check``, ``make clock-power`` and the loading of ``scripts/flow_timing.tcl`` at the slow corner.

.. list-table:: Tree stage of release 2.0, T1 against G1
   :header-rows: 1

   * - figure
     - T1
     - G1
   * - latest register, slow aged (ns, limit 2.7)
     - 2.336
     - 2.231
   * - earliest register (ns)
     - 1.708
     - 1.552
   * - mean register arrival (ns)
     - 2.029
     - 1.926
   * - register skew (ns, limit 0.6)
     - 0.588
     - 0.565
   * - macros ahead of their channel flops (ns)
     - 1.007 to 1.081
     - 0.630 to 0.641
   * - hold buffers of the tree stage's repair
     - 2,543
     - 2,060
   * - setup buffers, cells resized by the repair
     - 213, 281
     - 138, 162
   * - setup WNS / TNS after the repair (ns)
     - -0.636 / -16.574
     - -0.278 / -1.923
   * - failing setup endpoints, of them from ``col_hits``
     - 96, 94
     - 15, 9
   * - clock power at typical, macros apart (mW)
     - 113.263
     - 112.615
   * - cells of the tree, delay cells included
     - 2,403
     - 2,344

From G1's clock check::

      all       19007  15397    2.231    1.340    1.926    0.565
      3602 gate pins, 336 dummy loads, 0 antenna diodes, latest sink u_readout.g_total_slice\[2\].slice\[0\]$_DFFE_PN0P_/CLK
    clock_check: passed

A count of the input pins of every clock net in G1's ``4_cts.odb`` found none over eight loads.

The worst remaining paths are ``col_hits[260]`` into column 8's arbiter (-0.278 ns on ``col_ready``) and ``col_hits[1020]`` into column 31's (-0.071 ns), both through the chain of ``sg13g2_buf_2`` that placement repair builds.

Not run or left open
--------------------

- Skew fell only from 0.588 to 0.565 ns, and the earliest register moved from 1.708 to 1.552 ns. The eight taps whose tap net had no room for a further level still carry gated flops 0.10 to 0.24 ns late, and a gate's own delay spreads over 0.15 to 0.36 ns with its load, which a level per tap cannot follow. Moving single gates one level up within a tap was not tried.
- Only this variant ran through the whole tree stage. A first attempt at the macro lead failed on a Tcl error in the new step and was rerun. A scripted session that left out the flow's trunk wire estimate gave arrivals 0.7 ns too late and was discarded.
- ``flow/flow.mk`` does not yet list ``flow/clock_gates.tcl`` among the tree stage's inputs, so a change to it alone does not restage the tree.
- Figures are from placement parasitics. The global route with ``TRUNK_FROM_GUIDES=1``, the trunk check and sign-off power were not run on G1.
