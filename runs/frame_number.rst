=======================================
Release 1.1: the frame number ECO runs
=======================================

Release 1.1 is built by ``make flow-frame-number`` on release 1.0's final database (R9's ``eco/6_final.odb``).
The chain is the synthesis of the patched copy, the functional edit (``eco/frame_number/eco_edit.tcl``), the two repair passes of 1.0's ECO stage (``flow/eco.tcl`` and ``flow/eco_finish.tcl``, unchanged), and the final report and GDS.
Routing runs at eight threads and the rest at four, as in 1.0.

F1: the first form of the patch
===============================

F1 took commit c0e20b6's patch through the whole chain in a clone with a copy of R9's build.
The edit copied 362 gates and 21 flops, removed 197 gates of the old cones, moved no 1.0 cell, and routed 5,475 nets clean (4,665 of them with extended points, which every ECO route of 1.0 redraws too).
Its extraction read setup at -2.128 ns::

    worst slack max -2.128
    tns max -11.47
    endpoints: u_formatter.frame_number[6] to [15], -0.04 to -2.13 ns

The path ran from ``link_ready`` (3.9 ns input delay) through ``pop`` into a 14-stage ripple carry to ``frame_number[14]``.
The patch counted with ``pop & head_last`` as the counter's enable, and synthesis had folded that enable into the increment's carry-in.
Pass 1 sized the path to -0.406 ns and pass 2 kept no change, as setup repair on a routed database only resizes.
Sign-off's timing on F1's database read -0.342 ns (func, slow, aged) on the same path.

F1 also showed a fault of the repair pass: when pass 2 kept none of its changes, ``flow/eco.tcl`` routed nothing, but the changes that ``repair_timing`` had undone had taken the wires off five nets (``link_ready``, ``net3220`` and three new nets), so the final database had five unrouted nets.
``eco_finish.tcl`` looks for paths of one point and does not see a net without wires.

The fix is in the RTL patch (commit 1028257): the pop of a frame end is registered in ``number_step``, and the number of the beat at the buffer's head is ``frame_number + number_step``, from registers only.
This adds one flop.

R10: the registered step
========================

R10 ran ``make flow-frame-number`` at commit c3ab4ad in a clone with a copy of R9's build folder, from 05:24 on 2026-12-26.
Every 1.0 stage was kept by its digest; the base's final report was made again because ORFS judges it by date (11 minutes, before the ECO's own steps).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis of the patched copy
     - 3 min
     - 15,468 flops (1.0: 15,446); 22 registers added, 29 register pins changed, none removed
   * - functional edit
     - 33 min
     - 388 cells added (366 gates, 22 flops), 192 gates removed, 0 1.0 cells moved; 806 nets touched; 5,471 nets routed, 4,665 of them with extended points; one antenna round; 0 violations
   * - pass 1
     - 21 min
     - 17 buffers added, 5 cells resized (4 of them shifted by 0.96 to 7.56 um), 4,708 nets routed
   * - pass 2
     - 20 min
     - 1 buffer added, 4,667 nets routed
   * - final report and GDS
     - 10 min
     - netlist against the new synthesis: 0 differences in 48,999 pins and outputs
   * - total, from 1.0's database to GDS
     - 87 min
     - under the two hours allowed

.. image:: ../doc/images/routing_r10.png
   :alt: Routed aer_top of release 1.1, run R10

The routed database of R10 (the final report's routing picture, scaled); the frame number's new cells lie in the band between the macro stacks at the south edge, beside the formatter, and the two read-hold cones of ``ID`` in the register block.

The edit put the 22 new flops on clock leaves of ``clk`` with room (each leaf at eight loads or fewer after the edit), appended them to scan chain 2, whose last flop lies nearest to them (1,922 to 1,944 flops), and legalized the new cells with every 1.0 cell locked; the new cells moved at most 118 um from the centres of their pins.

.. list-table:: Slack of the flow's own extraction (func, slow, aged)
   :header-rows: 1

   * - database
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - after the edit
     - -0.288
     - -0.471
     - +0.054
   * - after pass 1
     - +0.019
     - 0
     - +0.054

Pass 1 found the edit's 10 slew and 6 fanout violations on the new nets and repaired them; with the resizer's placement estimate for the changed nets it then found no setup violation.

The ``[frozen]`` figures of the 1.0 cells, from ``make frame-number-except`` (``eco/frame_number/eco_changes.py``): 409 cells added, 192 removed, 5 resized, 4 moved.
The removed and moved cells, 196 names, are the except list of the sign-off configuration (``signoff/aer_top_frame_number_except.toml``, generated).

Sign-off of R10
===============

``signoff run signoff/aer_top_frame_number.toml -j 8 --out build/signoff/frame_number`` ran on R10's database from 07:04 to 08:08, beside the own checks and the hand-off views.
30 checks passed, and two failed::

    PASS  equiv        6 of 6 items passed, 477 s
    PASS  frozen       6 of 6 items passed, 578 s
            note: placement: frozen.except allows 196 changes
    PASS  slack        39 of 39 items passed, 2067 s
    PASS  routing      6 of 6 items passed, 3569 s
    ERROR faults       0 of 6 items passed, 11 s
            error frame_number_bit_stuck: the command fails without the fault: ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for aer_top_frame_number: run once with --record, and commit it
    SIGNOFF FAIL aer_top_frame_number (not signed off): 30 passed; failed: faults, record

.. list-table:: R10 against release 1.0 (R9), sign-off figures
   :header-rows: 1

   * - figure
     - R9
     - R10
   * - setup, func, slow, aged (ns)
     - +0.018451
     - +0.018841
   * - hold, fast / slow (ns)
     - +0.104632 / +0.236164
     - +0.104610 / +0.236173
   * - shift setup (ns)
     - +17.103
     - +17.103
   * - worst slew, slow (ns)
     - 0.721
     - 0.721
   * - clock latency / skew / port skew (ns), slew (ps)
     - 1.698 / 0.337 / 0.129, 114.7
     - 1.699 / 0.352 / 0.128, 114.7
   * - power (mW)
     - 190.29
     - 190.48
   * - static drop (%)
     - 0.109
     - 0.109
   * - wire length (um)
     - 7,591,341
     - 7,631,357
   * - synthesized cells, logic cells, registers
     - 261,842, 128,846, 15,446
     - 261,940, 128,883, 15,468
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - LVS
     - 709,262 instances, 162,332 nets
     - 708,643 instances, 162,546 nets

The faults of the configuration wrote their damage into new files under ``build/frame_number/faults`` and named those files in their commands, so the clean run of each command, which the sign-off makes first in its copy of the project, found no file and failed.
The sign-off already runs each fault in a copy, as for 1.0's faults, so the damage now goes in place into the files that the clean run reads (the ECO's final database, its synthesized netlist and the patched formatter), with those files under ``needs``.

The record check needs a row of the configuration in ``runs/signoff.csv``, written by a run with ``--record``.

After the fix, ``signoff run signoff/aer_top_frame_number.toml --only faults -j 2`` on R10's database passed 6 of 6 in 645 s.
``signoff run signoff/aer_top_frame_number.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions -j 8`` passed those eight checks (2,129 s) and wrote 17 figures of the configuration into ``runs/signoff.csv`` (commit 81a0229).

Release bars on R10
===================

``signoff run signoff/aer_top_frame_number.toml --release -j 8 --out build/signoff/fn_release`` ran on R10's database at commit 81a0229, which holds the mended faults and 1.1's record, from 08:48 to 09:51::

    PASS  frozen       6 of 6 items passed, 387 s
    PASS  slack        39 of 39 items passed, 1281 s
    PASS  routing      6 of 6 items passed, 3162 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       6 of 6 items passed, 469 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aer_top_frame_number: 32 passed; not applicable: rebuilt, levels

Own checks and views of R10
===========================

``make -k checks`` with release 1.1's files (the variables of ``make checks-frame-number``) passed on R10's database, beside the sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - R10
     - R9
   * - clock insertion, latest register / skew (slow, ns)
     - 1.945 / 0.37, latest ``u_formatter.frame_number[12]``
     - 1.944 / 0.369
   * - macro clock ahead of its channel flops (ns)
     - 0.675 to 0.779
     - 0.675 to 0.779
   * - trunk layers and width
     - 905 nets, 143,998 um on Metal4/Metal5, 5 um elsewhere
     - the same
   * - trunk spacing
     - 0 places under 0.42 um
     - 0
   * - scan flush
     - 9 chains, chain 2 1,944 flops (22 added), 72 of 72 bits each
     - 9 chains, 1,922 at most
   * - four-state reset (patched netlist), floorplan and scan targets
     - pass
     - pass

``make handoff-frame-number`` wrote 1.1's views; its LEF check passed (1,894 signal pins, 150 straps) and its model check found 0.001 ns at most (the same figures as R11's views, ``doc/handoff_figures_r11.rst``).

Antennas with the stricter deck
===============================

Sign-off's antenna check passed on R9 and R10.
We also ran the kit's antenna deck in the stricter form that the flow notes of ``signoff`` give for ihp-sg13g2 (the area of a gate's own diffusion no longer excuses a net that only a higher metal joins), with KLayout on one thread on each final GDS, outside the repository.
It took 39 minutes on R10's GDS and 40 on R9's (7.3 GB each), and gave the same 16 markers on both, all of rule Ant.b:

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - ratio (limit 200)
   * - ``col_code[302]``
     - ``hold21702`` (``sg13g2_dlygate4sd3_1``, pin A)
     - 203.5
   * - ``col_code[34]``
     - ``hold21342`` (``sg13g2_dlygate4sd3_1``, pin A)
     - 200.8

The 16 markers are the two gate fingers of these two cells, repeated in the cumulative categories of Metal4 to TopMetal2.
Each net joins an input pin on Metal4 at the north edge to one hold cell about 100 um below it and carries no diffusion, so its antenna depends on the driver that the parent block puts on the port.
Both ratios lie under the 220 that the same notes allow against the limit of 200, and the ECO added and removed no marker.
The stock deck was not run beside it for comparison.

R11: make signoff, with 1.0's stages kept
==========================================

R11 ran ``make signoff`` at commit 46f2e27 in a new clone from 10:09 on 2026-12-26, with a new build folder into which R9's flow folder had been copied.
Every 1.0 stage was kept by its digest, and the base's final report was made again by date (about 10 minutes).
The machine was replaced while R11's second sign-off ran, and its build folder and logs were lost with it; the figures below were read from its logs while it ran.

- Release 1.1's steps took about 90 minutes: synthesis of the patched copy about 3, the edit 35, pass 1 22, pass 2 22, final report and GDS 11 (GDS at 11:52).
  The edit's, each pass's and the final database (``6_0_edit.odb``, ``eco_pass1.odb``, ``6_1_fill.odb``, ``6_final.odb``) and the final netlist had the same MD5 sums as R10's; the GDS differed from R10's only in the dates of its 211 structures (1,266 bytes), and the synthesized netlist only in its source path attributes.
- The own checks passed on both final databases, with R10's figures for 1.1: clock insertion 1.945 / 0.37 ns (latest ``u_formatter.frame_number[12]``), macros 0.675 to 0.779 ns ahead, 905 trunk nets (143,998 um on Metal4/Metal5, 5 um elsewhere), 0 places under the trunk rule's spacing, 72 of 72 bits through every chain (chain 2: 1,944 flops, 22 added), four-state reset passed, floorplan and scan targets passed.
- ``signoff run signoff/aer_top.toml -j 8 --out build/signoff/full`` (1.0) ran from 11:53 to 13:02 and gave ``SIGNOFF PASS aer_top: 31 passed; not applicable: frozen, rebuilt, levels``, with faults 5 of 5, record 19 of 19, and R9's figures (setup +0.018451 ns, hold +0.104632 ns, 190.288 mW, mutants 27 of 30 and 18 of 20).
- ``signoff run signoff/aer_top_frame_number.toml -j 8 --out build/signoff/frame_number`` (1.1) started at 13:03 and had not ended when the machine was replaced, so R11 gave no verdict for 1.1 and the recipe no exit status.
- ``make handoff-frame-number`` ran in the same checkout from 12:22 to 12:42: the LEF check passed (1,894 signal pins, 150 straps) and the model check found 0.002 ns (slow) and 0.001 ns (fast) at most. The views equalled R10's but for the dates in the GDS and SPEF; ``doc/handoff_figures_r11.rst`` was generated from them.

R11 is not a build from an empty folder, and it left no verdict for 1.1, so it does not declare release 1.1.

R12: make signoff from an empty build folder
=============================================

R12 ran ``make signoff SIGNOFF_FLAGS="--release --record"`` at commit f994d61 in a new clone with an empty build folder, from 13:20 on 2026-12-26.
Commit f994d61 starts release 1.0's sign-off and own checks as soon as 1.0's database is built, beside release 1.1's ECO, and passes ``SIGNOFF_FLAGS`` to both sign-off runs.

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - 1.0: synthesis to global route
     - 14:16 (56 min)
     - every stage from its inputs; R9 took 52 min
   * - 1.0: trunk and detailed route, eight threads
     - 15:24 (68 min)
     - antenna check 0 nets; R9 took 61 min
   * - 1.0: fill and final report
     - 15:37
     - -
   * - 1.0: ECO pass 1 / pass 2 (own extraction)
     - 16:13 / 16:35
     - setup -0.100 / +0.018 ns, hold +0.054 / +0.054 ns, as R9
   * - 1.0: ECO final report and GDS
     - 16:46
     - 1.0's own checks and its sign-off start
   * - 1.0's base final report, made again by date in the 1.1 chain
     - 16:58 (11 min)
     - no digest changes, nothing rebuilt after it
   * - 1.1: synthesis and functional edit
     - 17:39
     - 22 registers and 366 gates added, 29 register pins changed, none removed; 0 nets with a path of one point
   * - 1.1: pass 1 / pass 2 (own extraction)
     - 18:01 / 18:23
     - setup +0.019 / +0.019 ns, hold +0.054 / +0.054 ns, as R10
   * - 1.1: final report and GDS
     - 18:35
     - netlist against the new synthesis: 0 differences in 48,999 pins and outputs

From 1.0's database to 1.1's GDS the chain took 109 minutes, the base's final report included, while 1.0's sign-off and own checks ran beside it at low priority.
From an empty folder to 1.1's GDS the recipe took 5 hours 15 minutes.

Both sign-off runs of the recipe were refused at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``--record`` and ``--release`` cannot stand in one run: a release compares its figures with the record.
The recipe therefore gave no verdict and exits 1; its own checks ran as planned.

Release 1.0's release run on R12
--------------------------------

``nice -n 10 signoff run signoff/aer_top.toml --release -j 8 --out build/signoff/release_10`` then ran in the same checkout on R12's 1.0 database, from 16:51 to 18:04, beside 1.1's ECO::

    PASS  bench        16 of 16 items passed, 433 s
    PASS  slack        39 of 39 items passed, 2067 s
    PASS  routing      6 of 6 items passed, 3977 s
    PASS  faults       5 of 5 items passed, 388 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aer_top: 31 passed; not applicable: frozen, rebuilt, levels

Its figures are R9's: setup 0.018451 ns, hold 0.10463 ns, 190.29 mW, wire length 7.5913e6 um, mutants 27 of 30 and 18 of 20, coverage 99.738% / 99.135%, clock slew 114.67 ps, static drop 0.109% (VSS) and 0.088% (VDD).
So release 1.0, rebuilt by ``make`` from an empty folder, passes the release bars with the recorded figures.

Release 1.1's checks on R12
---------------------------

A full release run of 1.1's configuration takes about 65 minutes and would not have ended inside this session's landing window, so only its three quickest checks ran: ``signoff run signoff/aer_top_frame_number.toml --only frozen,slack,equiv -j 8 --out build/signoff/fn_partial``, 18:36 to 18:44::

    PASS  equiv        6 of 6 items passed, 117 s
    PASS  frozen       6 of 6 items passed, 204 s
    PASS  slack        39 of 39 items passed, 501 s
    figures: period_ns=8.695 setup_slack_ns=0.018841 hold_slack_ns=0.10461
    SIGNOFF PARTIAL aer_top_frame_number (not signed off): 3 passed; not run: lock, design, bench, ...

The setup and hold slack equal the figures of 1.1 in ``runs/signoff.csv`` (R10) to the last digit, the frozen check found 0 changes outside the 196 listed names and no listed name without a change, and the ECO netlist is equivalent to the patched synthesis.

The recipe's own checks passed on both final databases (``build/checks/checks.log`` and ``checks_frame_number.log``):

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 (R12)
     - 1.1 (R12)
   * - floorplan and scan targets
     - pass
     - pass
   * - four-state reset
     - pass (15,446 flops)
     - pass (patched netlist, 15,468 flops)
   * - scan flush
     - 9 chains, 72 of 72 bits each
     - 9 chains, 72 of 72 bits each; chain 2 1,944 flops (1,922 stitched, 22 added)
   * - clock insertion, latest register / skew (slow, ns)
     - 1.944 / 0.369
     - 1.945 / 0.37, latest ``u_formatter.frame_number[12]``
   * - trunk layers and width
     - 905 nets, 143,998 um on Metal4/Metal5, 5 um elsewhere
     - the same
   * - trunk spacing
     - 0 places under the rule (9,588 trunk segments, 160,587 signal nets)
     - 0 places (9,588 segments, 160,801 signal nets)

``make handoff-frame-number`` ran in the same checkout after the ECO, at low priority, from 18:37 to 18:57 (11 minutes of it the base's final report, made again by date): the LEF check passed (1,894 signal pins, 150 straps) and the model check found 0.002 ns (slow) and 0.001 ns (fast) at most. ``scripts/handoff/view_figures.py`` on R12's views wrote a file equal to ``doc/handoff_figures_r11.rst`` when given the same run label, so the integration notes' figures hold for R12's views.

R13: make signoff with R12's stages kept
========================================

R13 ran ``make signoff SIGNOFF_FLAGS=--release`` at commit 7fd4e7c in a new clone from 19:22 on 2026-12-26, with its build folder linked to R12's.
Every stage of both releases was kept by its digest (1.0's six flow stages and its ECO; 1.1's sources, synthesis, edit, both passes and final step).
The base's final report was made again by date twice, 11 minutes each: in ``flow-eco`` before 1.0's sign-off started (19:34), and in the 1.1 chain beside it (to 19:47).

- ``signoff run signoff/aer_top.toml -j 8 --release --out build/signoff/full`` (1.0) started at 19:34 and passed lock, design, size, structure, equiv, antenna and bench.
  At 19:53 the kernel ran out of memory and stopped its ``python3`` process (11 GB resident), while 1.1's sign-off, both sets of own checks, a Verilator build and the base's final report ran beside it::

      Out of memory: Killed process 1310 (python3) total-vm:17063076kB, anon-rss:11084060kB ...

  The run ended there without a verdict.
- ``signoff run signoff/aer_top_frame_number.toml -j 8 --release --out build/signoff/frame_number`` (1.1) ran from 19:47 to 21:02::

      PASS  frozen       6 of 6 items passed, 596 s
      PASS  slack        39 of 39 items passed, 2132 s
      PASS  routing      6 of 6 items passed, 3950 s
      PASS  goals        10 of 10 items passed, 0 s
      PASS  faults       6 of 6 items passed, 567 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS aer_top_frame_number: 32 passed; not applicable: rebuilt, levels

  Its figures equal 1.1's record: setup 0.018841 ns, hold 0.10461 ns, 190.48 mW, wire length 7.6314e6 um, 261,940 synthesized cells.
  It read the databases that R12's ``make signoff`` built from an empty folder (1.1's ``6_final.odb`` SHA-256 2696ca2f...).
- The own checks passed on both final databases with R12's figures: clock insertion 1.944 / 0.369 ns (1.0) and 1.945 / 0.37 ns (1.1, latest ``u_formatter.frame_number[12]``), macros 0.675 to 0.779 ns ahead, 905 trunk nets, 0 places under the trunk spacing, 72 of 72 bits through every chain (1.1's chain 2: 1,944 flops, 22 added), four-state reset, floorplan and scan targets.
- ``make`` exited with 2: the recipe failed for 1.0's stopped sign-off.

The recipe started 1.1's sign-off when 1.1's ECO had been kept, 13 minutes after 1.0's, so the two full sign-off runs overlapped from the start; in R12 1.0's ran beside the ECO instead, and in R9 the kernel had stopped a sign-off run in the same way.
Commit 2ff0435 makes the recipe wait for 1.0's sign-off to end before it starts 1.1's, so that only one sign-off run is on the machine at a time; from an empty folder 1.0's run (about 70 minutes) still ends inside 1.1's ECO (about 90 minutes), and with kept stages the recipe takes about 2 hours 30 minutes instead of about 1 hour 40 minutes.

R14: make signoff with the sign-off runs in sequence
====================================================

R14 ran ``make signoff SIGNOFF_FLAGS=--release`` at commit 2ff0435 in a new clone from 21:03 on 2026-12-26, with its build folder linked to R12's.
Every stage was kept by its digest, and the base's final report was made again by date twice as in R13 (to 21:17, and in the 1.1 chain beside 1.0's sign-off).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - 1.0's own checks
     - ended at 21:26
     - passed, R12's figures
   * - 1.0's sign-off, ``--release``
     - 21:17 to 22:27
     - SIGNOFF PASS, 31 checks; setup 0.018451 ns, hold 0.104632 ns, 190.29 mW
   * - 1.1's own checks
     - ended at 21:41
     - passed, R12's figures
   * - 1.1's sign-off, ``--release``
     - 22:27 to 23:35
     - SIGNOFF PASS, 32 checks; setup 0.018841 ns, hold 0.10461 ns, 190.48 mW
   * - ``make``
     - 23:35
     - exit 0

The 1.1 run read the same input files as R13's (equal SHA-256 sums in both reports) and gave the same figures but the bench's simulation time.
1.1's figures against its targets are in the README and in ``release.rst`` (Release 1.1).

Memory
------

A ``--record`` run of 1.1 was started beside R14 twice, in R13's clone and with the highest OOM score, so that the kernel would stop it rather than the recipe's runs.
The kernel stopped it both times (21:23, 15 GB resident, while 1.0's sign-off, both sets of own checks and the base's final report ran; 22:08, 16 GB, beside 1.0's sign-off in its DRC and LVS), and the recipe's runs went on.
The machine's used memory reached 46.9 of 47 GB at 21:22 (sampled every 30 seconds).
A full sign-off run of this design therefore needs the machine to itself but for light work, and two cannot run side by side.
A third start, alone after R14 (23:36 to 00:44), gave ``SIGNOFF PASS aer_top_frame_number: 31 passed; not applicable: rebuilt, levels, record`` and wrote 17 figures to ``runs/signoff.csv``, which did not change: R10's row held the same values.

Not run or open
===============

- No single ``make signoff`` ran from an empty folder to both verdicts: R12 built both databases from an empty folder and its sign-off runs were refused for their flags, and R14 signed the same databases off with every stage kept by its digest. From an empty folder the recipe's critical path is about 6.5 hours (1.0 to GDS 3.4 hours, the base's final report 11 minutes, 1.1's ECO 97 minutes, 1.1's sign-off about 75 minutes).
- ``signoff`` refuses ``--record`` beside ``--release``, so the record of a release is a run of its own, and two full runs do not fit in memory side by side; 1.1's full record run ran alone after R14.
- Every make call that passed through ``flow-eco`` after the ECO stage had run made the base's final report again (11 minutes each, twice in R13 and in R14). ORFS judges that step by ``logs/.../6_report.log``, which ``flow/stage_stamps.py`` did not touch, so the touched fill database was newer than it. The script now touches the log after the fill database, and the DEF after the log. ``make flow-finish`` with the change on R12's build folder kept the report (1 minute, 20 seconds of it the merged GDS, which ORFS writes on every call because its rule has a phony prerequisite); the change has not yet run in ``make signoff``.
- The fault of the repair pass that F1 showed is mended only on branch ``fn-eco-wires`` (a step that routes nets left without wires), which also changes the edit's choice of buffered nets and has not run in the chain. R10's database has no net without wires.
