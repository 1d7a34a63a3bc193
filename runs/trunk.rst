Clock trunk layers after detailed routing
=========================================

Every trunk net of ``clk`` and ``reg_clk``, from the root to the last buffer level, carries ``clock_trunk`` (Metal4 and Metal5 at twice the minimum width and spacing) and is global-routed with ``set_routing_layers -clock Metal4-Metal5``.
R4 (2d45d26, before the new clock scripts) failed the trunk check on 6 of 960 nets after its routed ECO.
The fix below is kept on branch ``s4-trunk`` (2f7baff) and is not in the main line: it has not run through a full detailed route, and it changes the route stage of ``make signoff``.

::

    FAIL: clk_tap_channel_south_west_3_regs (clk) runs 20.6 um off Metal4/Metal5, over 20 um for 2 pins
    FAIL: clknet_3_3__leaf_clk_tap_band_north_east_1_regs (clk) runs 75.8 um off Metal4/Metal5, over 60 um for 6 pins
    FAIL: clknet_4_5__leaf_clk_tap_band_south_west_2 (clk) runs 51.5 um off Metal4/Metal5, over 50 um for 5 pins
    FAIL: clknet_3_6_0_clk_tap_channel_south_east_2_regs (clk) runs 51.4 um off Metal4/Metal5, over 50 um for 5 pins
    FAIL: clknet_3_0_0_clk_tap_channel_south_east_2_regs (clk) runs 51.8 um off Metal4/Metal5, over 50 um for 5 pins
    FAIL: clknet_3_4_0_clk_tap_spine_west_1_regs (clk) runs 78.3 um off Metal4/Metal5, over 70 um for 7 pins
    960 trunk nets from clk reg_clk, 135780 um on Metal4/Metal5, 6439 um on other layers

Cause
-----

We read the guides of R4's ``5_1_grt.odb`` and the wires of its ``5_2_route.odb`` for every trunk net.
In 959 of the 960 nets the guides off Metal4/Metal5 are only the via stacks in the cells of the net's own pins.
The exception is ``clknet_3_3__leaf_clk_tap_band_north_east_1_regs``, which has 93.6 um of Metal3 guides (for example 43 um from x 2469.6 to 2512.8 um), although the guide-mode check passes it, because it skips every guide that touches a pin cell.
The other five failing nets have conforming guides, and the detailed router left them.
``clknet_3_0_0_clk_tap_channel_south_east_2_regs`` has guides only on Metal4 and Metal5 and was routed with no trunk-layer wire at all, as a 19 um Metal2 run from the driver down to a buffer input and a 12 um Metal3 run across.
``clknet_3_6_0_clk_tap_channel_south_east_2_regs`` got a 35 um Metal3 run between two buffer inputs at the same height (y 277.5 um).

The detailed router uses guides as a cost, not as a bound, and its layer range is one range for all nets.
A short run at minimum width on Metal2 or Metal3 is cheaper for it than two via stacks and a wide Metal4 or Metal5 wire, so it leaves the guides wherever two pins of a trunk net lie within a few tens of microns along a Metal2 or Metal3 track.
The same happens far more often below the allowance: in R4, 6,439 um of trunk wire is off the trunk layers, and nets such as ``clk_tap_spine_west_3`` (18.2 um, 2 pins) have no trunk-layer wire yet pass.

Fix
---

The trunk nets are routed first, on Metal4 and Metal5 only, and their wires are then fixed for the full route (``flow/clock_route.tcl``, ``PRE_DETAIL_ROUTE_TCL``).

- The hook writes the global-routed design to ``5_2_trunk_input.odb`` and runs ``flow/clock_route_trunk.tcl`` in a child session (log ``5_2_trunk_route.log``).
  The child removes every net that does not carry ``clock_trunk``, sets ``set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5``, routes, fails on any violation, and writes ``5_2_trunk.odb``.
  The router reaches the Metal1 buffer pins with via stacks from Metal4.
- ``reg_clk`` enters on Metal3 at the west edge, which this range cannot reach, so the child leaves that root net to the full route.
- The hook copies each trunk wire back into the design (rule, points, vias, patches and terminals), with every path and the net marked ``FIXED``, and fails if a second trunk net has no wire.
- ``flow/eco.tcl`` no longer removes ``FIXED`` wires before its new detailed route. Without this the ECO, which routes the whole design again, would undo the fix.
- ``flow/route.mk`` sets the hook, and ``flow/flow.mk`` adds both scripts to the route stage's inputs.

``flow/clock_ndr.tcl`` and ``flow/global_route.tcl`` are unchanged, because the rule and the guides were already right.

Tests on R4's database
----------------------

All runs used four threads on copies of R4's ``5_1_grt.odb`` (work files in the ``trunk`` build folder, ``work/``).

.. list-table::
   :header-rows: 1

   * - test
     - what ran
     - result
   * - trunk route
     - 959 trunk nets alone, Metal4-Metal5, 10 s pin access and 7 min routing
     - 0 violations after 4 iterations, 59,122 um Metal4, 82,558 um Metal5, 0 um on Metal2 and Metal3
   * - full route of a region, trunk wires ``ROUTED``
     - trunk wires copied in, plus the 3,667 nets lying wholly within 60 um of the six failing nets
     - the router ripped up and rerouted every trunk net, and ``clk_spine`` alone got 71 um of Metal2 again
   * - the same, trunk wires ``FIXED``
     - windows round ``clknet_3_0_0`` and ``clknet_3_4_0`` (843 nets), 17 min
     - 0 violations, all 959 trunk wires unchanged, ``reg_clk`` routed with 7.5 um off Metal4/Metal5 for 3 pins

The trunk check on the ``FIXED`` test found that the first version of the copy dropped the rule (every trunk wire at 1.00 times the minimum width, 484 failures).
The copy was corrected to look up the rule's layer entry, and a copy of three nets then gave the same wire data and the 0.40 um width of the source.
The corrected copy is the one in ``flow/clock_route.tcl``.
The region test was started again with it, but had not finished when this record was written.

Not checked
-----------

- No full detailed route or ECO has run with the hook, so the trunk check, DRC, antenna and timing on a whole routed design are not known. The region test does not show how the full route converges around fixed via stacks at about 4,200 buffer pins, nor the hold and setup effect of the fixed trunk.
- The hook itself was not run in the flow. Its copy procedure is the tested one with the rule lookup corrected, and its Tcl was only parsed.
- Antenna repair after the full route does not change ``FIXED`` trunk wires. Diodes that the global route put on trunk nets are routed in the trunk route, but antenna violations on the trunk after detailed routing were not looked at.
- The guide-mode check still skips any guide that touches a pin cell, and ``clknet_3_3__leaf_clk_tap_band_north_east_1_regs`` shows that this hides Metal3 runs. With the trunk routed on its own, the wire check is the one that counts. Tightening the allowance (for example failing a trunk net with no Metal4/Metal5 wire) is left until a full route with the hook has been checked.
- R5 (bd13b8b) was still in detailed routing and was not read.
