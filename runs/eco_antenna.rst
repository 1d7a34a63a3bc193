=====================================================
The ECO's antenna repair and the FIXED trunk wires
=====================================================

``make signoff`` at cdd81aa stopped in the ECO stage with ``[ERROR FLW-0030] the ECO left unrouted nets``.
The runs below rebuilt the routed base, found the cause and tried the fix.
Each ran on this machine from 2026-12-28, with ``OR_SEED = 11``.

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - threads
     - result
   * - R15
     - ``make flow-finish`` at cdd81aa from an empty build folder
     - 4, 8 for the route
     - global route without overflow; detailed route 0 violations; 775 trunk nets routed on Metal4/Metal5 and fixed
   * - R15A
     - ``make flow-eco`` at cdd81aa in a new clone with a copy of R15's base
     - 8
     - the incremental route ended with unrouted nets and the full-route fallback began; stopped by hand in the fallback
   * - R15B
     - ``make flow-eco`` with the net names of ``flow/net_names.tcl`` and the unrouted nets named in the log
     - 8
     - as R15A, with the two unrouted nets named; stopped by hand in the fallback
   * - R15C
     - trial of R15B's route from its saved route input (``ECO_ROUTE_INPUT_DB``), with the database written after the route and after the antenna repair
     - 6
     - 148 nets without wires after the antenna repair, two of them FIXED trunk nets
   * - R15D
     - ``make flow-eco`` at 6d608ca, which draws the trunk wires again
     - 8
     - see `R15D`_

Cause
=====

The ECO's repair on R15's extracted base read -0.204 ns of setup (TNS -1.678 ns) and +0.050 ns of hold before it began, added 206 cells and resized 90, and touched 713 nets.
R15A and R15B gave the same figures.
The incremental route of 5,372 nets (4,659 of them for extended points) went from 2,947 violations to 0 in five passes.
Its antenna check then found five signal nets over the ratio, ``fanout_g_channel__0___u_channel_u_bank_g1_readout_clear_2_0_net``, ``fanout__152989__1_1_net``, ``channel_saturated\[8\]``, ``g_tree\[0\].u_tree.out_event\[1\]`` and ``g_tree\[3\].u_tree.out_event\[6\]``, and ``repair_antennas`` put seven diodes on them, with no other cell moved.

``repair_antennas`` then routes again, in global routing, the nets that pass the diodes' places, and takes off their detailed wires.
In R15C, 148 nets lost their wires in this step, among them the trunk nets ``clknet_1_1_0_clk_tap_channel_north_west_0_regs`` and ``clknet_1_1_1_clk_tap_channel_north_west_0_regs``, whose paths were ``FIXED``.
In R15B the router drew every net again but these two, which lie under the trunk blockages of the ECO route::

    [WARNING ODB-0232] Net clknet_1_1_1_clk_tap_channel_north_west_0_regs is not routed.
    [WARNING ODB-0232] Net clknet_1_1_0_clk_tap_channel_north_west_0_regs is not routed.
    eco: the incremental route ended with unrouted nets
    eco: full route of 161558 nets

The full-route fallback removes every wire but the ``FIXED`` ones, which these two nets no longer had, so it could not draw them either, and the ECO stopped with FLW-0030.

The loss depends on the global router's state in the session.
The same antenna repair on R15C's routed database, read into a second session with a new incremental global route, took no ``FIXED`` wire off.

Fix
===

``flow/trunk_wires.tcl`` records every ``FIXED`` wire with its net's pins once the repair is done, before the ECO routes.
After each antenna repair, and ahead of the full-route fallback, a recorded net that has lost its wire gets it again as recorded, so that the router reads it as ``FIXED`` and keeps it.
A net whose pins changed since the record, as by a diode on a trunk net, stops the ECO with FLW-0043, since its old wire would leave the new pin open.
On R15C's routed database, all 775 ``FIXED`` wires were recorded, taken off, drawn again and recorded again, and the two records agree for every net.

Net names
=========

The tree stage's port step (``flow/clock_ports.tcl``) gives each of its 49 delay buffers the name of its output net, as in ``sg13g2_buf_4 clk_port_delay_348485 (.X(clk_port_delay_348485), ...)``.
A Verilog module holds nets and instances in one name space, so such a netlist is not legal Verilog, and the SPEF reader takes the net's internal nodes (``clk_port_delay_348485:67``) for pins of the instance.
R15A's reading of the base's SPEF gave 1,000 STA-1652 warnings before the message limit.

``flow/net_names.tcl`` gives each net that bears an instance's name the suffix ``_net``, in the ECO's extraction session and in its repair session, so the ECO's databases and everything written from them keep the names apart.
R15B renamed 49 nets and read the SPEF without a warning; its repair figures equal R15A's.
The tree stage's own databases, and the base's netlist and SPEF, still hold the shared names.

R15D
====

R15D is ``make flow-eco`` at 6d608ca on R15's base.
Its first pass repeated R15B's repair figures and routed the same 5,372 nets. In its antenna round it drew the two trunk wires again (``eco: antenna round 1, 2 FIXED wires drawn again``), and the incremental route ended clean with no path of one point; its own extraction read -0.168 ns of setup (TNS -0.851 ns) and +0.037 ns of hold.
The second pass added 4 cells, resized 6 and routed 4,689 nets clean, and read -0.166 ns (TNS -0.941 ns) and +0.037 ns.
Setup therefore still misses by 0.166 ns after the ECO, against a limit of 0 ns.
The run was stopped in the final report and GDS, so neither those nor the sign-off has run on the fixed ECO.
