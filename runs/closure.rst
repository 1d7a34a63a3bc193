Closure of the frozen RTL
=========================

Run R4 is the baseline of the closure work: ``make signoff`` from a clean checkout of 2d45d26 (the frozen RTL with the fixed 5:2 outline and the kit's extra DRC rules left out), at four threads to global route and eight for detailed routing and the ECO stage, with ``SIGNOFF_JOBS = 6``.
It started at 15:12 and the sign-off command ended at 20:33.
Run R5 is ``make signoff`` from a clean checkout of bd13b8b, which adds the slew, setup and clock fixes of runs 21 to 29 (``electrical.rst``, ``setup.rst``, ``clocks.rst``); it was still running when this record was written.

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

Not run or not checked
----------------------

- R5 had not finished when this record was written.
- The kit's extra DRC rules are not run (``[decks] extra_rules = false``), as at a release of a design over 10,000 cells.
- The per-corner RC has been checked on R4's final database only; no placement or route has run with it.
