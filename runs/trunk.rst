Clock trunk layers after detailed routing
=========================================

Every trunk net of ``clk`` and ``reg_clk``, from the root to the last buffer level, carries ``clock_trunk`` (Metal4 and Metal5 at twice the minimum width and spacing) and is global-routed with ``set_routing_layers -clock Metal4-Metal5``.
R4 (2d45d26, before the new clock scripts) failed the trunk check on 6 of 960 nets after its routed ECO.
The fix below routes the trunk nets on their own before the full detailed route.
It first ran through a full route in R5T, on R5's global route, where the trunk check passed.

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
  The child removes every net that does not carry ``clock_trunk``, sets ``set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5``, routes, repairs antennas with diodes in up to five rounds, fails on any violation, and writes ``5_2_trunk.odb``.
  The router reaches the Metal1 buffer pins with via stacks from Metal4.
- ``reg_clk`` enters on Metal3 at the west edge, which this range cannot reach, so the child leaves that root net to the full route.
- The hook copies the child's diodes into the design, then each trunk wire (rule, points, vias, patches and terminals) with every path marked ``FIXED``, and fails if a second trunk net has no wire.
  The nets stay ``ROUTED``, because the antenna checker stops on a net of another wire type (see below).
- The ECO's full-route fallback in ``flow/eco.tcl`` keeps every wire whose paths are ``FIXED``.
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

Full route on R5's global route (R5T)
-------------------------------------

R5T takes R5's ``5_1_grt.odb`` (bd13b8b) and runs the route stage of this branch on it at four threads (``ROUTE_CORES=4``).
The earlier stages were kept as R5 left them.
Main's synthesis inputs differ from bd13b8b's (``LAYER_PARASITICS_FILE`` in ``flow/config.mk``), so ``make flow-route`` would have removed every stage, and the ORFS ``route`` target was called with the same arguments instead.
Its make output rebuilt only ``5_2_route``, ``5_3_fillcell`` and ``5_route``.

The first attempt stopped after 1 h 27 min of detailed routing, which had reached 0 violations, in the antenna repair::

    [ERROR ANT-0016] Cannot create wire for net clk_tap_band_south_west_5_buffer_delay1_net.

The antenna checker builds a wire from the guides for every net whose wire type is not ``ROUTED``, and fails on a net that already has one.
We checked the cause and the cure on the trunk route's database, then on 40 trunk wires with a 2 um obstruction on each one's longest segment:

.. list-table::
   :header-rows: 1

   * - trunk wires
     - ``check_antennas`` and ``repair_antennas``
     - detailed route with the obstructions
   * - paths and nets ``FIXED`` (first hook)
     - stop with ANT-0016
     - 0 of 40 wires changed
   * - paths ``FIXED``, nets ``ROUTED``
     - run, 4 nets over the ratio
     - 0 of 40 wires changed
   * - paths and nets ``ROUTED``
     - run
     - 40 of 40 wires rerouted

The router therefore honours the paths' type.
With ``ROUTED`` nets, the full route's antenna repair gave diodes to the four violating trunk nets and then rerouted them on every layer (``clk_root`` kept 5 of its 19 shapes), so the diodes are now placed and routed in the trunk route itself.
The second attempt ran the hook in 18 min (two antenna rounds, 4 diodes and then 1)::

    trunk route: 2 antenna rounds, 0 nets still over the antenna ratio
    clock: 888 trunk nets routed on Metal4/Metal5 and fixed, 5 diodes added, 0 cells moved, left to the full route: reg_clk

R5 routed at eight threads, so its times are not comparable one for one, and a four-thread route of R5 without the hook was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (8 threads)
     - R5T (4 threads)
   * - trunk route in the hook
     - -
     - 18 min, 54,335 um Metal4 and 89,935 um Metal5
   * - full detailed route
     - 56 min, 0 violations after 8 iterations (41,939 in the first)
     - 79 min, 0 violations after 6 iterations (41,615 in the first)
   * - antenna rounds
     - 1 (10 violations), 9 min
     - 2 (9 violations and 10 diodes, then 1), 37 min
   * - route stage
     - 1 h 21 min
     - 2 h 55 min
   * - wire, vias
     - 7,593,939 um, 1,180,423
     - 7,580,335 um, 1,175,844
   * - ``make trunk-check``
     - 2 failures, 138,474 um on Metal4/Metal5, 6,520 um on other layers
     - passed, 144,593 um on Metal4/Metal5, 5 um on other layers
   * - ``make clock-check`` (17fa0a0's script, own extraction)
     - passed, ``clk`` 1.997 ns latest, 0.386 ns skew, 2 diodes
     - passed, ``clk`` 1.955 ns latest, 0.372 ns skew, 5 diodes

R5's failures were ``clknet_3_5__leaf_clk_tap_channel_south_east_1`` (103.7 um off Metal4/Metal5, over 60 um for 6 pins) and ``clknet_2_0_0_clk_tap_channel_south_west_3`` (37.2 um, over 30 um for 3 pins).
In R5T the only trunk wire off Metal4/Metal5 is 4.6 um of ``reg_clk`` (3 pins).
Every one of the 888 trunk wires in R5T's ``5_route.odb`` has the same shapes as in ``5_2_trunk.odb`` and only ``FIXED`` paths, while 863 of them differ from R5's own route.
The clock check took R5T's SPEF from an extraction of ``5_route.odb`` as the final report does, and R5's from its ``6_final.spef``.

Not checked
-----------

- Timing, DRC and the sign-off routing check were not run on R5T, so the hold and setup effect of the fixed trunk is not known.
- No ECO has run on a base with the hook. Main's ECO keeps the fixed trunk wires in its incremental route and in its full-route fallback, and ``flow/eco_finish.tcl`` then gives the trunk nets the base's wiring again; how the restore treats ``FIXED`` paths in the DEF was not looked at.
- The hook adds about 18 min to the route stage at four threads, most of it in the two antenna rounds of the child, each of which starts the router again.
- The guide-mode check still skips any guide that touches a pin cell, and ``clknet_3_3__leaf_clk_tap_band_north_east_1_regs`` shows that this hides Metal3 runs. With the trunk routed on its own, the wire check is the one that counts. R5T's 5 um off the trunk layers leaves room to fail a trunk net with no Metal4/Metal5 wire, which was not done.
