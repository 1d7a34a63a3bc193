Closure of the frozen RTL
=========================

Run R4 is the baseline of the closure work: ``make signoff`` from a clean checkout of 2d45d26 (the frozen RTL with the fixed 5:2 outline and the kit's extra DRC rules left out), at four threads to global route and eight for detailed routing and the ECO stage, with ``SIGNOFF_JOBS = 6``.
It started at 15:12 and the sign-off command ended at 20:33.
Run R5 is ``make signoff`` from a clean checkout of bd13b8b, which adds the slew, setup and clock fixes of runs 21 to 29 (``electrical.rst``, ``setup.rst``, ``clocks.rst``).
Its flow reached a clean route (80 minutes of detailed routing), and the session ended during its ECO stage, so it has no sign-off; its routed base served the ECO and trunk trials below.
Run R6 is ``make signoff`` from a clean checkout of f77fff9, the first with sign-off's corner RC in every stage, and its ECO stage was rebuilt three times on its routed base (below).

R4 through the flow
-------------------

The placement repeated run 20 (-0.299 ns after the repair, TNS -3.6).
After the tree the flow read -0.161 ns and TNS -0.235 with hold at +0.050 ns, and at global route -0.84 ns and TNS -234, with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          344513        217132           63.03%             0 /  0 /  0
    Metal3          710604        374554           52.71%             0 /  0 /  0
    Metal4          865327        229557           26.53%             0 /  0 /  0
    Metal5         1355219        220677           16.28%             0 /  0 /  0
    TopMetal1         174340          3960            2.27%             0 /  0 /  0

Detailed routing took 60 minutes on eight threads (9.2 GB).
The ECO stage read -0.169 ns and hold -0.120 ns on its own extraction, repaired 49 slew and 8 fanout violations and 117 hold endpoints (116 buffers), routed the design again and left -0.202 ns, hold +0.041 ns.

R4 sign-off
-----------

::

    SIGNOFF FAIL aer_top (not signed off): 23 passed; failed: size, routing, record; open: drc, slack, clocks, electrical

.. list-table:: R4 slack by mode and corner (ns), from the sign-off report
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -0.580
     - +2.026
     - +2.928
     - +0.198
     - +0.163
     - +0.075
   * - shift
     - +16.896
     - +18.092
     - +18.700
     - +0.198
     - +0.163
     - +0.075

Hold passes in both modes at every corner, with the aged derates at the slow corner, and shift mode has 16.9 ns of setup to spare.
Setup fails at the slow corner on 794 of 32,035 endpoints (118.2 ns in all).
The worst path runs from a second-level node buffer of tree 0 to the tree's top buffer, through the top choice and a string of ``buf_1`` and ``buf_2`` fanout buffers (``timing/func/slow_1p08V_125C/setup.rpt``)::

    2.1725 ^ g_tree[0].u_tree.g_second[1].u_node.u_buffer.head_event[48]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    2.9713 ^ fanout18340/X (sg13g2_buf_1)
    ...
    9.7666 v fanout3940/X (sg13g2_buf_1)
   10.4445 v g_tree[0].u_tree.u_top.u_buffer.head_event[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   10.3553 ^ g_tree[0].u_tree.u_top.u_buffer.head_event[15]$_DFF_PN0_/CLK
    0.1509   clock reconvergence pessimism
   -0.5800   slack (VIOLATED)

The launch tap carries three delay cells and the capture tap one, so the capture clock is 0.51 ns earlier than the launch, which the tree of runs 27 to 29 removes.

Other misses:

- Slew: 574 pins over 0.8 ns at the slow corner (worst ``_364532_/A2``, 1.821 ns), 50 at the typical corner. R4 has neither the location trees of runs 21 to 23 nor sign-off's RC in its ECO repair (below).
- Clock slew at the typical corner: 380.26 ps on ``u_readout.g_pipeline_slice[59]`` (36 pins), the readout gates that runs 28 and 29 copy next to their flops.
- DRC, main rules: 7 Metal2 markers (2 M2.a, 5 M2.b), all made by the ECO stage's second detailed route, as off-track jogs of 5 to 25 nm that meet a via landing; ``drc.rst`` has the cause and a patch tried on a copy.
- Routing: 5 of 10 items, with 22,862 Metal2, 4,103 Metal3 and 1,328 Metal4 minimum-area items, 13 Metal2 spacing items and one non-sufficient-metal item on the same ``net3879`` as the M2.a marker. R3, which had no ECO stage, passed this check, so the ECO's detailed route is the suspect; its cause was not found in this session.
- Size failed only because the pending row was still listed (128,846 logic cells against 130,000); the row has since been removed.
- Record: not written, as the run did not pass.

Passed: lock, design, structure, equiv, bench, coverage, placement, rtl, gatesim, crossings, mutants, antenna, lvs, power, parasitics, corners, grid, sdc, ir, macros and goals (die area 5,772,656 um2 against at most 5,772,700).
Power with the sustained workload's activity is 189.4 mW (clock 83.0 mW, macros 17.0 mW, leakage 0.04 mW), and the static drop is 0.54 mV on VDD and 0.50 mV on VSS (0.04% each) against 3%.

The project's own checks on R4: floorplan, four-state and scan flush pass; the clock check on R4's tree database fails on insertion (2.715 ns against 2.7, skew 0.552 ns), and the trunk check fails on 6 of 960 nets (20.6 to 78.3 um off Metal4/Metal5, 0.6 to 8.3 um over the allowance).

Why the flow read 0.38 ns better than sign-off
----------------------------------------------

The ECO's session read -0.202 ns on the same database on which sign-off read -0.580 ns.
Sign-off's parasitics carry ``*C_UNIT 1.12 PF`` in the slow corner's SPEF and ``*C_UNIT 0.88 PF`` in the fast one's (maximum and minimum RC), while the flow timed both corners on nominal capacitance.
With the flow's own extraction read once per corner at those units, the flow's session on R4's final database read::

    worst slack max -0.580
    tns max -118.888

which is sign-off's figure.
``flow/set_rc.tcl`` now scales each corner's capacitance in every stage's estimates, and ``flow/eco.tcl`` reads its extraction per corner, so placement, tree and ECO repairs see the load that sign-off sees (80adc23, after R5 had started).

The ECO stage
-------------

R5's ECO stage printed ``eco: 44 cells added, 13 resized, 553810 removed``: the snapshot of cells was taken with the fillers in place, so a base that needs no repair would still be routed again.
The fillers now go before the snapshot (8d19c1e).
The ECO session also never sourced ``flow/fastroute.tcl``, so its incremental global route had none of the route stage's layer ranges (signal Metal2 to TopMetal1, clock Metal4 and Metal5) and adjustments; it now does.
R4's minimum-area items came from elsewhere: the ECO wrote its database after its closing extraction, which reorders the wires (``eco_incremental.rst``).

R6 through the flow
-------------------

R6 started at 21:51 at four threads (eight for routing), with the per-corner capacitance of ``flow/set_rc.tcl`` in every estimate.
The flow's figures, each from the stage's log:

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ns)
     - TNS (ns)
     - hold (ns)
     - time
   * - placement repair
     - -0.790 before, +0.053 after
     - -23.0, 0
     - -
     - 13 min
   * - clock tree
     - +0.072
     - 0
     - +0.100
     - 10 min
   * - global route
     - -0.992
     - -89.1
     - +0.019
     - 20 min
   * - detailed route, final report (nominal RC)
     - +0.224
     - 0
     - +0.032
     - 70 min
   * - routed base, own extraction per corner
     - -0.094 (3 endpoints)
     - -0.186
     - +0.031
     - -

Global routing had no overflow (Metal2 63.8%, Metal3 53.7%), and detailed routing ended clean after eight passes, with 14 antenna violations mended by diodes.
The base database (no ECO) passed sign-off's routing check on its own (``signoff run`` with the base's files, ``--only routing``: 6 of 6 items, 1,071 s).

R6's ECO stage
--------------

The ECO ran three times on the same routed base; the flow's earlier stages were unchanged each time (the stage digests said so).

- f77fff9's ECO was stopped as it started, to add a setup repair limited to sizing (82a3c7f). On R5's base that form ran without the ODB journal assertion and took the repair's own estimate from -0.335 ns to +0.011 ns with 20 upsized cells.
- The second ECO (82a3c7f) was stopped in its full reroute once the cause of R4's minimum-area items was found: ``extract_parasitics`` reorders each net's wire in place, and a database written after the closing extraction has none of the router's minimum-area patches (0 patch rectangles in R4's ECO database against 308,351 in its base, and 309,453 in R6's base).
- The third (fdb9938, merged from the ECO branch) extracts the base in a child session, writes the database before its closing extraction, and routes again only the 221 nets of the 66 added and 19 resized cells (2 of them for setup). The incremental route ended clean after five passes and one antenna round.

Its closing extraction then stopped on the SPEF of ``clk``::

    [WARNING ODB-0395] cannot order clk
    [WARNING RCX-0114] Net 228038 clk does not start from an iterm or a bterm.
    [ERROR STA-1670] .../eco_after.spef.slow line 5760852, syntax error

The router had read back the kept wires of the nets with the trunk rule and written 88 of them with paths of a single point where the base has segments, which on ``clk`` dropped the Metal4 stub from the port.
It had also redrawn trunk nets that the repair did not touch, and added diodes to five of them; ``clk_rib_band_north_west`` alone slowed its buffer from 0.133 to 0.238 ns, which broke hold by 0.110 ns on column-port paths (``col_tag[60]`` to ``g_column[15].u_arbiter.tag_error``).
``flow/eco_finish.tcl`` and ``flow/eco_restore.py`` (7e551c4, 01efc8d, a44207d) now give every such net and every trunk net the base's wiring from the base DEF, provided its cells are the base's, remove the ECO's diodes from those nets with filler in their place, and extract afterwards.
On R6 the step restored 905 nets and removed 25 diodes, and the closing extraction read::

    worst slack max -0.023
    worst slack min 0.031
    tns max -0.083

The remaining step of ``flow-eco-run`` (this step, the SDC copy, the final report and the GDS) and the input stamp were run by hand with the recipe's commands at a44207d, because the ECO session had already ended; the sign-off command then started at 02:21 at ``-j 8`` from the ``signoff`` recipe itself (a ``make -n signoff`` runs the recipe, whose single line holds ``$(MAKE)``), and the own checks were started by hand at 02:50 with the recipe's database variables.
After the ECO, 11 pins stay over the 0.8 ns slew limit in the ECO's own report (worst 1.05 ns on the inputs of ``fanout_net3257_1_*`` and ``fanout22136``), against 212 violations before it.

R6 sign-off
-----------

The sign-off command ran from 02:21 to 03:31 at ``-j 8`` on the ECO's database (``build/signoff/full``)::

    SIGNOFF FAIL; failed: slack, clocks (their pending rows had nothing left to hold), lvs, faults, record; open: routing, drc, electrical

.. list-table:: R6 slack by mode and corner (ns), from the sign-off reports
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.064
     - +2.156
     - +3.133
     - +0.232
     - +0.169
     - +0.093
   * - shift
     - +17.109
     - +18.196
     - +18.742
     - +0.233
     - +0.187
     - +0.093

Setup passes in both modes at every corner with the aged derates, for the first time on the frozen RTL. The worst path stays inside bank 0 of channel 1 (``timing/func/slow_1p08V_125C/setup.rpt``)::

    1.8862 ^ g_channel[1].u_channel.u_bank_g0.forward_hit$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    9.6148 ^ g_channel[1].u_channel.u_bank_g0.lost_held[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    9.6783   data required time
    0.0635   slack (MET)

The worst hold path is ``g_column[16].u_arbiter.entry_valid[2]`` to ``flight_valid`` at the fast corner (+0.093 ns).
Clock latency is 1.777 ns, skew 0.351 ns, port skew 0.128 ns and the worst clock slew 107.5 ps, so the gate copies of runs 28 and 29 hold on the routed design.
Power is 190.3 mW (clock 82.2 mW, macros 17.0 mW) and the worst static drop 0.11% (1.31 mV).
Antennas, size, placement, macros, grid, corners, parasitics, sdc, constrained and exceptions pass, as do the function checks.

Misses:

- Slew: 11 pins at the slow corner, worst 1.047 ns on the net of ``fanout22136``.
- Routing and LVS: two shorts, ``net19542`` with ``clk_rib_band_north_east`` on Metal5 and ``_033090_`` with ``clk_rib_band_north_west`` on Metal3, and 8 Metal5 and 1 Metal2 spacing items. No minimum-area item is left.
- DRC: 5 M5.b and 4 M5.e at the same Metal5 run (y 1370.2 to 1370.8 um, x 2390 to 2825 um) and one M2.b notch at 1871.04, 1382.01 um beside ``clk_tap_band_north_west_5_buffer_delay0_net``.
  All of these lie on trunk nets that ``flow/eco_finish.tcl`` gave their base wiring back after the ECO's router had redrawn them and routed touched nets into the freed tracks. The trunk hook (82239d6) keeps trunk wire paths FIXED, which the router respects (``trunk.rst``, R5T), so the ECO's router no longer redraws them; the restore then changes nothing. Not yet run.
- Faults: the command was started from ``make -n signoff``, whose ``MAKEFLAGS`` made every ``make`` in the faults' copies a dry run, so each command printed only its recipe and exited 0.
- Record: not written, as the run did not pass.

The own checks on the same database: floorplan, four-state and scan flush pass; the clock check passes (2.026 ns, skew 0.379 ns, macros 0.675 to 0.778 ns ahead of their channel flops) once antenna diodes on clock nets count as loads (17fa0a0); the trunk check fails on 3 of 905 nets.

R6E: the merged ECO on R6's base
--------------------------------

R6E ran ``make flow-eco-run ROUTE_CORES=4`` at 1279cfd on R6's routed base, with R6's own ECO result moved aside: the ECO branch's re-route of every wire with extended points (R5I, ``eco_incremental.rst``), merged with FIXED trunk wires kept out of it (3efbf3b), ``flow/eco_finish.tcl`` restoring only nets left with a path of one point, and placement as the resizer's parasitics source beside the base's SPEF (1279cfd).
R6's base has no FIXED trunk paths (the trunk hook came after it), so its trunk nets with extended points were routed again as well.

The resizer timed the new ``fanout22136`` at 199 fF instead of 19 fF and gave it a ``sg13g2_buf_2``. The repair found 42 slew and 35 fanout violations, inserted 66 buffers, resized 19 cells (2 for setup), and the incremental route of 5,666 nets (5,445 for extended points) ended clean in five passes, about 25 minutes at four threads, with no path of one point left. The closing extraction read::

    worst slack max 0.082
    worst slack min 0.028
    tns max 0.000

``signoff run signoff/aer_top.toml -j 6 --out build/signoff/r6e`` (3,622 s)::

    SIGNOFF FAIL aer_top (not signed off): 25 passed; failed: routing, drc, lvs, record; open: electrical, faults

Routing, DRC and LVS fail only because their pending rows hold nothing: the routing check has 0 opens, shorts and rule items, the main DRC rules 0 markers, and LVS compares 709,381 instances, 162,277 nets and 1,896 ports clean.
Setup is +0.075 ns (func, slow, aged; ``col_hits[1007]`` to ``g_column[31].u_arbiter.out_watermark[2]``), hold +0.103 ns (fast, ``col_code[129]`` to ``g_column[12].u_arbiter.out_event[9]``) and +0.231 ns at the slow corner; shift mode +17.11 ns.
Clock latency 1.747 ns, skew 0.341 ns, port skew 0.123 ns, clock slew 107.5 ps; power 190.3 mW; worst drop 0.11% (1.31 mV on VSS).
Electrical: 5 pins over at the slow corner, ``_358863_/Y`` (a ``sg13g2_nor4_1`` 102 um from the ``col_ready`` flop of column 0 that it drives) at 0.858 ns, and ``wire14575/A``, ``wire11431/A`` and ``_235948_/Y`` at 0.81 ns, all three violators before the ECO that the resizer left over the limit.
Faults: four of five pass; the trunk fault's clean copy fails, as R6's base fails the trunk check.

R7: make signoff with the trunk hook and the merged ECO
-------------------------------------------------------

R7 is ``make signoff SIGNOFF_JOBS=8`` from a clean checkout of 3efbf3b, started at 05:10, with the ECO scripts taken up to 8095e9f before the ECO stage began (the checkout was brought to 8095e9f while the route ran; only ``flow/eco.tcl`` and a record changed, so the earlier stages' digests held).
It is the first ``make signoff`` with the trunk hook.

Placement, tree and global route repeated R6 exactly (-0.790 to +0.053 ns at placement, +0.072 / +0.100 ns after the tree, -0.99 ns at global route with no overflow, Metal2 63.8%).
The trunk hook took 534 s::

    clock: 904 trunk nets routed on Metal4/Metal5 and fixed, 5 diodes added, 0 cells moved, left to the full route: reg_clk

The route stage took 70 minutes at eight threads and ended with 0 router violations.
The base's final report read +0.238 ns setup and +0.053 ns hold on nominal RC; the ECO's own extraction of the base read -0.056 ns (TNS -0.074 ns) and +0.054 ns, against -0.094 ns and +0.031 ns on R6's base.

The ECO (8095e9f: the merged re-route of wires with extended points, placement as the resizer's source, a 10% slew margin) found 121 slew and 36 fanout violations, inserted 119 buffers, resized 49 cells, and routed 5,113 nets again (4,664 for extended points), clean, in about 37 minutes in all. No net was left with a path of one point. Its closing extraction read::

    worst slack max -0.030
    worst slack min 0.054
    tns max -0.030

with six pins at 0.80 to 0.81 ns of slew, among them the output of ``u_registers.setting_frame_length[17]`` and the scan input of ``setting_frame_length[18]``.

The sign-off command then ran from the recipe at ``-j 8`` (``build/signoff/full``)::

    SIGNOFF FAIL aer_top (not signed off): 24 passed; failed: lvs, slack, faults, record; open: routing, drc, electrical

- LVS and faults fail only on their pending rows: LVS is clean, and all five faults pass, the trunk fault too, since R7's base passes the trunk check.
- Setup: -0.0296 ns at the slow corner on one endpoint, ``g_channel[1].u_channel.u_bank_g0.forward_hit`` to ``lost_held[7]``, as in R6; +2.181 ns typical, +3.160 ns fast, shift +17.10 ns.
- Hold: +0.105 ns fast (``g_column[16].u_arbiter.entry_valid[2]`` to ``flight_valid``), +0.236 ns slow.
- Electrical: 6 pins at the slow corner, worst ``_439267_/B1`` 0.806 ns.
- Clocks pass: latency 1.698 ns, skew 0.336 ns, port skew 0.129 ns, clock slew 114.7 ps. Power 190.3 mW (clock 82.1 mW, macros 17.0 mW); worst drop 0.11% (1.31 mV on VSS).
- Routing: 3 Metal4 and 10 Metal5 spacing items; DRC, main rules: 2 M4.b and 6 M5.b markers. Every one lies between a wire of a trunk net and a signal wire at 0.12 to 0.18 um.

The eight DRC places are the same in R7's base DEF and in its ECO's (a script comparing the wires within 1.5 um of each marker found no difference), so the route stage made them.
At (363.96, 1117.04) um, for one, the Metal5 wire of ``clknet_3_3_0_clk_tap_band_south_west_1`` is drawn 0.4 um wide by its rule (top edge at 1116.98 um) and ends at 364.04 um, and a jog of ``g_tree[0].u_tree.first_event[157]``, 0.2 um wide, has its lower edge at 1117.10 um: 0.12 um apart.
At the default width of 0.2 um that trunk edge would be at 1116.88 um, 0.22 um from the jog, which is legal; the full route after the trunk hook read the FIXED trunk wires at the layer's default width.
Without the hook (R6E) the router drew the trunk nets itself and left no such place.

The own checks on R7's final database all pass (``build/checks/checks.log``): floorplan and scan targets, four-state reset, scan flush through all nine chains (72 of 72 bits each), the clock check (latest register 1.944 ns, skew 0.368 ns, macros 0.675 to 0.780 ns ahead of their channel flops) and the trunk check (905 trunk nets, 143,994 um on Metal4/Metal5 and 5 um on other layers, all of it ``reg_clk``, which the hook leaves to the full route).

R7B and R7C: two more ECO passes on R7's database
-------------------------------------------------

Both ran in clean clones with R7's base and ECO results copied in, one ECO pass each (``make flow-eco-pass`` then ``make flow-eco-final``) at six threads.

- R7B (5c2df2c, the second pass of ``flow/eco.mk``) read R7's ECO database and its own extraction of it (-0.030 / +0.054 ns). The repair found 5 slew violations (with the 10% margin) and one setup endpoint, inserted 2 buffers and resized 3 cells; 18 nets were touched and 4,683 routed again, clean, with no path of one point. Closing extraction: +0.018 ns setup, +0.054 ns hold, TNS 0, no slew or capacitance violation.
- R7C (4544c18's ``flow/eco.tcl``, as a third pass on R7B's database) changed no cell. ``flow/trunk_spacing.py`` found the 8 places of R7's DRC markers, the ECO blocked them and routed the 8 nets again with the 4,665 nets with extended points, clean. Closing extraction: +0.018 / +0.054 ns, no slew violation; ``trunk_spacing.py --fail`` on R7C's final DEF finds 0 places (exit 0), against 8 on R7's (exit 1).

A first form of R7C made the trunk nets special, with copies of their segments as special wires, so that the router would read them at their drawn width. Its incremental route stopped on DRT-0218 (guide not connected to design) for ``clk`` and four more trunk nets, whose guides the router still read, and the run was stopped in the full-route fallback; that form is kept on branch ``s6-shadow`` and not merged.

R7C's database is R7's base with three ECO passes (8095e9f, 5c2df2c and 4544c18's scripts). ``make signoff`` at 4544c18 runs two passes, both with the trunk spacing step, so its result is not this database; it has not been run.

R7C sign-off
------------

``signoff run signoff/aer_top.toml --record -j 7 --out build/signoff/full`` in the R7C clone at 38d7125, with the pending list empty, took about an hour::

    SIGNOFF PASS aer_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

.. list-table:: R7C slack by mode and corner (ns), from the sign-off reports
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.018
     - +2.181
     - +3.160
     - +0.236
     - +0.171
     - +0.105
   * - shift
     - +17.103
     - +18.194
     - +18.741
     - +0.258
     - +0.200
     - +0.105

- Worst setup: ``g_tree[1].u_tree.g_second[1].u_node.u_buffer.head_event[49]`` to ``g_tree[1].u_tree.u_top.u_buffer.g_store.slot[250]`` (+0.018 ns, func, slow, aged). Worst hold: ``g_column[16].u_arbiter.entry_valid[2]`` to ``flight_valid`` (scan data input, +0.105 ns, fast).
- Electrical: 0 pins over; the worst slew is 0.774 ns at ``g_column[0].u_arbiter.col_ready``'s input (slow corner, limit 0.8 ns).
- Clocks: latency 1.698 ns, skew 0.336 ns, port skew 0.129 ns, clock slew 114.7 ps; mean register arrival 1.698 ns slow, 0.759 ns fast.
- Routing: 0 opens in 161,499 signal nets, 0 shorts, 0 rule items. DRC, main rules: 0 markers (590 rules). LVS: 709,266 instances, 162,332 nets and 1,896 ports compared clean. Antennas clean.
- Power 190.3 mW (clock 82.1 mW, macros 17.0 mW, leakage 0.04 mW); static drop 1.06 mV on VDD (0.088%) and 1.31 mV on VSS (0.109%).
- Faults: all five pass. The run read R7's base reports, which were copied into the clone first; in R7B's sign-off, run before they were copied, the floorplan fault's clean copy failed on the missing ``floorplan_size.rpt``.

R7B's own sign-off (the second pass alone) gave setup +0.018 ns and no slew pin, with R7's 8 DRC markers and 13 routing spacing items still in place.
The own clock and trunk checks on R7C's final database pass (1.944 ns latest register, skew 0.368 ns, macros 0.675 to 0.780 ns ahead; 905 trunk nets, 5 um off Metal4/Metal5, all ``reg_clk``).

Trunk spacing at the rule
-------------------------

The trunk rule ``clock_trunk`` sets 0.4 um width and 0.42 um spacing on Metal4 and Metal5, twice the minimum, as the requirements ask.
R7C's DRC is clean, but the main rules hold only the minimum of 0.21 um, and no check read the drawn gap between a signal wire and a trunk wire.
``flow/trunk_spacing.py`` with the rule's spacing as its threshold finds 30 places under 0.42 um in R7's base (8 of them under 0.21 um, R7's DRC markers) and 22 in R7C's final database, 20 of them the base's and 2 left by the ECO's own routes.

We traced the cause in the route stage on copies of R7's ``5_2_trunk.odb`` and ``5_2_route.odb``, and on small test layouts built on the kit's technology LEF:

- The trunk wires are stored as intended. All 904 trunk nets carry ``clock_trunk``, every Metal4 and Metal5 segment path carries the rule (width 400), and ``clock_route.tcl`` leaves the paths FIXED. ``6_final.def`` writes them with ``NONDEFAULTRULE clock_trunk`` and the rule as ``WIDTH 400 SPACING 420``.
- The detailed router reads every segment of a regular net at the layer's default width of 0.2 um, whatever the net's or the path's rule, and its checker holds only 0.21 um to that shape. On a test layout with a 0.2 um signal wire beside a Metal4 trunk, ``drt::check_drc`` marked the gap only below 0.21 um from a 0.2 um shape, for the trunk as FIXED, ROUTED or TAPER, with or without the rule. Only a special wire, a same-net patch or an obstruction was read at its drawn size, and only an obstruction grown by 0.21 um held the rule's 0.42 um.
- The path search treats the rule as a cost: with room on both sides a test signal moved one track further from a trunk with the rule, and stayed on the next track by a trunk without it. Where the next track is the only one left, the router takes it, which gives 0.18 um on Metal4 (0.48 um pitch) and 0.12 um on Metal5 (0.42 um pitch), the range of R7's eight markers. R7's route ended with ``Number of violations = 0``.
- ``drt::check_drc`` on R7's routed database finds nothing at two of the eight places, and reports both as Metal Spacing once a patch of the drawn size is added to the two trunk nets.

The route stage is left as it is, since a change there reruns the flow from routing.
The ECO now holds the rule instead (c9bbf0f): ``trunk_spacing.py`` takes each trunk net's rule spacing from the DEF, the nets at the places found are routed again, and every trunk segment on Metal4 and Metal5 is blocked for the whole ECO route, grown by the rule's spacing less the minimum, so that the router's 0.21 um to the blockage gives 0.42 um to the trunk.
The blockages are removed before the database is written, and the places are counted again after the route.
``make trunk-spacing`` runs the script with ``--fail`` on a routed DEF, and ``make signoff`` runs it on the ECO's final DEF among the project's own checks. It exits with 1 on R7's base DEF (30 places) and on R7C's final DEF (22 places).

A trial pass on R7's base (``make flow-eco-pass`` with 6 route threads, in a scratch clone)::

    trunk_spacing: 30 places where a signal wire is closer than the rule spacing to a trunk wire, 9588 trunk segments, 160466 signal nets
    eco: 28 nets by trunk wires routed again, 9588 trunk wires blocked
    eco: incremental route of 5140 nets, 4663 of them with extended points
    eco: the incremental route is clean
    trunk_spacing: 0 places where a signal wire is closer than the rule spacing to a trunk wire, 9588 trunk segments, 160585 signal nets
    eco: 0 nets with a path of one point

The first route of the pass started at 2,505 violations, against 248 in R7C's third pass, and ended clean. The closing extraction gave -0.100 / +0.054 ns, against -0.030 / +0.054 ns for R7's first pass without the blockages. The worst path runs from ``g_channel[1].u_channel.u_bank_g0.forward_hit`` through a ``sg13g2_nor3_2`` at 0.46 ns of slew to ``lost_held[7]``.

Fanout of the tree leaves
-------------------------

33 nets of the placement stage's fanout trees reach 9 to 14 loads in R6's and R7's bases, over the SDC's limit of 8, and the ECO's ``repair_design`` buffers them.
A count of every tree net over 8 loads in each of R7's stage databases shows 0 at ``3_4_place_resized`` and ``3_5_place_dp`` and 33 at ``4_1_cts``, and the same 33 through to ``6_final``.
The loads come from the step CLOCK GATES BY LOCATION in ``flow/clock_trunk.tcl``, which copies a clock gate for each distant group of its flops and connects each input of the copy to the net of the same pin on the gate (``clock: 57 clock gate copies for spread flops``).
Each copy puts its SCE pin on a leaf of the ``scan_en`` tree and its GATE pin on a leaf of the ``u_readout.active`` tree, and most of those leaves already drove 8 loads.
For each of the 33 nets the gain from ``3_5_place_dp`` to ``4_1_cts`` equals its number of ``clk_gate_copy_*`` pins (81 pins, 28 ``scan_en`` leaves and 5 ``u_readout.active`` leaves), for example ``fanout_net3257_0_132_net`` from 8 to 14 loads.
Nothing after the tree stage checks the fanout of signal nets (``SKIP_CTS_REPAIR_TIMING = 1``, ``SKIP_INCREMENTAL_REPAIR = 1``).

The fix would split each overloaded leaf after the copies, moving the loads from the eighth on to a new ``sg13g2_buf_4`` on the same net. Tried in memory on ``4_1_cts.odb``, it left no tree net over 8 with 33 buffers, and the worst slack at the copies' SCE pins went from 0.767 to 0.746 ns on placement parasitics.
It is not applied, because it reruns the flow from the clock tree; the routed ECO buffers these nets, and the sign-off fanout check passes.

R8: make signoff with the trunk spacing step
--------------------------------------------

R8 is ``make signoff SIGNOFF_JOBS=8`` from a clean checkout of 6dfe57a, started at 10:51 on 2026-12-25.
Its route stage was stopped twice and taken up again; at the ECO stage the checkout was brought to c9bbf0f, whose changes to the flow are in the ECO's own files (``flow/eco.tcl``, ``flow/trunk_spacing.py``), so the base stages' input digests held and their stamps read unchanged.
R8's base ``6_final.def`` is byte for byte R7's (``cmp``), and its ``6_final.v`` has the same digest: the base stages repeat at their pinned thread counts.

The ECO's first pass found 30 places under the rule's spacing, routed 28 nets again with every trunk wire blocked, and routed 5,140 nets in all (2,505, 538, 347 and 0 violations), clean, with 0 places after and no path of one point. It inserted 119 buffers and resized 47 cells; closing extraction -0.100 / +0.054 ns, the worst path the bank channel's ``forward_hit`` to ``lost_held[7]`` through a ``sg13g2_nor3_2`` at 0.46 ns of slew.
The second pass found 6 slew violations and the setup endpoint, inserted 2 buffers and resized 4 cells, and routed 4,688 nets again (1,249, 258, 124, 3 and 0 violations), clean, with 0 places; closing extraction +0.018 / +0.054 ns, TNS 0.
The trial pass T8 (six route threads, R7's base, in a scratch clone) gave the same figures for the first pass.
The GDS was written at 15:18.

The own checks on R8's final database passed (``build/checks/checks.log``): floorplan and scan targets, four-state reset, scan flush through the nine chains (15,446 flops), the clock check (latest register 1.944 ns, skew 0.369 ns, macros 0.675 to 0.779 ns ahead of their channel flops), the trunk check (905 nets, 143,998 um on Metal4/Metal5, 5 um elsewhere, all ``reg_clk``) and the trunk spacing check (0 places).
``make handoff-views`` wrote every view from R8's ECO database while the sign-off ran; the LEF check passed (1,894 signal pins, 150 supply straps) and the model check read 0.002 ns (slow) and 0.001 ns (fast) at most between the model's arcs and the block's own timing.

The sign-off command had reported every group it had finished as passing, 27 of them, with routing, faults and record still running, when the machine was replaced and the build folder with it. R8's verdict, its release run (started at 16:11 beside it) and its reports were lost; R8 has no sign-off.

R9: make signoff from a clean checkout
--------------------------------------

R9 is ``make signoff SIGNOFF_JOBS=8`` from a clean checkout of dcf7157 in a new build folder, started at 16:41 on 2026-12-25.
Synthesis to global route took 52 minutes, the route stage 61 minutes at eight threads (0 violations, 7,589,640 um), and the ECO's two passes with the final report and GDS another 62 minutes; the GDS was written at 19:47.
Every stage repeated R7's and R8's figures: -0.790 to +0.053 ns at placement, +0.072 / +0.100 ns after the tree, -0.99 ns (TNS -89.1 ns) at global route, -0.056 / +0.054 ns on the ECO's extraction of the base, and the ECO passes as in R8 (119 buffers and 47 resized cells, then 2 and 4; 30 places under the rule's spacing before the first route, 0 after each)::

    eco: the incremental route is clean
    trunk_spacing: 0 places where a signal wire is closer than the rule spacing to a trunk wire, 9588 trunk segments, 160587 signal nets
    eco: 0 nets with a path of one point
    worst slack max 0.018
    worst slack min 0.054
    tns max 0.000

The own checks on the ECO's final database passed (``build/checks/checks.log``): floorplan and scan targets (51.96% starting utilization), four-state reset, scan flush through the nine chains, the clock check (latest register 1.944 ns, mean 1.787 ns, skew 0.369 ns, macros 0.675 to 0.779 ns ahead of their channel flops), the trunk check (905 nets, 143,998 um on Metal4/Metal5, 5 um elsewhere, all ``reg_clk``) and the trunk spacing check (0 places).

The release run, ``signoff run signoff/aer_top.toml --release -j 6 --out build/signoff/release``, was started on the same database as soon as the GDS was written, beside the recipe's own sign-off, and the hand-off views were built beside both (``handoff.rst``). It ran from 19:48 to 20:59::

    PASS  routing      6 of 6 items passed, 3714 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aer_top: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared R9's figures with R7C's ``runs/signoff.csv``: setup 0.018451 ns against 0.017947, hold 0.10463 ns against 0.10483, the others equal to the digits kept.
The recipe's own sign-off did not finish. With the two sign-off runs, the hand-off sessions and the own checks at once, the kernel stopped a ``python3`` process of 12 GB at 20:05 (``Out of memory: Killed process``), the sign-off ended after its crossings group, and ``make signoff`` exited with 1 although its checks had passed.
``make signoff`` was therefore started again at 21:00 in the same checkout, alone. Every stage's digest matched, so it ran the base's final report again, kept the ECO's result by its stamp, and ran the own checks and the full sign-off, which ended at 22:03 and exited with 0::

    PASS  routing      6 of 6 items passed, 2982 s
    PASS  faults       5 of 5 items passed, 300 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aer_top: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal the release run's, all but the bench's own run time, and the own checks passed again (``build/checks/checks.log``).

.. list-table:: R9 slack by mode and corner (ns), ``--release`` run
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.018
     - +2.181
     - +3.160
     - +0.236
     - +0.171
     - +0.105
   * - shift
     - +17.103
     - +18.194
     - +18.741
     - +0.257
     - +0.199
     - +0.105

- Worst setup, func, slow, aged: ``g_tree[1].u_tree.g_second[1].u_node.u_buffer.head_event[49]`` to ``g_tree[1].u_tree.u_top.u_buffer.g_store.slot[250]``, +0.018 ns. In shift mode the worst setup is ``reg_req`` to ``u_reg_if.held_wdata[10]`` (+17.10 ns), since only the scan paths are timed at the functional period.
- Worst hold, both modes, fast: ``g_column[16].u_arbiter.entry_valid[2]`` to the scan data input of ``flight_valid``, +0.105 ns. Slow, aged: ``g_channel[3].u_channel.u_bank_g1.forward_data[14]`` to the SRAM's ``A_DIN[14]`` (+0.236 ns, func) and the same scan path (+0.257 ns, shift).
- Electrical: 0 pins over at any corner; worst slew 0.721 ns at the scan input of ``g_channel[3].u_channel.u_bank_g1.g_read_slice[0].slice[3]`` (slow, limit 0.8 ns), fanout at most 8 (two rib buffers).
- Clocks: latency 1.698 ns slow and 0.759 ns fast (mean register arrival), skew 0.337 ns, port skew 0.050 ns (``clk``, fast) and 0.129 ns (slow), clock slew 114.7 ps at the typical corner.
- Routing: 0 opens in 161,499 signal nets, 0 shorts, 0 rule items. DRC, main rules: 0 markers (590 rules). LVS: 709,262 instances, 162,332 nets and 1,896 ports compared clean. Antennas clean.
- Power 190.3 mW (clock 82.1 mW, macros 17.0 mW, leakage 0.04 mW); static drop 1.06 mV on VDD (0.088%) and 1.31 mV on VSS (0.109%).
- Faults: all five pass. Mutants: 27 of 30 and 18 of 20 caught, survivors 20, 21, 24, 96 and 106.

The worst setup path of the functional mode at the slow corner, from the release run's ``timing/func/slow_1p08V_125C/setup.rpt`` (data path, shortened)::

    Fanout       Cap      Slew     Delay      Time   Description
                    0.0349    0.0018    1.8227 ^ g_tree[1].u_tree.g_second[1].u_node.u_buffer.head_event[49]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   27.0682    0.1873    0.4614    2.2841 ^ g_tree[1].u_tree.g_second[1].u_node.u_buffer.head_event[49]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8   73.0366    0.2387    0.3718    2.6559 ^ fanout18633/X (sg13g2_buf_2)
         8   61.7227    0.2053    0.3681    3.0240 ^ fanout18632/X (sg13g2_buf_2)
        ... 14 gates of g_tree[1].u_tree.u_top.u_choice ...
         3   26.6121    0.1948    0.3102    5.4953 v g_tree[1].u_tree.u_top.u_choice/_463_/Y (sg13g2_inv_1)
         5   25.2602    0.0856    0.2537    5.7490 v fanout7740/X (sg13g2_buf_2)
         8   39.3619    0.1190    0.2317    5.9808 v fanout7738/X (sg13g2_buf_2)
        ... 
         7  137.9975    0.3629    0.4419    7.2094 v fanout5878/X (sg13g2_buf_2)
         8  105.2099    0.1557    0.3902    7.5996 v fanout5877/X (sg13g2_buf_4)
         8   96.2353    0.2576    0.3820    7.9816 v fanout5876/X (sg13g2_buf_2)
        ...
         8  123.9021    0.2107    0.4352    8.8805 ^ fanout5095/X (sg13g2_buf_4)
         8   88.6405    0.2885    0.4267    9.3072 ^ fanout5094/X (sg13g2_buf_2)
         1    3.1704    0.1092    0.1611    9.6744 ^ _390607_/Y (sg13g2_a22oi_1)
                                            9.6745   data arrival time
                                 -0.2600    9.9759   clock uncertainty
                                 -0.3457    9.6930   library setup time
                                            0.0185   slack (MET)

Twelve of its cells are fanout buffers of the placement stage, ten of them ``sg13g2_buf_2``, and they take 4.2 ns of the 7.9 ns data path, so the weakest buffer still sets this margin.
The worst hold path, func, fast corner (``timing/func/fast_1p32V_m40C/hold.rpt``)::

                    0.0149    0.0012    0.7079 ^ g_column[16].u_arbiter.entry_valid[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         5   21.1612    0.0570    0.1534    0.8613 v g_column[16].u_arbiter.entry_valid[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                    0.0570    0.0010    0.8623 v g_column[16].u_arbiter.flight_valid$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                    0.0158    0.0010    0.8236 ^ g_column[16].u_arbiter.flight_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.8736   clock uncertainty
                                 -0.1008    0.7577   library hold time
                                            0.1047   slack (MET)

RT9: trunk blockages in the route stage (trial)
-----------------------------------------------

The route stage is where the signal wires come too close to the trunk, so we tried the ECO's blockages there too, on branch ``route-trunk-block`` (36c76fe, not on ``main``).
``flow/clock_route.tcl`` writes a DEF once the trunk wires are copied back, runs ``trunk_spacing.py --blocks`` on it and blocks each of the 9,588 trunk segments on Metal4 and Metal5, grown by the rule's spacing less the minimum.
A new ``POST_DETAIL_ROUTE_TCL`` hook removes the blockages after the antenna rounds and counts the places again.

The trial ran the detailed-route step alone on a copy of R9's ``5_1_grt.odb`` (``cmp`` equal to R9's, with its guides), at six threads beside R9's own route at eight::

    clock: 9588 trunk wires blocked for the full route
    [INFO DRT-0199]   Number of violations = 0.
    clock: 9588 trunk blockages removed, 0 obstructions left
    trunk_spacing: 0 places where a signal wire is closer than the rule spacing to a trunk wire, 9588 trunk segments, 160466 signal nets

.. list-table:: Route stage of R9 and RT9
   :header-rows: 1

   * - figure
     - R9 (8 threads)
     - RT9 (6 threads)
   * - violations, iterations 0 to 4
     - 42,129, 9,724, 8,006, 192, 2
     - 40,243, 9,699, 7,833, 156, 3
   * - final violations, antenna round
     - 0, 20 diodes
     - 0, 20 diodes
   * - places under 0.42 um
     - 30 (8 under 0.21 um, closest 0.120 um)
     - 0
   * - wire length, vias
     - 7,589,640 um, 1,179,326
     - 7,590,273 um, 1,178,825
   * - stage time, CPU user time
     - 1:01:22, 27,207 s
     - 1:19:42, 26,952 s

The blockages cost the router no measurable CPU time, and the trunk nets are written identically in both DEFs; 29,689 other nets took different wires.
The change is not merged, because ``flow/route.mk`` is an input of the tree stage, so it reruns the flow from the clock tree, and its result has not been through the finish stage, the ECO or the sign-off (the kit's DRC has not read it, and no timing was extracted).
The ECO's own blockages would stay, since the ECO routes the nets of the buffers that it adds.

Not run or not checked
----------------------

- R5 has no sign-off: the session ended in its ECO stage.
- R7C's database comes from R7's ``make signoff`` and three ECO passes run by hand in clones (8095e9f, 5c2df2c and 4544c18's scripts). ``make signoff`` at 4544c18 or later runs two passes, both with the trunk spacing step, and has not been run from a clean checkout; its result will differ from R7C's.
- The route stage still reads the trunk wires at the default width, so every base needs the ECO's trunk spacing step. The cause is mended on branch ``route-trunk-block`` (trial RT9, detailed route only), which has not been run through the sign-off. ``flow/trunk_spacing.py`` reads wire segments and patches only, not the via pads of signal nets.
- Each ECO pass routes again every wire with extended points (about 4,700 nets on R7), which moves their parasitics a little each time.
- The ECO sets the resizer's parasitics source with ``est::set_parasitics_src``, a command of the estimator's namespace that OpenROAD does not document.
- 33 nets of the base's fanout trees reach 9 to 14 loads, over the limit of 8, from the clock gate copies of the tree stage (Fanout of the tree leaves), and the ECO buffers them; the fix in the tree stage is not applied. The route stage's antenna diodes put two more tree nets over 8 as timed, which was not followed up.
- The own checks on R7C ran for the clock and trunk checks only; the floorplan, four-state and scan flush checks read the base's stages, which R7C shares with R7, where they passed.
- ``make -n signoff`` no longer runs the sign-off (3efbf3b); ``make -n`` of a target whose recipe names ``$(MAKE)`` directly still runs that line, as make does.
- A restart of ``make signoff`` after the finish stage runs the base's final report again (about 10 minutes), because the stage stamps leave its database newer than the report.
- The kit's extra DRC rules are not run (``[decks] extra_rules = false``), as at a release of a design over 10,000 cells.
