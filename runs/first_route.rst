First route
===========

Run R1 takes the RTL of run 6 through the clock tree, global and detailed routing, fill and GDS, and then through the full sign-off command.
It is the first time the design was seen routed, so it was run however far its timing was from closure.
Run R2 takes the RTL of run 10 from a clean checkout through global routing with the clock fixes that R1 called for.
Both use four threads and ``OR_SEED = 11``, and eight threads for detailed routing.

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
