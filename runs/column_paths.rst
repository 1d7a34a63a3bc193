Column arbiter paths at global route
====================================

Each of the 32 column arbiters sits in the north band behind its column ports, and after the setup work (runs 24 and G24) and the new clock tree (runs 27 to 29) the column paths are nearly all that fails at global route.
Runs C1 and C2 take run 24's placement (the keep copy of the setup work, stage stamps rewritten for the current inputs, so that only the tree and global route are redone) through ``make flow-grt`` at four threads with ``OR_SEED = 11``.
Note that run 24 was placed with the fanout trees of run 20, before the electrical work, so its placement is close to but not the same as R5's.
The baseline is R5, a clean ``make signoff`` of bd13b8b, whose global route database was read here before its detailed routing.

Each global route database was read in two ways:

- the flow's own report (``5_global_route.rpt``), whose SDC leaves ``scan_en`` free;
- a session of our own with the sign-off SDC of each mode and the SPEF that the global route stage writes (``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``), both corners loaded.

The two readings disagree by about 0.5 ns on the long arbiter paths (see below), so both are given.

Cause
-----

The column registers are not clocked early.
In R5 their arrivals, taken midway between early and late as the port reference does, lie from -0.065 to +0.091 ns of the mean arrival of 1.622 ns, with a mean of +0.001 ns.
The port paths lose their time to the derates instead.
An input path is launched on the reference register's clock with the late derate (1.113) and captured on the column register's clock with the early one (0.92), and the timer gives a port path no reconvergence credit.
From R5's worst column port path, read with the sign-off SDC::

                            1.783    1.783   clock network delay (propagated)
                            3.500    5.283 v input external delay
                                     9.836   data arrival time
                            1.475   10.170   clock network delay (propagated)
                           -0.260    9.910   clock uncertainty
                            0.000    9.910   clock reconvergence pessimism
                           -0.331    9.579   library setup time
                                    -0.257   slack (VIOLATED)

The launch clock is 0.161 ns after the mean and the capture clock 0.147 ns before it, so 0.31 ns of the 3.5 ns budget goes to the derates on 1.6 ns of clock insertion.

The ``col_ready`` and watermark paths inside an arbiter start at the pending-request flops behind the arbiter's clock gate.
In R5 the worst of them launches and captures on the same tap (``clk_tap_band_north_west_0``), so the tree is shared down to the tap.
Below it the gated flop is reached through three buffers and the gate (1.77 ns, late), and the capture flop through the tap's register branch of five buffers (1.52 ns, early).
Taken back to nominal delay, the two branches are within 0.06 ns of each other, so the gated branch is balanced and the 0.25 ns between the two clocks is again the derate on the 0.65 ns below the tap.
What is left on these paths is 25 gates of pending-request logic, most of them ``_1`` cells.

The two readings differ by about 0.5 ns on these paths.
On C1's worst path in the flow's report (``g_column[2]``, ``g_pending[1].slice[0]`` to ``out_watermark[4]``) both readings have the same clocks, but the data arrives at 10.35 ns in the flow's session and at 9.824 ns from its own SPEF, and every one of the 35 stages is 3 to 10% slower in the flow's session at the same load.
R4 read -0.84 ns at global route in the flow's session and -0.169 ns on its own extraction of the routed database, which suggests that the flow's session is the pessimistic one, but the cause was not found.

Fix
---

- ``flow/clock_balance.tcl`` raises each tap's balance target by a lead of 0.25 ns times the tap's share of column arbiter registers (C2 tried twice the share, at most one). The north band ribs' taps are all column registers. The south band ribs' taps mix column arbiters and first-level tree nodes. The lead is held to 0.25 ns by the clock skew limit of 0.6 ns, which C1 reached at 0.56 ns. The column registers are port registers, and signoff holds them to 0.5 ns of the mean.
- The balance step is halved to 0.04 ns and the first estimate of ``sg13g2_buf_2`` set to 0.1 ns (run 29 measured 0.08 to 0.12 ns), so that the taps of one band end closer together. C1's tap centres ended within -0.061 to +0.045 ns of their targets.
- ``flow/cts_post.tcl`` gives the column registers' clock pins 0.56 ns of setup uncertainty (0.3 ns over the clock's) during the setup repair after the tree, and removes it afterwards. A larger margin for every endpoint (run 25) spent the repair elsewhere and left the worst column path worse.
- C2 also gave the same pins 0.15 ns of hold uncertainty (0.1 ns over the clock's) during the hold repair, because the later column clocks took hold from ``scan_in[6]`` into column 23's first scan flop to -0.06 ns at global route (0.1 ns at the tree). C2 failed (see below), and the flow is back at C1's settings.

No RTL, constraint or port budget changed, and ``flow/clock_trunk.tcl`` and ``flow/place_repair.tcl`` were left as they are.

C1's repair after the tree, from the flow's log, with the column pins tightened::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.408 |     -257.2 |      -19.5 |    166 | g_column\[0\].u_arbiter.out_watermark\[4\]$_DFF_PN0_/D
    final |       0 |     171 |      140 |      0 |   168 |    +0.1% |   -0.084 |     -168.8 |       -0.3 |     25 | g_column\[4\].u_arbiter.out_watermark\[5\]$_DFF_PN0_/D
    worst slack max 0.104

The repair stopped 0.084 ns short of the tightened target, so the column paths left the tree with about 0.2 ns more than R5's.
Hold repair then inserted 330 buffers (R5: 1,371), and the tree ended at +0.004 ns setup and +0.100 ns hold.

Results
-------

Slack in ns at the slow corner with the aged derates.
"Flow" is the flow's own report at global route; "SPEF" is our session with the sign-off SDC on the global route stage's own SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (bd13b8b)
     - C1
     - C2
   * - after the tree, setup and hold (flow)
     - +0.085, +0.100
     - +0.004, +0.100
     - -0.260, +0.100
   * - hold buffers after the tree
     - 1,371
     - 330
     - 3,603 (+2.3% area)
   * - global route, WNS and TNS (flow)
     - -0.55, -42.54
     - -0.54, -33.02
     -
   * - global route, ``func`` WNS and TNS (SPEF)
     - -0.257, -7.33
     - -0.228, -3.05
     -
   * - failing endpoints, ``func`` (SPEF)
     - 93 (92 column arbiters)
     - 31 (30 column arbiters)
     -
   * - column port inputs, worst and count below zero (SPEF)
     - -0.257, 89
     - -0.228, 27
     -
   * - column register to register, worst (SPEF)
     - -0.066
     - -0.037
     -
   * - column registers to other units, worst (SPEF)
     - +0.225
     - +0.362
     -
   * - ``shift`` WNS (SPEF)
     - +17.01
     - +17.08
     -
   * - hold, ``func`` and ``shift``, slow and fast (SPEF)
     - +0.083 (fast), none below zero
     - -0.061 (fast), -0.060 (slow), 2 endpoints
     -
   * - column register arrivals from the mean (SPEF, ns)
     - -0.065 to +0.091
     - -0.032 to +0.237
     -
   * - clk insertion and skew, clock check on the global routes
     - 1.907, 0.341, passed
     - 2.120, 0.560, failed (antenna diode on a rib)
     -
   * - overflow
     - none
     - none
     -

The worst column port path gained only 0.03 ns in C1, against 0.16 ns for the column registers on average.
The mean arrival moved from 1.622 to 1.704 ns with them, and the worst port paths end on watermark registers of south band taps that are shared with tree nodes and got part of the lead, which is what C2 tried to change.
The worst path in the flow's report is still a pending-request path inside an arbiter (-0.54 ns), which a uniform lead does not move.

C1's clock check failed on ``clk reaches ANTENNA_15/A, which is no clock pin``.
The global route stage's antenna repair put a diode on the trunk net ``clk_rib_channel_north_east``, which drives the channel taps' delay cells, not on a column net.
R5 had no such diode, and the check itself was not changed.

Still open
----------

- C2 failed at the tree. With 0.1 ns more hold uncertainty on every column register, the hold repair inserted 3,603 buffers and took setup from +0.103 to -0.260 ns (TNS -31.7), so the hold margin on all column pins is the wrong fix. The single C1 hold miss is a scan input path, which needs its own margin (for example on the scan flops' SCD pins or the scan input ports only). C2's global route was stopped, since its tree had already failed. Its tree database is in ``/var/cache/asternal-aer/colpath/flow/results`` and its log in ``logs/C2.log``, and C1's are kept under ``keep/C1``. The branch returns the flow to C1's settings.
- Neither reading reaches zero. The pending-request paths need about 0.5 ns in the flow's session, and that cannot come from the clock under the 0.6 ns skew limit. It has to come from their logic (25 gates, mostly ``_1`` cells) or from finding which of the two global route readings is right.
- The flow's global route session reads every stage 3 to 10% slower than its own SPEF read back, which was not explained.
- The antenna diode on a clock rib fails the clock check. The antenna repair should leave trunk nets alone, or the check should name the diode; neither was done here.

Not checked
-----------

- No run was detail-routed or extracted, and signoff was not run, so the port skew figure (limit 0.5 ns) comes from the SPEF session only (column registers at most +0.237 ns from the mean in C1).
- C1 and C2 are on run 24's placement and R5 on its own, so R5 is not an exact baseline. Run 24 through main's clock scripts without these changes was not run.
- Hold at the typical corner, clock slew at the typical corner and the trunk check were not read.
- Reading the global route with the sign-off SDC by routing again in a session of our own (as for G24 and G25) was not done, for lack of time.
