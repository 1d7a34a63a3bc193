=====================================
Hand-off views and the checks' faults
=====================================

The hand-off views were built with ``make handoff-views`` on two routed databases, because the baseline R4 of the frozen RTL had not reached routing when this was written.
R1E (the ECO stage on R1's database) was used to develop the scripts, and R3's routed base (run 10's RTL, ``base/6_final.odb``, no ECO stage) gives the figures below.
The faults of the project's own checks were run with ``signoff run signoff/aer_top.toml --only faults``.
Every session ran at four threads.

Views on R3
===========

R3 was built before the outline was fixed, so its abstract is 3761.10 x 1504.44 um, against 3694.95 x 1477.98 um for R1E and 3798.90 x 1519.56 um for the flow of release 1.0 (R9, below).
``make handoff-views HANDOFF_RESULTS=.../base`` wrote every view in about 6 minutes: the LEF and the pin order (4 s), the SDC of each mode (about 1 minute each, both corners loaded for the port references), and the two timing models with their check (about 2 minutes a corner).

::

    check_lef: passed, 1894 signal pins, 148 supply straps on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    compare_arcs: passed, largest difference 0.005 ns at slow (tolerance 0.01 ns)
    compare_arcs: passed, largest difference 0.003 ns at fast (tolerance 0.01 ns)

Both SDC files and the LEF were read back in fresh sessions (the SDC against R3's netlist, the LEF after the technology LEF) without an error.
The LEF check was seen to fail on two edited copies of the R1E abstract: one with Metal5 renamed TopMetal2 (``check_lef: FAIL TopMetal2 is used``) and one with a Metal4 obstruction over the whole outline (``FAIL pin clk is covered by an obstruction on Metal4``, and 1,796 more pins).

The stock ``write_abstract_lef -bloat_occupied_layers`` obstructs every used layer over the whole outline, the pins and the supply straps included, and extends it 0.36 um beyond the outline where the pins do.
``scripts/handoff/write_views.tcl`` writes the abstract itself, with each layer's obstruction cut back by the minimum spacing around the pins of that layer.

Timing model
============

The first models came from ``write_timing_model`` alone, and the model check put them up to 0.515 ns away from the block's own routed timing at the slow corner (R1E):

::

    slow   col_valid[0]       clk      setup           2.712     2.197   -0.515
    slow   col_ready[0]       clk      max_output      2.723     2.457   -0.266
    slow   col_ready[0]       clk      min_output      2.251     2.417   +0.166
    compare_arcs: FAIL, largest difference 0.515 ns at slow (tolerance 0.01 ns)

Every setup arc and every late clock-to-output was short and every early one long, by about the grade's derates.
A model written from the same session without the grade was the same file (``max_clock_tree_path`` 1.98065 ns in both), so ``write_timing_model`` leaves the derates out.
Such a model is neither aged nor on-chip-variation aware, and a single Liberty table cannot hold both the late and the early delay of an arc.
The model session now times every port arc again with the grade: the slack of each port on one clock, and a path search of each clock alone for the two resets.
``scripts/handoff/grade_model.py`` then puts the graded setup and hold values into the model, scales each clock-to-output table to the graded delays, and writes the late delays in ``aer_top_CORNER.lib`` and the early ones in ``aer_top_CORNER_early.lib``.

The first graded models of R1E still missed by up to 0.243 ns on outputs with much wire inside the block (``reg_rdata[0]``, ``link_data[0]``).
The model's load index counts the output pin's own capacitance (0.042 pF on ``link_data[0]``), which the graded timing at the reference load of 1 fF had beside that load, and the scaling had read the table at 1 fF.
Reading the table at the reference load plus the pin capacitance brought every arc within 0.008 ns at 20 fF (R3), but the same check at 100 fF, run once by hand, still put clock-to-output up to 17 ps early, because one ratio from the smallest load was applied to the whole table.
Scaling by graded delays at a second load (100 fF) fixed that.
It needs a session of its own: in one session OpenSTA kept the first delay of an output port after ``set_load`` changed it (``link_last`` read 2.417 ns at 0, 20 and 25 fF, also after ``sta::delays_invalid``, against 2.516 ns at 20 fF in a fresh session).
With the ratio linear in the load between the two loads, the R3 models are within 5 ps at 20 fF and 3 ps at 100 fF.

.. list-table::
   :header-rows: 1

   * - model
     - database
     - largest difference, slow / fast, 20 fF
     - at 100 fF
   * - ``write_timing_model`` alone
     - R1E
     - 0.515 ns / not run
     - not run
   * - graded, tables read at the bare reference load
     - R1E
     - 0.243 ns / 0.092 ns
     - not run
   * - graded, pin capacitance counted, one load
     - R1E
     - 0.007 ns / 0.004 ns
     - not run
   * - graded, pin capacitance counted, one load
     - R3
     - 0.008 ns / 0.004 ns
     - 0.017 ns / 0.011 ns
   * - graded at two loads
     - R3
     - 0.005 ns / 0.003 ns
     - 0.003 ns / 0.002 ns

The check times 22 ports of the column, link and register interfaces alike in both places: clocks propagated from the pins, no uncertainty, zero delays outside the block, a 20 fF load, and the block read with the constraints that the model was written from.
The block side is the routed database with its SPEF and the grade of the corner.
The model side is a top holding the model alone, with the late file for setup and the early file for hold.
``build/handoff/model_check.txt`` lists all 88 arcs, and a few of each interface on R3 follow.

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - slow, block (ns)
     - slow, model (ns)
     - fast, block (ns)
     - fast, model (ns)
   * - ``col_hits[0]``
     - setup / hold
     - 2.904 / 0.674
     - 2.904 / 0.674
     - 0.975 / 0.363
     - 0.975 / 0.363
   * - ``col_code[319]``
     - setup / hold
     - -0.133 / 1.015
     - -0.133 / 1.015
     - -0.208 / 0.505
     - -0.208 / 0.505
   * - ``col_grant_row[0]``
     - clock-to-output, late / early
     - 2.625 / 2.177
     - 2.620 / 2.173
     - 1.164 / 1.041
     - 1.162 / 1.039
   * - ``link_ready``
     - setup / hold
     - 2.430 / 0.791
     - 2.430 / 0.791
     - 0.775 / 0.429
     - 0.775 / 0.429
   * - ``link_last``
     - clock-to-output, late / early
     - 2.516 / 2.082
     - 2.511 / 2.078
     - 1.123 / 1.001
     - 1.121 / 0.999
   * - ``reg_addr[0]``
     - setup / hold
     - 0.500 / -0.282
     - 0.500 / -0.282
     - 0.165 / -0.100
     - 0.165 / -0.100
   * - ``reg_rdata[0]``
     - clock-to-output, late / early
     - 1.140 / 0.929
     - 1.135 / 0.925
     - 0.466 / 0.405
     - 0.464 / 0.403

Input arcs agree exactly, since both sides take the same graded slack.
Clock-to-output is 2 to 5 ps early in the model at 20 fF, and within 3 ps at 100 fF (checked once by hand).
The clock tree arcs of the R3 model give ``clk`` an insertion of 0.835 to 2.188 ns at the slow corner and 0.439 to 0.952 ns at the fast one, from the earliest sink (an SRAM clock pin) to the latest register.

The set-up script was sourced in a fast-corner session with R1E's model alone and gave ``link_data[0]`` 1.05 and 1.17 ns, as the check did.
With ideal clocks the same session gave 0.21 ns, because OpenSTA then takes the model's insertion out of its arcs.
``doc/integration.rst`` says to time the model with propagated clocks.

Faults
======

Each fault damages a copy of the block's own build and runs the check through make with the damaged database named on the command line.
The build they ran on held R3's stages, except ``4_cts.odb``, which was R1's, because R3's tree fails the clock check itself (insertion 2.737 ns) and a fault must turn a passing check into a failing one.
The final run (``build/signoff/faults3``) took 471 s:

::

    ERROR faults       4 of 5 items passed, 471 s
            error trunk_rule_removed: the command fails without the fault

.. list-table::
   :header-rows: 1

   * - fault
     - damage
     - clean copy
     - damaged copy
   * - ``clock_sink_cut``
     - ``break_db.tcl`` ``BREAK=sink``: one register clock pin disconnected in ``4_cts.odb``
     - ``clock_check: passed``
     - ``FAIL: register clock pin g_tree[1].u_tree.g_first[3].u_node.u_buffer.g_store.slot[27]$_DFFE_PN0P_/CLK is reached by none of clk reg_clk``
   * - ``trunk_rule_removed``
     - ``break_db.tcl`` ``BREAK=rule``: the root net loses ``clock_trunk`` in ``5_route.odb``
     - ``trunk_check: 4 failures`` (R3's four leaf nets)
     - by hand: ``FAIL: clk (clk) carries rule default, not clock_trunk``, 5 failures
   * - ``macro_turned``
     - ``damage_db.tcl`` ``DAMAGE=macro``: the first SRAM turned from MX to R0 in ``3_place.odb``
     - ``check_floorplan: passed``
     - ``FAIL: west row 0: g_channel\[0\].u_channel.u_bank_g0.u_sram.u_macro is R0 with pins to the south, expected MX to the north``, 5 failures
   * - ``link_valid_without_reset``
     - ``untie_reset.py``: the ``link_valid`` flop's reset tied high in ``1_2_yosys.v``
     - ``four-state: PASS``
     - ``four-state: FAIL 1014 violations, first link_valid is x, not low, at assertion, at 2.087 ns``
   * - ``scan_enable_cut``
     - ``damage_db.tcl`` ``DAMAGE=scan_enable``: the scan enable of one flop in the middle of the flop list disconnected in ``3_3_place_gp.odb``
     - ``scan-flush: PASS``
     - ``scan-flush: FAIL 72 bits wrong``

The scan damage leaves every chain whole, so the structural trace passes and the shift simulation finds the flop that captures instead of shifting.
The two earlier fault runs failed the floorplan fault on its clean copy, because the development build lacked ``2_floorplan.sdc`` and ``floorplan_size.rpt``, which the check reads beside the database. A build of ``make signoff`` has both.

Views and faults on R6
======================

``make handoff-views HANDOFF_RESULTS=build/flow/results/ihp-sg13g2/aer_top/eco_r6`` wrote every view from R6's ECO database (the frozen RTL, flow f77fff9, ECO a44207d, moved aside as ``eco_r6``) at 3efbf3b in about 9 minutes at four threads:

::

    check_lef: passed, 1894 signal pins, 150 supply straps on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    compare_arcs: passed, largest difference 0.002 ns at slow (tolerance 0.01 ns)
    compare_arcs: passed, largest difference 0.001 ns at fast (tolerance 0.01 ns)

The models' clock tree arcs give ``clk`` 0.891 to 1.968 ns at the slow corner and 0.495 to 0.938 ns at the fast one, and ``reg_clk`` 0.247 to 0.310 ns and 0.126 to 0.153 ns.
R6's database is not signed off (two shorts and ten DRC markers, ``closure.rst``), so these views stand for the scripts, not for a release.

``signoff run signoff/aer_top.toml --only faults -j 2 --out build/signoff/faults`` on R6's build at adfb0e5 took 399 s:

::

    OPEN  faults       4 of 5 items passed, 399 s
            error trunk_rule_removed: the command fails without the fault

The clock, floorplan, four-state and scan faults each failed their check on the damaged copy and passed on the clean one.
The trunk fault's clean copy fails, because R6's ``5_route.odb`` fails the trunk check itself (three nets, ``closure.rst``); it needs a base routed with the trunk hook.

Views on R7C
============

``make handoff-views`` wrote every view from R7C's database (the ``eco`` variant of a clone at 38d7125 holding R7's base and R7C's ECO result) in about 12 minutes at four threads:

::

    check_lef: passed, 1894 signal pins, 150 supply straps on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    compare_arcs: passed, largest difference 0.002 ns at slow (tolerance 0.01 ns)
    compare_arcs: passed, largest difference 0.001 ns at fast (tolerance 0.01 ns)

.. list-table:: R7C, a few arcs of each interface at 20 fF (``build/handoff/model_check.txt``)
   :header-rows: 1

   * - port
     - arc
     - slow, block (ns)
     - slow, model (ns)
     - fast, block (ns)
     - fast, model (ns)
   * - ``col_hits[0]``
     - setup / hold
     - 2.729 / 0.709
     - 2.729 / 0.709
     - 0.898 / 0.382
     - 0.898 / 0.382
   * - ``col_code[319]``
     - setup / hold
     - 0.498 / 0.437
     - 0.498 / 0.437
     - 0.028 / 0.274
     - 0.028 / 0.274
   * - ``col_grant_row[0]``
     - clock-to-output, late / early
     - 2.701 / 2.199
     - 2.699 / 2.198
     - 1.188 / 1.045
     - 1.188 / 1.044
   * - ``link_ready``
     - setup / hold
     - 2.025 / 0.982
     - 2.025 / 0.982
     - 0.613 / 0.504
     - 0.613 / 0.504
   * - ``link_last``
     - clock-to-output, late / early
     - 2.291 / 1.893
     - 2.289 / 1.892
     - 1.032 / 0.921
     - 1.032 / 0.920
   * - ``reg_addr[0]``
     - setup / hold
     - 0.493 / -0.276
     - 0.493 / -0.276
     - 0.159 / -0.092
     - 0.159 / -0.092
   * - ``reg_rdata[0]``
     - clock-to-output, late / early
     - 1.066 / 0.856
     - 1.065 / 0.855
     - 0.452 / 0.386
     - 0.451 / 0.385

The models' clock tree arcs give ``clk`` 0.825 to 1.887 ns at the slow corner and 0.432 to 0.859 ns at the fast one, and ``reg_clk`` 0.246 to 0.309 ns and 0.125 to 0.153 ns.
The faults ran in R7's sign-off on R7's build, whose base R7C shares: all five pass, the trunk fault included (``closure.rst``).

Views on R9
===========

``make handoff`` ran in a clone of R9's commit (dcf7157, with 9614078's ``flow/stage_stamps.py``) on a copy of R9's build folder, beside R9's sign-off.
Every stage's input digest matched, so the flow stages were kept, the base's final report and GDS merge ran again (about 11 minutes), the ECO stamp read unchanged, and the views were written from R9's ``eco`` database in about 7 minutes at four threads::

    check_lef: passed, 1894 signal pins, 150 supply straps on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    compare_arcs: passed, largest difference 0.002 ns at slow (tolerance 0.01 ns)
    compare_arcs: passed, largest difference 0.001 ns at fast (tolerance 0.01 ns)

A first attempt in the same clone started synthesis again, because ORFS rebuilds ``clock_period.txt`` from the newer SDC of the new checkout; it was stopped, the build copied again, and 9614078 touches that file with the kept synthesis results.

.. list-table:: R9, a few arcs of each interface at 20 fF (``build/handoff/model_check.txt``)
   :header-rows: 1

   * - port
     - arc
     - slow, block (ns)
     - slow, model (ns)
     - fast, block (ns)
     - fast, model (ns)
   * - ``col_hits[0]``
     - setup / hold
     - 2.729 / 0.710
     - 2.729 / 0.710
     - 0.898 / 0.383
     - 0.898 / 0.383
   * - ``col_code[319]``
     - setup / hold
     - 0.498 / 0.437
     - 0.498 / 0.437
     - 0.028 / 0.274
     - 0.028 / 0.274
   * - ``col_grant_row[0]``
     - clock-to-output, late / early
     - 2.699 / 2.198
     - 2.697 / 2.197
     - 1.188 / 1.044
     - 1.187 / 1.043
   * - ``link_ready``
     - setup / hold
     - 2.025 / 0.982
     - 2.025 / 0.982
     - 0.613 / 0.504
     - 0.613 / 0.504
   * - ``link_last``
     - clock-to-output, late / early
     - 2.291 / 1.893
     - 2.289 / 1.892
     - 1.032 / 0.921
     - 1.032 / 0.920
   * - ``reg_addr[0]``
     - setup / hold
     - 0.493 / -0.276
     - 0.493 / -0.276
     - 0.158 / -0.092
     - 0.158 / -0.092
   * - ``reg_rdata[0]``
     - clock-to-output, late / early
     - 1.067 / 0.856
     - 1.066 / 0.856
     - 0.452 / 0.386
     - 0.452 / 0.386

The models' clock tree arcs give ``clk`` 0.825 to 1.887 ns at the slow corner and 0.432 to 0.859 ns at the fast one, and ``reg_clk`` 0.246 to 0.309 ns and 0.125 to 0.153 ns, as on R7C.

Figures of the integration notes
--------------------------------

The integration notes still gave the abstract as 3694.95 x 1477.98 um with 74 supply straps of each net running to about 1467 um, the figures of an earlier outline, while R9's LEF and its check give 3798.90 x 1519.56 um and 150 straps.
They were typed in from R1E's views, whose outline predates the specification's fixed die, and were not taken again from a later run's views.
``scripts/handoff/view_figures.py`` now reads every figure of the notes from the views of one ``make handoff`` run: the LEF, the pin order, the four timing models, both SDC files, the set-up script and the model check.
It printed the table of release 1.0 from the views of R9's ``make handoff`` (above) in 0.2 s, and the notes include that output unchanged::

    python3 scripts/handoff/view_figures.py build/handoff --run "R9, release 1.0" > doc/handoff_figures_r9.rst

.. list-table:: R9's abstract, as the notes gave it and as the views give it
   :header-rows: 1

   * - figure
     - integration notes before
     - R9's views
   * - outline
     - 3694.95 x 1477.98 um
     - 3798.90 x 1519.56 um
   * - supply straps on TopMetal1
     - 74 of each net
     - 75 of each net, 4.00 um wide, pitch 50.40 um
   * - strap span
     - 11.1 um to about 1467 um
     - 11.12 to 1508.44 um (``VDD``), 10.71 to 1508.85 um (``VSS``)
   * - pins by edge, north / south / west / east
     - not given
     - 1,728 / 69 / 77 / 20
   * - ``clk`` insertion in the models, slow / fast
     - 0.825 to 1.887 ns / 0.432 to 0.859 ns
     - the same

The script stops on a missing view or a line that it cannot read.
On a copy of R9's views whose LEF had one supply rectangle cut to three numbers it printed ``view_figures: FAIL .../aer_top.lef line 18 cannot be read: RECT 3707.280 11.120 3711.280 ;`` and exited 1, and with the ``SIZE`` line removed it printed ``has no SIZE``.

Scan flush on the final database
================================

Until release 1.0 the scan flush read the global-placement database in CI and in ``make signoff`` alike, so the chains after the clock tree, the route and the ECO's buffers were never shifted.
``make signoff`` now passes ``SCAN_FLUSH_DB`` with the ECO stage's ``6_final.odb`` to its checks, beside the clock databases, and CI keeps the placement database.
On the final netlist the chains pass hold delay cells, clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) and the ECO's buffers, and the netlist also holds fill, antenna diodes and tie cells.
The flush now reads registers, scan pins and pass-through cells from the kit's Liberty instead of a list of cell names, traces each chain's length in the netlist, and holds it to the placement stitch's own record (``scan_chains.rpt``): each chain keeps its first flop and its stitched flops in place and may only grow at its end, as an ECO's new flops do.

Run at four threads on copies of R9's databases, one at a time, beside R9's sign-off:

.. list-table::
   :header-rows: 1

   * - database
     - result
     - time
     - peak memory
   * - R9 ``eco/6_final.odb``
     - ``scan-flush: PASS``, 15,446 flops, 0 added after the stitch, 72 of 72 bits on each of the nine chains
     - 236 s
     - 5.7 GB
   * - R9 ``base/3_3_place_gp.odb``
     - ``scan-flush: PASS``, the same chains
     - 166 s
     - 4.5 GB
   * - R9 ``eco/6_final.odb``, ``scan_enable_cut`` damage
     - ``scan-flush: FAIL 64 bits wrong``
     - 222 s
     - 5.7 GB
   * - R9 ``eco/6_final.odb``, one flop added after chain 3's last
     - ``scan-flush: PASS``, chain 3 1,923 flops (1,922 stitched, 1 added)
     - 250 s
     - 5.7 GB

The damage is the ``scan_enable_cut`` fault's own, on a copy of the final database::

    env DAMAGE=scan_enable DAMAGE_DB=build/flow/results/ihp-sg13g2/aer_top/eco_damaged/6_final.odb openroad -no_init -no_splash -exit tests/faults/damage_db.tcl
    make scan-flush SCAN_FLUSH_DB=build/flow/results/ihp-sg13g2/aer_top/eco_damaged/6_final.odb

It cut ``g_tree\[0\].u_tree.g_second\[1\].u_node.u_buffer.g_store.slot\[24\]$_DFFE_PN0P_/SCE`` and the flush failed with the fault's phrase, ``bits wrong``.
The longer chain was made by ``tests/cases/extend_chain.tcl`` (``EXTEND_CHAIN=3``), which hangs a new scan flop between ``u_formatter.link_data[19]`` and the port buffer of ``scan_out[3]``.
A copy of the stitch record that gave chain 3 one flop more than the netlist holds stopped the flush with ``FAIL chain 3 holds 1922 flops, the stitch placed 1923``.

Not done or not met
===================

- The views on R9 were built by ``make handoff`` on a copy of R9's build in a second clone, not in R9's own checkout, so that the base's final report it runs again could not change files that R9's sign-off was reading.
- R4 had not reached routing; the first views of the frozen RTL are R6's, above.
- The SPEF is the flow's own extraction at one RC corner, and both models use it. Sign-off extracts maximum RC at the slow corner and minimum RC at the fast one, so its figures differ a little (R3's sign-off mean arrival at the slow corner is 1.80 ns).
- The model's input arcs are scalars at the input slew of ``sg13g2_buf_4``, as ``write_timing_model`` writes them, and the check does not vary the slew.
- The clock-to-output tables keep the shape that ``write_timing_model`` gave them between and beyond the two graded loads, and their transition tables are not graded, since the derates do not change slews. The check reads them at 20 fF only.
- The model check's tolerance of 10 ps is the project's own choice.
- The abstract was checked against its rules but not read by a router in a chip-level trial, and the GDS is the flow's, copied unchanged.
- The ``scan_enable_cut`` fault still damages the placement database, which CI flushes. The flush of the final database was seen to fail on the same damage by hand (above), not through ``signoff``'s faults check, and ``signoff run --only faults`` was not run with the flush's new stitch record argument.
- Release 1.1's views were built later, on R10's database (below).
- The ``scan_enable_cut`` fault of release 1.1's configuration damages R10's final database in place, and ``signoff run signoff/aer_top_frame_number.toml --only faults`` passed with it, so the flush of a final database is now also shown failing through ``signoff``.


Release 1.1 views (R10)
=======================

``make handoff-views HANDOFF=build/handoff_frame_number HANDOFF_RESULTS=build/flow/results/ihp-sg13g2/aer_top/frame_number``, the recipe of ``make handoff-frame-number`` without its ECO prerequisite, ran on R10's database beside its sign-off::

    check_lef: passed, 1894 signal pins, 150 supply straps on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    fast   reg_rdata[23]      reg_clk  min_output      0.355     0.354   -0.001
    compare_arcs: passed, largest difference 0.001 ns at fast (tolerance 0.01 ns)

``scripts/handoff/view_figures.py`` wrote the notes' figure table from these views, since replaced by that of R11's equal views (below).
Outline, pins, pin order and straps equal R9's; the ``clk`` insertion in the models is 0.826 to 1.888 ns at the slow corner (R9: 0.825 to 1.887) and 0.432 to 0.895 ns at the fast corner (R9: 0.432 to 0.859).
The flush of R10's final database passed with chain 2 at 1,944 flops (``runs/frame_number.rst``).

Release 1.1 views (R11)
=======================

``make handoff-frame-number`` ran in the clone of R11 (``make signoff`` of commit 46f2e27 from a clean checkout, ``runs/frame_number.rst``) from 12:22 to 12:42 on 2026-12-26, beside the sign-off of 1.0.
Every stage and ECO step was kept by its digest, and the base's final report was made again because ORFS judges it by date (11 minutes).
The views took 9 minutes at four threads::

    check_lef: passed, 1894 signal pins, 150 supply straps on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    compare_arcs: passed, largest difference 0.002 ns at slow (tolerance 0.01 ns)
    compare_arcs: passed, largest difference 0.001 ns at fast (tolerance 0.01 ns)

Every view equals R10's byte for byte (LEF, pin order, netlist, the four timing models, both SDC files, the set-up script and the model check) except the GDS and the SPEF, which differ only in their dates.
``python3 scripts/handoff/view_figures.py build/handoff_frame_number --run "R11, release 1.1"`` wrote ``doc/handoff_figures_r11.rst``, whose figures equal R10's.

Release 1.1 views (R12)
=======================

``make handoff-frame-number`` ran on R12's 1.1 database, which ``make signoff`` built from an empty build folder, from 18:37 to 18:57 on 2026-12-26, at low priority beside 1.1's own checks; 11 minutes of it were the base's final report, which ORFS made again by date::

    check_lef: passed, 1894 signal pins, 150 supply straps on TopMetal1, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    compare_arcs: passed, largest difference 0.002 ns at slow (tolerance 0.01 ns)
    compare_arcs: passed, largest difference 0.001 ns at fast (tolerance 0.01 ns)

``python3 scripts/handoff/view_figures.py build/handoff_frame_number --run "R11, release 1.1"`` on R12's views wrote a file equal to ``doc/handoff_figures_r11.rst``, so the integration notes' figures hold for R12's views. The views' files were not compared byte for byte with R11's, which were lost with the machine.
