=====================================================
The ECO's antenna repair and the FIXED trunk wires
=====================================================

``make signoff`` at cdd81aa stopped in the ECO stage with ``[ERROR FLW-0030] the ECO left unrouted nets``.
The runs below rebuilt the routed base, found the cause, tried the fix and took ``make signoff`` with the fix to a verdict.
Each ran on this machine on 2026-12-28, with ``OR_SEED = 11``.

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
   * - R16
     - ``make signoff`` at 550e590 in a new clone on R15's build folder
     - 8
     - see `R16`_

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
The run was stopped in the final report and GDS; R16 ran them and the sign-off.

R16
===

R16 is ``make signoff`` at 550e590 (the code of 6d608ca) in a new clone, with R15's flow folder under ``build/``.
Every stage of the base was kept by its input digest, its final report too, and only the base's GDS was merged again (19 s); the ECO folder held R15D's stopped run without a digest, so the ECO ran again from R15's base.
Both passes gave R15D's figures, in the same order: pass 1 drew the same two ``FIXED`` trunk wires again after its antenna round and routed clean, and pass 2 read -0.166 ns of setup (TNS -0.941 ns) and +0.037 ns of hold in its own extraction.
The command ended with exit status 2, after the sign-off's verdict and the own checks had both run.

.. list-table:: R16's steps (wall clock)
   :header-rows: 1

   * - step
     - time
   * - ECO pass 1, with its extraction
     - 41 min
   * - ECO pass 2, with its extraction
     - 29 min
   * - final report and GDS
     - 11 min
   * - ``signoff run`` (``-j 8``), with the own checks beside it
     - 82 min
   * - total
     - 2 h 46 min

The sign-off's verdict is ``SIGNOFF FAIL aer_top (not signed off): 27 passed; failed: slack, electrical, faults, record``.
Each miss is a row of ``signoff/pending``:

- ``slack``: setup at the slow corner in the functional mode is -0.131 ns, on 8 of 35,475 endpoints (TNS -0.563 ns), every one from ``col_hits[260]`` or ``col_hits[292]`` to the column arbiters' ``out_watermark`` and ``col_ready`` flops of columns 8 and 9. Setup at the typical and fast corners passes (+2.048 and +3.065 ns), and hold passes everywhere (+0.090 ns at the fast corner, ``col_hits[161]``).
- ``electrical``: two pins on one net are over the 0.8 ns slew limit at the slow corner, ``wire5703/A`` at 1.039 ns and ``_217016_/Y`` at 1.038 ns (an ``sg13g2_o21ai_1`` that drives ``g_channel[1].u_channel.selected_data[57]`` to a wire buffer). The ECO's own extraction read 1.04 ns on both pins before and after each pass, and its ``repair_design`` left the net unchanged.
- ``faults``: the fault ``macro_turned`` runs ``make flow-check`` on the placed database, and without the fault that command fails on the floorplan check's utilization (below), so the fault is not judged. The other five faults are caught.
- ``record``: the ``aer_top`` rows of ``runs/signoff.csv`` hold release 1.0's figures (R9), which release 2.0's RTL and tree moved: 250,650 synthesized cells (1.0: 261,842), 101,880 timed endpoints (95,068), 31,250 excepted endpoints (31,196) and 107.71 mW (190.29 mW).

A run of ``signoff run --only record,faults`` with these rows (``build/signoff/pending_check``) showed both checks as open under their rows; the full sign-off has not run again with the rows in place.

Every other check passed: DRC with the kit's main rules (590 rules, no marker), LVS (703,142 instances, 162,701 nets, 1,896 ports), routing, antennas, static IR drop (0.036% on VDD, 0.032% on VSS), power (107.7 mW on the workload at the typical corner), clocks (slew 148.59 ps at the typical corner against 150 ps; port skew 0.153 ns at the slow corner), crossings, equivalence, the bench, coverage (99.76% of lines, 99.26% of branches) and mutants (26 of 30, 18 of 20).

The own checks beside it (``make -k checks``): ``make clock-check`` passed (``clk`` insertion 1.205 to 2.233 ns at the slow corner, skew 0.477 ns over 15,397 registers; macro lead 0.626 to 0.762 ns), ``make trunk-check`` passed (776 trunk nets, 133,368 um on Metal4/Metal5, 7 um on other layers), ``make trunk-spacing`` found 0 places under the rule's spacing, and the scan flush (9 chains, 15,468 flops) and the four-state check passed.
The floorplan check failed on one line, ``FAIL: utilization 63.1% is outside 52-3 to 52+10``: the placed database fills 63.1% of the core, where the check allows 62%. It passed every other line (outline sized for 52.05%, channels, keep-outs, ports, chains).

The worst setup path, from ``build/signoff/full/timing/func/slow_1p08V_125C/setup.rpt`` (launch clock and the middle of the data path cut)::

     2.0359 ^ g_column[16].u_arbiter.g_entry[3].g_slice[1].slice[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     3.5000    5.5359 v input external delay
     0.0239    5.5598 v col_hits[260] (in)
     0.1222    5.6820 v input2238/X (sg13g2_buf_16)
     ...
     0.2918    9.2042 ^ _330732_/Y (sg13g2_o21ai_1)
     0.4206    9.6248 ^ wire3590/X (sg13g2_buf_4)
     0.0974    9.7222 v _330745_/Y (sg13g2_nand2_2)
     0.1053    9.8275 ^ _330751_/Y (sg13g2_nand4_1)
     0.1033    9.9308 v _330753_/Y (sg13g2_o21ai_1)
               9.9309   data arrival time
     0.0007   10.4126 ^ g_column[8].u_arbiter.out_watermark[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    -0.2600   10.1526   clock uncertainty
    -0.3524    9.8002   library setup time
              -0.1307   slack (VIOLATED)

The port's reference clock is a gated leaf under the band north-east tap, late at 2.036 ns, and the capture flop's clock comes through the channel north-west tap, early at 1.718 ns after the edge, so the reference lies 0.318 ns after the capture clock; the arbiter's data path from the port takes 4.39 ns.

.. image:: ../doc/images/routing_r16.png
   :alt: Routed aer_top after R16's ECO

The routed database of R16's ECO (the final report's routing picture, scaled).
