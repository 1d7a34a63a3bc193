========
Releases
========

Releases 1.0 and 1.1 are rebuilt by ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 77b876d, the last commit with release 1.1's ECO on main.
Later commits build release 2.0, which folds 1.1's patches into the RTL.

Release 1.1
===========

Release 1.1 of ``aer_top`` numbers the frames on the link (the interface note, Frame numbers).
Its database is the ``frame_number`` database that run R12 built: ``make signoff`` at commit f994d61 in a new clone with an empty build folder, which built release 1.0 from synthesis to GDS and then release 1.1's ECO on 1.0's final database, 13:20 to 1.1's GDS at 18:35 on 2026-12-26 (``frame_number.rst``, R12).

It is declared on run R14: ``make signoff SIGNOFF_FLAGS=--release`` at commit 2ff0435 in a new clone whose build folder is R12's, from 21:03 on 2026-12-26 (``frame_number.rst``, R14).
Every stage of both releases was kept by its digest, so R14 signed off R12's databases, and the recipe ran the sign-off of each configuration under the release bars, one after the other, with the own checks on both final databases beside them:

- ``signoff run signoff/aer_top.toml -j 8 --release --out build/signoff/full``, 21:17 to 22:27::

      PASS  routing      6 of 6 items passed, 3763 s
      PASS  faults       5 of 5 items passed, 432 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS aer_top: 31 passed; not applicable: frozen, rebuilt, levels

- ``signoff run signoff/aer_top_frame_number.toml -j 8 --release --out build/signoff/frame_number``, 22:27 to 23:35::

      PASS  frozen       6 of 6 items passed, 441 s
      PASS  slack        39 of 39 items passed, 2128 s
      PASS  routing      6 of 6 items passed, 3546 s
      PASS  goals        10 of 10 items passed, 0 s
      PASS  faults       6 of 6 items passed, 553 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS aer_top_frame_number: 32 passed; not applicable: rebuilt, levels

- The own checks passed on both final databases (floorplan and scan targets, four-state reset, scan flush, clock insertion and skew, trunk layers and width, trunk spacing), and ``make`` exited with 0 at 23:35.

The 1.1 run is release 1.1's release run: ``signoff run signoff/aer_top_frame_number.toml --release`` on the ECO configuration, comparing its figures with ``runs/signoff.csv``, whose 1.1 row was written on R10's database (equal to R12's to the last digit).
Run R13 (the same recipe at commit 7fd4e7c on the same databases) had given the same 1.1 verdict and figures, while its 1.0 sign-off was stopped by the kernel for lack of memory.
Commits after 2ff0435 change records, documents and ``flow/stage_stamps.py``, which is no stage input, so ``make signoff`` at a later commit keeps or rebuilds the same databases.

.. list-table:: Release 1.1 against the targets (R14, 1.1's sign-off unless named)
   :header-rows: 1

   * - target
     - limit
     - measured
   * - sustained events, link events, readout, latency
     - 2.0, 2.0 per cycle, 1,024 cycles, 12 cycles
     - 2.0, 2.0, 1,024, 11
   * - frame number on the link, wrap (``make frame-number-wrap``)
     - every frame, 65,535 to 0
     - bench checks pass; 65,537 frames in each mode
   * - mutants, all modules / control logic
     - 26 of 30 / 14 of 20
     - 26 of 30 / 18 of 20
   * - line / branch coverage
     - 90%
     - 99.74% / 99.15%
   * - setup, slow corner, aged derates, func / shift
     - 0 ns
     - +0.019 / +17.103 ns
   * - hold, fast / slow (aged)
     - 0 ns
     - +0.105 / +0.236 ns
   * - transition, fanout, capacitance
     - 0.8 ns, 8, Liberty
     - 0 pins over
   * - clock slew, typical corner
     - 150 ps
     - 114.7 ps (latency 1.699 ns, skew 0.352 ns, port skew 0.128 ns)
   * - clock insertion / skew (own check)
     - 2.7 / 0.6 ns
     - 1.945 / 0.37 ns (latest sink ``u_formatter.frame_number[12]``)
   * - trunk layers, width and spacing (own checks)
     - Metal4/Metal5, twice minimum
     - 905 nets, 5 um off (``reg_clk``); 0 places under 0.42 um
   * - scan flush, four-state reset, floorplan and scan targets (own checks)
     - pass
     - pass (chain 2 1,944 flops, 72 of 72 bits on every chain)
   * - DRC (main rules), routing, LVS, antennas
     - clean
     - 0 markers; 0 opens, shorts, router violations; LVS clean; antennas clean
   * - static IR drop, each rail
     - 3%
     - 0.109%
   * - power, sustained workload
     - -
     - 190.5 mW (1.0: 190.3 mW)
   * - ECO kept from 1.0 (``[frozen]``)
     - ports, pins, pin order, outline, placement but the listed cells
     - pass; 192 removed, 4 moved, 5 resized, 406 added, 1,479 nets re-routed
   * - ECO run time, 1.0's database to GDS
     - 2 hours
     - 109 minutes in R12, 11 of them the base's final report made again by date

1.1's record was written by a full run of its own, since ``signoff`` refuses ``--record`` beside ``--release``: ``signoff run signoff/aer_top_frame_number.toml --record -j 8 --out build/signoff/fn_record`` on the same database, alone after R14, in R13's clone (commit 7fd4e7c), from 23:36 on 2026-12-26 to 00:44 on 2026-12-27::

    PASS  faults       6 of 6 items passed, 499 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aer_top_frame_number: 31 passed; not applicable: rebuilt, levels, record

The 17 figures equal those that R10's run of eight checks had written, so ``runs/signoff.csv`` did not change.
Release 1.0's row is R9's own record (below), which R14's 1.0 run repeats to the last digit.

The hand-off views of 1.1 were built by ``make handoff-frame-number`` on R12's 1.1 database, the same file that R14 signed off: the LEF check passed (1,894 signal pins, 150 straps) and the model check found 0.002 ns (slow) and 0.001 ns (fast) at most, and the integration notes' figures (``doc/handoff_figures_r11.rst``) equal those that R12's views give (``handoff.rst``, Release 1.1 views (R12)).

Not run or not met in 1.1
-------------------------

- No single ``make signoff`` ran from an empty folder to both verdicts. R12 built both databases from an empty folder, and its sign-off runs were refused for their flags; R14 signed off the same databases with every stage kept. From an empty folder the recipe's critical path is now about 6.5 hours (1.0 to GDS 3.4 hours, the base's final report 11 minutes, 1.1's ECO 97 minutes, then 1.1's sign-off, about 75 minutes), longer than a session's landing window.
- The kit's extra DRC rules are not run (``[decks] extra_rules = false``), as ``--release`` leaves them out for a design over 10,000 cells.
- The kit's antenna deck in the stricter form of the flow notes was run on R9's and R10's GDS, not on R12's, whose databases equal R10's (``frame_number.rst``, Antennas with the stricter deck). It gives 16 Ant.b markers on the input nets ``col_code[302]`` and ``col_code[34]`` (ratios 203.5 and 200.8 against 200, under the 220 that the notes allow).
- The repair pass's fault that F1 showed (a pass that keeps none of its changes can leave nets without wires) is mended only on branch ``fn-eco-wires``, which has not run in the chain. R12's database has no net without wires.
- The 22 new flops hang on existing ``clk`` leaves 28 to 192 um from the leaf buffer, and one of them is the latest ``clk`` sink (1.945 ns, 1.0: 1.944 ns).
- Counter bits 9 to 15 of the frame number rise only in the wrap simulation of the formatter alone, not in the top bench. Mutant survivor 15 (the buffer entries' reset) is argued in ``tb/README.rst``, not killed.
- ``eco/frame_number/eco_edit.tcl`` repeats runs of lines of ``flow/eco.tcl`` and ``flow/eco_finish.tcl`` (the ``duplicates`` tool), because those scripts build 1.0's database and stay frozen.
- Each make call through ``flow-eco`` after the ECO stage made the base's final report again (11 minutes, twice in each of R13 and R14), because ORFS judges it by its log, which the stage stamps did not touch; nothing after it was rebuilt. The stamps now touch the log too (after R14, not yet run in ``make signoff``).

Release 1.0
===========

Release 1.0 of ``aer_top`` is the database of run R9: ``make signoff SIGNOFF_JOBS=8`` from a clean checkout of commit dcf7157, in a new build folder, from 16:41 to the GDS at 19:47 on 2026-12-25 (``closure.rst``, R9).
``signoff run signoff/aer_top.toml --release -j 6 --out build/signoff/release`` then ran in the same checkout on that database, from 19:48 to 20:59::

    PASS  faults       5 of 5 items passed, 342 s
    PASS  routing      6 of 6 items passed, 3714 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aer_top: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared the run's figures with ``runs/signoff.csv`` as recorded on R7C, and every one lay within its 2%: setup 0.018451 ns (recorded 0.017947), hold 0.10463 ns (0.10483), power 190.29 mW, wire length 7.5913e6 um, the rest equal.

.. list-table:: Release 1.0 against the targets (R9, ``--release`` run unless named)
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup, slow corner, aged derates, func / shift
     - 0 ns
     - +0.018 / +17.103 ns
   * - hold, fast / slow (aged), both modes
     - 0 ns
     - +0.105 / +0.236 ns
   * - transition, fanout, capacitance
     - 0.8 ns, 8, Liberty
     - 0 pins over (worst slew 0.721 ns)
   * - clock slew, typical corner
     - 150 ps
     - 114.7 ps
   * - clock insertion / skew (``make clock-check``)
     - 2.7 / 0.6 ns
     - 1.944 / 0.369 ns
   * - trunk layers, width and spacing (``make trunk-check``, ``make trunk-spacing``)
     - Metal4/Metal5, twice minimum
     - 905 nets, 5 um off (``reg_clk``); 0 places under 0.42 um
   * - DRC (main rules), routing, LVS, antennas
     - clean
     - 0 markers of 590 rules; 0 opens, shorts, rule items; LVS clean; antennas clean
   * - static IR drop, each rail
     - 3%
     - 0.109% (VSS), 0.088% (VDD)
   * - power, sustained workload
     - -
     - 190.3 mW

The project's own checks passed on the same final database, run by the ``make signoff`` recipe beside its sign-off.
The hand-off views were built by ``make handoff`` from R9's database in a second clone with a copy of the build folder; the LEF check and the model check passed (``handoff.rst``).

Commits after dcf7157 change run records, documents and ``flow/stage_stamps.py``; that script is no stage input, so their ``make signoff`` rebuilds the same stages.

Not run or not met
------------------

- The kit's extra DRC rules are not run (``[decks] extra_rules = false``), as ``--release`` leaves them out for a design over 10,000 cells.
- The ``make signoff`` recipe's own sign-off run did not finish the first time: the kernel stopped a ``python3`` process of 12 GB at 20:05 while the release run, the hand-off sessions and the own checks ran beside it, and the recipe exited with 1. Started again alone in the same checkout, it kept every stage by its digest and gave SIGNOFF PASS with 31 checks and the own checks passing (``closure.rst``, R9).
- ``runs/signoff.csv`` held R7C's figures when the release run compared with it. R9's own figures were recorded afterwards (below).
- ``flow/trunk_spacing.py`` reads wire segments and patches, not the via pads of signal nets, and does not count ``reg_clk``'s own 5 um off the trunk layers as trunk.

Release 1.0 rebuilt from an empty folder (R12)
----------------------------------------------

Run R12, ``make signoff`` at commit f994d61 in a new clone with an empty build folder, rebuilt release 1.0 from synthesis to its ECO stage's GDS (13:20 to 16:46 on 2026-12-26), with R9's slack after each ECO pass (``frame_number.rst``, R12).
The recipe's own sign-off run was refused for its flags (``--record`` beside ``--release``), and ``signoff run signoff/aer_top.toml --release -j 8 --out build/signoff/release_10`` then ran on that database in the same checkout, from 16:51 to 18:04, beside release 1.1's ECO::

    PASS  faults       5 of 5 items passed, 388 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aer_top: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal R9's in ``runs/signoff.csv`` (setup 0.018451 ns, hold 0.10463 ns, 190.29 mW, wire length 7.5913e6 um), and the own checks of the recipe passed on the same database.

Release bars on R7C's database
==============================


``signoff run signoff/aer_top.toml --release -j 8 --out build/signoff/release`` ran in the R7C clone on R7C's database, from 10:51 to 11:52 on 2026-12-25.
The clone held commit 38d7125 and ``runs/signoff.csv`` as committed in 19a37f4 (written by the recorded run just before, on the same database)::

    PASS  routing      6 of 6 items passed, 3136 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aer_top: 31 passed; not applicable: frozen, rebuilt, levels

Every check that the recorded run passed passes under the release bars, and the record check compares the run's figures with ``runs/signoff.csv``.
The figures against the targets are those of the README's table (R7C sign-off): setup +0.018 ns (func, slow, aged), hold +0.105 ns, no slew, capacitance or fanout pin over, clock slew 114.7 ps, 0 DRC markers with the main rules, routing and LVS clean, 190.3 mW, 0.11% static drop.

Not run or not met on R7C
-------------------------

- The database was not built by one ``make signoff`` from a clean checkout: it is R7's base (``make signoff`` at 3efbf3b) with three ECO passes run by hand in clones (8095e9f, 5c2df2c, 4544c18's scripts; ``closure.rst``). The release's own command, ``make signoff`` then ``--release`` from a clean checkout, had not been run, so release 1.0 was not declared on R7C.
- The kit's extra DRC rules are not run (``[decks] extra_rules = false``), as ``--release`` leaves them out for a design over 10,000 cells.
- The hand-off views were built from the same database in a clone (``handoff.rst``), not by ``make handoff`` after ``make signoff``.

R9's own record
---------------

``signoff run signoff/aer_top.toml --record -j 6`` ran on R9's database in a clone of commit 0bc9dd6 from 03:31 to 04:53 on 2026-12-26 and gave SIGNOFF PASS with 30 checks (record not applicable in a recording run; frozen, rebuilt and levels not applicable as before).
It wrote R9's figures into ``runs/signoff.csv`` (commit 50797d6), so the record now holds release 1.0's own figures and no longer R7C's:

.. list-table::
   :header-rows: 1

   * - figure
     - R7C
     - R9
   * - setup_slack_ns
     - 0.017947
     - 0.018451
   * - hold_slack_ns
     - 0.104826
     - 0.104632
   * - power_mw
     - 190.291
     - 190.288
   * - wire_length_um
     - 7.5913e+06
     - 7.59134e+06

Every other figure was unchanged.

